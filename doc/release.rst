Release 1.5
===========

Release 1.5 of Astypalea-FRM is commit 23b05e5. It hands off the layouts of release 1.4, and a clean
checkout rebuilds them with ``make signoff``, except that the top's detailed placement does not repeat in
every run. The flow in ``flow/`` is that of release 1.2 (commit 5179b18),
file for file, and builds both levels up to the setup ECO. The ECO in ``eco/`` runs on those databases in a
copy of the flow with its patches applied: the port ECO, the fill, and the views written with the patch that
reads the parasitics again once a view's port loads are set. Each level's ECO has its own sign-off
configuration, with the level's limits and a ``[frozen]`` table against the setup ECO database.

Both levels pass ``signoff run --release`` with the ECO's configurations, the partition with 30 checks
and the top with 32, the lock, the sign-off record and the frozen layouts compared at each. The
design is not signed off. Of the project's own checks, two miss on the release build: the FUNC800 mux output
pulse, and the rate-switch test on the netlists on the same pulse at SS, both with release 1.4's figures.
The released Liberty of both levels, flat timing, the views against flat, the scan shift of both levels, the
SLVT share, the partition's utilization and the IR split pass.

What changed
------------

- Frozen flow. ``flow/`` is again the flow of release 1.2, so ``make`` rebuilds its layouts up to the setup
  ECO from any checkout. ``FLOW_FROZEN`` is gone from the build. Release 1.4's rebuild with it works only at
  commit 45d670d, and the make rule is kept outside the build in ``eco/release14_frozen.mk``.
- ECO. ``eco/eco.mk`` copies the flow, the constraints and the design files to ``build/eco``, applies
  ``eco/views.patch`` (the view session reads the parasitics again) and ``eco/fill.patch`` (the fill starts
  from the port ECO), and runs the port ECO (``eco/ports.tcl``), the fill, and the copy's own GDS, view,
  hand-off and report recipes in ``build/eco/build``.
- Sign-off. ``signoff/frm_lane_eco.toml`` and ``signoff/frm_top_eco.toml`` sign off the ECO's layouts under the
  design's name, so the record and the open items of each level apply. Their ``[frozen]`` tables keep the
  ports, netlist, clock tree, logic, placement, pins, pin order, outline and every signal layer, except the
  three drivers that the port ECO moves and their six nets. ``make eco-handoff`` assembles the hand-off.

Release run
-----------

The run record is ``runs/release15.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release15-build
     - frozen flow of both levels from a clean checkout
     - every stage database equal to release 1.2's; the top's detailed placement equal at its second run, after
       a first run that did not repeat (release15-top-place-div)
   * - release15-lane-eco, release15-top-eco
     - port ECO, fill, views, hand-off and reports
     - final databases, netlists, partition views and hand-off text views equal release 1.4's byte for byte;
       the top's SS and FF views hold the same arcs, some in another order
   * - release15-lane-signoff
     - ``signoff run --release`` on ``frm_lane_eco.toml``
     - SIGNOFF PASS, 30 checks
   * - release15-top-signoff
     - ``signoff run --release`` on ``frm_top_eco.toml``
     - SIGNOFF PASS, 32 checks
   * - release15-own
     - the own-check runner
     - OWN OPEN, 9 passed and 2 failed, each listed (``clock_metrics``, ``rate_switch_netlist``), with release 1.4's figures

Open items
----------

Each has its row in ``signoff/pending``, with the release run's figure.

- ``clock_metrics``: FUNC800 mux output pulse 442.3 ps at SS and 443.7 ps at FF against 444 ps.
- ``rate_switch_netlist``: lock after every switch at SS and FF, pulse check failing at 442.4 ps at SS, below
  release 1.1's 443.2 ps, with the top's ``ck_lf`` trunk giving 1.93 ps of the shortfall (``runs/release13.rst``).
- A new layout of the top against the corrected partition views ends worse (``runs/top_views_relayout.rst``),
  so the frozen flow builds the top against the views of release 1.2.
- The top's detailed placement and the order of arcs in the views do not repeat in every run, so a rebuild
  can differ from the release (README, section Open items).
- Design review items D1 (FUNC600 ``odu_ready`` stall of 3 core cycles) and D2 (a map applied a
  multiframe early after an early relock) stand as described in the design review.

Release 1.4
===========

Release 1.4 of Astypalea-FRM is commit 45d670d. It keeps the RTL of release 1.2, the partition's layout of
release 1.2 and the top's layout of release 1.2 up to the setup ECO, and runs a new port ECO stage and the
fill on both levels. The build and sign-off ran at b0cb88b, which differs from 45d670d only in the port ECO
stage's list of inputs. The layouts are not committed. The flow of commit 327a0ff builds them up to the setup
ECO, and this commit's flow makes the port ECO, the fill, the views, the hand-off and the reports from them
with ``FLOW_FROZEN`` (README, section Hand-off).

Both levels pass ``signoff run --release``, the partition with 29 checks and the top with 31, the lock and the
sign-off record compared at each. The design is not signed off. Of the project's own checks, two miss on the
release build: the FUNC800 mux output pulse, and the rate-switch test on the netlists on the same pulse at SS,
both with release 1.3's figures. The top's scan shift failed in the runner's run on a chain list that a layout
run started by mistake had written again, and passed on the same build with the release list put back. The
released Liberty of both levels, flat timing, the views against flat, the SLVT share, the partition's
utilization and the IR split pass.

What changed
------------

- Port ECO. A stage after the setup ECO (``flow/eco_ports.tcl``) times every output's port wire, from its
  driver to the pin, at SS with no load, and moves a driver whose wire is over 3 ps to the pin's side of the
  nearest placeable area, with every other cell locked and only its nets routed again. On the top it moved
  the drivers of ``scan_out[5]``, ``scan_out[7]`` and ``scan_out[8]``, whose port wires went from 6.42, 5.85 and
  3.14 ps to 0.14, 0.09 and 0.10 ps. The partition's slowest port wire is 0.45 ps, and its layout is
  unchanged.
- Released Liberty. With those wires short, the top's views match the layout on every arc at SS, TT and FF,
  as the partition's do (release14-libcheck).
- Frozen layouts. ``FLOW_FROZEN`` now keeps a level's layout up to the setup ECO, and the port ECO and the fill
  run on it.

Release run
-----------

The build folder was given the two level folders of the release 1.3 build. The run record is
``runs/release14.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release14-lane-eco, release14-top-eco
     - port ECO and fill on the kept layouts
     - partition: no move, same DEF and netlist; top: three drivers moved, six nets routed again, no
       violation, worst slack as release 1.3 in every mode and corner
   * - release14-views-write
     - views, hand-off and reports
     - partition's views byte for byte as release 1.3's; two of 15 kept text views changed by up to 0.02 ps
   * - release14-lane-signoff
     - ``signoff run --release`` on ``frm_lane``
     - SIGNOFF PASS, 29 checks
   * - release14-top-signoff
     - ``signoff run --release`` on ``frm_top``
     - SIGNOFF PASS, 31 checks
   * - release14-libcheck
     - Liberty of both levels against the layout
     - pass at SS, TT and FF; the top's largest clock-to-output difference 1.76 ps
   * - release14-vt, release14-flat, release14-views, release14-util, release14-ir
     - SLVT share, flat timing, views against flat, partition utilization, IR split
     - pass (4.1% and 0.6%; setup +9.3 ps at SS, hold +6.1 ps at FF; every port group within 1.4 ps;
       52.69%; 1.73%)
   * - release14-scan, release14-scan-2
     - scan shift
     - partition 4 of 4 chains; top 20 of 20 once its chain list was put back after a layout run started by
       mistake had written it again (``runs/release14.rst``)
   * - release14-clock
     - insertion, skew and pulse width
     - fail on pulse width (442.3 ps at SS, 443.7 ps at FF, against 444 ps), as release 1.3
   * - release14-rate-gl
     - rate-switch test on the netlists
     - fail on pulse width at SS (442.4 ps, 444.3 ps at FF), lock found after every switch at SS and FF

Open items
----------

Each has its row in ``signoff/pending``, with the release run's figure.

- ``clock_metrics``: FUNC800 mux output pulse 442.3 ps at SS and 443.7 ps at FF against 444 ps.
- ``rate_switch_netlist``: lock after every switch at SS and FF, pulse check failing at 442.4 ps at SS, below
  release 1.1's 443.2 ps, with the top's ``ck_lf`` trunk giving 1.93 ps of the shortfall (``runs/release13.rst``).
- The flow of this commit lays the top out again unless ``FLOW_FROZEN`` keeps it, and that layout ends worse
  (``runs/top_views_relayout.rst``).
- Design review items D1 (FUNC600 ``odu_ready`` stall of 3 core cycles) and D2 (a map applied a
  multiframe early after an early relock) stand as described in the design review.

Release 1.3
===========

Release 1.3 of Astypalea-FRM is commit 06eea70. It keeps the RTL and the layouts of release 1.2 and writes
the hand-off views of both levels again with the corrected view session. The views and sign-off were made at
2be2c4a, which differs from 06eea70 only in the view comparison's explanations. The layouts are not
committed. They are rebuilt by the flow of commit 327a0ff, and this commit's flow then makes the views, the
hand-off and the reports from them with ``FLOW_FROZEN`` (README, section Hand-off).

Both levels pass ``signoff run --release``, the partition with 29 checks and the top with 31, the lock and the
sign-off record compared at each. The design is not signed off. Of the project's own checks, three miss on the release build: the top's released Liberty on one output, the FUNC800 mux output pulse, and the rate-switch test on the netlists, which fails on the same pulse at SS. The view comparison failed in the runner's run only on two explanations measured on release 1.1's layouts, and passed on the same build once they were measured on these layouts (release13-views-2). Flat timing, the scan shift, the SLVT share, the partition's utilization and the IR split pass.

What changed
------------

- Views. The session that writes a level's timing views reads the parasitics again once the view's port
  loads and edges are set, so that no output net keeps the constraints' 10 fF (``runs/view_load.rst``).
  Each corner is written in a session of its own, as before.
- Frozen layouts. ``FLOW_FROZEN`` names the levels whose final layout is kept as it is in the build folder
  while views, hand-off and reports are made from it.
- Specification. The framer loads the FAS position at every frame check that keeps the slice in frame, the
  first in the lane cycle in which in frame rises.

The top was not laid out again. Timed with the corrected views, its worst slack in every mode and corner is
that of release 1.2, and a new layout against them came out worse in hold, insertion and pulse width
(``runs/top_views_relayout.rst``).

Release run
-----------

The layouts are those of release12-lane-route and release12-top-route, copied into a clean clone of
2be2c4a. The run record is ``runs/release13.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release13-views-write
     - views, hand-off and reports from the kept layouts (``FLOW_FROZEN``)
     - 28 min, no layout stage run, every kept text view unchanged
   * - release13-lane-signoff
     - ``signoff run --release`` on ``frm_lane``
     - SIGNOFF PASS, 29 checks
   * - release13-top-signoff
     - ``signoff run --release`` on ``frm_top``
     - SIGNOFF PASS, 31 checks, after a first run beside the partition's had failed on the two checks that read
       the partition's report
   * - release13-vt, release13-scan, release13-ir
     - SLVT share, scan shift, IR split
     - pass (4.1% and 0.6%, 24 of 24 chains, 1.73%)
   * - release13-util
     - partition utilization
     - pass (52.69%)
   * - release13-flat
     - flat timing and the top's port paths against both means
     - pass (setup +9.3 ps at SS, hold +6.1 ps at FF, no slew or capacitance violation)
   * - release13-views, release13-views-2
     - views against flat
     - the runner's run failed on two explanations measured on release 1.1's layouts; with the terms
       measured on these layouts every check passes (every port group within 1.4 ps)
   * - release13-libcheck
     - Liberty of both levels against the layout
     - partition passes at SS, TT and FF; top fails on 56 clock-to-output arcs, 28 of ``scan_out[5]`` and 28 of ``scan_out[7]``
       (3.24 to 3.82 ps late against 3 ps) and passes the other 129,218 a corner
   * - release13-clock
     - insertion, skew and pulse width
     - fail on pulse width (442.3 ps at SS, 443.7 ps at FF, against 444 ps)
   * - release13-rate-gl
     - rate-switch test on the netlists
     - fail on pulse width at SS (442.4 ps, 444.3 ps at FF), lock found after every switch at SS and FF

Open items
----------

Each has its row in ``signoff/pending``, with the release run's figure.

- ``liberty_check``: the top's ``scan_out[5]`` and ``scan_out[7]`` arcs read 3.24 to 3.82 ps late against the 3 ps
  tolerance, on port nets 40 to 46 um long. The partition's views pass.
- ``clock_metrics``: FUNC800 mux output pulse 442.3 ps at SS and 443.7 ps at FF against 444 ps.
- ``rate_switch_netlist``: lock after every switch at SS and FF, pulse check failing at 442.4 ps at SS, below
  release 1.1's 443.2 ps, with the top's ``ck_lf`` trunk giving 1.93 ps of the shortfall (``runs/release13.rst``).
- The flow of this commit lays the top out again unless ``FLOW_FROZEN`` keeps it, and that layout ends worse
  (``runs/top_views_relayout.rst``).
- Design review items D1 (FUNC600 ``odu_ready`` stall of 3 core cycles) and D2 (a map applied a
  multiframe early after an early relock) stand as described in the design review.

Release 1.2
===========

Release 1.2 of Astypalea-FRM is commit 5179b18. It changes the RTL after two reset defects seen with legal
input, and the flow after the timing, view and leakage defects that release 1.1's own records showed. The
layouts are not committed. ``make signoff`` rebuilds them, and ``make handoff`` then assembles each level's
folder for the chip team (contents in the integration notes, section Hand-off).

Both levels pass ``signoff run --release``, the partition with 29 checks and the top with 31, the lock and
the sign-off record compared at each. The design is not signed off. Of the eleven own checks, seven pass and four miss: the views against flat timing and the released Liberty, which both fail on the views' clock-to-output arcs, the FUNC800 mux output pulse, and the rate-switch test on the netlists, which fails on the same pulse at SS. Flat timing, the scan shift, the SLVT share, the partition's utilization and the IR split pass.

What changed
------------

- Framer start after a reset. The framer's record of the last word's FAS bytes is cleared by the reset, so
  no pattern from power-up values or from before a lane reset becomes a candidate
  (``runs/reset_fixes.rst``).
- Target under a lane reset. The target is cleared 8 lane cycles after a lane reset starts, and none is
  captured until 8 lane cycles after it ends, so a release that the core starts on flags it still sees high
  loads the right multiframe count.
- The FAS position has no reset, so a lane reset cannot change it under the ring's copy.
- The testbench checks the frame search with two good frames after power-up and after a lane reset, and
  sweeps lane resets across the release. The four-state reset check also runs the partition as generic
  gates.
- The flow reads parasitics before constraints in every session, and its final figures equal sign-off's in
  all 24 rows (``runs/flow_reference.rst``).
- The line capture flops clock one buffer stage early, and the top repairs the line inputs' hold to 5 ps
  (``runs/line_window.rst``).
- The partition's views are tables over the pins' transitions, and the top drives each partition's ring and
  scan pins from a driver of its own (``runs/view_tables.rst``, ``runs/clock_drive.rst``).
- A leakage recovery stage runs before the final ECO (``runs/leakage_recovery.rst``): SLVT is 4.1% of the
  lane's cells and 0.6% of the top's.
- Global placement runs with a step bound of 1.03.

Release run
-----------

Both levels were built in a clean clone of 327a0ff with an empty build folder, and sign-off and the own
checks ran in the same folder at 5179b18, whose later commits changed no file that the flow reads. The run
record is ``runs/release12.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release12-lane-route, release12-top-route
     - both levels from a clean clone to GDS
     - 28,310 and 19,570 placed cells, no routing violation
   * - release12-lane-signoff
     - ``signoff run --release`` on ``frm_lane``
     - SIGNOFF PASS, 29 checks
   * - release12-top-signoff
     - ``signoff run --release`` on ``frm_top``
     - SIGNOFF PASS, 31 checks
   * - release12-vt, release12-scan, release12-ir
     - SLVT share, scan shift, IR split
     - pass (4.1% and 0.6%, 24 of 24 chains, 1.73%)
   * - release12-util
     - partition utilization
     - pass (52.69%)
   * - release12-flat
     - flat timing and the top's port paths against both means
     - pass (setup +9.3 ps at SS, hold +6.1 ps at FF, no slew or capacitance violation)
   * - release12-libcheck
     - Liberty of both levels against the layout
     - fail (every clock-to-output arc late, up to 17.7 ps in the lane and 20.6 ps in the top at SS)
   * - release12-views
     - views against flat
     - fail (41 checks: outputs 15 ps late with the views, ``runs/view_load.rst``)
   * - release12-clock
     - insertion, skew and pulse width
     - fail on pulse width (442.3 ps at SS, 443.7 ps at FF, against 444 ps)
   * - release12-rate-gl
     - rate-switch test on the netlists
     - fail on pulse width at SS (442.4 ps, 444.3 ps at FF), lock found after every switch at SS and FF

Open items
----------

Each has its row in ``signoff/pending``, with the release run's figure.

- ``view_compare``: the partitions' outputs read 15 ps late with the views at SS, from the 10 fF load
  that the view session leaves on them (``runs/view_load.rst``). The fix needs a new top layout.
- ``clock_metrics``: FUNC800 mux output pulse 442.3 ps at SS and 443.7 ps at FF against 444 ps.
- ``rate_switch_netlist``: lock after every switch at SS and FF, pulse check failing at 442.4 ps at SS (444.3 ps at FF).
- Design review items D1 (FUNC600 ``odu_ready`` stall of 3 core cycles) and D2 (a map applied a
  multiframe early after an early relock) stand as described in the design review.

Release 1.1
===========

Release 1.1 of Astypalea-FRM is commit a0859c0. It keeps the RTL and the testbench of release 1.0 and
changes the partition's floorplan margins, the partition views, the top's constraints and its routed-top
stages, and the project's own checks. The layouts are not committed. ``make signoff`` rebuilds them, and
``make handoff`` then assembles each level's folder for the chip team (contents in the integration
notes, section Hand-off).

Both levels pass ``signoff run --release``, the partition with 28 checks and the top with 30, the
lock compared at each. The design is not signed off, since three of the project's own checks still
miss on the same run: the views against flat timing, the FUNC800 mux output pulse, and the rate-switch
test on the netlists, which fails on the same pulse. Flat timing, the released Liberty of both levels,
the partition's utilization, the scan shift and the SLVT share pass.

What changed
------------

- Partition utilization. The core margins came down to 0.54 um in x and 0.27 um in y, what the edge
  pins and the rails need, in the same 140.40 x 56.16 um die. Final utilization is 53.47% against 54%
  (``runs/lane_utilization.rst``), and the own check ``lane_utilization`` holds it.
- Partition pin transitions. Every input pin of the lane's views has a max_transition, the lower of
  what the first cells inside tolerate and what moves the view's timing by 5 ps
  (``flow/view_ports.tcl``). The top's repair buffers to it, and flat timing judges slew and
  capacitance on every net.
- One clock reference. The top's port budgets count from the mean arrival at all of the block's
  registers on each clock, partitions included, and each budget is widened so that it holds against
  the sign-off command's own mean too (``constraints/frm_top/reference.sdc``,
  ``runs/port_reference.rst``). A routed-top stage levels the partitions' scan clocks to the top's mean
  (``flow/frm_top/shift_levels.tcl``), the top's lane level buffers take SLVT, and a FUNC600 hold
  stage repairs the routed top to 5 ps (``flow/frm_top/func600_hold.tcl``).
- The top's released views carry the partitions' internal latency, the early clock-to-output arcs and
  the ``test_mode`` arcs as STA reads them, and match the layout at SS, TT and FF.
- The view comparison's explanations carry terms that must add up to each gap.

Release run
-----------

The release run was ``make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean checkout of
a0859c0, with the flow at 8 threads, from an empty build folder. It took 3 h 00 min: the lane's GDS was
written after 24 min, the top's after 1 h 12 min, the top's sign-off ended after 1 h 40 min, and the own
checks, which started beside it, after 3 h 00 min. The run record is ``runs/release11.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release11-lane-route, release11-top-route
     - both levels from a clean checkout to GDS
     - netlists equal to lane-route-5 and top-route-21
   * - release11-lane-signoff
     - ``signoff run --release`` on ``frm_lane``
     - SIGNOFF PASS, 28 checks
   * - release11-top-signoff
     - ``signoff run --release`` on ``frm_top``
     - SIGNOFF PASS, 30 checks
   * - release11-vt, release11-scan, release11-util, release11-ir
     - SLVT share, scan shift, partition utilization, IR split
     - pass (12.5% and 13.9%, 24 of 24 chains, 53.47%, 1.78%)
   * - release11-flat
     - flat timing and the top's port paths against both means
     - pass (setup +7.0 ps at SS, hold +3.8 ps at FF, no slew or capacitance violation)
   * - release11-libcheck
     - Liberty of both levels against the layout
     - pass (none of 54,288 lane and 129,274 top arcs fails at SS, TT or FF)
   * - release11-views
     - views against flat
     - fail (20 checks in 17 port groups)
   * - release11-clock
     - insertion, skew and pulse width
     - fail on pulse width (442.0 ps against 444 ps)
   * - release11-rate-gl
     - rate-switch test on the netlists
     - fail on pulse width (443.2 ps at SS, 443.4 ps at FF), lock found after every switch

Open items
----------

Each open item has its row in ``signoff/pending``. Figures are from the release run.

- ``view_compare``: 20 checks in 17 port groups differ from flat by more than their explanations
  allow. The views are written at the release 1.0 top's scan and ring clock edges, and the 1.1 top
  drives the partitions' ``ck_scan`` pins with edges of 14 to 65 ps, so the views' CK_SCAN insertion is
  13.5 ps late at SS. A trial that drives all four pins alike and writes the views at that edge is in
  ``runs/view_edges.rst``.
- ``clock_metrics``: FUNC800 mux output pulse 442.0 ps at SS and 443.4 ps at FF against 444 ps.
- ``rate_switch_netlist``: frame lock after every switch at SS and FF, pulse check failing at 443.2 ps
  (SS) and 443.4 ps (FF).
- The flow's own routed-stage sessions take the port reference before the SPEF is read, so their
  reports read the line inputs 62.6 ps worse than sign-off (``runs/flow_reference.rst``). The flow
  after release 1.1 reads the SPEF first, and its candidate build for release 1.2 (cand12-2) agrees
  with sign-off within 1 ps in every row (``runs/candidate12.rst``); release 1.2 is not yet made.
- Design review items D1 (FUNC600 ``odu_ready`` stall of 3 core cycles) and D2 (a map applied a
  multiframe early after an early relock) stand as described in the design review.

Release 1.0
===========

Release 1.0 of Astypalea-FRM is commit 8c1f38f. It contains the RTL, the constraints of both levels
for FUNC800, FUNC600 and SCAN_SHIFT, the flow that builds ``frm_lane`` and ``frm_top`` from a clean
checkout to GDS, the sign-off configurations, the project's own checks, and the hand-off text views
under ``handoff/``. The layouts are not committed. ``make signoff`` rebuilds them, and ``make handoff``
then assembles each level's folder for the chip team (contents in the integration notes, section
Hand-off).

The design is not signed off. Both levels pass ``signoff run --release``, but the project's own checks
still miss five own checks: flat timing, the views against flat, the clock metrics (pulse width), the Liberty check (the top's views) and the rate-switch test on the netlists (pulse width), and the statement of work signs the design off only when those pass too.

Release run
-----------

We ran ``make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean checkout of 8c1f38f, with
the flow at 8 threads, from an empty build folder. It took 1 h 44 min to the end of both sign-off runs. The own checks started at 10:48 UTC beside the
top's sign-off and took 2 h 11 min, so the run ended at 12:59 UTC. The run record is
``runs/release.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release-lane-route, release-top-route
     - both levels from a clean checkout to GDS
     - netlists equal to lane-route-4 and top-route-16
   * - release-lane-signoff
     - ``signoff run --release`` on ``frm_lane``
     - SIGNOFF PASS, 28 checks
   * - release-top-signoff
     - ``signoff run --release`` on ``frm_top``
     - SIGNOFF PASS, 30 checks
   * - release-vt, release-scan, release-ir
     - SLVT share, scan shift, IR split
     - pass (13.0% and 12.2%, 24 of 24 chains, 1.71%)
   * - release-flat
     - flat timing
     - fail (FUNC800 setup -19.3 ps, shift hold -17.2 ps)
   * - release-views
     - views against flat
     - fail (21 port groups)
   * - release-clock
     - insertion, skew and pulse width
     - fail on pulse width (441.7 ps against 444 ps)
   * - release-libcheck, release-libcheck-top
     - Liberty against the layout
     - lane pass, top fail (369 of 129,274 arcs at SS)
   * - release-rate-gl
     - rate-switch test on the netlists
     - fail on pulse width (441.8 ps at SS, 443.7 ps at FF), lock found after every switch

Open items
----------

Each open item has its row in ``signoff/pending``. Figures are from the release run.

- ``clock_metrics``: FUNC800 mux output pulse 441.7 ps at SS and 443.6 ps at FF against 444 ps.
- ``rate_switch_netlist``: frame lock after every switch at SS and FF, pulse check failing at 441.8 ps (SS) and 443.7 ps (FF).
- ``flat_timing``: FUNC800 setup -19.3 ps on ``scan_in[1]`` behind an unbuffered top wire with a
  340 ps transition at the partition pin, and shift-mode hold -17.2 ps at the top's inputs.
- ``view_compare``: 21 port groups differ from flat by more than their explanations allow.
- ``liberty_check``: the top's views fail against its layout (clock insertion without the partitions'
  latency, early outputs up to 32.8 ps late, ``test_mode`` hold arcs). The lane's pass.
- ``lane_utilization``: 55.8% against 54%, with the die inside the locked goal.
- Design review items D1 (FUNC600 ``odu_ready`` stall of 3 core cycles) and D2 (a map applied a
  multiframe early after an early relock) stand as described in the design review.

The figures and causes are in the README and in ``signoff/pending``. The next release should give
the partition views a transition limit at their inputs, so that the top buffers its long wires into
the partitions, and write the top's views with the partitions' internal latency.
