Top laid out again against the corrected views
==============================================

Once the view session read its parasitics again after the loads were set (commit 4e88018), the
partition's views were written anew from the release 1.2 partition, and the top was laid out again from
its floorplan against them at commit 4e88018 (top-relayout-1). The partition's layout stages did not
run, since none of their inputs had changed. The run ended at GDS with no error after 63 minutes, but
it came out worse than the release 1.2 top in hold, clock insertion and the mux pulse, so release 1.3
keeps the release 1.2 layouts (``release13.rst``).

Timing
------

The flow's final report on the new top::

    frm_top 6_final FUNC800, one corner a session, constraints read on extracted parasitics of 6_final
    slow setup wns 8.8 ps tns 0.0 ps
    fast hold wns 0.1 ps tns 0.0 ps
    CK_LF slow latency 419.3 to 526.0 ps over the top's 301 sinks and the partitions' flops, skew 106.8 ps

The hold miss is one scan path between two write-side flops of slice 5, whose capture clock arrives
82.6 ps after the launch clock at FF. It comes from the last setup ECO. That ECO found 11 register clock
pins over 62 ps at SS on one leaf net (``clknet_leaf_9_lane_clock``, a BUFx8 driving 21 pins spread over
45 um, 62.2 to 63.7 ps at 518 to 519 ps of latency), and put them behind a BUFx4. The buffer made
those flops later, which took FF hold to +0.1 ps in every mode, from +7.7, +5.0 and +14.1 ps in
FUNC800, FUNC600 and shift before the ECO. The worst setup is a line input at +8.8 ps. Its port
reference is 504.9 ps late, against 484.2 ps on the release 1.2 top, and the cause of that difference
was not traced. Two variants of that step were started (a copy of the leaf buffer beside the far pins,
and a larger leaf buffer) and stopped once the release layouts were kept, so neither result exists.

Clock trunk
-----------

An STA session with the clock-metrics load compared the FUNC800 clock path from ``ck_lf`` to each mux
output on the two tops at SS (figures in ps). The trunk keeps its cells and places, but for two cells at the mux
branch that moved, and every trunk net's routed length is within 1 um of the release 1.2 top, but the layers and capacitance
changed. ``trunk_a`` went from 59 um of M3 (7.74 fF) to 46 um of M5 and 14 um of M3 (14.10 fF), and the
late slew at the first inverter's output rose from 35.9/30.3 to 52.7/42.7 ps (rise/fall).

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release 1.2 top
     - new top
   * - u_lane0 mux output insertion (late rise)
     - 266.1
     - 293.5
   * - narrowest high phase, late side (u_lane0)
     - 442.3
     - 444.3
   * - narrowest low phase, early side (u_lane0)
     - 444.3
     - 441.8
   * - write-port hold cells placed by the tree stage
     - 3,188
     - 3,370
   * - placed cells after recovery, SLVT share
     - 19,569, 0.6%
     - 20,816, 1.3%

The clock-metrics check takes the narrower of the late and early side for each phase, so on the new top
it would read about 441.8 ps at SS against 442.3 ps in release 1.2. At FF the rate-switch test applies
the early side, and from the same sessions it would read the lows at 442.6 to 442.7 ps against 444.3 ps
in release 1.2. These two figures are predictions from STA. Neither the clock-metrics script nor the
rate-switch test ran on the new top, and neither did sign-off.

What we did not check
---------------------

- Why the router took ``trunk_a`` to M5 in this run was not traced. The extra write-port hold cells,
  which the corrected views ask for, change the placement near the trunk.
- The flow's final report is the only timing read on the new top.
