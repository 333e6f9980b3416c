Runs
====

One row per run that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner (FF) for hold, with scan flops, 5% derates and the specification's uncertainty. Before
the clock tree the clocks are ideal. The commit is the one whose RTL, constraints and flow the run read.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
   * - lane-synth-w48
     - 1ed0c43 with SRC_WINDOW 48
     - frm_lane
     - synthesis
     -
     -
     -
     -
     -
     - 28,750
   * - lane-synth-w32
     - 1ed0c43
     - frm_lane
     - synthesis
     -
     -
     -
     -
     -
     - 27,626
   * - lane-synth-hier
     - b3e82fa
     - frm_lane
     - synthesis, hierarchy kept
     -
     -
     -
     -
     -
     - 29,393 (32), 30,441 (48), 32,312 (64)
   * - top-synth-1
     - b3e82fa
     - frm_top
     - synthesis, lane as black box
     -
     -
     -
     -
     -
     - 10,716
   * - lane-place-1
     - b3e82fa
     - frm_lane
     - detailed placement
     - +96.5 (FUNC800), +200.9 (FUNC600), +325.1 (SCAN_SHIFT)
     - 0
     - +4.1
     - not run
     - not run
     - 26,408 placed
   * - top-place-1
     - b3e82fa
     - frm_top
     - detailed placement
     - +37.6 (FUNC800, FUNC600), +324.7 (SCAN_SHIFT)
     - 0
     - -85.7 (function), -275.5 (shift)
     - not run
     - not run
     - 10,716 own cells and 16 macros
   * - bench-rtl-1
     - eb672ca
     - both
     - RTL simulation
     - 
     -
     -
     -
     -
     - 12 of 12 runs pass at each level, 842.1 Gb/s at the ODU port
   * - unit-1
     - 60617e5 with the slice RTL of 1ed0c43
     - frm_lane, frm_top
     - RTL simulation
     -
     -
     -
     -
     -
     - 11 passed, 0 failed, lane latency 12 cycles, core latency 2 edges
   * - own-1
     - cb3f4ed
     - frm_top, frm_lane
     - RTL simulation, Icarus and Verilator
     -
     -
     -
     -
     -
     - tests/own_checks.sh 13 passed, 0 failed: no control output unknown after reset at either level, 16 rate
       switches with the shortest mux output pulse 444 ps and lock found again after each
   * - mutants-1
     - 2d48bce
     - frm_top, frm_lane
     - mutants on the RTL
     -
     -
     -
     -
     -
     - frm_top 27 of 30 and 17 of 20 caught, frm_lane 28 of 30 and 16 of 20 (bars 26 and 14); all twelve runs
       pass in 5.1 s at frm_top

Records
-------

- `First synthesis and the window size <first_synthesis.rst>`_
- `First placement of both levels <first_placement.rst>`_
