Extra benches for two faults that the locked bench misses
=========================================================

Two one-line faults passed every test of CI at commit 4eff2a9:

- ``rtl/frm_align_ctrl.sv`` line 102, ``ahead_any <= |ahead;`` removed, so the target is always slice 0's MFAS
  + 2, seen at the ports of ``frm_top``;
- ``rtl/frm_lane_ring.sv`` line 278, STATUS_A's FAS position masked by ``in_frame_seen[1]`` (slice b) in place of
  ``in_frame_seen[0]``, seen at the ports of ``frm_lane``.

The RTL is not changed for them. The top-level bench ``tb/frm_tb.sv`` is locked, and the sign-off's lock check
fails on any change to it (seen once here: a changed copy gave ``fail files: 1 of 3 locked files are missing or
changed: tb/frm_tb.sv``), so the checks stand in extra benches of their own (``doc/verification.rst``, Extra
benches). The runs below read the sources of commit df55e24, whose RTL and locked bench are those of 4eff2a9.

Why the locked bench misses them
--------------------------------

- Its arm checks (``enable_and_predict``) predict the target as the most advanced slice's MFAS when the write is
  posted + 2, and also accept one more whenever any slice starts a frame from 25 ns before the write to 60 ns
  after it. When the leading slice starts its frame just after the write and slice 0 is still a frame behind at
  the capture, slice 0's MFAS + 2 is accepted as well as the right target. The skew run has one such arm, 25 ns
  after the leading frame start, which read target 47 where 46 was also accepted (seed 1); at its other three
  arms every slice is at one MFAS at the capture.
- It reads the FAS position of the slice STATUS registers only with both slices of a lane in frame. After frame
  losses it reads bit 0 alone.

Runs
----

arm-probe-1 (``tests/bench_faults.py --probe``, 12 threads). The probe is inserted into copies of the benches
and reads the arm's capture and the partitions' write outputs inside ``frm_top``.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - capture after the enable write
     - line port to write outputs
     - line window seen by the capture
   * - locked bench, 12 runs x seeds 1 to 30
     - 360, all pass
     - 31.828 to 37.379 ns over 450 arms
     - 6.666 to 10.556 ns
     - 21.272 to 30.713 ns after the write
   * - ``frm_top_extra_tb +test=arm_skew``
     - 1, passes
     - 32.284 to 36.136 ns over 3 arms
     - 6.660 to 8.436 ns
     - 23.848 to 29.476 ns after the write

The extra bench takes the target from the line as it was 15 to 40 ns after the write, at least 5.7 ns wider on
each side than the window measured over the locked bench's 450 arms, and places its arms so that no slice starts
a frame of a new most advanced MFAS in it.

extra-bench-1 (``signoff run --only lock,design,bench,coverage`` on ``signoff/frm_lane.toml`` and
``signoff/frm_top.toml``, 6 threads each): lock, design, bench and coverage pass at both levels. The extra
benches' four runs end with BENCH PASS in the coverage check. Lines and branches stay at 99.5% and 99.2% on the
partition and 99.6% and 99.4% on the top, the same with the locked bench alone.

bench-faults-1 (``tests/bench_faults.py``, 10 threads, 34 s): 14 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - variant
     - runs
     - result
   * - unchanged sources
     - top ``arm_skew``, ``status_split``; lane ``slice_a_only``, ``loss_a``
     - all pass
   * - ``frm_lane`` default ``SRC_WINDOW`` 64
     - top ``status_split``; lane ``slice_a_only``, ``loss_a``
     - all pass
   * - ``ahead_any`` never set
     - top ``arm_skew``
     - fails: TARGET reads 46 after the arm at the leading frame start, 47 expected
   * - STATUS_A masked by slice b
     - top ``status_split``; lane ``slice_a_only``, ``loss_a``
     - all fail: slice 4's position reads 0 with slice 5 never in frame (246 expected); STATUS_A's position
       reads 0 with slice b never in frame (123 expected); STATUS_A reads position 123 while out of frame
   * - the same at ``SRC_WINDOW`` 64
     - the same three
     - all fail, with the same messages

The self-test (``--self-test``) passed: the first fault with the ``status_split`` run, which does not reach it,
was reported as not caught, and a fault whose line did not hold its old text was reported as not applied.

mutants-extra-1 (``signoff run --only mutants`` on both levels, 6 threads each, with the extra benches): the lane
catches 27 of 30 and 17 of 20 in control, and the top 27 of 30 and 17 of 20. The survivors are those listed in
``runs/release12.rst``; neither fault above is in the draw.

Not run: the gate-level runs of the sign-off's ``gatesim`` check on the extra benches, which needs a layout's
netlist; this machine had no build. At a release the sign-off counts the locked bench alone, so the extra
benches add nothing to a release's coverage and mutant figures.
