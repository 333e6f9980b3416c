Partition utilization at 54%
============================

Release 1.0 left the partition at 55.8% final utilization (cells, taps, clock tree and hold cells over the core)
against the specification's 54%. Its core was 138.2 x 54.0 um (7,465 um2) inside a die of 140.4 x 56.2 um
(7,884.9 um2), which is inside the locked goal of 7,850 to 8,050 um2. Run lane-route-5 reaches 53.5% with the same
die by taking the core margins down to what the edge pins and the rails need. Sign-off passes on it (lane-signoff-8).

Where the area goes
-------------------

We counted the final cells of release-lane-route by kind (OpenROAD session on ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - um2
   * - logic
     - 20,635
     - 2,062.2
   * - flops
     - 4,588
     - 1,671.5
   * - hold cells
     - 1,856
     - 179.1
   * - port, placement, slew and wire buffers
     - 1,486
     - 169.6
   * - clock tree
     - 303
     - 54.0
   * - taps
     - 905
     - 26.4

Each lever was read from this count and the layout:

- **Hold cells.** 1,488 of the 1,856 hold cells sit on the line bus inputs, about 5.6 per bit, between the port and
  its first flop at the west edge. The line inputs have a minimum delay of 0 ps from the register nearest the mean
  arrival, and the line flops clock about 13 ps after that mean at FF, at the far end of the tree from the clock
  pins. With 5% derates on about 150 ps of latency, the 8 ps uncertainty, the flow's 10 ps hold margin and 6 ps of
  library hold, the bits need about 60 ps. Moving the line flops to an earlier branch would shift the same
  requirement onto the next stage, whose paths start with a 35 ps clock-to-output, so we did not attempt it. The
  flow's hold margin stays, since flat timing reads hold inside a partition 4 to 6 ps worse than alone.
- **Repair buffers.** The port buffers (272 in, 289 out) are required at every switching port. The placement and
  slew buffers (about 106 um2) are on long nets across the partition. We did not attempt to remove them.
- **Margins.** The core kept 1.08 um all round. The pins are 0.19 um deep on M4 on the east and west edges, there
  is no ring, and the M5 and M6 straps end at the core's edge, so the margins became 0.54 um east and west and
  0.27 um north and south. The core grew to 139.3 x 55.6 um (7,749 um2), 3.8% more.
- **Die.** The die stays at 7,884.9 um2, so the top's floorplan stands. The top of the goal (8,050 um2) was not
  needed.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - core (um2)
     - cells and taps (um2)
     - hold cells
     - utilization
   * - release-lane-signoff
     - 7,465
     - 4,163
     - 1,856 (179.1 um2)
     - 55.8%
   * - lane-route-5
     - 7,749
     - 4,144
     - 1,668 (151.4 um2)
     - 53.5%

``scripts/floorplan_check.py --final`` reads the figure from the routed database, and ``scripts/own_final.sh`` runs
it as ``lane_utilization``. On the release 1.0 database it fails at 55.77%. The flow sizes the core from the
synthesized area times the growth of the routed partition (now 1.064), so the placed design is held to 50.8% in CI.
Lane-signoff-8 kept the timing of release 1.0: setup +12.4 ps at SS and hold +10.0 ps in function at FF, with
+7.7 ps in shift.
