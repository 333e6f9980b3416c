The line input window
=====================

Each partition takes 258 line inputs (``line_data``, ``line_valid``, ``line_fs``) into SDFHx1 flops at
its west edge, between x = 1.0 and 6.6 um. At the top a line input passes the port buffer and about
3 um of wire to the partition pin, and in the partition its own port buffer and the hold cells that
both levels added. The budget is 65% of the period as maximum input delay and 0 as minimum, counted from
the register nearest the block's mean clock arrival. So the window that setup at SS and hold at FF share is
35% of the period, 311.1 ps in FUNC800 and 388.9 ps in FUNC600.

We took the window apart term by term on the release 1.1 layouts (release11-lane-route and
release11-top-route) with the port reference picked on extracted arrivals (run line-window-1). The SPEF
is read before the constraints in every session, as sign-off reads it, and each session has one mode and one
corner. Flat, OpenSTA reads both levels' netlists and hand-off SPEFs as ``scripts/flat_timing.tcl`` does.
With views, OpenROAD reads the top's final database, its SPEF and the lane's Liberty views. For each
partition we report the worst path of its 258 line inputs, with the clock expanded.

Slack per partition
-------------------

.. list-table:: Worst line input of each partition (ps), flat / with views
   :header-rows: 1

   * - partition
     - FUNC800 setup, SS
     - FUNC600 setup, SS
     - FUNC800 hold, FF
     - FUNC600 hold, FF
   * - ``u_lane0``
     - 11.6 / 11.7
     - 82.5 / 83.4
     - 6.9 / 8.4
     - 4.1 / 4.9
   * - ``u_lane1``
     - 7.0 / 7.8
     - 79.9 / 81.2
     - 11.9 / 12.9
     - 7.0 / 7.7
   * - ``u_lane2``
     - 12.3 / 12.4
     - 78.0 / 79.6
     - 6.7 / 8.0
     - 6.9 / 6.9
   * - ``u_lane3``
     - 13.7 / 13.4
     - 78.7 / 80.2
     - 3.8 / 5.5
     - 4.7 / 5.0

The views read these paths 0.0 to 1.7 ps above flat in hold and within 1.6 ps of it in setup. Hold
differs by a few ps between the modes, and FUNC600 has a window 77.8 ps wider, so FUNC800 is the case
below.

Terms
-----

.. list-table:: FUNC800, flat, worst setup path at SS / worst hold path at FF (ps)
   :header-rows: 1

   * - term
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - reference register's clock (late at SS, early at FF)
     - 496.1 / 243.9
     - 496.1 / 243.9
     - 496.1 / 243.9
     - 496.1 / 243.9
   * - input delay, maximum / minimum
     - 577.8 / 0.0
     - 577.8 / 0.0
     - 577.8 / 0.0
     - 577.8 / 0.0
   * - top, port to partition pin
     - 23.6 / 19.3
     - 55.3 / 18.6
     - 23.5 / 12.0
     - 23.9 / 11.8
   * - partition, pin to line flop
     - 147.2 / 58.2
     - 118.4 / 57.8
     - 147.2 / 62.4
     - 147.1 / 57.6
   * - hold cells on the path, top + partition
     - 0+5 / 0+6
     - 2+5 / 1+5
     - 0+5 / 0+6
     - 0+5 / 0+5
   * - capture clock at the partition pin (early at SS, late at FF)
     - 132.9 / 109.0
     - 131.0 / 107.0
     - 133.6 / 108.8
     - 135.2 / 110.3
   * - capture clock, pin to line flop
     - 276.7 / 190.8
     - 276.9 / 187.3
     - 276.6 / 188.9
     - 276.9 / 184.9
   * - line flops' mean clock less the block's mean, SS / FF
     - +3.2 / +3.1
     - +0.6 / +0.8
     - +3.8 / +2.8
     - +5.7 / +4.6
   * - flop setup / hold
     - 15.6 / 6.7
     - 15.5 / 6.2
     - 15.6 / 5.8
     - 15.6 / 6.2
   * - uncertainty
     - 26.7 / 8.0
     - 26.7 / 8.0
     - 26.7 / 8.0
     - 26.7 / 8.0
   * - slack
     - 11.6 / 6.9
     - 7.0 / 11.9
     - 12.3 / 6.7
     - 13.7 / 3.8

No clock reconvergence pessimism is removed on these paths, since they start at a port whose delay
counts from a register's clock pin, so the derates apply to both clock paths in full. With the views the
reference register is one of the top's own (497.3 ps late at SS, 247.9 ps early at FF), the minimum input
delay is -2.6 ps at FF (the block's mean 2.6 ps before the top's) and the partition's path and clock
come as the view's check (113.7 to 143.9 ps setup, 131.6 to 136.4 ps hold). The other terms agree with
flat within 1 ps.

For ``u_lane3`` the window adds up as follows (ps):

.. list-table::
   :header-rows: 1

   * - term
     - FUNC800
   * - maximum less minimum input delay, from the period
     - 311.1
   * - uncertainty, setup and hold
     - -34.7
   * - flop setup and hold
     - -21.8
   * - derates on the clocks at SS (reference late 496.1, line flop early 412.0)
     - -84.1
   * - derates on the clocks at FF (line flop late 295.2, reference early 243.9)
     - -51.3
   * - line input path, SS late (171.0) less FF early (69.4)
     - -101.6
   * - setup slack plus hold slack
     - 17.6

Which term squeezes
-------------------

The line flops sit at the edge and their clock is within 6 ps of the block's mean, so neither placement
nor the clock's mean takes much. The input delays are the specification's, and the top's wire is 3 um.
The window is squeezed by the derates on the whole lane clock: about 452 ps at SS and 270 ps at FF from the
port to either register, derated in full on both sides, which takes 84 to 88 ps of setup at SS and 50 to
56 ps of hold at FF. The hold part is paid back with hold cells in the line input path, five or six in
the partition and up to two at the top. A BUFx2 hold cell gives 8.7 ps at FF early and costs 18 ps at
SS late, so the input path spreads by about 100 ps between the corners, the second largest term.

Hold cells trade setup for hold at 2.07 to 1, so S + 2.07 H is what the line inputs have to spend.
With the views it is 29.1, 34.5, 29.0 and 24.8 ps for ``u_lane0`` to ``u_lane3``. Repairing hold to the
top's 20 ps margin needs 41.4 ps of it, so setup ends between -16.6 and -6.9 ps, which is what flow-ref-1
showed after its delay cells (-12 to -15 ps).

The first ECO starts from a narrower window still. On release11-top-route's routed database (before any
ECO), with the views and the SPEF read first, the top's lane flops sit 14.8 ps after the block's mean at
SS and 7.8 ps at FF, and the south arm of the ``ck_lf`` trunk reaches ``u_lane0`` and ``u_lane1`` 9 to
13 ps before the north arm reaches ``u_lane2`` and ``u_lane3`` at SS:

.. list-table:: Routed top before the ECO, with views (ps)
   :header-rows: 1

   * - partition
     - ``ck_lf`` pin, SS / FF
     - setup, SS
     - hold, FF
   * - ``u_lane0``
     - 139.1 / 92.7
     - -7.4
     - 9.3
   * - ``u_lane1``
     - 137.0 / 90.9
     - -9.1
     - 11.3
   * - ``u_lane2``
     - 147.8 / 98.6
     - 1.0
     - 2.0
   * - ``u_lane3``
     - 150.0 / 100.6
     - 2.6
     - -0.8

The minimum input delay there is -7.8 ps in an FF session, but a session with both corners (every flow
stage) takes the smaller of the two corners' differences for both, -14.8 ps, which accounts for the -7.9 ps of
hold that the first ECO read. The ECO levels the top's lane flops before its hold repair, and on the final
layout these terms are down to 0.4 and 2.6 ps, with 4 ps between the arms.

Fix
---

The term that can be moved is the capture clock of the line flops. A capture clock that arrives Delta
earlier gains 1.05 Delta of hold at FF and costs 0.95 Delta of setup at SS, where Delta at SS is about 1.9
times Delta at FF for buffer stages (wire delay does not scale). That is about 1.7 ps of setup for each ps of
hold (1.9 as built below), against 2.07 for a hold cell, and the hold cells that were placed for the derates go with it. The
80 ps skew limit within a partition bounds Delta to about 60 ps at SS.

``flow/frm_lane/clock.tcl`` now gives the 258 capture flops leaf buffers of their own at the west edge,
hung one level up the tree (on the net above their old leaf's parent), so they see the lane clock one
buffer stage early. The flops are found by tracing each line port through buffers to a data pin. The
stage stops if the line flops come more than 65 ps before the latest flop at SS.

Two other branches were tried at the clock tree stage of the lane first:

.. list-table:: Lane clock tree stage from release11-lane-route's placement (estimates, ps)
   :header-rows: 1

   * - run
     - capture clock
     - line flops before the other flops' mean, SS / FF
     - worst setup in the lane, SS
     - hold cells of the stage's repair
   * - release11-lane-route
     - leaves of the tree
     - -2.3 / -2.3
     - 6.2 (a line input)
     - 1,578
   * - lane-line-cts-1
     - one BUFx12 at the root driving eleven leaves at the edge
     - 29.8 / 2.1
     - -3.0
     - 1,518
   * - lane-line-cts-2
     - two inverters from the root to the edge, eleven leaves, one balance buffer
     - 23.6 / 7.5
     - 2.7
     - 1,449
   * - lane-line-cts-3
     - eleven leaves one level up
     - 33.1 / 16.1
     - 34.2
     - 1,089

The first two put the whole wire from the root (x = 70 um) to the edge on one driver, and most of their
gain at FF was lost in it. In lane-line-cts-3 the line input ``line_data[0]`` carries three hold cells
instead of six, the line inputs' worst hold at FF is 10.6 ps against 11.6, and the lane's worst setup, which was a line
input, goes from 6.2 to 34.2 ps. The spread of the lane clock within the partition grows from 10.5 to
47 ps at SS (mid arrivals, placement estimates), under the 80 ps limit.

At the top we expected a smaller gain, because the top sees the whole hold that both levels bought.
From the terms above, 31 ps at SS and 15 ps at FF with three fewer hold cells move ``u_lane3`` from
13.7 / 3.8 ps to about 38 / -6 ps flat, and S + 2.07 H up by about 4 ps. The top then places the hold
cells itself, beside its port buffer. The first ECO below gained 8 to 13 ps. That does not carry the
top's 20 ps hold margin on these paths by itself, which needs 41.4 ps. A hold target on the line inputs
of the size by which the views and flat differ here (1.7 ps, and 5 ps in the FUNC600 repair) would leave
about 14 ps of setup on the release 1.1 layouts without the change.

Routed lane and the top's first ECO
-----------------------------------

The lane ran on from lane-line-cts-3 through routing and its first ECO (lane-line-route-1, two threads).
Routing kept the skew: the views written from its routed database put CK_LF at 273.1 to 320.6 ps behind
the pin at SS (mean 306.8) and 152.8 to 181.4 ps at FF (mean 171.0), against 299.3 to 311.0 and 164.8 to
175.8 ps in release 1.1. The lane's worst setup on the extracted routes is 35.8 ps against 11.8 ps, and
hold 8.7 ps against 8.6 ps before its ECO, 10.0 ps after it.

The top's first ECO then ran on release11-top-route's routes with the flow reading the SPEF first,
once with the release 1.1 views (top-line-eco-0) and once with views written from lane-line-route-1
(top-line-eco-1), one thread each. The line inputs after that ECO, with views and the SPEF read first:

.. list-table:: After the top's first ECO (ps), setup at SS / hold at FF
   :header-rows: 1

   * - partition
     - top-line-eco-0
     - top-line-eco-1
   * - ``u_lane0``
     - 0.8 / 11.0
     - -1.2 / 16.8
   * - ``u_lane1``
     - -1.0 / 13.0
     - -1.3 / 17.7
   * - ``u_lane2``
     - -0.4 / 8.8
     - -2.5 / 15.9
   * - ``u_lane3``
     - -0.8 / 10.0
     - -2.8 / 14.7
   * - cells new or resized
     - 840
     - 1,842
   * - S + 2.07 H, worst partition
     - 17.8 (``u_lane2``)
     - 27.6 (``u_lane3``)
   * - SCAN_SHIFT hold at FF, worst partition
     - 14.1 (``u_lane3``)
     - 18.4 (``u_lane3``)

The hold repair stops where setup reaches about zero, so both runs end the ECO near -1 to -3 ps of
setup, and the change shows as hold: 14.7 to 17.7 ps at FF against 8.8 to 13.0 ps, or 8 to 13 ps more
S + 2.07 H in each partition, more than the 4 ps estimated from the terms, since the lane's own repair
had overshot its margin on these inputs. The top carries the hold cells now (two to three on a line
input, 58 to 73 ps of top path at SS) where the lane had five or six. The top's first ECO changed 1,002 more
cells, and the lane's tree stage placed 489 fewer hold cells in each partition.

top-line-eco-0 reproduces flow-ref-1's first ECO (hold -7.9 ps at the start, 840 cells). Its line inputs
end the ECO about 1 ps short in setup, and flow-ref-1's -12 to -15 ps came in the later stages. One of
them is the shift-mode hold repair, also to 20 ps: in SCAN_SHIFT the line inputs of ``u_lane3`` and
``u_lane0`` read 14.1 and 18.7 ps of hold at FF after the first ECO (13.9 and 14.6 ps for ``u_lane2`` and
``u_lane1`` on the release 1.1 final layout), since the partitions' ``ck_scan`` pins arrive 20 to 23 ps
apart at FF. The repair puts hold cells on line inputs that FUNC800 setup has no room for.

What ran
--------

- line-window-1: the window above, flat and with views, FUNC800 and FUNC600, on the release 1.1 final
  layouts; with views on release11-top-route's routed database before the ECO; SCAN_SHIFT hold at FF
  with views on the final layout and after top-line-eco-0.
- lane-line-cts-1 to -3: the lane's clock tree stage on release11-lane-route's placement, three threads.
- lane-line-route-1: lane-line-cts-3 through shift hold, routing and the first ECO, two threads; views
  written from its routed database, since the later stages did not run in time.
- top-line-eco-0 and -1: the top's first ECO on release11-top-route's routes, with the release 1.1 views
  and with lane-line-route-1's, one thread each.

Every session read the SPEF ahead of the constraints. Not run: the lane's shift hold ECO, setup stage,
final stage and final views; the top's later stages (shift levels, shift hold, FUNC600 hold, setup stage)
on either set of views; flat timing and sign-off of any trial. The figures after the first ECO are
therefore not the end of the flow, and the top-line-eco-1 views rest on a lane before its ECO.

A rebuild with this change needs the lane from ``4_cts`` (the tree, its hold repair and every later
stage, then the views) and the top from ``2_floorplan``, since every top stage takes the lane's views as
an input. The top's tree balance reads the lane's latency file, whose mean moves by about 2 ps.
