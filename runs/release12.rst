Release run 1.2
===============

Commit 327a0ff, which holds the RTL with the reset fixes, the release 1.2 flow and the constraints, was
cloned into an empty folder beside the lock, with an empty build folder, and both levels were built
with::

    make -k -j2 flow-lane flow-top flow-handoff build/handoff/frm_lane/views.stamp build/handoff/frm_top/views.stamp

with the flow at its pinned 8 threads. The run was made in steps rather than with one ``make signoff``,
because the testbench, the hand-off text views and the sign-off record were committed while the layouts
were built. Each step pulled the new commits into the same clone, and none of them changed a file that
the flow reads, so the content stamps kept every stage. The release is commit 5179b18, at which the top's
sign-off ran. The partition's sign-off ran at 21b1908 with the partition's rows of the record in place, which
differs from 5179b18 only in the top's hand-off text views and the top's rows of the record. The own
checks started at 21b1908 too, and the later commits changed none of their inputs.

Layouts
-------

The flow rebuilt both levels with no error, after one false start. The lane's global placement first
diverged at the default step bound (lane-place-div-1, ``reset_fixes.rst``), and commit 327a0ff runs it
at 1.03. The final netlists have sha256 0bffda609966 (lane) and c7a19bac1641 (top), and the lane's slow
view 0bdad20040eb. Stage lines of the routed stages::

    [FLOW] line capture leaves at slow: line flops mean 279.8 ps, other flops mean 314.0 ps, 34.1 ps earlier
    [FLOW] recovery: 3506 cells on the partition's port paths keep their threshold
    [FLOW] recovery: after 28310 placed cells, 1170 SLVT (4.1%)
    [FLOW] recovery: after 19569 placed cells, 117 SLVT (0.6%)
    [FLOW] u_lane1 scan clock: 1 delay cells, registers +3.1 and +11.4 ps from the top's mean at SS and FF

.. list-table:: Stage times of the release run (s)
   :header-rows: 1

   * - level
     - synthesis
     - global placement
     - tree
     - route
     - ECO
     - shift levels
     - shift ECO
     - FUNC600 hold
     - recovery
     - setup ECO
   * - frm_lane
     - 51
     - 229
     - 100
     - 819
     - 891
     -
     - 394
     -
     - 783
     - 107
   * - frm_top
     - 19
     - 116
     - 327
     - 695
     - 383
     - 369
     - 389
     - 319
     - 722
     - 436

The lane's GDS was written at 18:43 UTC and the top's at 20:07 UTC. A CI run and the lane's sign-off
shared the machine with the top's stages, which made the lane's ECO stages slower than in the candidate
builds.

.. image:: frm_top_route.png
   :width: 480
   :alt: frm_top of release 1.2 after routing

Sign-off
--------

``signoff`` refuses ``--record`` together with ``--release``, so each level was run twice on the same
build: once with ``--record``, which wrote ``runs/signoff.csv`` (release12-lane-record,
release12-top-record, committed as 5179b18), and once with ``--release``, which compared the lock and that
record::

    SIGNOFF PASS frm_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, antenna, faults

The two runs of each level give the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release12-lane-signoff
     - release12-top-signoff
   * - setup at SS, FUNC800 / FUNC600 / SCAN_SHIFT (ps)
     - +10.4 / +112.9 / +319.3
     - +9.2 / +10.0 / +323.0
   * - hold at FF, FUNC800 / FUNC600 / SCAN_SHIFT (ps)
     - +9.7 / +9.2 / +10.1
     - +7.4 / +6.9 / +5.6
   * - hold at SS, SCAN_SHIFT (ps)
     - +10.2
     - +25.3
   * - IR drop (worst rail)
     - 0.40%
     - 1.33%
   * - power (TT, workload), leakage
     - 16.86 mW, 0.027 mW
     - 218.9 mW (209.2 mW in the macros), 2.08 mW
   * - coverage, lines and branches
     - 99.5%, 99.2%
     - 99.6%, 99.4%
   * - mutants caught, all and control
     - 90.0%, 85.0%
     - 90.0%, 85.0%
   * - cells
     - 27,767 synthesized, 28,310 placed, 1,170 SLVT
     - 10,905 synthesized, 19,570 placed, 117 SLVT

The flow's final report agrees with sign-off in all 24 rows within 1 ps (release12-flow-ref, from
``scripts/flow_signoff_table.py`` on ``build/*/reports`` and the ``--release`` runs).

Surviving mutants of the draw, which meets the bars but has not been answered with better tests:

- lane: ``frm_mfas.sv:91`` (``lock_next`` stuck at 1 in ``!lock_next``), ``frm_expander.sv:339``
  (``info_pending`` stuck at 1), ``frm_expander.sv:620`` (an alignment select stuck at 0), and in control
  ``frm_framer.sv:120`` (``candidate`` stuck at 1 in ``seed_now``), ``frm_expander.sv:235`` (frame start
  stuck at 1) and ``frm_lane_ring.sv:201`` (the committed-map toggle's last value inverted);
- top: ``frm_rst_sync.sv:20`` (the ring-domain lane reset's hold inverted), ``frm_align_ctrl.sv:53``
  (``mfas_seen`` without its lane reset), ``frm_top.sv:139`` (the lane term of the configuration reset stuck
  at 1), and in control ``frm_expander.sv:125`` (``apply_stage`` inverted), ``frm_expander.sv:235`` (frame
  start stuck at 1) and ``frm_expander.sv:337`` (``info_take``'s start term stuck at 1).

Own checks
----------

``scripts/own_final.sh`` ran on the same layouts (release12-own):

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
   * - SLVT share
     - release12-vt
     - pass: lane 4.1% of 28,310 cells, top 0.6% of 19,570
   * - scan shift
     - release12-scan
     - pass: 4 of 4 lane chains, 20 of 20 top chains, self-test 6 of 6
   * - flat timing
     - release12-flat
     - pass: setup +9.3 ps (FUNC800) and +9.8 ps (FUNC600) at SS, hold +6.1 ps at FF, +10.1 ps in shift
   * - views against flat
     - release12-views
     - fail: 41 checks, see ``view_load.rst``
   * - clock metrics
     - release12-clock
     - fail on the FUNC800 pulse, 442.3 ps at SS and 443.7 ps at FF; insertion 538.6 ps, skew 93.3 ps and
       54.0 ps in a partition pass
   * - Liberty check
     - release12-libcheck
     - fail: every clock-to-output arc late against the layout, 72,996 in the lane (up to 17.7 ps at SS,
       13.0 at TT, 10.3 at FF) and 29,624 in the top (up to 20.6 ps at SS); every other arc kind matches
   * - partition utilization
     - release12-util
     - pass: 52.69%
   * - rate switch on the netlists
     - release12-rate-gl
     - lock after each of the 16 switches and every bring-up at SS and FF; fails on the steady FUNC800
       pulse at SS, 442.4 ps; 444.3 ps at FF; 9,060 s
   * - IR split
     - release12-ir
     - pass: 1.73% together

The Liberty check failed without a row in ``signoff/pending`` at the time of the run, so the runner
ended with ``OWN FAIL: 7 passed, 4 failed, 1 of them not listed in signoff/pending``. The row was added
after the run. Both the Liberty check and the view comparison
fail on the views' clock-to-output arcs, whose cause ``view_load.rst`` gives.

