=========
Test plan
=========

We verify the block against the specification and the interface document at three levels. A Python reference model
(``model/``) implements the frame format, the slice pipeline and the release order, and generates the committed test
cases in ``tests/cases/``. The self-checking top-level testbench ``tb/frm_tb.sv`` drives all four partitions through
``frm_top`` and compares each ODU word with the model. Two unit tests drive cases that the top cannot set up
directly, and our own scripts cover the targets that the ``signoff`` command does not measure.

The partitions are tested where they stand in the top's bench. Sign-off runs the ECO's configurations,
``signoff/frm_lane_eco.toml`` first and then ``signoff/frm_top_eco.toml``, on the released layouts, and CI runs
``signoff/frm_lane.toml`` and ``signoff/frm_top.toml``, which describe the frozen flow's layouts. A target that is not met yet stands in ``signoff/pending`` with its figure, and the run
records in ``runs/`` say what was run and what failed.


Bench runs
==========

Each run is a plusarg of ``tb/frm_tb.sv``, which is locked (see Extra benches). All twelve together stay under 40 s
in Verilator. Every run checks each ODU
word once, in order, against the model, and ends with BENCH PASS only if nothing failed. All twelve pass on the RTL at
both levels, and the workload run measured 842.1 Gb/s (run bench-rtl-1). The release 1.5 sign-off runs passed all
twelve again on the RTL, with 842.1 Gb/s, and on the synthesized and final netlists of both levels (runs
release15-lane-signoff and release15-top-signoff).

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - run
     - what it shows
     - covers
   * - ``+test=workload``
     - FUNC800 with full maps and sustained traffic at the mean rate. The frame after the target carries the
       alignment pattern inside its payload, which a locked framer must ignore. Prints ``FIGURE odu_gbps`` and gives
       the activity for power.
     - throughput
   * - ``+test=func600``
     - FUNC600 that starts with 16-slot maps, one slot more than the line carries, so the expanders report window
       overflows. The 120-slot map is then applied, taken at once by the waiting expanders, and every frame from the
       release on is rebuilt with it. The maps step by 7 slots, so slot groups hold odd and even counts.
     - R2
   * - ``+test=unequipped800``
     - FUNC800 with unequipped slots. Fill in their columns, and all other columns in place.
     - R3
   * - ``+test=frame_loss``
     - One slice loses frame before the target frame, which forces a new release. After that release seven slices
       get five errored frames each (one wrong alignment byte that moves across frames, at offsets 11 to 15 and with
       the pattern repeated at lane 10) and must leave frame, while a slice with four stays in frame. Arm falls, the
       offered word stays until taken, the slices are released anew, and ERRORS shows exactly the frame losses.
     - S1, S4, S5
   * - ``+test=skew``
     - Inter-slice skew up to 57 ns with the arm at every phase of the frame. One target for all slices, and the
       slices aligned at the port.
     - R4
   * - ``+test=ready_stall``
     - FUNC800 with ``odu_ready`` dropped at random in runs of 1 to 3 cycles, at most 8 + n/10 of any n cycles. No
       word is lost or repeated. Then one 300 ns stall overflows every buffer. OVERFLOW reads exactly FF, also after
       packets for other registers that carry address 2 and all-ones data, arm falls, and a new common release
       follows.
     - R1, S2, S5
   * - ``+test=map_change``
     - A live map change switches all eight slices at one MFAS 0. A map write while the apply is pending comes back
       with error and changes nothing.
     - R2, S4
   * - ``+test=reset_lane``
     - ``rst_lane_n`` alone at its minimum length, swept across the apply handshake and three times in mid-traffic,
       with a line word in the first cycle after it ends. Effects as specified, maps kept, TARGET as the interface
       gives it, new release. Then one reset starts with the last slice's FAS word and is followed by two good
       frames and errored ones. Every slice is out of frame after the first good FAS and in frame at its position
       after the second. Last, 23 resets in steps of half a lane cycle cover 4.9 ns on each side of the moment at
       which the last align flag reaches the core, each after a new lock and arm. Either no release starts, or the
       first word taken is word 0 of the target frame with its ``odu_fs`` and ``odu_mfs``, and later words follow
       in order.
     - R2, R7
   * - ``+test=reset_core``
     - ``rst_core_n`` alone at its minimum length in mid-traffic. ``odu_valid`` withdrawn, new release, and
       ``odu_ready`` toggled in the first cycle after the reset ends.
     - R7
   * - ``+test=reset_ring``
     - ``rst_ring_n`` alone at its minimum length in mid-traffic, with a packet in the first cycle in which the ring
       takes one. Traffic and lock go on, and the configuration is kept.
     - R2, R6
   * - ``+test=reset_all``
     - From power-up, with applied maps and two good FAS followed by errored ones, every slice is in frame after
       the second good FAS. A short phase with ``test_mode`` high and ``scan_en`` low then runs the ring on
       ``ck_scan`` and checks the responses after exactly five ``ck_scan`` cycles. Then all three resets go
       together at their minimum from a random start. Configuration back to its reset values, bring-up and
       release again.
     - R7
   * - ``+test=cadence``
     - Bursts of 3 valid words in 4 with 57 ns of skew in FUNC800, and the worst FUNC600 cadence. No overflow and no
       error bit.
     - S3

The reset runs move the start of the reset over the cycles of a crossing in progress, such as the apply handshake
and the release.

No run holds ``odu_ready`` low for the full stall limit (10 cycles in FUNC800, 3 in FUNC600), and no run drops it
after a release in FUNC600. No run covers the open cases D1 and D2 of the design review.


Extra benches
=============

The top-level bench is locked: the ``signoff`` lock check fails when ``tb/frm_tb.sv`` differs from the locked
copy, so the bench is not changed here. Two checks that it lacks stand in extra benches of their own, one a level:
``tests/frm_top_extra_tb.sv`` with ``frm_top`` as ``dut`` and ``tests/frm_lane_extra_tb.sv`` with ``frm_lane`` as
``dut``. Both build their FUNC800 line streams and ring packets from ``tests/frm_extra_pkg.sv``. Each level's
configuration names its bench under ``[[extra_bench]]``, so the sign-off's coverage and mutant checks run it too,
and they count the locked bench alone at a release. All four runs pass on the RTL (run extra-bench-1).

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - run
     - what it shows
     - covers
   * - ``frm_top_extra_tb`` ``+test=arm_skew``
     - Slice 3 leads, and slice 0 starts each frame 44 words (about 53 ns) after it, the other slices between.
       Three arms: 80 ns before the leading frame start, at it, while slice 0 is still a frame behind, and 85 ns
       after it. TARGET reads two ahead of the most advanced slice's MFAS at the arm's capture, exactly, and the
       first released word carries that MFAS in every slice. The capture sees the line as it was 21.3 to 30.7 ns
       after the enable write (run arm-probe-1), and the bench places each arm so that no slice starts a frame of
       a new most advanced MFAS from 15 to 40 ns after the write.
     - R4
   * - ``frm_top_extra_tb`` ``+test=status_split``
     - Slice 5 never sees a good FAS. With the other seven in frame, every slice's STATUS reads in frame with its
       FAS position, or out of frame with position 0. Then slice 0 loses frame to errored FAS, and every STATUS is
       read again: lane 0 has slice a out and slice b in, lane 2 the reverse.
     - lane STATUS registers
   * - ``frm_lane_extra_tb`` ``+test=slice_a_only``
     - At the partition's ports: slice b never sees a good FAS. STATUS_A reads in frame with slice a's FAS
       position, STATUS_B out of frame with position 0 and no multiframe lock, and no reserved bit is set.
     - lane STATUS registers
   * - ``frm_lane_extra_tb`` ``+test=loss_a``
     - Both slices in frame with their positions; then slice a loses frame to errored FAS, and STATUS_A reads
       out of frame with position 0 while STATUS_B keeps its position.
     - lane STATUS registers

The locked bench has two gaps that these runs close. Its arm checks accept either of two targets whenever a slice
starts a frame from 25 ns before an enable write to 60 ns after it. So at an arm just after the leading slice's
frame start, with slice 0 still a frame behind, a target taken from slice 0's MFAS alone passes it, and its skew
run has one such arm. It reads the FAS position only with both slices of a lane in frame, so a position masked by
the other slice's in-frame bit passes it.

``tests/bench_faults.py`` plants one-line faults that the locked bench does not catch, each in a copy of the
sources, and builds and runs the extra benches on each (``make bench-faults``, in CI). A fault is caught when
every run named for it fails, and the same runs must pass on the unchanged sources built the same way:

- ``ahead_any`` never set in ``frm_align_ctrl`` (the target taken as slice 0's MFAS + 2): ``arm_skew`` fails on
  TARGET at the arm in the skew.
- STATUS_A's FAS position masked by slice b's in-frame bit in ``frm_lane_ring``: ``status_split``,
  ``slice_a_only`` and ``loss_a`` fail, at the default ``SRC_WINDOW`` of 32 and again with ``frm_lane``'s default
  set to 64.

All 14 items passed (run bench-faults-1). Its self-test (``make bench-faults-self-test``, in CI) gives it a run
that misses its fault and a fault whose line no longer holds the old text, and passes only when both are reported
as failures. ``tests/bench_faults.py --probe`` patches copies of the locked bench and of ``frm_top_extra_tb`` to
time the arm's capture inside the design, which a bench may not do, and gives the window above.


Unit tests
==========

``tests/run_unit.sh`` builds and runs both tests, and each is also run once on a bad input (a corrupted word, a limit
one below the measured latency) to see it fail. All 11 checks passed (run unit-1).

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - test
     - what it shows
     - result
     - covers
   * - ``tests/expander_tb.sv``
     - Expander and FIFO at ``SRC_WINDOW`` 32, 48 and 64, with the worst FUNC600 map (slots 15 to 19 unequipped) at
       all four phases of the 3-in-4 cadence. Output equal to the model's, no overflow, same throughput at each
       window.
     - pass
     - R5
   * - ``tests/latency_tb.sv``
     - Worst cadence and byte offset in both modes. At most 12 lane edges from capture to buffer write, and at most
       5 core edges from macro read to port register.
     - 12 lane, 2 core
     - R10


Own scripts
===========

These cover the targets that ``signoff`` does not measure. Each is run once on a bad input to see it fail, and a
script that cannot run counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - script
     - what it checks
     - status
   * - floorplan check (``scripts/floorplan_check.py``)
     - Partition utilization 54 %, top channels no wider than 12 um, pin sides and bit order, clock pins, signal and
       supply layers, macro columns and halos, scan chains.
     - Fails on its bad layouts. At placement every item passed but the scan chains, which were not stitched
       then (runs lane-place-1, top-place-1). CI runs it on both placed levels.
   * - rate-switch test (``tests/rate_switch.sh``)
     - Eight switches each way, traffic stopped, by the procedure of the integration notes. No pulse at any of the
       five mux outputs under 444 ps, and lock, release and the first frame of words checked after each switch.
     - Passes on the RTL with the kit cells at zero delay (run own-1): 16 switches, shortest pulse 444 ps at every
       mux output, relock within 3.5 us. Pulse widths come from Icarus with the line idle, and relock and release
       from Verilator, which merges the muxes' two synchronizer stages into one. Fails on a raised pulse limit and
       on a switch under traffic. The netlist test with delays (``tests/rate_switch_netlist.sh``) is given
       below.
   * - rate-switch test on the netlists (``tests/rate_switch_netlist.sh``)
     - The same procedure on both final netlists in Icarus, with SDF delays from OpenSTA at SS and FF. Each
       corner's 16 switches run in parts that each start from bring-up. Every pulse at the five mux outputs,
       lock after each switch and bring-up, and the annotation are judged. Timing checks are not simulated.
     - Fails on the pulses at SS (run release15-rate-gl, on the release 1.5 netlists). Frame lock is found after all 16 switches and at each bring-up, at SS and at FF. The shortest pulse is
       the steady FUNC800 one, 442.4 ps at SS (``u_lane0``, high phase) against 444 ps, and 444.3 ps at FF. On
       the release 1.1 netlists it read 443.2 ps at SS and 443.4 ps at FF (release11-rate-gl).
       Release 1.0 read 441.8 and 443.7 ps (release-rate-gl), and rate-gl-2 434.0 ps at SS and 438.2 ps at FF on
       the layouts of top-route-7 and lane-route-1. Its self-test catches a forced short
       pulse and a slice that never finds frame.
   * - four-state reset simulation (``tests/reset_xsim.sh``)
     - Icarus from unknown state. No control output is unknown after reset, the lane clock muxes included, and data
       outputs are known whenever their valid is high. The partition runs as RTL and also as generic gates from
       Yosys with the flop enables and synchronous resets turned into muxes, where an unknown select gives an
       unknown output as the silicon's random state would.
     - Passes at both levels on the RTL and on the partition's gates (run reset-xsim-2), with every reset alone at
       its minimum and the ring and lane resets together. Fails with ``rst_ring_n`` or ``rst_lane_n`` left out, and
       on the gates of the framer without its history reset (reset-xsim-1, ``wr_mfas`` unknown at 352 ns). Not run
       on the layout netlists.
   * - scan shift simulation (``scripts/scan_shift_sim.sh``)
     - A pattern through every chain, 4 per partition and 20 in the top's netlist, in SCAN_SHIFT on the final
       netlists.
     - Every chain shifts with its listed length and polarity on the release 1.5 netlists, 4 of 4 in the
       partition and 20 of 20 in the top (run release15-scan), in Icarus and in two Verilator runs. Fails on each
       of its six bad inputs (``--self-test``, 6 of 6 in release15-scan).
   * - flat timing (``scripts/flat_timing.sh``)
     - Both levels linked flat with their parasitics, every mode at SS and FF, compared with the top read with
       the lane's views. Max slew and capacitance on every net against the Liberty and SDC limits. The top's port
       paths timed against the block's mean and against the sign-off command's mean alone. Covers R9, D4 and D5.
     - Passes on the release 1.5 layouts (run release15-flat): setup +9.3 ps (FUNC800) and +9.8 ps (FUNC600) at
       SS, hold +6.1 ps (FUNC800 and FUNC600) and +10.1 ps (shift) at FF, no slew or capacitance over its limit,
       and every port path passing against both means. Release 1.0 failed (release-flat: -19.3 ps setup behind an
       unbuffered partition input, -17.2 ps shift hold). The self-test fails on a partition without its SPEF, a
       1 pF load, a reference 159 ps before the mean and a missing latency file.
   * - skew, insertion and pulse width (``scripts/clock_metrics.sh``)
     - Lane clock insertion below 600 ps, skew within 100 ps over all five mux outputs and 80 ps within a partition,
       and minimum pulse width on both phases at the mux outputs at SS and FF. Covers R8.
     - Fails (run release15-clock) on the FUNC800 pulse width: 442.3 ps at SS and 443.7 ps at FF at least,
       against 442.0 and 443.4 ps in release11-clock. Insertion (538.6 ps) and skew (93.3 ps, 54.0 ps in a
       partition) pass.
   * - views against flat (``scripts/view_compare.sh``)
     - The top timed with the partition's views against flat timing, for each port group of the partition and
       each mode, setup at SS and hold at FF, and the mean insertion delay. The two sides can count port budgets
       from different registers, so that register's arrival is taken out of each gap. A gap over 5 ps needs a
       listed explanation whose terms add up to it within 1 ps, and a listed explanation that matches no gap
       fails too.
     - Passes on the release 1.5 views (run release15-views): every port group and the insertion agree within
       1.4 ps in every mode, and the three ``rate_sel`` and reset gaps (+29.2, +28.2 and +223.7 ps) equal their
       measured terms within 0.3 ps. In release 1.3 the own-check runner's run (release13-views) failed on two
       explanations measured on release 1.1's layouts. Release 1.2's views failed 41 checks on their late outputs
       (release12-views, ``runs/view_load.rst``). The self-test refuses an explanation with a term 10 ps off and
       views whose setup arcs read 50 ps better.
   * - Liberty check (``scripts/liberty_check.sh``)
     - Each level's released Liberty against STA on its netlist and SPEF at SS, TT and FF: setup and hold,
       clock-to-output delay and slew, clock insertion and pin capacitance.
     - Both levels pass at SS, TT and FF, 304,288 arcs a corner at the partition and 129,274 at the top (run
       release15-libcheck); the largest clock-to-output difference is 1.76 ps (``odu_data[53]``). On release 1.3's
       top, 56 arcs a corner of ``scan_out[5]`` and ``scan_out[7]`` read 3.24 to 3.82 ps late, on port wires of 6.4
       and 5.8 ps that the port ECO has since made short (release13-libcheck, ``runs/release14.rst``). Release
       1.2's views failed on every clock-to-output arc (release12-libcheck), and the self-test fails on a setup
       arc and an early clock-to-output arc moved by 20 ps.
   * - partition utilization (``scripts/floorplan_check.py --final``)
     - Cells, taps, clock tree and hold cells over the partition's core, at most 54 %.
     - 52.69 % on the release 1.2 partition, which release 1.5 keeps (run release15-util), 53.47 % on release 1.1's. Fails on the release 1.0
       partition (55.77 %) and on a bad case with a tighter target.
   * - SLVT share (``scripts/vt_share.py``)
     - SLVT at most 28 % of the cells at each level.
     - Lane 4.1 % of 28,310 cells, top 0.6 % of 19,570 (run release15-vt). Both pass.
   * - IR split (``scripts/ir_split.py``)
     - Static IR drop of a partition and of the top together within 3 %, from both sign-off reports.
     - 0.40 % and 1.33 %, 1.73 % together, pass (run release15-ir).

The cell counts that cover R11 come from the synthesis reports (runs lane-synth-w48, lane-synth-w32,
lane-synth-hier and top-synth-1).


Sign-off
========

``signoff`` judges the rest for each level: the bench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in every mode at the slow and fast corners with 5 % OCV, port budgets, skew at
the port registers, slew, capacitance and fanout, the layout, the power grid and static IR drop, DRC and LVS. CI runs
``signoff run --only lock,design,bench,coverage``, the mutants and ``signoff run --early`` on each level. Both levels
pass the release 1.5 run, ``signoff run --release`` with the ECO's configurations on the layouts that a clean
checkout of 23b05e5 built, with 30 checks passed at the partition and 32 at the top, the lock, the
record and the frozen layouts compared at each (runs release15-lane-signoff and release15-top-signoff).
