Partition views at the routed top's clock edges
===============================================

Two trials for the view comparison, outside the release; neither changes a committed file. In the first
(view-edges-1) the lane's views were written again from lane-route-5 with other port transitions into a
scratch folder, and the view comparison (``scripts/view_compare.sh --views``) ran with them on
lane-route-5 and top-route-21, without rebuilding the top. In the second (view-edges-2) the top was
rebuilt on views written at a uniform scan clock edge.

Clock edges at the partitions' pins
-----------------------------------

The lane's views are written at one transition per clock pin, the mean over the four partitions of the
release 1.0 top (``flow/view_ports.tcl``). On top-route-21 the scan and ring clocks reach the pins with
much sharper edges than that, and the four partitions differ. Measured on top-route-21 with its hand-off
SPEF in SCAN_SHIFT, rise and fall (ps):

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
   * - ``u_lane0/ck_scan``
     - 65.2, 62.1
     - 56.7, 55.5
     - 52.8, 52.5
   * - ``u_lane1/ck_scan``
     - 14.2, 15.0
     - 10.0, 10.3
     - 7.8, 8.2
   * - ``u_lane2/ck_scan``
     - 13.8, 14.6
     - 9.7, 9.9
     - 7.6, 7.9
   * - ``u_lane3/ck_scan``
     - 55.1, 51.7
     - 45.5, 44.1
     - 40.9, 40.6
   * - mean of ``ck_scan``; written in the views
     - 36.5; 94
     - 30.2; 85
     - 27.3; 80
   * - ``ck_ring`` of ``u_lane0`` to ``u_lane3``
     - 96.5, 93.8; 63.6, 60.2; 57.3, 53.7; 77.0, 74.0
     - 90.2, 89.0; 55.0, 53.5; 47.9, 46.4; 69.7, 68.3
     - 87.6, 87.2; 51.0, 50.6; 43.8, 43.3; 66.6, 66.1
   * - mean of ``ck_ring``; written in the views
     - 72.0; 99
     - 65.0; 89
     - 62.0; 84

The line clocks are close to what the views were written for (``ck_lf`` 43.6 ps and ``ck_ls`` 48.5 ps
mean at SS, written 50 ps).

Views at the measured means (view-edges-1)
------------------------------------------

The views were written again with ``ck_scan`` at 37, 30 and 27 ps and ``ck_ring`` at 72, 65 and 62 ps
at SS, TT and FF, all else unchanged. The mean CK_SCAN latency from the pin to the flops fell from
281.3 to 269.5 ps at SS and from 162.3 to 155.5 ps at FF; CK_RING fell by 3.4 and 1.2 ps.

The view comparison on the same layouts then reads:

- CK_SCAN insertion: view against flat +1.7 ps at SS and +1.0 ps at FF, from +13.5 and +7.8 ps.
- SCAN_SHIFT setup into the partitions (``scan_in[0..3]``, ``map_apply``, ``ring_in``, buffer writes):
  the views read 7.7 to 15.6 ps worse than flat, where with the committed views they read from 20.3 ps
  worse to 3.6 ps better.
- 28 checks fail in all, against 20 (in 17 port groups) with the committed views on the same layouts
  (release11-views).

The worst SCAN_SHIFT ``scan_in[3]`` path ends in ``u_lane0`` on both sides, whose ``ck_scan`` edge is
the slowest of the four (65 ps at SS). Its flops clock later than a view written at the mean edge
predicts, so flat reads its setup better. With the committed views, the view's mean insertion was
13.5 ps late and so covered that partition's own lateness; at the measured mean it no longer does.

Top rebuilt on views at a uniform scan clock edge (view-edges-2)
-----------------------------------------------------------------

A second trial rebuilt the top from its floorplan in a scratch build, on lane-route-5, with two changes
against the committed flow (commit a0859c0), both outside the release:

- ``flow/frm_top/shift_levels.tcl``: every partition's ``ck_scan`` pin gets at least one scan level
  buffer (the test ``$trial_error >= $error`` that undoes a buffer applies from the second buffer
  on), so that all four pins are driven alike.
- ``flow/view_ports.tcl``: ``ck_scan`` written at 15, 10 and 8 ps at SS, TT and FF, the edge that a
  level buffer gives at ``u_lane1`` and ``u_lane2`` on top-route-21; ``ck_ring`` and the rest
  unchanged.

The views' mean CK_SCAN latency became 262.8 ps at SS and 151.4 ps at FF. The routed-top stage put one
buffer at each partition, and left the partitions' registers 30.9, 14.8, 15.1 and 18.4 ps after the
top's mean at SS (22.7, 8.0, 8.4 and 10.8 ps at FF): the tree had been built to the shorter view
latency, and the forced buffer adds its own delay on top. On top-route-21 the figures are -14.3, +16.4,
+16.0 and -13.2 ps.

View comparison on the rebuilt top (same script, same explanations):

- Every insertion gap is within 4.1 ps: CK_SCAN +1.0 ps at SS and +0.4 ps at FF, CK_LF +1.0 ps,
  CK_LS +1.5 ps, CK_RING +4.1 ps at SS.
- 13 checks fail in 13 port groups, against 20 in 17 on top-route-21 (release11-views):
  ``map_apply`` setup in all three modes (-7.9 to -9.4 ps), ``ring_in`` setup (-6.0 to -7.2 ps),
  ``scan_in[2]`` setup (-5.8 to -7.6 ps), ``scan_in[3]`` setup in shift (-7.3 ps), and the three
  ``rate_sel`` explanations, whose terms were measured on the release 1.0 layouts. The line bus, buffer
  writes and ``scan_out`` groups of SCAN_SHIFT no longer fail.

Flat timing of the rebuilt top (``scripts/flat_timing.sh``) fails: FUNC800 setup -16.2 ps at SS on 159
endpoints, all line inputs into ``u_lane3``'s input flops (``line_data[798]`` to
``u_lane3/line_data_q[30]``), and the port sessions read -13.4 ps against the block mean and -9.1 ps
against the sign-off command's mean. Hold passes flat at FF by +0.8 ps (FUNC800), +3.7 ps (FUNC600)
and +10.0 ps (shift); the top with the views reads -0.8 ps in FUNC800 at FF. Shift hold is +10.2 ps
at SS. The top was not taken to ``signoff run``.

Reading
-------

The views' clock transitions are a defect: they are those of the release 1.0 top. Writing them at the
new top's mean fixes the insertion gap but not the port groups, because one view per clock cannot carry
partitions whose edges differ by 50 ps. Driving every partition's ``ck_scan`` pin alike and writing the
views at that edge takes the comparison from 20 failing checks to 13 and every insertion gap under 5 ps,
which is the fix at the cause for SCAN_SHIFT. It costs the top its closure, though: rebuilt once on the
new views, the top misses FUNC800 line input setup by 13 to 16 ps, and the partitions' scan clocks end
15 to 31 ps late, since the level step is a whole buffer. Release 1.1 keeps the committed views and the
committed level step. Taking the trial into a release needs the tree built to the latency that the pin
buffer adds, a finer level step, and the top's closure repeated on the new views.
