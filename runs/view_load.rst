The output load left in the partition's views
==============================================

On cand12-2 the view comparison read every partition output 14.5 to 15.9 ps worse with the views than flat
in setup at SS, and 6.4 to 7.7 ps better in hold at FF, in every mode. The release 1.2 layouts show the
same offset (release12-views): 39 checks read 14.8 to 15.9 ps worse in setup and 6.4 to 7.6 ps better in
hold, on the buffer writes, ring out, scan_out and the ring inputs, whose worst paths start at the next
partition's ring output. The line bus, ``map_apply``, ``scan_in`` and the insertion agree within 1.4 ps. We traced one path of it on those layouts (release12-lane-route, release12-top-route), the
buffer write ``u_lane0/wr_valid[0]`` into ``g_slice[0].u_wr_ctrl/open`` in FUNC800 at SS (view-load-1).

The two sides agree on the clock to the partition pin (148.6 ps) and on everything after the pin. The
difference is the partition's own arc, from ``u_lane0/ck_lf`` to the output pin::

    flat   148.65 ^ u_lane0/u_lane_clk_mux/u_lf_inv0/A ... 601.81 v u_lane0/output561/Y    453.2 ps, slack 275.21
    views  148.56 ^ u_lane0/ck_lf (frm_lane)           617.66 v u_lane0/wr_valid[0]       469.1 ps, slack 260.41

Flat, the pin's net carries 5.74 fF in all. The view's arc at the pin's 38.6 ps clock edge and 5.77 fF of
external load is 448.2 ps before derating.

The cause is in the session that writes the views (``flow/abstract.tcl``). The lane's function constraints
put 10 fF on every output and compute clock arrivals for the port budgets while they are read, which
reduces the output nets' parasitics with that load. The session then sets the outputs' load to 0, as its
own comment asks, but OpenSTA keeps the reduced nets, so ``write_timing_model`` still sees the 10 fF, and
the view's load table adds the top's load on top of it. Replayed on the lane alone at SS (view-load-1):

.. list-table::
   :header-rows: 1

   * - session state
     - net ``wr_valid[0]``
     - ``ck_lf`` to ``wr_valid[0]``
   * - as the view session leaves it, after ``set_load 0``
     - 10.262 fF
     - 442.51 ps
   * - the SPEF read again after ``set_load 0``
     - 0.262 fF
     - 428.14 ps

The 14.4 ps, derated by 5% at the top, is the 15 ps of the setup offset, and the later arcs make the hold
read better. The Liberty check sees the same defect on the release 1.2 views: every clock-to-output arc of both
levels is late against STA on the layout, the lane's by up to 17.7 ps and the top's by up to 20.6 ps at SS
(release12-libcheck). The top's own views come from the same session and carry the same load.

Release 1.1's views passed the Liberty check. Its view session read the constraints before the SPEF, so the
nets were reduced after ``set_load 0``; release 1.2 reads the SPEF first in every session, and the constraints'
own timing queries then reduce the nets with the 10 fF. The fix is to read the SPEF again after the loads are
set, before any model is written.

Fix
---

Commit 4e88018 reads the parasitics again in the view session once the view's loads and port edges are set
(the SPEF of a routed stage, or a new estimate before routing). On the release 1.2 partition the slow view's
``ck_lf`` to ``wr_valid[0]`` arc at the first table point fell from 431.99 to 416.13 ps, and a first Liberty
check of the new partition view at SS passed, with every clock-to-output arc within 0.39 ps of STA on the
layout (views-fix-1). The release 1.3 views of both levels are written this way (``release13.rst``).

