Closure on the 2.5:1 partition outline
======================================

The locked lane limits gained a goal on the partition's die area (7,850 to 8,050 um2), so both levels
were closed again on a new outline. The same passes carried the line-clock trunk of the pulse-width
work (``pulse_attempts.rst``), the lane views written with port transitions, OCV on the check arcs and
early clock-to-output arcs (``lane_views.rst``), the top's ring tree balance, and an ECO stage that
repairs on the routed database. The RTL did not change.

Outline
-------

The lane's die was 137.16 x 56.16 um (2.44:1) because the floorplan made the core 2.5:1 and added the
margins. It now makes the die 2.5:1 and sizes the core for the final cells at 54%, from the synthesized
area and the growth to the final cells that lane-route-1 showed (4,060 over 3,912 um2). With the core
height a whole number of four-row groups that gives 140.40 x 56.16 um, 7,884.9 um2, inside the goal.
The pins kept their edges and order, and the top's floorplan follows the partition's size (die 201.42 x
241.92 um, channel 12 um).

The final cells came out larger than planned, 4,153 to 4,162 um2 against 4,061 um2. The wider die
lengthens the west-to-east paths, and setup repair put about 360 more large SLVT buffers on them
(BUFx12f and BUFx6f), while the hold margin rose from 6 to 10 ps. Sign-off reads 56.1% final
utilization (lane-signoff-3). A core at 54% for that area would need a die of about 8,110 um2, above
the goal, so the outline stays at the goal and the utilization is listed as open.

ECO stage
---------

The first layout on the new outline (lane-route-2) missed FUNC800 setup at sign-off by 4.7 ps on one
line input, ``line_data[169]``, behind six hold and port buffers (lane-signoff-2)::

    fail setup/FUNC800/SS: -0.004678 ns (at least 0), line_data[169] to line_data_q[169]$_DFF_P_/D;
    1 of 9161 endpoints miss, by 0.004678 ns in all

A threshold swap alone gained 3.4 ps, since the hold cells on that path have too little hold slack to
change. The ECO stage now repairs on the routed database at both levels (``flow/eco_repair.tcl``):
``repair_design``, ``repair_timing`` and the hold repair on the extracted parasitics, unchanged cells
locked for legalization, the wires of the touched nets destroyed, and incremental global and detailed
routing. On lane-route-2 it removed one buffer and resized two cells for setup, added 142 buffers for
slew and 42 hold buffers, and rerouted 135 nets with no router markers (lane-eco-1). Sign-off then
passed every check (lane-signoff-3): setup +11.2 ps, hold +10.0 ps in function and +5.7 ps in shift.

At the top the repair stopped with GRT-0703 in the incremental global router on its first move, at a
register file's write pin behind its hold cells, while unbuffering was allowed. The top's stage now
leaves unbuffering out, and its SLVT-to-RVT swap keeps the hold cells SLVT, since on the write paths
the swap had taken 28 ps more than the paths had.

Shift-mode hold
---------------

The lane with the buffer at its mux output (lane-route-3) missed shift-mode hold at FF by 0.7 ps on one
endpoint at sign-off (lane-signoff-4), ``staged_map_a[5]`` to ``committed_map_a[5]``. A second ECO
session in shift mode did not see the path, because the staging register sits behind the ring
domain's clock gate, whose test enable is held at 1 in shift, and OpenSTA passes no clock through such a
gate. The shift-mode hold repairs (after the tree and in the ECO) now leave ``scan_en`` free.

The same sign-off report showed the partition's mux output NAND driving 14.6 fF, about 60 um of wire to
its new buffer. The tree builder leaves the NAND at the root buffer until the cells are legalized, so
the buffer had been placed at the root. The lane's clock script now legalizes the cells right after the
tree, as the top's already did.

Top
---

The top followed each change of the lane's views, from the floorplan. Its ECO stage then met three
faults in turn, each fixed in the flow:

- The repair's extracted timing read FUNC800 setup at -2.95 ps on three line inputs into ``u_lane1``
  after sign-off had read -1.9 ps (top-signoff-7), because the repair judges rerouted nets by placement
  estimates. A stage on the extracted layout (``5_2_eco_setup``) now puts cells on paths under 10 ps on
  SLVT, which keeps the routing: 274 cells, +0.46 ps.
- The ECO's legalization left seven synchronizer flops of ``u_release/u_write_sync`` far from their leaf
  buffer, and sign-off read their clock-pin slew at TT at 61.5 ps against 60 ps (top-signoff-8). The same
  stage puts a buffer beside any register clock pin over 62 ps at SS and routes that net again.
- Keeping every hold cell SLVT left 41.3% of the top's cells SLVT against 28% (top-route-13). The stage
  now returns SLVT cells to RVT in rounds, most slack first (400 ps, then 300 ps), with the timing
  updated between rounds; a cell whose slack falls under 15 ps would take SLVT again, and none did.
  The top ends at 11.3% SLVT with the setup slack unchanged.

top-signoff-9 failed only on levels, because the lane's GDS had been written again (with the same
content) after lane-signoff-6. The lane was signed off again on that GDS (lane-signoff-7), and the top on
top-route-14 then passed every check (top-signoff-11, SIGNOFF PASS with 29 checks): setup +1.6 ps
(FUNC800), +43.0 ps (FUNC600) and +321.0 ps (SCAN_SHIFT) at SS, hold +4.8 ps or more at FF, IR drop
1.33%, 223.4 mW with the four partitions (an earlier version of this record gave 152.3 mW, the figure
of top-signoff-10, which had no partition result to count).

Pulse width
-----------

The inverter trunk and the buffers at the mux outputs took the FUNC800 pulse at SS from 433.1 ps to
441.1 ps (SS) and 442.7 ps (FF) by STA (clock-3), against 444 ps. The budget on the final layouts is ``pulse_budget.rst``. The
remaining loss is spread over the stages, with the early and late analyses 1 to 2 ps apart on the same
stage, so the item stays open with the three attempts of ``pulse_attempts.rst``. The rate-switch test on
the netlists was not run again on these layouts: a run of 8 parts at SS was started and stopped when the
top changed once more, and one at SS and FF takes about 1.5 hours of 8 cores.

Flat timing and the views
-------------------------

Flat across both levels (``scripts/flat_timing.sh``, run flat-3 on lane-route-4 and top-route-14), every
function-mode path passes: FUNC800 setup +10.8 ps at SS, FUNC600 +36.3 ps, hold +7.1 ps at FF.
``scan_in[1]``, which flat-2 read at -17.3 ps against +31.4 ps with the views, now reads +32.4 ps both
ways (``view_compare.rst``, run views-2), and the ring tree balance took ``scan_out[19]`` out of the hold
misses. SCAN_SHIFT hold at SS reads -2.8 ps on three input ports of the top (``odu_ready`` into
``u_odu_out``, ``ring_in_data[0]`` into the top's ring node) against the mean scan clock arrival over
both levels, which sign-off, reading the top's own registers, does not see. On top-route-13 the same
check read -28.8 ps on 22 such endpoints; the threshold pass's return of SLVT cells to RVT slowed those
paths.

The comparison of the views with flat timing still shows gaps over 5 ps that its list of explanations
(written for the earlier layouts) does not cover: buffer writes setup (-19.2 ps in FUNC800), the
lane-clock insertion (+6.1 ps), and most scan and line ports in SCAN_SHIFT (up to -51.8 ps setup,
where the scan trunk is levelled at FF). These were not explained in this pass.

The lane's views are checked against the lane's netlist and SPEF by ``scripts/liberty_check.sh``
(``liberty_check.rst``). Setup arcs, clock insertion, pin capacitance and output slews match. Every
clock-to-output arc is 7 to 17 ps later than STA of the netlist, nominal and early alike, and up to 9 hold
arcs per corner differ by up to 4.7 ps at SS and TT. The offset is the 10 fF output load of the
constraints, which the view session keeps in the arrival that the tables start from. The fix
(``set_load 0`` on the outputs before extraction in ``flow/abstract.tcl``) changes the views, and with them
the top, so it was not made in this pass.

Not run
-------

- The rate-switch test on the final netlists (above).
- The release run (``make signoff`` from a clean checkout).
