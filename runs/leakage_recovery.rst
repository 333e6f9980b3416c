Leakage recovery ahead of the final ECO
=======================================

Release 1.1 left 3,583 SLVT cells (12.5%) in the lane and 8,512 (43%) in the top after the first ECO, many of
them placed against the top's false FUNC800 reading, and the hold repair's buffers are all SLVT. SLVT leaks
about six times as much as LVT and forty times as much as RVT at SS (``BUFx2``: 41.0, 6.4 and 0.9 nW), so these
cells carry most of the block's leakage. Stage ``5_15_recover`` (``flow/recover.tcl``) now runs on the routed
database after ``5_1_eco`` and gives back what no check needs, and ``5_2_eco_setup`` starts from its result.

Method
------

The stage extracts ``5_1_eco`` in a session of its own and reads the SPEF ahead of the constraints, so the top's
port reference is taken on extracted arrivals. It then times each mode (FUNC800, FUNC600, SCAN_SHIFT) in a
session of its own, which writes every pin's setup and hold slack. OpenSTA in this build can hold several modes
(``read_sdc -mode``, ``define_scene -mode``), but the port reference in the constraints keys its arrivals by
scene name and looks up the partition's view by corner name, so one session per mode was kept.

The moves are sorted by the SS leakage that they save, from the kit's Liberty files:

- an SLVT cell takes RVT, or LVT where RVT fails, with the same footprint, so the routing stands;
- a hold buffer of the repair (``hold*``) with more than the hold margin plus 12 ps of hold slack in every
  mode is taken out (written and tried, but off in the trial below, see the next section).

A move is kept while every pin that it touches keeps 10 ps of setup at SS (the final ECO's threshold) and the
level's hold margin (10 ps in the lane, 20 ps in the top) at FF and SS, and a pin already under a margin loses
nothing. The main mode is timed live, with ``scan_en`` free as in the other ECO stages. The other modes are
judged on their slack files, less what the main mode lost at the same pin. Threshold moves go in chunks of 200,
and every cell of a chunk whose pins fail goes back. After routing, the saved database is extracted and timed
in every mode again, and each move with a pin under its margin is undone, until every mode passes.

Clock tree cells, the level and balance buffers, the clock sink buffers, the trunks and the clock muxes and
selects are left out, because they set the arrivals that the port budgets and skew targets count from. The hold
cells of the register file writes and of the ring are data cells and are judged like any other. The
SS setup, FF and SS hold checks of each move are their proof, and release 1.1 had already swapped them to RVT in
its share step.

Removal and the router
----------------------

A buffer taken out inside the incremental global router's window stopped it at once::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Clearing the wires and guides inside the window did not help, and a net cleared before the window was never
routed. The removals are therefore made before the window, their nets lose wires and guides, and inside the
window each such net is made again under its own name, which the router then routes as a new net. In the
first lane trial 139 of 407 hold buffers came out, 531 nets were made again, and the detailed router ended with
no violation.

The check after routing then failed, because the other modes' hold was judged from the main mode's loss, which
the routed nets did not bear out::

  [FLOW] recovery: check1 FUNC800 fast hold wns -7.6 ps tns -22.7 ps
  [FLOW] recovery: check1 FUNC600 fast hold wns -8.4 ps tns -27.3 ps
  [FLOW] recovery: check1 SCAN_SHIFT fast hold wns -3.0 ps tns -4.4 ps
  [FLOW] recovery: check 1, 75 moves back (3 modes), 45 of them buffers

Putting the 45 buffers back and routing their 90 nets stopped the session with signal 11 in the router's window
(the first attempt, with the placement estimates left as routing had set them, stopped with EST-0104). Removal
is therefore off (``hold_buffer_removal`` in ``flow/recover.tcl``) until a buffer can be put back after routing,
or the removals are judged on each mode's own timing before routing.

Trial
-----

The trial ran on a copy of the release 1.1 lane (run ``recover-lane-1``), with ``make FLOW_THREADS=3``. Only
``5_15_recover`` (757 s), ``5_2_eco_setup`` (60 s, no cell changed) and ``6_final`` ran. The stage kept 2,516
cells at RVT and 264 at LVT, and the check after routing passed in every mode at the first round. The figures are from sessions that read the SPEF
ahead of the constraints (``flow/recover_mode.tcl`` per mode, ``flow/power.tcl`` with default activity).

.. list-table:: Lane, release 1.1 ``6_final`` against ``recover-lane-1`` ``6_final``
   :header-rows: 1

   * - figure
     - release 1.1
     - recover-lane-1
   * - placed cells
     - 28,738
     - 28,738
   * - SLVT cells (share)
     - 3,583 (12.5%)
     - 803 (2.8%)
   * - leakage at TT / SS (uW)
     - 51.6 / 381.0
     - 24.1 / 217.0
   * - total power at TT / SS (mW)
     - 16.9 / 14.1
     - 16.5 / 13.3
   * - FUNC800 setup SS / hold FF / hold SS (ps)
     - 12.3 / 10.0 / 26.0
     - 10.0 / 10.0 / 30.5
   * - FUNC600 setup SS / hold FF / hold SS (ps)
     - 81.9 / 10.0 / 26.0
     - 79.7 / 10.0 / 30.5
   * - SCAN_SHIFT setup SS / hold FF / hold SS (ps)
     - 322.4 / 10.0 / 10.0
     - 322.4 / 10.0 / 27.9

No mode has a negative slack, slew or capacitance violation in either. FUNC800 setup at SS came down to the
stage's 10 ps floor, and the hold slack only grew.

What was not run
----------------

- The top was not run: the lane's trials with removal took the time. Its stage is the same script, to be run
  with the lane's release 1.1 views in place (running ``make`` for the top would rebuild them from the new lane
  and restart the top from its floorplan).
- Hold buffer removal is off (see above).
- Sign-off's own power and timing checks were not run on the result.
- ``5_2_eco_setup`` now loads ``5_15_recover`` and reads its SPEF ahead of the constraints.
