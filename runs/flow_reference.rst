The flow's port reference on extracted parasitics (flow-ref-1)
===============================================================

The port budgets of the top count from the register nearest the block's mean clock arrival, which the
constraints pick when they are read (``constraints/frm_top/reference.sdc``). The flow's routed-stage
sessions read the constraints first and the SPEF afterwards, so they pick that register on unextracted
arrivals. On the release top the flow's own report reads FUNC800 setup -54.8 ps at SS on the line
inputs, where sign-off reads +7.8 ps (``port_reference.rst``).

Trial
-----

A scratch copy of the release commit read each routed-stage session's constraints again once its SPEF
was in (``flow/timing.tcl``, ``flow/eco.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_setup.tcl``), and
the top's ECO stages ran again from the routes of release11-top-route, at 8 threads. Flat timing then
ran on the result (``scripts/flat_timing.sh``). Nothing of this is committed, and the release keeps the
committed flow.

.. list-table::
   :header-rows: 1

   * - figure
     - release11-top-route
     - flow-ref-1
   * - flow report, FUNC800 setup at SS
     - -54.8 ps
     - -15.0 ps
   * - flat, FUNC800 setup at SS
     - +7.0 ps
     - -15.4 ps (155 endpoints, line inputs into ``u_lane1``)
   * - flat, FUNC600 setup at SS
     - +17.0 ps
     - +8.9 ps
   * - flat, hold at FF, FUNC800 / FUNC600 / shift
     - +3.8 / +4.1 / +10.0 ps
     - +6.9 / +4.4 / +10.0 ps
   * - port sessions, FUNC800 input setup, block / sign-off mean
     - +8.2 / +7.8 ps
     - -12.2 / -15.1 ps
   * - cells on failing paths to SLVT in the first ECO
     - 850
     - 268
   * - cells new or resized, first ECO / shift hold ECO
     - 227 / 250
     - 840 / 529
   * - placed cells, SLVT cells
     - 19,775, 2,739
     - 20,612, 3,233

With the reference taken on extracted arrivals, the flow's report agrees with flat timing within
0.4 ps, and the first ECO starts from FUNC800 hold of -7.9 ps at FF on the line inputs, which it did
not see before (+7.1 ps). It repairs that hold with delay cells on the same line inputs, and their setup
at SS then misses by 12 to 15 ps, which the setup stage, with its 10 ps threshold swap, does not win
back. The fix is right for the reports, but the top closes only with it once the line inputs' hold and
setup are balanced again, for example with a hold margin of its own on those inputs. Both levels would
need rebuilding, since the files are shared.

Every session on its own parasitics (flow-ref-2)
------------------------------------------------

Commit 8d1fe7d makes the order of flow-ref-1 the committed flow. Each routed-stage session reads its
SPEF before the constraints: the final report, the first ECO, the shift and FUNC600 hold repairs, the
shift levels, the setup ECO and the view writer. Stages before extraction read the constraints after
their estimates and log which one the pick rests on (ideal clocks before the tree, placement estimates
after it, global-routing estimates in the routing stage).

Two more differences from sign-off showed on the release layouts, and both are removed:

- With both corners loaded, the constraints pick one register for the two corners, the one whose
  arrival is nearest the mean at both. Sign-off loads one corner and picks the nearest at that corner.
  The flow's report then read FUNC800 hold at SS 2.4 ps, FUNC600 setup at FF 3.5 ps and shift hold at
  FF 4.3 ps below sign-off. The final report now runs one session for each corner.
- In shift, OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the ring
  registers behind the gates went untimed in the report, and the lane's shift hold at SS read 9.9 ps
  against sign-off's 7.7 ps (``u_ring/fas_held_b[6]``). The report leaves ``scan_en`` free in shift,
  as the ECO sessions already did.

The ECO sessions still hold both corners, since they repair setup at SS and hold at FF together, so
their reference is the two-corner pick, up to 4.3 ps from sign-off's on these layouts. The top's hold
margin of 20 ps covers that, and the FUNC600 hold repair, at 5 ps, reads the FUNC600 hold at FF within
0.1 ps of sign-off.

The flow's final report of this commit, run on the layouts of release 1.1 (the working build of
lane-route-5 and top-route-21, whose netlists equal the release's), against release11-lane-signoff and
release11-top-signoff:

.. list-table:: Flow final report against sign-off, release 1.1 layouts (ps)
   :header-rows: 1

   * - level
     - mode
     - corner
     - check
     - flow WNS
     - sign-off WNS
     - gap
     - flow TNS
     - sign-off TNS
     - within 1 ps
   * - frm_lane
     - FUNC800
     - SS
     - setup
     - +12.4
     - +12.4
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC800
     - SS
     - hold
     - +26.0
     - +26.0
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC800
     - FF
     - setup
     - +118.2
     - +118.2
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC800
     - FF
     - hold
     - +10.0
     - +10.0
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC600
     - SS
     - setup
     - +81.8
     - +81.8
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC600
     - SS
     - hold
     - +26.0
     - +26.0
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC600
     - FF
     - setup
     - +188.5
     - +188.5
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - FUNC600
     - FF
     - hold
     - +10.0
     - +10.0
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - SCAN_SHIFT
     - SS
     - setup
     - +322.4
     - +322.4
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - SCAN_SHIFT
     - SS
     - hold
     - +7.7
     - +7.7
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - SCAN_SHIFT
     - FF
     - setup
     - +374.7
     - +374.7
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_lane
     - SCAN_SHIFT
     - FF
     - hold
     - +10.0
     - +10.0
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC800
     - SS
     - setup
     - +7.8
     - +7.8
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC800
     - SS
     - hold
     - +21.3
     - +21.3
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC800
     - FF
     - setup
     - +127.6
     - +127.6
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC800
     - FF
     - hold
     - +5.5
     - +5.5
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC600
     - SS
     - setup
     - +17.3
     - +17.3
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC600
     - SS
     - hold
     - +14.8
     - +14.8
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC600
     - FF
     - setup
     - +200.7
     - +200.7
     - +0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - FUNC600
     - FF
     - hold
     - +4.9
     - +4.9
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - SCAN_SHIFT
     - SS
     - setup
     - +320.6
     - +320.6
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - SCAN_SHIFT
     - SS
     - hold
     - +32.8
     - +32.8
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - SCAN_SHIFT
     - FF
     - setup
     - +373.7
     - +373.7
     - -0.0
     - 0.0
     - 0.0
     - yes
   * - frm_top
     - SCAN_SHIFT
     - FF
     - hold
     - +13.9
     - +13.9
     - -0.0
     - 0.0
     - 0.0
     - yes

Neither level has a negative slack, so every TNS is zero on both sides. The table was written by
``scripts/flow_signoff_table.py``, which fails on a missing report or an unparsed summary line (a
FUNC600 brief without its ``fast hold`` line gave ``FAIL (... 3 of 4 summary lines)``).
