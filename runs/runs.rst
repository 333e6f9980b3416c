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
   * - lane-route-1
     - 771ab9e
     - frm_lane
     - GDS, flow's report on the extracted layout
     - +14.9 (FUNC800), +84.7 (FUNC600), +322.9 (SCAN_SHIFT)
     - 0
     - +3.9
     - none
     - 0 router markers
     - 28,236 placed, SLVT 11.7%
   * - lane-signoff-1
     - 771ab9e
     - frm_lane
     - signoff run, all checks
     - +12.8 (FUNC800), +82.5 (FUNC600), +322.9 (SCAN_SHIFT)
     - 0
     - +3.9
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 26 checks; IR drop 0.43%, 17.3 mW, utilization 55.7%
   * - top-route-1
     - 6955c57
     - frm_top
     - GDS, flow's report on the extracted layout
     - -43.3 (FUNC800 and FUNC600), +310.5 (SCAN_SHIFT)
     - -653.3
     - +7.6
     - none
     - 0 router markers
     - 15,739 placed, SLVT 28.1%
   * - top-route-2
     - 771ab9e
     - frm_top
     - GDS, with the threshold ECO
     - -9.3 before the ECO, +6.4 after
     -
     - +7.7
     - none
     - 0 router markers
     - SLVT 7.5% after the ECO
   * - top-signoff-1
     - 771ab9e
     - frm_top
     - signoff run, all checks
     - met
     -
     - -8.3 (SCAN_SHIFT at FF)
     - none
     - Min_Area and Corner_Spacing markers on M2 to M6 (patches lost in the ECO session)
     - SIGNOFF FAIL: routing, lvs, electrical (slew up to 0.70 ns), slack (shift hold), ir (3.70%)
   * - scan-1
     - f3e4bca
     - frm_lane, frm_top
     - scan shift simulation on the final netlists of lane-route-1 and top-route-1
     -
     -
     -
     -
     -
     - 24 of 24 chains shift with their listed length and polarity, no unknown at scan_out; self-test 6 of 6
   * - top-route-3
     - e6d9359
     - frm_top
     - GDS, with the threshold ECO
     - +39.8 (FUNC800), +47.1 (FUNC600), +306.4 (SCAN_SHIFT)
     - 0
     - +15.2 (function), -1.4 (shift, flow's report)
     - none
     - 0 router markers
     - 17,969 placed, SLVT 6.3%
   * - top-signoff-2
     - e6d9359
     - frm_top
     - signoff run, all checks
     - met in every mode
     - 0
     - -6.9 (SCAN_SHIFT at FF, 8 endpoints)
     - none
     - 0 (drc and routing)
     - SIGNOFF FAIL on ir (3.70%) and slack; 27 checks pass, levels included; both listed in signoff/pending
   * - flat-1
     - e6d9359
     - frm_top with four frm_lane
     - flat timing in OpenSTA, both netlists and SPEF, every mode and corner
     - +3.8 (FUNC800), +41.2 (FUNC600), +306.4 (SCAN_SHIFT)
     - 0
     - +3.9 (function), +1.6 (shift)
     -
     -
     - all pass; the top with lane views reads FUNC800 setup 36.0 ps and FF hold 11.3 ps better than flat
   * - clock-1
     - e6d9359
     - frm_top with four frm_lane
     - clock metrics in OpenSTA, flat
     -
     -
     -
     -
     -
     - insertion 548.0 ps (FUNC800) and 553.5 ps (FUNC600) at most, skew 64.0 ps over five trees and
       15.4 ps inside a partition, all pass; FUNC800 pulse width 432.8 ps at least, against 444 ps (fail)
   * - top-route-4 to top-route-6
     - working tree after e6d9359
     - frm_top
     - GDS, with the threshold ECO; grid, ring input hold cells, fan-out bound, select buffers, FF levels
     - +26.5 to +35.0 (FUNC800, sign-off)
     - 0
     - -3.2 to +8.6 (SCAN_SHIFT at FF, sign-off)
     - none
     - 0 router markers
     - sign-off runs top-signoff-3 to top-signoff-5, each failed on slew or shift hold (top_closure.rst)
   * - top-route-7
     - 49d1014
     - frm_top
     - GDS, with the threshold ECO
     - +27.1 (FUNC800), flow's report
     - 0
     - +14.9 (flow's report)
     - none
     - 0 router markers
     - 18,270 placed, SLVT 5.7% after the ECO
   * - top-signoff-6
     - 49d1014
     - frm_top
     - signoff run, all checks
     - +24.6 (FUNC800), +60.4 (FUNC600), +307.7 (SCAN_SHIFT)
     - 0
     - +14.9 (function), +10.1 (SCAN_SHIFT)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 29 checks; IR drop 1.32%, 220.5 mW; coverage 99.6% lines; mutants 90% and 85%
   * - flat-2
     - 49d1014
     - frm_top with four frm_lane
     - flat timing in OpenSTA, both netlists and SPEF, every mode and corner
     - -17.3 (FUNC800, 2 endpoints), +51.1 (FUNC600), +307.7 (SCAN_SHIFT)
     - -26.4
     - -2.6 (function at FF, 1 endpoint), +3.9 (shift)
     -
     -
     - FAIL: scan_in[1] to two scan inputs in u_lane0 (setup) and scan_out[19] (hold), scan ports in function mode
   * - clock-2
     - 49d1014
     - frm_top with four frm_lane
     - clock metrics in OpenSTA, flat
     -
     -
     -
     -
     -
     - insertion 535.3 ps (FUNC800) and 527.5 ps (FUNC600) at most, skew 64.6 ps over five trees and
       15.4 ps inside a partition, all pass; FUNC800 pulse width 433.1 ps at least, against 444 ps (fail)
   * - scan-2
     - 49d1014
     - frm_top
     - scan shift simulation on the final top netlist of top-route-7
     -
     -
     -
     -
     -
     - 20 of 20 chains of the top's netlist (4 own, 16 in the partitions) shift with their listed length
   * - own-final-2
     - 49d1014
     - frm_lane, frm_top
     - SLVT share and IR split on the final layouts
     -
     -
     -
     -
     -
     - SLVT lane 11.7%, top 5.7% (limit 28%); IR drop lane 0.43% and top 1.32%, 1.75% together (limit 3%)
   * - rate-gl-1
     - c18f902
     - frm_top with four frm_lane
     - rate-switch test on the netlists of top-route-4 and lane-route-1, SDF at SS and FF
     -
     -
     -
     -
     -
     - 16 switches a corner in two runs from bring-up, lock found after each; shortest pulse 433.4 ps (SS)
       and 441.1 ps (FF) against 444 ps (fail); self-test 2 of 2
   * - rate-gl-2
     - c18f902
     - frm_top with four frm_lane
     - rate-switch test on the final netlists of top-route-7 and lane-route-1, SDF at SS and FF
     -
     -
     -
     -
     -
     - 16 switches a corner in four runs from bring-up, lock found after each and at each bring-up;
       shortest pulse 434.0 ps (SS, top's mux, low phase) and 438.2 ps (FF) against 444 ps (fail)
   * - top-eco-1
     - working tree after 49d1014, on the routed database of top-route-7
     - frm_top
     - ECO stage with repair and incremental routing, flow's report on the extracted layout
     - +29.8 (FUNC800), +45.7 (FUNC600), +307.7 (SCAN_SHIFT)
     - 0
     - +19.9 (function), +14.2 (shift)
     - none
     - 0 router markers
     - 10 cells resized, 183 buffers, 178 nets rerouted; every port still reaches its pin
   * - top-eco-1-signoff
     - as top-eco-1
     - frm_top
     - signoff run, placement, routing, parasitics, slack and electrical only
     - +32.4 (FUNC800), +55.0 (FUNC600), +307.7 (SCAN_SHIFT)
     - 0
     - +19.9 (function), +14.2 (shift)
     - none
     - 0 (routing)
     - SIGNOFF PARTIAL, 5 of 5 checks pass; drc, lvs and the rest not run
   * - libcheck-1
     - scripts of the working tree after 49d1014, on the layouts of lane-route-1 and top-route-7
     - frm_lane
     - hand-off Liberty against the hand-off netlist and SPEF, SS, TT and FF
     -
     -
     -
     -
     -
     - FAIL: setup, hold, pin capacitance, clock insertion and output slew match to 0.001 ps, every
       clock-to-output delay is later in the view by 14.3 to 17.5 ps at SS, 10.0 to 12.3 ps at TT and
       7.4 to 9.4 ps at FF, the same at every load; frm_top not run
   * - lane-route-2
     - 3c887f4 (flow before its ECO stage)
     - frm_lane
     - GDS, 2.5:1 outline of 140.40 x 56.16 um, hold margin 10 ps; flow's report
     - -3.2 (FUNC800), +84.7 (FUNC600)
     - -3.2
     - +8.1
     - none
     - 0
     - 28,839 placed; 4,153 um2 of cells over a 7,465 um2 core
   * - lane-signoff-2
     - 3c887f4, layout of lane-route-2 before its ECO stage
     - frm_lane
     - signoff run, all checks
     - -4.7 (FUNC800, one endpoint, line_data[169])
     - -4.7
     - met
     - none
     - 0 (drc and routing)
     - FAIL on slack alone, every other check passes; die 7,884.9 um2 inside the goal
   * - lane-eco-1
     - 3c887f4
     - frm_lane
     - ECO stage on lane-route-2: one cell to SLVT, then repair with incremental routing
     - +12.4 (flow's report)
     - 0
     - +10.0
     - none
     - 0 router markers
     - 2 resized, 142 buffers for slew, 1 removed, 42 hold buffers; 186 cells and 135 nets rerouted
   * - lane-signoff-3
     - 3c887f4, layout of lane-eco-1
     - frm_lane
     - signoff run, all checks
     - +11.2 (FUNC800), +81.7 (FUNC600), +319.0 (SCAN_SHIFT)
     - 0
     - +10.0 (function), +5.7 (shift)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 28 checks; die 7,884.9 um2 (goal 7,850 to 8,050), utilization 56.1%, 18.1 mW
   * - lane-route-3
     - 3c887f4 and the shift-mode ECO session
     - frm_lane
     - GDS with a buffer at the mux output, ECO in the main mode and then in shift mode
     - +11.4 (flow's report)
     - 0
     - +10.0
     - none
     - 0 router markers
     - ECO: 160 buffers, 31 hold buffers, 133 nets rerouted; shift session 10 hold buffers
   * - lane-signoff-4
     - 3c887f4, layout of lane-route-3 before the shift-mode ECO session
     - frm_lane
     - signoff run, all checks
     - met
     - 0
     - -0.7 (SCAN_SHIFT, one endpoint)
     - none
     - 0
     - FAIL on shift-mode hold alone (staged_map_a[5] to committed_map_a[5]), which led to the shift-mode ECO session
   * - lane-signoff-5
     - 3c887f4 and the shift-mode ECO session, layout of lane-route-3
     - frm_lane
     - signoff run, all checks
     - met
     - 0
     - -0.7 (SCAN_SHIFT, the same endpoint)
     - none
     - 0
     - FAIL on shift-mode hold alone: the shift session could not see the path, whose register sits behind a clock gate with its test enable held at 1
   * - lane-route-4
     - 32882f5
     - frm_lane
     - GDS: cells legalized before the mux output buffer, shift-mode repairs with scan_en free, ECO in both modes, setup pass on the extracted layout
     - +11.1 (flow's report)
     - 0
     - +10.0
     - none
     - 0 router markers
     - 28,868 placed; 66 shift-mode hold buffers after the tree, 52 in the shift ECO session
   * - lane-signoff-6
     - 32882f5, layout of lane-route-4 before the setup-pass stage
     - frm_lane
     - signoff run, all checks
     - +12.1 (FUNC800), +82.2 (FUNC600), +319.5 (SCAN_SHIFT)
     - 0
     - +10.0 at FF, +7.2 (SCAN_SHIFT at SS)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 27 checks; die 7,884.9 um2, utilization 55.8%, IR 0.38%, 17.8 mW
   * - top-route-8
     - 3c887f4 without the top's repair ECO
     - frm_top
     - GDS on the new partition outline, inverter line-clock trunks, ring tree balance
     - +31.4 (flow's report after extraction)
     - 0
     - +16.1
     - none
     - 0
     - die 201.42 x 241.92 um; lane tree 552.4 ps against 552.1 ps at SS; 3,606 write-port hold cells; not signed off, since the lane changed
   * - top-route-9
     - 3c887f4
     - frm_top
     - ECO stage with repair and incremental routing
     - -28.2 after the SLVT-to-RVT swap
     - 
     - -15.8
     - none
     - 
     - stopped with GRT-0703 in the incremental global router on the first move of repair_timing
   * - top-route-11
     - 32882f5 before the setup-pass stage
     - frm_top
     - GDS on the views of lane-route-4, ECO without unbuffering, hold cells kept SLVT
     - +3.7 (flow's report)
     - 0
     - +10.6
     - none
     - 0
     - ECO: 1,028 cells resized, 740 hold buffers, 1,473 nets rerouted; shift session 79 hold buffers
   * - top-signoff-7
     - 32882f5, layout of top-route-11
     - frm_top
     - signoff run, stopped after slack
     - -1.9 (FUNC800, 3 endpoints, line_fs[1] into u_lane1)
     - -4.5
     - met
     - none
     - 0 (routing)
     - FAIL on setup; the setup-pass stage followed
   * - top-route-12
     - 32882f5
     - frm_top
     - setup pass on the extracted layout (274 cells to SLVT)
     - +0.5 (flow's report)
     - 0
     - +11.7
     - none
     - 0
     - setup pass added as stage 5_2_eco_setup
   * - top-signoff-8
     - 32882f5, layout of top-route-12
     - frm_top
     - signoff run
     - met
     - 0
     - met
     - none
     - 0 (drc)
     - FAIL on clocks alone: clock-pin slew at TT 61.5 ps against 60 ps at 4 synchronizer flops, far from their leaf buffer after the ECO's legalization
   * - top-route-13
     - working tree after 32882f5
     - frm_top
     - setup pass and one buffer beside 7 far clock pins of one core-clock leaf net
     - +0.5 (flow's report)
     - 0
     - +8.5
     - none
     - 0
     - SLVT 41.3% of cells by vt_share.py (limit 28%), since the ECO kept every hold cell SLVT
   * - top-signoff-9
     - working tree after 32882f5, layout of top-route-13
     - frm_top
     - signoff run, all checks
     - +1.6
     - 0
     - +4.8
     - none
     - 0 (drc and routing)
     - FAIL on levels alone: the lane's GDS had been written again after lane-signoff-6, so no lane run had judged it
   * - lane-signoff-7
     - c15858d, layout of lane-route-4 as written by the setup-pass stage (no cell changed)
     - frm_lane
     - signoff run, all checks
     - +12.1 (FUNC800), +82.2 (FUNC600), +319.5 (SCAN_SHIFT)
     - 0
     - +10.0 at FF, +7.2 (SCAN_SHIFT at SS)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 27 checks; die 7,884.9 um2, utilization 55.8%, IR 0.38%, 17.8 mW, coverage 99.5% and 99.2%, mutants 93.3% and 85.0%
   * - top-route-14
     - c15858d
     - frm_top
     - setup pass, SLVT share in rounds, one buffer at far clock pins
     - +0.5 (flow's report)
     - 0
     - +8.5
     - none
     - 0
     - 5,998 SLVT cells back to RVT in two rounds, none restored; SLVT 11.3% of 20,004 cells
   * - flat-3
     - c15858d
     - frm_top with four frm_lane
     - flat timing on lane-route-4 and top-route-14, SS and FF
     - +10.8 (FUNC800), +36.3 (FUNC600), +318.9 (SCAN_SHIFT)
     - 0
     - +7.1 (function, FF), -2.8 (SCAN_SHIFT, SS, 3 endpoints), -9.9 (SCAN_SHIFT, FF, 8 endpoints)
     - 
     - 
     - FAIL on shift-mode hold at the top's input ports odu_ready and scan_in[16], scan_in[17] (3 endpoints at SS, 8 at FF; the FF figure was left out of this row until commit 8c1f38f's record); flat, the port reference is a lane register, where the top's run uses odu_data[0]; every function-mode path passes
   * - clock-3
     - c15858d
     - frm_top with four frm_lane
     - clock metrics on lane-route-4 and top-route-14
     - 
     - 
     - 
     - 
     - 
     - insertion 511.9 ps (FUNC800) and 514.9 ps (FUNC600) at SS, skew 31.0 and 37.5 ps; FUNC800 pulse 441.1 ps at SS and 442.7 ps at FF (fail), FUNC600 554.0 ps or more
   * - views-2
     - c15858d
     - frm_top with four frm_lane
     - views against flat, every port group and mode
     - 
     - 
     - 
     - 
     - 
     - FAIL: scan_in[1] +32.4 ps both ways (44 ps apart before); gaps over 5 ps on buffer writes, CK_LF insertion and SCAN_SHIFT ports beyond the listed explanations
   * - libcheck-2
     - c15858d
     - frm_lane
     - released Liberty of lane-route-4 against its netlist and SPEF, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - FAIL: clock-to-output arcs 7 to 17 ps late (the view session's 10 fF output load), up to 9 hold arcs a corner off by up to 4.7 ps at SS and TT; the rest matches
   * - scan-3
     - c15858d
     - frm_lane, frm_top
     - scan shift simulation on the final netlists
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 lane chains, 20 of 20 chains in the top's netlist
   * - top-signoff-10
     - c15858d, layout of top-route-14
     - frm_top
     - signoff run, all checks, started before lane-signoff-7 ended
     - +1.6 (FUNC800), +43.0 (FUNC600), +321.0 (SCAN_SHIFT)
     - 0
     - +4.8 (FUNC600 at FF)
     - none
     - 0 (drc and routing)
     - FAIL on levels alone: the lane's run on this GDS had not ended when the check read it
   * - top-signoff-11
     - c15858d, layout of top-route-14
     - frm_top
     - signoff run, all checks
     - +1.6 (FUNC800), +43.0 (FUNC600), +321.0 (SCAN_SHIFT)
     - 0
     - +11.2 (FUNC800), +4.8 (FUNC600), +18.8 (SCAN_SHIFT) at FF
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 29 checks, the lane's PASS (lane-signoff-7) read under levels; IR 1.33%, 223.4 mW (this row read 152.3 mW until commit 8c1f38f's record, the figure of top-signoff-10, which had no partition result to count), coverage 99.6% and 99.4%, mutants 90.0% and 85.0%
   * - own-final-3
     - c15858d
     - frm_lane, frm_top
     - SLVT share and IR split on the final layouts
     - 
     - 
     - 
     - 
     - 
     - SLVT lane 13.0%, top 11.3% (limit 28%); IR drop lane 0.38%, top 1.33%, 1.71% together (limit 3%)
   * - libcheck-3
     - 8c1f38f
     - frm_lane
     - released Liberty of lane-route-4 against its netlist and SPEF, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - PASS at SS, TT and FF, 54,288 arcs a corner, 0 failing: views written without output load, conditional arcs annotated min and max, timing checks from the library (first with the load fix alone, 0511cff: clock-to-output matched, 7 and 9 hold arcs still off at SS and TT)
   * - top-route-15
     - 0511cff
     - frm_top
     - floorplan to GDS on the lane views without output load
     - 
     - 
     - +11.3 (ECO hold repair, flow's report)
     - none
     - 
     - superseded by top-route-16 before sign-off, since the views' hold arcs changed again
   * - top-route-16
     - 8c1f38f
     - frm_top
     - floorplan to GDS on the lane views of libcheck-3
     - 
     - 
     - 
     - none
     - 
     - the layout of the release commit; the ECO added 1,247 hold buffers on the new views' arcs, the shift session resized or added 194 cells; SLVT 12.2% of 20,525 logic cells (own script)
   * - top-signoff-12
     - 8c1f38f, layout of top-route-16
     - frm_top
     - signoff run, all checks
     - +6.6 (FUNC800), +23.9 (FUNC600), +322.1 (SCAN_SHIFT)
     - 0
     - +11.2 (FUNC800), +17.1 (FUNC600), +10.5 (SCAN_SHIFT) at FF
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 29 checks, the lane's PASS (lane-signoff-7) read under levels; IR 1.33%; 223.6 mW with each partition counted at the 17.77 mW of its own run; coverage 99.6% and 99.4%, mutants 90.0% and 85.0%
   * - release-lane-route
     - 8c1f38f, release run
     - frm_lane
     - synthesis to GDS from a clean checkout
     - +12.1 (sign-off)
     - 0
     - +7.2 (sign-off, shift at SS)
     - none
     - 0
     - final netlist equal to lane-route-4 (sha256 88b95a0907c3); 28,868 placed cells
   * - release-top-route
     - 8c1f38f, release run
     - frm_top
     - floorplan to GDS on the release lane views
     - +6.6 (sign-off)
     - 0
     - +10.5 (sign-off, shift at FF)
     - none
     - 0
     - final netlist equal to top-route-16 (sha256 cccd3c0905d2); 20,525 placed cells
   * - release-lane-signoff
     - 8c1f38f, release run
     - frm_lane
     - signoff run --release, all checks
     - +12.1 (FUNC800), +82.2 (FUNC600), +319.5 (SCAN_SHIFT)
     - 0
     - +10.0 at FF, +7.2 (SCAN_SHIFT at SS)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 28 checks; IR 0.38%, 17.8 mW, utilization 55.8%
   * - release-top-signoff
     - 8c1f38f, release run
     - frm_top
     - signoff run --release, all checks
     - +6.6 (FUNC800), +23.9 (FUNC600), +322.1 (SCAN_SHIFT)
     - 0
     - +11.2 (FUNC800), +17.1 (FUNC600), +10.5 (SCAN_SHIFT) at FF
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 30 checks, the lane read under levels; IR 1.33%, 223.6 mW
   * - release-flat
     - 8c1f38f, release run
     - frm_top with four frm_lane
     - flat timing, SS and FF
     - -19.3 (FUNC800, scan_in[1]), +20.3 (FUNC600), +319.4 (SCAN_SHIFT)
     - -19.3
     - +10.0 (function, FF), -17.2 (SCAN_SHIFT, SS, 4 endpoints), -15.7 (SCAN_SHIFT, FF, 8 endpoints)
     - 
     - 
     - FAIL; 346.6 ps transition against 320 ps at u_lane0/hold3300/A, printed and not judged
   * - release-clock
     - 8c1f38f, release run
     - frm_top with four frm_lane
     - clock metrics
     - 
     - 
     - 
     - 
     - 
     - insertion 492.8 ps (FUNC800) and 511.2 ps (FUNC600) at SS, skew 28.5 and 31.6 ps, 13.2 ps in a partition; FUNC800 pulse 441.7 ps at SS and 443.6 ps at FF (fail), FUNC600 553.5 ps or more
   * - release-views
     - 8c1f38f, release run
     - frm_top with four frm_lane
     - views against flat
     - 
     - 
     - 
     - 
     - 
     - FAIL: 21 port groups beyond their explanations, six explanations match no gap
   * - release-libcheck
     - 8c1f38f, release run
     - frm_lane, frm_top
     - released Liberty against the layout, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - lane PASS at each corner (54,288 arcs); top not checked, the script could not read its latency report
   * - release-libcheck-top
     - 8c1f38f with the parser fix of the record commit
     - frm_top
     - released Liberty of the release layout, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - FAIL: 369, 370 and 368 of 129,274 arcs at SS, TT and FF; clock insertion without the partitions' internal latency, early clock-to-output arcs of scan and ring outputs up to 32.8 ps late, test_mode hold arcs up to 143.6 ps
   * - release-scan
     - 8c1f38f, release run
     - frm_lane, frm_top
     - scan shift simulation
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 lane chains, 20 of 20 in the top's netlist; self-test passes
   * - release-vt
     - 8c1f38f, release run
     - frm_lane, frm_top
     - SLVT share
     - 
     - 
     - 
     - 
     - 
     - lane 13.0%, top 12.2% (limit 28%)
   * - release-ir
     - 8c1f38f, release run
     - frm_lane, frm_top
     - IR split from both sign-off reports
     - 
     - 
     - 
     - 
     - 
     - 0.38% and 1.33%, 1.71% together (limit 3%)
   * - release-rate-gl
     - 8c1f38f, release run
     - frm_top with four frm_lane
     - rate-switch test on the netlists with SDF, SS and FF, 8 parts each
     - 
     - 
     - 
     - 
     - 
     - FAIL on pulses: lock after each of 16 switches at SS and FF and at each bring-up; shortest pulse 441.8 ps at SS and 443.7 ps at FF; 136,013 instances, 135,957 annotated
   * - release-clock-pins
     - 8c1f38f layouts in the working build (lane-route-4, top-route-16)
     - frm_lane, frm_top
     - clock port transitions, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - ck_lf at the top 27.5 ps rising and 22.5 ps falling at SS (runs/clock_pin_slew.txt)
   * - lane-route-5
     - 9511e76
     - frm_lane
     - synthesis to GDS, core margins 0.54 um east and west and 0.27 um north and south
     - +11.4 (flow)
     - 0
     - +10.0 (flow)
     - none
     - 0
     - core 139.3 x 55.6 um in the same die; 1,668 hold cells (151.4 um2) against 1,856; utilization 53.47%
   * - lane-signoff-8
     - 9511e76, layout of lane-route-5
     - frm_lane
     - signoff run, all checks
     - +12.4 (FUNC800), +81.8 (FUNC600), +322.4 (SCAN_SHIFT)
     - 0
     - +10.0 at FF, +7.7 (SCAN_SHIFT at SS)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 27 checks; IR 0.45%, 17.6 mW, utilization 53.47%
   * - lane-views-5
     - 9511e76, layout of lane-route-5
     - frm_lane
     - views with input transition limits and the port transitions of the release top
     - 
     - 
     - 
     - 
     - 
     - SS limits 30 to 32 ps on the line bus, 59 to 74 ps on other data inputs, 74 ps on the line clocks, 145 ps on ck_ring and 129 ps on ck_scan (35 to 38, 44 to 61, 93 to 95, 319 and 153 ps at FF); lane Liberty check passes at SS, TT and FF (own-lane-1)
   * - top-route-17
     - 9511e76 with the lane views before the release top's transitions
     - frm_top
     - floorplan to GDS with the block-wide reference and the partition scan clock levels
     - 
     - 
     - 
     - none
     - 
     - the levels left the partitions -5.6 ps from the top's scan mean at SS (from -27.7); top-signoff-12 stopped in every timing check: the constraints looked for a latency file named after sign-off's corner "default"
   * - top-route-18
     - 9511e76
     - frm_top
     - floorplan to GDS on lane-views-5
     - -0.9 (sign-off)
     - -2.3
     - +19.9 (sign-off, FUNC800 at FF)
     - none
     - 0
     - top-signoff-13: sdc fails, each delay counted from the register nearest the block's mean missed sign-off's own mean by 4.8 to 5.5 ps; setup fails on four line inputs
   * - top-route-19
     - eb0dbc5
     - frm_top
     - floorplan to GDS, budgets widened to hold against both means
     - -4.5 (sign-off timing only)
     - -50.3
     - met (sign-off timing only)
     - none
     - 
     - top19-timing (slack, sdc, clocks, electrical): sdc and clocks pass; 26 line inputs miss setup at SS, with the top's lane flops 12 to 15 ps after the block's mean
   * - top-route-20
     - 496d26f
     - frm_top
     - ECO stages again on the routes of top-route-19, the three lane level buffers to SLVT
     - +7.8 (sign-off timing of top-signoff-14)
     - 0
     - -0.6 (FUNC600 at FF)
     - none
     - 
     - top flops 3.3 and 4.8 ps from the block's mean lane clock arrival at SS and FF, from 12 to 15 ps; top-signoff-14 stopped after its timing checks: one line input missed FUNC600 hold at FF, which no flow stage repaired
   * - top-route-21
     - d650b7f
     - frm_top
     - ECO stages again, with a FUNC600 hold repair to 5 ps
     - +7.8 (sign-off)
     - 0
     - +4.9 (sign-off, FUNC600 at FF)
     - none
     - 0
     - 76 hold buffers in FUNC600; 19,775 placed cells; partitions' scan clocks 1 buffer at u_lane1 and u_lane2
   * - top-signoff-15
     - layout of top-route-21 on lane-route-5
     - frm_top
     - signoff run, all checks
     - +7.8 (FUNC800), +17.3 (FUNC600), +320.6 (SCAN_SHIFT)
     - 0
     - +5.5 (FUNC800), +4.9 (FUNC600), +13.9 (SCAN_SHIFT) at FF
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 29 checks, the lane's PASS (lane-signoff-8) read under levels; IR 1.33%, 222.6 mW; coverage 99.6% and 99.4%, mutants 90.0% and 85.0%
   * - own-lane-1
     - layout of lane-route-5
     - frm_lane
     - own checks: SLVT share, final utilization, scan shift, Liberty check at SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - OWN PASS, 4 of 4; utilization 53.47%; Liberty 0 of 54,288 arcs failing at each corner
   * - own-top-1
     - layouts of lane-route-5 and top-route-21
     - frm_lane, frm_top
     - own checks: flat timing with port sessions, Liberty check of the top, views against flat, clock metrics, scan shift, SLVT share
     - +7.0 (flat, FUNC800 at SS)
     - 0
     - +3.8 (flat, FUNC800 at FF), +10.0 (flat, shift)
     - 
     - 
     - OWN OPEN, 4 passed and 2 failed; flat passes with no slew or capacitance violation and every port path passing against both means; scan shift 20 of 20 chains; top Liberty 0 of 129,274 arcs failing at SS, TT and FF; views against flat fail in 20 groups; FUNC800 pulse 442.0 ps at SS and 443.4 ps at FF
   * - view-edges-1
     - a0859c0 with other port transitions in the views (scratch)
     - frm_lane, frm_top
     - views written again at the top-route-21 clock edges; view comparison on lane-route-5 and top-route-21
     - 
     - 
     - 
     - 
     - 
     - CK_SCAN insertion gap +1.7 ps at SS (from +13.5); 28 checks fail against 20; top not rebuilt (runs/view_edges.rst)
   * - view-edges-2
     - a0859c0 with a level buffer at every ck_scan pin and views at 15 ps (scratch)
     - frm_top
     - floorplan to GDS on the new views; view comparison and flat timing
     - -16.2 (flat, FUNC800)
     - -1172.2
     - +0.8 (flat, FUNC800 at FF)
     - none
     - 
     - views against flat: 13 checks fail, every insertion gap within 4.1 ps; flat fails on line inputs into u_lane3; partitions' scan clocks 14.8 to 30.9 ps after the top's mean; not taken to sign-off
   * - release11-lane-route
     - a0859c0, release run
     - frm_lane
     - synthesis to GDS from a clean checkout
     - +12.4 (sign-off)
     - 0
     - +7.7 (sign-off, shift at SS)
     - none
     - 0
     - final netlist equal to lane-route-5 (sha256 ca004f0418b4); 28,738 placed cells
   * - release11-top-route
     - a0859c0, release run
     - frm_top
     - floorplan to GDS on the release lane views
     - +7.8 (sign-off)
     - 0
     - +4.9 (sign-off, FUNC600 at FF)
     - none
     - 0
     - final netlist equal to top-route-21 (sha256 320c13e84c6a); 19,775 placed cells
   * - release11-lane-signoff
     - a0859c0, release run
     - frm_lane
     - signoff run --release, all checks, lock compared
     - +12.4 (FUNC800), +81.8 (FUNC600), +322.4 (SCAN_SHIFT)
     - 0
     - +10.0 at FF, +7.7 (SCAN_SHIFT at SS)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 28 checks; IR 0.45%, 17.6 mW, utilization 53.47%; the run inside make signoff found no lock beside the clean checkout and passed 27 checks with the same figures
   * - release11-top-signoff
     - a0859c0, release run
     - frm_top
     - signoff run --release, all checks
     - +7.8 (FUNC800), +17.3 (FUNC600), +320.6 (SCAN_SHIFT)
     - 0
     - +5.5 (FUNC800), +4.9 (FUNC600), +13.9 (SCAN_SHIFT) at FF
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 30 checks, lock compared, the lane read under levels; IR 1.33%, 222.6 mW; coverage 99.6% and 99.4%, mutants 90.0% and 85.0%
   * - release11-flat
     - a0859c0, release run
     - frm_top with four frm_lane
     - flat timing and port sessions, SS and FF
     - +7.0 (FUNC800), +17.0 (FUNC600), +320.6 (SCAN_SHIFT)
     - 0
     - +3.8 (FUNC800), +4.1 (FUNC600), +10.0 (SCAN_SHIFT) at FF; +10.0 (SCAN_SHIFT at SS)
     - 
     - 
     - PASS; no slew or capacitance violation (worst slew slack 113.2 ps at SS); every port path passes against the block mean and the sign-off command's mean; the comparison session of the top with views in shift at SS stopped on an unclocked path (report only, fixed after the release)
   * - release11-views
     - a0859c0, release run
     - frm_top with four frm_lane
     - views against flat
     - 
     - 
     - 
     - 
     - 
     - FAIL: 20 checks in 17 port groups beyond their explanations; CK_SCAN insertion +13.5 ps at SS
   * - release11-clock
     - a0859c0, release run
     - frm_top with four frm_lane
     - clock metrics
     - 
     - 
     - 
     - 
     - 
     - insertion 515.4 ps (FUNC800) and 510.7 ps (FUNC600) at SS, skew 32.2 ps, 12.8 ps in a partition; FUNC800 pulse 442.0 ps at SS and 443.4 ps at FF (fail), FUNC600 552.7 ps or more
   * - release11-libcheck
     - a0859c0, release run
     - frm_lane, frm_top
     - released Liberty against the layout, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - PASS: lane 54,288 arcs and top 129,274 arcs a corner, none failing at SS, TT or FF; 1,500 s
   * - release11-scan
     - a0859c0, release run
     - frm_lane, frm_top
     - scan shift simulation
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 lane chains, 20 of 20 in the top's netlist; self-test passes
   * - release11-vt
     - a0859c0, release run
     - frm_lane, frm_top
     - SLVT share
     - 
     - 
     - 
     - 
     - 
     - lane 12.5%, top 13.9% (limit 28%)
   * - release11-util
     - a0859c0, release run
     - frm_lane
     - final utilization
     - 
     - 
     - 
     - 
     - 
     - PASS: 53.47% of the core (4,144 over 7,749 um2, at most 54%)
   * - release11-ir
     - a0859c0, release run
     - frm_lane, frm_top
     - IR split from both sign-off reports
     - 
     - 
     - 
     - 
     - 
     - PASS: 0.45% and 1.33%, 1.78% together (limit 3%)
   * - release11-rate-gl
     - a0859c0, release run
     - frm_top with four frm_lane
     - rate-switch test on the netlists with SDF, SS and FF, 8 parts each
     - 
     - 
     - 
     - 
     - 
     - FAIL on pulses: lock after each of 16 switches at SS and FF and at each bring-up; shortest pulse 443.2 ps at SS (u_lane2, high) and 443.4 ps at FF (top mux, low); 134,743 instances, 134,687 annotated; 6,215 s
   * - release11-clock-pins
     - a0859c0, release layouts
     - frm_lane, frm_top
     - clock port transitions, SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - ck_lf at the top 27.4 ps rising and 22.5 ps falling at SS (runs/clock_pin_slew.txt)
   * - flow-ref-1
     - a0859c0 with the constraints read again after the SPEF in the routed-stage sessions (scratch)
     - frm_top
     - ECO stages again on the routes of release11-top-route; flat timing
     - -15.4 (flat, FUNC800)
     - -849.7
     - +6.9 (flat, FUNC800 at FF)
     - none
     - 
     - flow report -15.0 ps, within 0.4 ps of flat (release: -54.8 ps against +7.0); the first ECO saw line input hold at -7.9 ps and its repair cost their setup; 20,612 cells (runs/flow_reference.rst)
   * - line-window-1
     - a0859c0, release layouts, SPEF read before the constraints
     - frm_lane, frm_top
     - line input window, flat and with views
     - +7.0 (flat, FUNC800 line inputs)
     -
     - +3.8 (flat, FUNC800 line inputs at FF)
     -
     -
     - derates on the whole lane clock take 84 to 88 ps of setup and 50 to 56 ps of hold; S + 2.07 H 24.8 to 34.5 ps with views (runs/line_window.rst)
   * - lane-line-cts-3
     - a0859c0 with the line capture leaves (scratch)
     - frm_lane
     - clock tree, from release11-lane-route's placement
     - +34.2
     -
     - +10.0
     -
     -
     - line flops 33.1 ps before the other flops at SS and 16.1 ps at FF; 1,089 hold cells from the repair against 1,578; 28,948 instances against 29,426
   * - lane-line-route-1
     - as lane-line-cts-3
     - frm_lane
     - first ECO
     - +35.8
     -
     - +10.0
     -
     -
     - CK_LF 273.1 to 320.6 ps behind the pin at SS; views written from the routed database
   * - top-line-eco-0
     - a0859c0 with the SPEF read first (scratch)
     - frm_top
     - first ECO on release11-top-route's routes, release 1.1 views
     - -1.0 (views, line inputs)
     -
     - +8.8 (views, line inputs at FF)
     -
     -
     - 840 cells new or resized, as flow-ref-1
   * - top-line-eco-1
     - as top-line-eco-0, views of lane-line-route-1
     - frm_top
     - first ECO on release11-top-route's routes
     - -2.8 (views, line inputs)
     -
     - +14.7 (views, line inputs at FF)
     -
     -
     - 1,842 cells new or resized; S + 2.07 H of the line inputs 27.6 ps against 17.8 ps in top-line-eco-0

   * - flow-ref-2
     - 8d1fe7d, flow report only, on the working build of lane-route-5 and top-route-21
     - both
     - final report, one session a corner, against release11-lane-signoff and release11-top-signoff
     - +12.4 / +7.8
     - 0.0
     - +10.0 / +5.5
     - none
     - 
     - all 24 rows (setup and hold WNS at SS and FF, three modes, two levels) within 1 ps of sign-off; they were -54.8 ps against +7.8 ps on the top's FUNC800 setup (runs/flow_reference.rst)

   * - view-tables-1
     - eb2dff1's view writer, release 1.1 layouts (scratch)
     - frm_lane views
     - views as tables, view comparison on release11-lane-route and release11-top-route
     -
     -
     -
     -
     -
     - every port group and insertion within 1.6 ps of flat; 3 checks fail, the stale rate_sel and reset explanations (+88.6 / +72.8 / +251.7 ps against +29.0 / +27.1 / +257.1); views take about 20 min a corner (runs/view_tables.rst)
   * - clock-drive-1
     - 7307d55 with the pin drivers of 1232937, release 1.1 placement and views (scratch)
     - frm_top
     - tree to final, signoff --only timing groups
     - -14.3
     -
     - +10.1 (FUNC800 at FF)
     - none
     -
     - ck_scan edges 12.2 to 13.8 ps and ck_ring 14.5 to 15.3 ps at SS; partitions within 3 ps of the block's mean on CK_SCAN; setup lost on line inputs to CTS-stage shift hold cells (runs/clock_drive.rst)
   * - recover-lane-1
     - 5_15_recover of 5ece028 on release11-lane-route (scratch)
     - frm_lane
     - recovery, final ECO, final
     - +10.0
     - 0.0
     - +10.0
     - none
     -
     - SLVT 3,583 to 803 cells, SS leakage 381.0 to 217.0 uW; buffer removal switched off after a router crash (runs/leakage_recovery.rst)
   * - cand12-1
     - 5ece028
     - both
     - GDS, flow reports
     - -32.3 (top, FUNC800)
     - -37.0
     - +9.3 (top, FF)
     - none
     -
     - the lane's recovery took the hold cells of its scan_in[1] to RVT and the top's path through them missed setup (runs/candidate12.rst)
   * - cand12-2
     - 6f717bc
     - both
     - GDS, signoff run at both levels, flat timing, view comparison and clock metrics
     - +11.0 / +5.9
     - 0.0
     - +10.0 / +7.5
     - none
     - 0
     - lane 28,286 cells, 971 SLVT; top 20,479 cells, 530 SLVT; SIGNOFF PASS lane (28 checks) and top (30 checks) (runs/candidate12.rst)
   * - reset-xsim-1
     - 8675d18 with the tests of b926492
     - frm_lane as generic gates
     - four-state reset simulation
     -
     -
     -
     -
     -
     - FAIL: wr_mfas bit 0 unknown at 352 ns (runs/reset_fixes.rst)
   * - reset-xsim-2
     - cde332a
     - frm_top and frm_lane, RTL and generic gates
     - four-state reset simulation
     -
     -
     -
     -
     -
     - 10 of 10 pass, 3 min 3 s
   * - bench-reset-1
     - 8675d18 with the bench of c612a31
     - frm_top
     - Verilator, sign-off flags
     -
     -
     -
     -
     -
     - the new searches and the sweep fail: search after a lane reset from any start, search from power-up from 12 of 12 random starts, sweep at 2 of 23 points
   * - bench-reset-2
     - c612a31
     - frm_top
     - Verilator, sign-off flags
     -
     -
     -
     -
     -
     - 12 of 12 runs pass from zeros, all ones and 12 random starts; coverage 99.6% and 99.4%
   * - lane-place-div-1
     - cde332a
     - frm_lane
     - global placement, step bound 1.05
     -
     -
     -
     -
     -
     - GPL-0307 divergence at iteration 500, overflow 0.32
   * - lane-place-div-2
     - 8675d18
     - frm_lane
     - global placement, step bound 1.05
     -
     -
     -
     - 0.099
     -
     - converged at iteration 581, HPWL 97,481 um
   * - lane-place-div-3
     - 327a0ff
     - frm_lane
     - global placement, step bound 1.03
     -
     -
     -
     - 0.0998
     -
     - converged at iteration 578, HPWL 94,757 um; +141.7 ps at placement
   * - release12-lane-route
     - 327a0ff, release 1.2
     - frm_lane
     - synthesis to GDS from a clean clone
     - +10.4 (sign-off)
     - 0
     - +9.2 (sign-off, FUNC600 at FF)
     - none
     - 0
     - 28,310 placed cells, 1,170 SLVT; final netlist sha256 0bffda609966
   * - release12-top-route
     - 327a0ff, release 1.2
     - frm_top
     - floorplan to GDS on the release lane views
     - +9.2 (sign-off)
     - 0
     - +5.6 (sign-off, shift at FF)
     - none
     - 0
     - 19,570 placed cells, 117 SLVT; final netlist sha256 c7a19bac1641
   * - release12-lane-record
     - 5179b18 before its record
     - frm_lane
     - signoff run --record
     - +10.4
     - 0
     - +9.2
     - none
     - 0
     - SIGNOFF PASS, 28 checks, record written
   * - release12-top-record
     - 5179b18 before its record
     - frm_top
     - signoff run --record
     - +9.2
     - 0
     - +5.6
     - none
     - 0
     - SIGNOFF PASS, 30 checks, record written
   * - release12-lane-signoff
     - 5179b18, release 1.2
     - frm_lane
     - signoff run --release, all checks, lock and record compared
     - +10.4 (FUNC800), +112.9 (FUNC600), +319.3 (SCAN_SHIFT)
     - 0
     - +9.7 (FUNC800), +9.2 (FUNC600), +10.1 (SCAN_SHIFT) at FF; +10.2 (SCAN_SHIFT at SS)
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 29 checks; IR 0.40%, 16.86 mW; coverage 99.5% and 99.2%, mutants 90.0% and 85.0%
   * - release12-top-signoff
     - 5179b18, release 1.2
     - frm_top
     - signoff run --release, all checks, lock and record compared
     - +9.2 (FUNC800), +10.0 (FUNC600), +323.0 (SCAN_SHIFT)
     - 0
     - +7.4 (FUNC800), +6.9 (FUNC600), +5.6 (SCAN_SHIFT) at FF
     - none
     - 0 (drc and routing)
     - SIGNOFF PASS, 31 checks; IR 1.33%, 218.9 mW; coverage 99.6% and 99.4%, mutants 90.0% and 85.0%
   * - release12-flow-ref
     - 5179b18
     - frm_lane and frm_top
     - flow's final report against sign-off
     -
     -
     -
     -
     -
     - 24 of 24 rows within 1 ps
   * - release12-flat
     - 5179b18
     - frm_top with four frm_lane
     - flat timing and port sessions, SS and FF
     - +9.3 (FUNC800), +9.8 (FUNC600), +320.3 (SCAN_SHIFT)
     - 0
     - +6.1 (FUNC800), +6.1 (FUNC600), +10.1 (SCAN_SHIFT) at FF; +11.6 (SCAN_SHIFT at SS)
     -
     -
     - PASS; no slew or capacitance violation
   * - release12-views
     - 5179b18
     - frm_top with four frm_lane
     - views against flat
     -
     -
     -
     -
     -
     - FAIL: 41 checks; outputs 14.8 to 15.9 ps worse in setup and 6.4 to 7.6 ps better in hold with views; rate_sel and reset explanations
   * - view-load-1
     - 5179b18
     - frm_lane, frm_top
     - one buffer-write path both ways, and the view session replayed
     -
     -
     -
     -
     -
     - the view session's outputs keep 10.262 fF after set_load 0; ck_lf to wr_valid[0] 442.51 ps, 428.14 ps with the SPEF read again (runs/view_load.rst)
   * - release12-clock
     - 5179b18
     - frm_top with four frm_lane
     - insertion, skew and pulse width, flat
     -
     -
     -
     -
     -
     - FAIL on the FUNC800 pulse: 442.3 ps at SS, 443.7 ps at FF; insertion 538.6 ps, skew 93.3 ps, 54.0 ps in a partition
   * - release12-vt
     - 5179b18
     - frm_lane, frm_top
     - SLVT share
     -
     -
     -
     -
     -
     - PASS: lane 4.1% of 28,310, top 0.6% of 19,570
   * - release12-scan
     - 5179b18
     - frm_lane, frm_top
     - scan shift simulation
     -
     -
     -
     -
     -
     - PASS: 4 of 4 lane chains, 20 of 20 top chains, self-test 6 of 6
   * - release12-ir
     - 5179b18
     - frm_lane, frm_top
     - IR split
     -
     -
     -
     -
     -
     - PASS: 0.40% and 1.33%, 1.73% together
   * - release12-libcheck
     - 5179b18
     - frm_lane, frm_top
     - Liberty views against the layout, SS, TT and FF
     -
     -
     -
     -
     -
     - FAIL: every clock-to-output arc late, 72,996 lane arcs up to 17.7 ps and 29,624 top arcs up to 20.6 ps at SS; the other arcs match (runs/liberty_check.rst)
   * - release12-util
     - 5179b18
     - frm_lane
     - final utilization
     -
     -
     -
     -
     -
     - PASS: 52.69%
   * - release12-rate-gl
     - 5179b18
     - frm_top with four frm_lane
     - rate-switch test on the netlists with SDF
     -
     -
     -
     -
     -
     - lock after all 16 switches at SS and FF; FAIL on the steady pulse at SS, 442.4 ps; 444.3 ps at FF

Records
-------

- `First synthesis and the window size <first_synthesis.rst>`_
- `First placement of both levels <first_placement.rst>`_
- `First full pass to GDS and sign-off <first_full_pass.rst>`_
- `Top closure: supply grid, shift hold and slew <top_closure.rst>`_
- `ECO with incremental routing on the routed top <eco_demo.rst>`_
- `Liberty views against the layout <liberty_check.rst>`_
- `Closure on the 2.5:1 partition outline <outline_closure.rst>`_
- `Lane views against flat timing <lane_views.rst>`_
- `FUNC800 pulse width attempts <pulse_attempts.rst>`_
- `Release run 1.0 <release.rst>`_
- `Liberty views of the top against its layout <liberty_check_top.rst>`_
- `Partition utilization at 54% <lane_utilization.rst>`_
- `One clock reference for the block's ports <port_reference.rst>`_
- `Release run 1.1 <release11.rst>`_
- `Partition views at the routed top's clock edges <view_edges.rst>`_
- `The flow's port reference on extracted parasitics <flow_reference.rst>`_
- `The line input window <line_window.rst>`_
- `Partition views as tables over the pin transitions <view_tables.rst>`_
- `Partition clock pins driven alike <clock_drive.rst>`_
- `Leakage recovery <leakage_recovery.rst>`_
- `Release 1.2 candidate runs <candidate12.rst>`_
- `Reset fixes in the framer and the target <reset_fixes.rst>`_
- `Release run 1.2 <release12.rst>`_
- `The output load left in the partition's views <view_load.rst>`_
