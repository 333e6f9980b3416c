ECO with incremental routing on the routed top
==============================================

Until this run the top's ECO stage only swapped thresholds, since setup repair after detailed routing
had stopped in the router on port nets (`First full pass to GDS and sign-off`, section Top). The stage
now also resizes cells and inserts buffers on the routed database and routes only what changed. We ran
it once on the routed top of top-route-7 (run top-eco-1), with the partitions' views of lane-route-1.

Cause and fix
-------------

After the threshold swap the top read +27.1 ps of FUNC800 setup at SS and +14.9 ps of hold at FF,
extracted. Both pass, but they are thinner than the margins that the routing stage repairs to (30 ps of
setup, 20 ps of hold). The thinnest setup endpoints were the scan ports ``scan_out[0]`` (+27.1 ps) and
``u_lane0/scan_in[1]`` (+28.8 ps). The hold repair found 138 endpoints under 20 ps at FF, the worst
being ``u_release/u_write_sync/q[38]`` at its scan input (+14.9 ps).

The stage reads the extracted parasitics, swaps thresholds as before, and then runs the flow's own
repairs: ``repair_design`` with the slew and load margins of the repair before the tree, ``repair_timing -setup`` with the routing
stage's 30 ps, and the hold repair of the flow library with its 20 ps. Unchanged cells are locked for
``detailed_placement``, the wires of every net whose pins changed or moved are destroyed, and the global
and detailed routers run incrementally. The router did not stop with DRT-1231 here, so the retry that
the stage holds for it did not run.

A first run of the stage left two faults, which the committed script corrects. The resizer had no
parasitic estimate for the nets it changed and used wire load models (EST-0027), and ``repair_design``
with the tree stage's 60 um wire length put two repeaters on the ``scan_out[2]`` net, which took the
FUNC800 setup WNS from +27.1 to +7.0 ps after extraction. Changed nets are now estimated from placement while every other
net keeps its extracted parasitics, and the routed repair bounds slew, load and fan-out only.

Results
-------

Timing is the flow's report (``flow/timing.tcl``) on the extracted database. Before is the top's
database after the threshold swap alone (the final database of top-route-7).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - FUNC800 setup WNS at SS (ps)
     - +27.1
     - +29.8
   * - ``scan_out[0]`` setup at SS (ps)
     - +27.1
     - +39.6
   * - ``u_lane0/scan_in[1]`` setup at SS (ps)
     - +28.8
     - +29.8
   * - FUNC800 hold WNS at FF (ps)
     - +14.9
     - +19.9
   * - FUNC600 setup WNS at SS (ps)
     - +51.1
     - +45.7
   * - SCAN_SHIFT setup WNS at SS (ps)
     - +307.7
     - +307.7
   * - SCAN_SHIFT hold WNS at FF (ps)
     - +10.1
     - +14.2
   * - cells resized by the repairs
     - 
     - 10 (8 for slew, 2 for setup)
   * - buffers inserted
     - 
     - 183 (45 for slew and fan-out, 138 for hold)
   * - SLVT cells swapped to RVT
     - 5,352
     - 5,352
   * - nets whose wires were destroyed
     - 
     - 178
   * - nets with different wires, of 21,521 kept
     - 
     - 196 (the 178, and 18 neighbours)
   * - detailed router markers
     - 0
     - 0 (570 after the first iteration)
   * - check_antennas
     - 0 nets, 0 pins
     - 0 nets, 0 pins
   * - top ports whose net reaches the port's pin
     - 2,142 of 2,142
     - 2,142 of 2,142

FUNC600 lost 5.4 ps on ``odu_data[437]``, a core-domain path that both function modes share. Its
worst path now runs through a BUFx3 (``fanout8566``, 32 loads, 171 ps of slew) that the fan-out bound
of 32 put on a select net of the read side, where that endpoint had 96.2 ps before. The path stays
above the 30 ps margin, so setup repair left it. The stage repairs FUNC800 alone, as every flow stage
does, and FUNC600 then has the smallest slack on that path.

`signoff run --only placement,routing,parasitics,slack,electrical` passed all five checks on the final
database built from this ECO (run top-eco-1-signoff). Its own extraction gives the figures below, against
those of top-signoff-6.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-signoff-6
     - top-eco-1-signoff
   * - FUNC800 setup at SS (ps)
     - +24.6
     - +32.4
   * - FUNC600 setup at SS (ps)
     - +60.4
     - +55.0
   * - FUNC800 and FUNC600 hold at FF (ps)
     - +14.9
     - +19.9
   * - SCAN_SHIFT hold at FF (ps)
     - +10.1
     - +14.2
   * - router markers, opens and shorts
     - 0
     - 0

The stage took 8 min 7 s on 4 threads, 4 min 46 s of it in the detailed router::

    [FLOW] ECO: 192 cells new or resized, 178 routed nets to route again
    [INFO DRT-0199]   Number of violations = 570.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Checks
------

- The port count comes from a scratch OpenROAD session that is not kept in the repository. For each top
  port it looks for a wire or via shape of the port's net on the layer of one of the port's pin
  boxes and overlapping it. With the wires of ``scan_in[16]`` destroyed first, it reported 2,141 of
  2,142 and named that port.
- The wire comparison reads the NETS section of the DEF of the routed database and of the ECO's database
  in a scratch script. Of the port nets only ``scan_out[0]`` was rerouted, since its driver was resized.
- The routing check of `signoff` traced every net of the final database for opens and shorts and
  found none, port nets included.

Not checked
-----------

- The other sign-off checks (drc, lvs, grid, ir, clocks and the function and logic groups among them)
  did not run on this database, so it is not signed off. top-signoff-6 stands for the layout of
  top-route-7 without this repair.
- ASAP7 has no antenna rules, so check_antennas finds nothing on this kit whatever the wires.
- The retry on DRT-1231 has not run on a real failure. Its parsing of the router's message was tried on a
  planted error only.
- Flat timing, the clock metrics and the rate-switch test on the netlist were not repeated.
