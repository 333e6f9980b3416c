Partition views as tables over the pin transitions
==================================================

The top reads each ``frm_lane`` instance through the lane's Liberty views, one per corner, written by
``flow/abstract.tcl`` with ``write_timing_model``. Until now every arc of a view was written at one
transition per input pin, the mean edge of the release 1.0 top at the four partitions (``ck_scan`` 94 ps,
``ck_ring`` 99 ps, the line clocks 50 ps, the line bus 12 ps and the other inputs 44 ps at SS). The
release 1.1 top drives the partitions' ``ck_scan`` pins at 14 to 65 ps and ``ck_ring`` at 57 to 97 ps at
SS (record Partition views at the routed top's clock edges), and ``map_apply`` at 10 to 29 ps. The view
comparison on the release 1.1 layouts (run release11-views) failed 20 checks in 17 port groups, with the
CK_SCAN insertion 13.5 ps late at SS and 7.8 ps late at FF.

Cause
-----

A scalar arc is right at one edge only. On the release lane at SS a setup arc moves by 19 to 30 ps when
the clock pin's edge goes from 5 to 150 ps, and by 13 to 57 ps when the data pin's edge does. The two
effects do not add: on the ``ck_ring`` hold arcs of ``ring_in_data``, ``scan_in[3]``, ``test_mode`` and
``scan_en`` the arc at both slow edges differs by 2.7 ps from the sum of the two single moves. So one
view per clock could not carry four partitions whose edges differ by 50 ps, and writing it at the new
mean only moved the error (run view-edges-1).

Method
------

The views are now Liberty tables over the pins' transitions, so each partition is timed at the edges
that the top gives it:

- Setup and hold arcs over the clock pin's transition (rows) and the data pin's transition (columns).
- Clock-to-output arcs and their early twins over the clock pin's transition and the output load.
- The clock insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) over the clock pin's
  transition, from ``report_clock_latency`` at each clock step as before.

``flow/view_ports.tcl`` holds the step lists, clock pins 5, 20, 40, 70, 100, 150 ps and data pins 5,
20, 40, 75, 150, 320 ps. At each corner a list is cut at the largest transition limit of its pins. The
clock tables end at 145 ps at SS and at 150 ps at TT and FF, and the data tables at 319 ps. Each pin's
``max_transition`` is its existing limit (the wire and view terms of ``transition_limits``) or the end of
its table where that is lower, which happens for ``ck_ring`` at TT and FF (165 and 319 ps) and ``ck_scan``
at FF (153 ps), all cut to 150 ps.

In one session per corner, at each clock step, the writer runs ``write_timing_model`` at every data
step, ``report_clock_latency``, the latency figures behind each clock pin, and the derated and early
models with annotated delays at the 40 ps data step. At the 40 ps clock step it also writes the derated
model at every data step. It then merges the 36 nominal and 17 annotated models table by table. A check
arc is the nominal value at its grid point plus the derating, which is taken at its clock step and the
40 ps data step, with its change along the data steps from the 40 ps clock step. At the release edges
(``ck_lf`` 50 ps, ``map_apply`` 44 ps) the table gives 1.38 ps and -6.80 ps for the ``map_apply`` setup
arcs where the scalar view had 1.37 ps and -6.81 ps. The early twins with their ``when`` conditions, the
SDF handling, the insertion from ``report_clock_latency`` and the transition limits are kept. The top's
own hand-off views are written by the same script with ideal edges at one point, so their arcs stay
scalar.

A first version took the derating at the 40 ps data step alone. The liberty check then failed 27 arcs at
SS, all at the 319 ps data step (``test_mode`` setup and hold 3.9 to 4.2 ps under the derated netlist,
``ring_in_data``, ``scan_en`` and ``map_apply`` hold on ``ck_scan`` 3.1 to 3.3 ps), since a slow data
edge lengthens the path that the derate scales. At the 5 ps data step it was within 0.85 ps.

The latency file keeps its four columns at the default edge, which its header names, and adds one
``transition`` line per clock and clock step. Every reader now takes the figure at the transition of the
partition's pin, interpolated between the steps:

- ``read_lane_latency`` in ``flow/clocks.tcl``, with a pin, and its callers in ``flow/timing.tcl``,
  ``flow/frm_top/clock.tcl`` (lane, ring and scan tree targets) and ``flow/frm_top/shift_levels.tcl``.
- ``partition_latency`` in ``constraints/frm_top/reference.sdc`` (the block's mean clock arrival).
- The insertion rows of ``scripts/view_compare.tcl``.

``map_apply``
-------------

Both function modes read ``map_apply`` setup 7.9 and 9.0 ps worse with the views. The worst path is the
same on both sides (``map_apply$_SDFF_PN0_`` to ``u_lane0/committed_map_b[9]``), and the top's part of it
is the same to 0.1 ps: arrival 822.6 ps at ``u_lane0/map_apply``, capture clock 1022.8 ps at
``u_lane0/ck_lf``, uncertainty -26.7 ps and reconvergence +13.7 ps. Read term by term inside the
partition (FUNC800, SS, falling data):

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - flat: data from the pin to the flop's D (``input260``, ``place1724``, three gates)
     - 236.9
   * - flat: capture clock from the pin to the flop
     - -271.8
   * - flat: setup time of the flop
     - 28.4
   * - flat: the same check as a view arc would carry it
     - -6.5
   * - scalar view arc, written at ``map_apply`` 44 ps and ``ck_lf`` 50 ps
     - +1.4
   * - table view arc at the pin's edges (``map_apply`` 13.7 ps, ``ck_lf`` 44.6 ps)
     - -7.4

The top drives ``map_apply`` from one flop through a buffer tree, and the pins see 10 to 29 ps, against
the 44 ps mean of the other inputs that the scalar view was written at. The sharper data edge takes 9.8 ps
off the first buffer (``input260``) and the derated path behind it, and the sharper clock edge adds
1.0 ps back, since the partition's tree is that much faster. The gap was a view defect, and the tables
remove it: -7.9 ps becomes +0.9 ps in FUNC800 and -9.0 ps becomes +1.2 ps in FUNC600. The remaining
0.9 ps is the interpolation between the 5 and 20 ps data steps.

Result
------

``scripts/view_compare.sh --views`` with the new views on the release 1.1 layouts (runs
release11-lane-route and release11-top-route), against the same comparison with the release views
(release11-views). Gaps in ps, views less flat less the port reference:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - release views
     - table views
   * - FUNC800
     - ``map_apply`` setup
     - -7.9
     - +0.9
   * - FUNC800
     - ``scan_in[2]`` setup
     - -5.6
     - +0.9
   * - FUNC600
     - ``map_apply`` setup
     - -9.0
     - +1.2
   * - FUNC600
     - ``scan_in[2]`` setup
     - -7.1
     - +1.2
   * - SCAN_SHIFT
     - line bus setup, hold
     - +6.9, -11.7
     - -0.1, +1.0
   * - SCAN_SHIFT
     - buffer writes setup
     - -20.3
     - -0.4
   * - SCAN_SHIFT
     - ``map_apply`` hold
     - -6.7
     - +0.6
   * - SCAN_SHIFT
     - ring in hold
     - -8.3
     - -0.8
   * - SCAN_SHIFT
     - ring out setup, hold
     - -5.1, -8.3
     - +0.7, -0.8
   * - SCAN_SHIFT
     - ``scan_out[0..3]`` setup
     - -5.6 to -6.5
     - -0.6 to +0.3
   * - SCAN_SHIFT
     - CK_SCAN insertion at SS, FF
     - +13.5, +7.8
     - +0.2, +0.5
   * - FUNC800, FUNC600
     - ``scan_in[3]`` setup (explained)
     - -5.9
     - +0.9
   * - all
     - ``rate_sel`` and resets setup (explained as +29.0, +27.1, +257.1)
     - +84.3, +66.8, +248.0
     - +88.6, +72.8, +251.7

Every port group and every insertion now agrees within 1.6 ps (ring out setup in function). The
``scan_in[3]`` explanation (the ring clock edge at ``u_lane0`` against the one view's mean) no longer
has a gap and is removed from ``scripts/view_compare_gaps.txt``. Three checks still fail: the
``rate_sel`` and reset explanations, whose terms were measured on the release 1.0 layouts and already
failed with the release views. They are measured again on the release 1.2 layouts, as is the one-sided
hold of ``rate_sel`` in shift (+58.1 ps flat at FF on release 1.0).

Checks
------

The lines of the view writer at SS:

.. code-block:: text

   [FLOW] table steps at slow: clock pins 5, 20, 40, 70, 100, 145 ps, data pins 5, 20, 40, 75, 150, 319 ps
   [FLOW] build/views_tables2/frm_lane_slow.lib: 1645 check arcs derated, 869 clock-to-output arcs with an
     early twin, 20 clock tree path tables from report_clock_latency, over 6 clock and 6 data steps

``scripts/liberty_check.sh --level frm_lane --level frm_top`` passes on the new lane views and on the top's
hand-off views written again from them, at all three corners (1,600 s). The clock-to-output arcs and the
insertion are timed at every clock step and load, the check arcs at three points of their grid
(5/5, 145/5 and 145/319 ps at SS, 150 in place of 145 at TT and FF), and 108,570 check table entries
at other points are left out. The largest differences on the lane:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - TT
     - FF
   * - setup and hold (derated)
     - 0.18
     - 0.11
     - 2.09
   * - clock-to-output delay, nominal and early
     - 0.41
     - 0.92
     - 1.09
   * - clock insertion
     - 0.40
     - 0.72
     - 0.76

The 2.09 ps at FF is the ``map_apply`` rise setup arc from ``ck_lf``, the same at all three points and
already 2.08 ps in the release views, so it does not come from the tables. Both self-tests pass: the
liberty check's shifted setup arc (``rate_sel`` at 5/5 ps) and shifted early slew each fail alone, and
``scripts/view_compare.sh --self-test`` moves every value of every setup table of the slow view by 50 ps,
the rows after the first included, and every FUNC800 setup group then fails by 50.8 to 51.2 ps.

Run times on this machine, with other jobs running (load 10 to 17): a views write took 1,214 to 1,301 s
per corner with one thread, the three corners side by side, where the release views took about 150 s.
The view comparison took 6 to 8 min with three jobs, its self-test 3 min.

What was not run
----------------

- Neither level was rebuilt. The top's tree targets in ``flow/frm_top/clock.tcl`` and
  ``flow/frm_top/shift_levels.tcl`` and the latency lines of ``flow/timing.tcl`` now read the lane
  latency at each partition's pin transition, which the next top build will use. They have not run.
  ``partition_latency`` in the top's constraints ran in every session of the view comparison with views,
  in the top's view writer and in the top's liberty check.
- The view comparison ran on the release 1.1 layouts. On the release 1.2 layouts it runs again, with the
  ``rate_sel`` and reset explanations measured there.
- The top's hand-off views of this build were written again from the new lane views for the liberty
  check. Their arcs change by the lane's new figures only, and they stay scalar.
- The lane's views write is about eight times longer than before, because every grid point is a
  ``write_timing_model`` run of its own (7 to 9 s each at SS).
