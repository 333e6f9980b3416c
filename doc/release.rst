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
