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
