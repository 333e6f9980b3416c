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
