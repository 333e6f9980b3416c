FUNC800 pulse width at the lane clock muxes
===========================================

The FUNC800 pulse at the five lane clock mux outputs (``u_out_nand/Y``) must be at least 444 ps, and CK_LF's
phases are 444.45 ps. Run clock-2 read 433.1 ps at SS, and the rate-switch test on the netlists 434.0 ps
(rate-gl-2). We measured the cause with ``scripts/pulse_budget.sh`` (table in ``pulse_budget.rst``) and made
three attempts to remove it. All three miss the limit. The best reaches 443.0 ps, and the flow changes of
attempt 2 are in the flow for the next full run.

Cause
-----

The budget on the routed layouts of top-route-7 and lane-route-1 shows where the distortion comes from (SS,
late, ps, positive where the high phase grows):

.. list-table::
   :header-rows: 1

   * - stage
     - top mux
     - partition muxes
   * - driving cell model and wire to the trunk's root buffer
     - -0.6
     - -0.6
   * - two BUFx12 trunk buffers and their wires
     - +9.6
     - +8.4
   * - inverter pair in the mux
     - +1.2
     - +0.2
   * - ``u_lf_nand`` and ``u_func_nand``
     - -1.1
     - +0.2
   * - ``u_tm_nand`` and ``u_out_nand``
     - +1.8
     - -17.8
   * - narrowest phase
     - 433.1 (low)
     - 434.8 (high)

- A buffer's two inner stages do not cancel. Each trunk buffer makes the fall 3 to 7 ps slower than the rise.
- In each partition ``u_out_nand`` drives 63 um of wire to the tree's root buffer, so its rise is 23 ps
  slower than its fall, and its twin ``u_tm_nand`` drives one NAND2 input.
- The partitions' ``u_lf_inv0`` sees 55 to 93 ps of slew from the trunk, against 15 ps at the top's, which
  makes the inverter pair corner-dependent.

Method
------

Each attempt is an OpenROAD edit script on copies of ``4_cts.odb`` of both levels (the same databases as
top-route-7 and lane-route-1). The script then writes the netlist and the placement-estimated parasitics
(``estimate_parasitics -placement``, clock wires on M5), and ``scripts/pulse_budget.sh`` reads both levels flat
at SS, TT and FF, as ``scripts/clock_metrics.tcl`` does. The figures are the narrower phase at each mux
output, with both edges from one side of the derates and the narrower side taken. The unedited ``4_cts.odb``
reads 1 to 4 ps lower than the routed layout at SS and FF, so a figure within a few ps of the limit on these
databases does not carry over to the routed layout unchanged. The edit scripts were kept outside the
repository. No flow, routing or sign-off was run.

.. list-table:: Before: routed database, extracted parasitics
   :header-rows: 1

   * - mux
     - SS
     - TT
     - FF
   * - top
     - 433.1
     - 436.5
     - 438.5
   * - u_lane0
     - 434.8
     - 443.2
     - 442.1
   * - u_lane1
     - 434.8
     - 442.6
     - 442.9
   * - u_lane2
     - 435.0
     - 443.2
     - 442.3
   * - u_lane3
     - 435.4
     - 443.9
     - 441.4

.. list-table:: Before: 4_cts.odb, estimated parasitics
   :header-rows: 1

   * - mux
     - SS
     - TT
     - FF
   * - top
     - 432.0
     - 434.4
     - 436.3
   * - u_lane0
     - 431.6
     - 443.4
     - 440.4
   * - u_lane1
     - 431.2
     - 442.8
     - 441.6
   * - u_lane2
     - 431.2
     - 442.8
     - 441.6
   * - u_lane3
     - 431.6
     - 443.5
     - 440.3

Attempt 1: inverting stages that cancel in pairs
------------------------------------------------

Every stage between the port and the mux output should be an inverter or NAND whose successor has the same
cell, load, input slew and switching pin, with no buffer.

- The first try swapped both BUFx12 on each path for INVx11, fed the top's mux from the partitions' net
  and made each ``u_out_nand`` drive a BUFx4f beside it (input 0.98 fF, like the NAND2 input that
  ``u_tm_nand`` drives). The mux output NAND pair then cancelled to within 1 ps, but the two trunk inverters
  did not. The first drove 119 um and the second the 184 um spine to the partitions' pins, with 156 ps of
  slew at its input, and the pair took 9 to 11 ps off the high phase (431.3 ps at SS).
- The final form has four inverters on every path, each driving one wire of about 60 um and one inverter:
  at the port, midway, at the centre for each of three arms, and at each arm's end. The top mux's arm runs
  as far north as the partitions' arms and back. With INVx6 throughout, the five muxes lie within 0.5 ps of
  each other.

.. list-table:: Attempt 1: inverter trunk
   :header-rows: 1

   * - mux
     - SS
     - TT
     - FF
   * - top
     - 442.0
     - 444.1
     - 443.5
   * - u_lane0
     - 442.3
     - 443.6
     - 443.8
   * - u_lane1
     - 442.3
     - 443.6
     - 443.8
   * - u_lane2
     - 442.4
     - 443.6
     - 443.8
   * - u_lane3
     - 442.4
     - 443.6
     - 443.8

What remains is mostly at the port. The first inverter sees the driving cell's sharp edge (33 ps) where the
others see a segment's (50 to 100 ps), and the driving cell model itself gives -1.8 ps at SS into an INVx6.

Attempt 2: balancing the remainder by cell choice
-------------------------------------------------

On attempt 1 we sized only the inverter at the port, the one stage whose input differs. A smaller cell
loads the driving cell less and makes its own distortion larger, and both shift the phases at every mux.
Every corner was checked.

.. list-table:: Narrowest phase over the five muxes (ps)
   :header-rows: 1

   * - inverter at the port
     - SS
     - TT
     - FF
   * - INVx6 (attempt 1)
     - 442.0
     - 443.6
     - 443.5
   * - INVx5
     - 443.1
     - 443.9
     - 443.4
   * - INVx4
     - 441.9
     - 443.6
     - 443.5
   * - INVx3
     - 439.7
     - 442.8
     - 443.3

.. list-table:: Attempt 2: attempt 1 with INVx5 at the port
   :header-rows: 1

   * - mux
     - SS
     - TT
     - FF
   * - top
     - 443.1
     - 443.9
     - 443.4
   * - u_lane0
     - 443.1
     - 443.9
     - 443.7
   * - u_lane1
     - 443.1
     - 443.9
     - 443.7
   * - u_lane2
     - 443.1
     - 443.9
     - 443.7
   * - u_lane3
     - 443.1
     - 443.9
     - 443.7

The port inverter's size moves SS many times more than FF (5.6 ps against 0.3 ps from INVx6 to INVx3),
and it moves the early and late sides apart, so a choice that centres one corner and side leaves the
others. A per-mux choice adds nothing here, since the five muxes already agree within 0.5 ps.

Attempt 3: a different output stage
-----------------------------------

Two NAND3 levels replace the four NAND2 levels. ``u_lf_nand`` and ``u_ls_nand`` become NAND3 gates that also
take ``test_mode_n``, and ``u_out_nand`` becomes a NAND3 of the two branches and ``u_scan_nand``. The function
and the enable handshake stay as they are, and ``u_func_nand`` and ``u_tm_nand`` go. The clock enters pin A of
both NAND3 gates, and the output NAND3 drives a BUFx12 beside it (1.16 fF, like a NAND3 input). The mux is
35 ps shorter.

- On the old buffer trunk it changed nothing (431.2 ps at SS), since the trunk buffers dominate.
- On attempt 1's trunk it read 442.6, 443.2 and 443.1 ps, and with INVx5 at the port:

.. list-table:: Attempt 3: two NAND3 levels, attempt 1 trunk with INVx5 at the port
   :header-rows: 1

   * - mux
     - SS
     - TT
     - FF
   * - top
     - 443.8
     - 443.5
     - 443.0
   * - u_lane0
     - 443.5
     - 443.5
     - 443.4
   * - u_lane1
     - 443.5
     - 443.5
     - 443.4
   * - u_lane2
     - 443.5
     - 443.5
     - 443.4
   * - u_lane3
     - 443.5
     - 443.5
     - 443.4

The NAND3 pair leaves +2.3 ps at SS late, and OpenSTA's early side reads it about 2 ps lower. The best
figure equals that of attempt 2 within 0.1 ps, so we kept the RTL as frozen.

Result and limits
-----------------

All three attempts miss 444 ps. The narrowest phase on the clock-built databases is at best 443.1 ps
(attempt 2, SS, every mux), and 443.0 ps with attempt 3 (FF, top mux). Before, the same databases read
431.2 ps, and the routed layout 433.1 ps. Three things limit it.

- OpenSTA's early and late analyses give the same stages different distortion, because the early side
  computes delays from its own slews. In attempt 2 at SS, ``u_func_nand`` reads -5.3 ps late and -2.6 ps
  early. The two sides stay 1 to 2 ps apart, and the clock metrics judge the narrower, so no choice puts
  both within the 0.45 ps that the limit leaves.
- The port's driving cell model (BUFx2_ASAP7_75t_R from a zero-slew input) distorts by 0.6 to 1.8 ps at
  SS, by the first cell's input capacitance, and its edge is sharper than any later stage's input.
- These are estimates on placed cells. The routed layout will move each figure by up to a few ps.

The flow now builds attempt 2 (``flow/clocks.tcl``, ``flow/frm_top/clock.tcl`` and ``setup.tcl``,
``flow/frm_lane/clock.tcl`` and ``setup.tcl``). Its mux outputs switch about 70 ps earlier in the
partitions and 70 ps later at the top than before, so the top's balance buffers below its mux follow.

Clock pin model
---------------

The same model holds in every view that we read.

.. list-table::
   :header-rows: 1

   * - view
     - waveform at the pin
     - driver and slew
   * - constraints (``constraints/*/FUNC800.sdc`` and ``function.sdc``)
     - ideal, 888.9 ps, edges at 0 and 444.45 ps
     - ``set_driving_cell BUFx2_ASAP7_75t_R`` from a zero input slew, no clock transition
   * - hand-off SDC of the top
     - the same
     - the same, with ``-input_transition_rise 0 -input_transition_fall 0`` written out
   * - sign-off (``signoff/*.toml``)
     - from the SDC
     - ``[[timing.port]]`` ``driver = "BUFx2_ASAP7_75t_R"``, 10 fF, which the command applies to clocks too
   * - netlist rate-switch test
     - ideal edges at exactly 444.45 ps (1 fs resolution)
     - through the SDF, which OpenSTA writes from the hand-off SDC with the same driving cell

At SS the model gives 16 ps of slew at ``ck_lf`` into a BUFx12 and 33 ps into an INVx6. OpenSTA puts the
driving cell's load-dependent delay on the arc from the port to its first load, and the SDF carries the
same arc, so both methods count the driver model's distortion. The methods do differ in one way. STA judges
with 5% derates and the narrower of the early and late sides, while the simulation takes one value a
transition (the SDF's maximum at SS and its minimum at FF). The simulated loss at the top's mux (10.5 ps at
SS) equals the underated STA figure (11.0 ps late over 1.05), which suggests that the SDF has no derates. We
did not check that in the SDF itself.
