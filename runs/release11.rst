Release run 1.1
===============

Commit a0859c0 was cloned into an empty folder, with an empty build folder, and the run was::

    make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6

with the flow at its pinned 8 threads. It started at 23:54 UTC. Two trials of the views ran beside it
in scratch folders at a lower priority (``view_edges.rst``). They share no file with the run.

Layouts
-------

The flow rebuilt both levels with no error. The final netlists are the same files as those of
lane-route-5 and top-route-21 in the working build (sha256 of ``6_final.v``: ca004f0418b4 for the
lane, 320c13e84c6a for the top), and so are the lane's views (``frm_lane_slow.lib``: 0b66d715dec6).
The routed-top stages repeated the working build's steps to the figure, for example the scan clock
levels::

    [FLOW] u_lane0 scan clock: 0 buffers, registers -14.3 and -1.5 ps from the top's mean at SS and FF
    [FLOW] u_lane1 scan clock: 1 buffers, registers 16.4 and 10.7 ps from the top's mean at SS and FF
    [FLOW] shift mode: top registers' mean 420.0 ps at SS and 252.2 ps at FF, 2 buffers at the partitions

.. list-table:: Stage times of the release run (s)
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - route
     - ECO
     - shift levels
     - shift ECO
     - FUNC600 hold
     - setup ECO
   * - frm_lane
     - 33
     - 155
     - 87
     - 518
     - 336
     -
     - 253
     -
     - 60
   * - frm_top
     - 10
     - 96
     - 196
     - 647
     - 373
     - 334
     - 327
     - 258
     - 51

The lane's GDS was written at 00:18 UTC and the top's at 01:06 UTC.

Sign-off
--------

Both levels passed ``signoff run --release``::

    SIGNOFF PASS frm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS frm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run inside ``make signoff`` read no lock, because the clean checkout's parent folder held
none, and reported ``SIGNOFF PASS frm_lane: 27 passed; not applicable: lock, ...``. With the lock in
place, ``signoff lock`` gave LOCK PASS, and the lane's sign-off was run again with ``--release`` on the
same build into a folder of its own (``build/signoff/frm_lane_lock``), which gave the 28 checks above.
The top's run read the lock. The two lane runs give the same figures, apart from the RTL simulation time.

.. list-table::
   :header-rows: 1

   * - figure
     - release11-lane-signoff
     - release11-top-signoff
   * - setup at SS, FUNC800 / FUNC600 / SCAN_SHIFT (ps)
     - +12.4 / +81.8 / +322.4
     - +7.8 / +17.3 / +320.6
   * - hold at FF, FUNC800 / FUNC600 / SCAN_SHIFT (ps)
     - +10.0 / +10.0 / +10.0
     - +5.5 / +4.9 / +13.9
   * - hold in SCAN_SHIFT at SS (ps)
     - +7.7
     - +32.8
   * - static IR drop
     - 0.45%
     - 1.33%
   * - power at TT, workload
     - 17.6 mW
     - 222.6 mW
   * - placed cells
     - 28,738
     - 19,775
   * - utilization
     - 53.47%
     - 79.8%
   * - lines and branches covered
     - 99.5%, 99.2%
     - 99.6%, 99.4%
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 90.0%, 85.0%
   * - ODU throughput (bench)
     - 842.1 Gb/s
     - 842.1 Gb/s

Every figure equals that of lane-signoff-8 and top-signoff-15 in the working build. The top's run took
1,450 s, its drc 1,369 s of it.

Own checks
----------

``scripts/own_final.sh`` started at 01:10 UTC, beside the top's sign-off, with the rate-switch test on
the netlists first in the background (8 parts at each corner, 8 jobs) and the other checks in turn.

The runner ended at 02:54 UTC with::

    OWN OPEN: 8 passed, 3 failed, each listed in signoff/pending

and ``make signoff`` then ran the IR split and ``make handoff-check`` and ended with exit status 0 after
3 h 00 min::

    handoff-check: 15 committed text views equal a fresh copy
    lane 0.45%, top 1.33%, sum 1.78% of the supply
    PASS ir split: 1.78% against 3.0%

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - check
     - result
     - wall time (s)
     - figure
   * - SLVT share
     - PASS
     - 0
     - lane 12.5%, top 13.9% (limit 28%)
   * - scan shift, lane and top, and its self-test
     - PASS
     - 834
     - 4 of 4 lane chains, 20 of 20 chains in the top's netlist, 6 self-test cases
   * - flat timing with port sessions
     - PASS
     - 947
     - setup +7.0 ps (FUNC800), +17.0 ps (FUNC600), +320.6 ps (shift) at SS; hold +3.8 ps (FUNC800),
       +4.1 ps (FUNC600), +10.0 ps (shift) at FF; no slew or capacitance violation
   * - views against flat
     - FAIL
     - 339
     - 20 checks in 17 port groups beyond their explanations
   * - clock metrics
     - FAIL
     - 803
     - FUNC800 pulse 442.0 ps at SS and 443.4 ps at FF; insertion 515.4 ps, skew 32.2 ps
   * - Liberty against layout, both levels
     - PASS
     - 1,501
     - none of 54,288 lane arcs and none of 129,274 top arcs fails at SS, TT or FF
   * - partition utilization
     - PASS
     - 5
     - 53.47% (4,144 over 7,749 um2)
   * - rate-switch test on the netlists
     - FAIL
     - 6,215
     - lock after each of 16 switches at SS and at FF and at every bring-up; shortest pulse 443.2 ps at SS
       and 443.4 ps at FF

Flat timing passes at every corner and mode, and every port path of the top passes against both the
block's mean and the sign-off command's own mean (worst FUNC800 line input setup +8.2 and +7.8 ps at
SS, worst shift input hold +13.9 and +17.7 ps at FF). The session that times the top with the lane's
views beside flat, for comparison only, stopped in SCAN_SHIFT at SS on a path from an unclocked input,
whose clock the script took for a clock object::

    SCAN_SHIFT_slow top with views (comparison only): session stopped with status 1: Error 2204:
    flat_timing.tcl line 1, get_property NULL is not an object.

That session decides nothing, and the flat and port sessions, which do, all ran. The script was fixed
after the release (an unclocked start reads "none"), and the session then ran to the end on the
release build folder (setup +320.6 ps, hold +32.8 ps, as in the top's sign-off). The comparison
columns of shift at SS are missing from the release's table.

The view comparison and the clock metrics fail as in the working build, with the same figures, and
each has its row in ``signoff/pending``. Their figures and causes are in the README and in
``view_edges.rst``.

The rate-switch test ran eight parts a corner, each from bring-up through two switches, with the
SS parts taking 3,202 to 3,267 s each and the FF parts 2,585 to 2,716 s. Every part found frame lock at
bring-up and after both of its switches, at most 2,290 ns after the traffic restarted. The pulses
around each switch are no shorter than those of the steady clock, and the test fails on the steady
FUNC800 pulses::

    FAIL rate_switch_gl_slow_pulses (246880 pulses under 444 ps, shortest 443.165 ps)
    FAIL rate_switch_gl_fast_pulses (308530 pulses under 444 ps, shortest 443.395 ps)

At SS the shortest are the high phases at the partition muxes (443.2 to 443.4 ps), where STA reads the
low phase of the top mux shortest (442.0 ps). Each part's ``RUN`` line quotes its last progress message,
written before its second switch, so it reads "1 switches done" where the part's own figure is 2.

After the run
-------------

On the release build folder, after the run had ended:

- ``make handoff HANDOFF_COMMIT=a0859c0 HANDOFF_RUN_frm_lane=release11-lane-route
  HANDOFF_RUN_frm_top=release11-top-route`` wrote the manifests (``release11_manifest_frm_lane.json``,
  ``release11_manifest_frm_top.json``) and found the 15 committed text views unchanged.
- ``make flow-runs-route`` gave the same pictures and timing excerpts as those committed for lane-route-5
  and top-route-21, and new stage times in the layout excerpts.
- ``scripts/flat_timing.sh`` of commit 2ef30f9 ran again on the release build, into a folder whose
  name begins with ``flat_``: the same flat and port figures, the comparison session of shift at SS
  complete (setup +320.6 ps, hold +32.8 ps), and no failure listed.
- ``scripts/clock_pin_slew.sh`` (run release11-clock-pins, started during the run) gave the clock port
  transitions in ``clock_pin_slew.txt``. At SS ``ck_lf`` has 27.4 ps rising and 22.5 ps falling at
  the top's port.

Not run
-------

The four-state reset simulation, the unit tests and the RTL rate-switch test are CI steps and were
not part of this run. No test ran on silicon or on any package model.

