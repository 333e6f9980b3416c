Top closure: supply grid, shift hold and slew
=============================================

After the first full pass the top failed `signoff` on two items (run top-signoff-2): static IR drop
of 3.70% against its 2% share, and shift-mode hold at FF of -6.9 ps at the ring inputs. Four more
routing runs of the top followed, each from the stage that its change touched. The lane did not
change, so its sign-off run (lane-signoff-1) still stands. The intermediate runs read flow files that
were not committed on their own; the last one read the commit named in ``runs/runs.rst``.

Supply grid
-----------

The register files draw 8.9 mW each, 142 mW of the top's 220 mW, from two columns 17 um wide beside
the channel. The solver's report showed the largest currents in the M8 straps next to the M9 pins
over the columns (up to 9.3 mA in one strap), and the worst instances were the register files of the
east column and the write clock buffers at the channel's east edge, whose rail ran 4.4 um from the
nearest M5 strap. Candidate grids were rebuilt on the routed layout of top-route-3 with that run's
power in a scratch OpenROAD session and solved there. That session is not kept in the repository,
so only the sign-off figures below count. The grid chosen halves the M5, M7, M8 and M9 pitches of the
core grid (2.7, 5.4, 12.5 and 12.5 um) and puts the M5 straps over the register files at 1.08 um.

Shift-mode hold
---------------

The ring inputs are timed in shift against the mean arrival of the scan clock, which the core tree
sets, and they feed the ring node on the ring tree. Each ring input now gets one hold cell (30 ps at
FF) before the tree.

The scan trunk's branches were levelled at SS. After the core select got its driver (next section),
the partitions' flops came about 60 ps after the core tree's flops at FF, and 54 line inputs into
the partitions missed hold by up to 3.2 ps (top-signoff-4). Shift has 300 ps of setup to spare, so
the branches are now levelled at FF, against a target fixed before the first buffer. Two attempts on
the way were stopped after the tree: a shift-mode hold margin of 35 ps (7,187 hold buffers on 4,975
endpoints, against 329 at 20 ps), and levelling against a target taken afresh each round, which rose
with every overshoot to 89 buffers and about 540 ps of latency.

Slew
----

top-signoff-3 failed the 0.32 ns slew limit in two places:

- a select net of the read side with 86 loads on one BUFx24, 0.357 ns at FF. The repair before the
  tree now bounds fan-out at 32.
- the core tree's root buffer, 0.339 ns at SS. The tree builder places each root buffer at the
  centre of its sinks, 120 um from the core clock select at the north edge, and the select's NAND2x1
  drove that wire. A buffer at each select now drives it. In two runs that buffer still landed beside
  the root (0.347 and 0.344 ns at its input). The cause was the tree builder, which leaves each
  select's output gate at its root buffer until the cells are legalized again. Every latency that
  the clock script measured after the tree (the lane tree balance, the scan trunk levels) had
  therefore missed the 120 um wire from the core select to its root, which also explains why the
  routed shift-mode hold read 20 to 25 ps worse than the repair after the tree. The cells are now
  legalized right after the tree, and the select buffers are inserted after that.

Result
------

The sixth sign-off run of the top (top-signoff-6, on the layout of top-route-7, commit 49d1014)
passed every check: SIGNOFF PASS with 29 checks, the lane's PASS read under levels. Its main figures
are below; the run table has the rest.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - FUNC800
     - FUNC600
     - SCAN_SHIFT
   * - setup WNS at SS (ps)
     - +24.6
     - +60.4
     - +307.7
   * - hold WNS at FF (ps)
     - +14.9
     - +14.9
     - +10.1

Static IR drop is 1.32% (9.2 mV), power 220.5 mW with the register files at 211.0 mW, and the top's
own logic is 10,032 cells (18,270 placed with buffers, hold cells and the tree). The own scripts on
this layout:

- flat timing (flat-2) fails. FUNC800 setup at SS reads -17.3 ps on two endpoints, from the port
  ``scan_in[1]`` to scan inputs in ``u_lane0``, where the top with the lane's views reads +27.1 ps
  as its worst, and
  function-mode hold at FF reads -2.6 ps at the port ``scan_out[19]``, whose budget counts from the
  mean CK_RING arrival over both levels once they are flat. Both are scan ports timed in function
  mode, where ``scan_en`` is held at 0. Every other path passes flat, setup and hold, in every mode.
- clock metrics (clock-2): insertion at most 535.3 ps, skew 64.6 ps over the five trees and 15.4 ps
  inside a partition pass. The FUNC800 pulse width at the mux outputs still fails (433.1 ps at the
  top's mux, low phase at SS, and 434.8 ps at the partitions' muxes, high phase), against 444 ps.
- scan shift (scan-2): 20 of 20 chains in the top's netlist.
- SLVT 5.7% at the top, IR drop of both levels together 1.75% (own-final-2).
- rate-switch test on the netlists with SDF delays (rate-gl-2): lock found again after all 16
  switches at SS and FF, in four runs a corner that each start from bring-up. The shortest pulse is
  434.0 ps at SS (the top's mux, low phase) and 438.2 ps at FF, so the pulse check fails on the same
  duty-cycle distortion that STA shows. The switch windows make no pulse shorter than steady state.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - FUNC800 setup at SS (ps)
     - shift hold at FF (ps)
     - IR drop
     - failed
   * - top-signoff-2
     - first full pass
     - +38.8
     - -6.9
     - 3.70%
     - ir, slack
   * - top-signoff-3
     - grid, ring input hold cells
     - +26.5
     - +7.1
     - 1.32%
     - electrical (2 nets)
   * - top-signoff-4
     - fan-out bound, select buffers
     - +35.0
     - -3.2
     - 1.32%
     - electrical (select buffer input), slack
   * - top-signoff-5
     - scan trunk levelled at FF
     - +31.4
     - +8.6
     - 1.32%
     - electrical (select buffer input), stopped before drc and mutants
   * - top-signoff-6
     - cells legalized right after the tree
     - +24.6
     - +10.1
     - 1.32%
     - none, SIGNOFF PASS
