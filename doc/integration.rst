===============================
Astypalea-FRM integration notes
===============================

The block sits between the FEC decoder, which drives the line bus on the west edge of ``frm_top``, and the ODU
demapper, which takes the ODU bus on its east edge. Software reaches it over the register ring on the north edge. The
chip integrates ``frm_top`` with its four ``frm_lane`` partitions inside. Ports and registers are in the interface
document, and the derivations in the specification.

Both levels were rebuilt on the 2.5:1 partition outline (layouts lane-route-4 and top-route-14, commit
c15858d). For those layouts the sign-off verdicts, slack, insertion, skew, pulse width, flat timing and IR
figures are in the project's README and run records (runs lane-signoff-7, top-signoff-11, clock-3 and
flat-3). The other measured figures in these notes still come from the earlier layouts of commit 49d1014
(lane-route-1 and top-route-7), and each names its run. The clock pins' electrical model is an ideal 50%
waveform at each clock port, driven by the constraints' driving cell (BUFx2_ASAP7_75t_R) from a zero
input slew. The constraints, the sign-off configuration and the netlist simulation use that same model.
Figures that rest on the register file model, which has a typical view only, are estimates.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - port
     - source
     - must run
   * - ``ck_lf``
     - DSP PLL, 1,125 MHz
     - While ``rate_sel`` is 0, during any switch to or from it, and during a configuration reset.
   * - ``ck_ls``
     - DSP PLL, 900 MHz
     - While ``rate_sel`` is 1, during any switch to or from it, and during a configuration reset.
   * - ``ck_core``
     - 1,000 MHz, asynchronous
     - While the ODU port is used and during ``rst_core_n``.
   * - ``ck_ring``
     - 200 MHz, asynchronous
     - While the ring is used, during ``rst_ring_n`` and during the configuration reset.
   * - ``ck_scan``
     - tester, 100 MHz
     - In scan shift only.

CK_LF and CK_LS are asynchronous to each other. Five glitch-free muxes select the lane clock, one in the top and one in
each partition, and ``rate_sel`` (CONTROL bit 0) drives all five. Each mux takes the line clocks from the top's clock
trunk, a row of buffers in the channel beside the partitions. The mux output is the only lane clock of its level, and
every partition-to-buffer path runs from one mux output to another.

Rate selection
--------------

The rate is chosen at bring-up (next section) and changed only with traffic stopped:

1. Write CONTROL ``enable`` = 0. The release ends once the offered ODU word is taken.
2. Stop the decoder's traffic and hold ``rst_lane_n`` low.
3. Write CONTROL with the new ``rate_sel`` and ``enable`` = 0. Each mux stops the old clock in a low phase and starts
   the new one in a low phase, within 3 falling edges of each clock (6 ns), well before the write's response arrives.
4. Release ``rst_lane_n`` after the response. It has then been low for far more than 3 cycles of the new clock.
5. Stage and apply the maps of the new rate as in bring-up steps 2 and 3.
6. Restart the traffic, wait for STATUS bits 7:0, and set ``enable`` as in bring-up steps 4 to 6.

The lane reset clears the framers, FIFOs and windows of the old rate, so frame lock is found again from a clean state.
The configuration is kept, since ``rst_ring_n`` stays high. The rate-switch test runs this sequence 16 times (8 each
way) and finds frame lock after every switch, on the RTL (run own-1) and on the final netlists with SDF delays at SS
and FF (run rate-gl-2).

The specification guarantees no pulse shorter than 444 ps at any mux output, on either phase, at SS and FF in both
modes. A switch makes no pulse shorter than the steady clock does (run rate-gl-2). In steady FUNC800 the guarantee is
not met yet, because the mux and its tree distort CK_LF's 444.4 ps phases:

.. list-table:: Shortest pulse at the lane clock mux outputs (limit 444 ps)
   :header-rows: 1
   :widths: 40 22 22 16

   * - measurement
     - FUNC800
     - FUNC600
     - run
   * - STA, flat, SS
     - 433.1 ps (top mux, low phase), 434.8 to 435.5 ps (partition muxes, high phase)
     - 542.5 ps
     - clock-2
   * - STA, flat, FF
     - 438.5 ps (top mux, low phase), 441.4 to 442.9 ps (partition muxes, low phase)
     - 548.4 ps
     - clock-2
   * - rate-switch test, netlists with SDF, SS
     - 434.0 ps (top mux, low phase)
     - not in the run record
     - rate-gl-2
   * - rate-switch test, netlists with SDF, FF
     - 438.2 ps
     - not in the run record
     - rate-gl-2
   * - rate-switch test, RTL with zero-delay cells
     - 444 ps
     - 444 ps or more
     - own-1

The run record of the netlist test keeps only the shortest pulse over both modes and the steady FUNC800 pulses.

Clock pins
----------

The constraints of both levels drive every input, the clock ports included, from a BUFx2_ASAP7_75t_R with an ideal
input transition, and load every output with 10 fF. The hand-off SDC keeps the same driving cell and load.

.. list-table:: Electrical model at the clock pins
   :header-rows: 1
   :widths: 36 40 24

   * - item
     - value
     - source
   * - driver assumed at every clock pin
     - BUFx2_ASAP7_75t_R, ideal transition at its input
     - constraints of both levels
   * - duty cycle at ``ck_lf`` and ``ck_ls``
     - 50 % (CK_LF phases 444.4 ps, CK_LS phases 555.6 ps)
     - constraints of both levels
   * - input slew at ``ck_lf``, ``ck_ls``, ``ck_core``, ``ck_ring`` and ``ck_scan`` on the final layout
     - **Not measured yet. The measured figure goes here.**
     -
   * - worst slew at a register clock pin, typical corner (limit 60 ps)
     - 34.7 ps (top), 28.3 ps (partition)
     - top-signoff-6, lane-signoff-1

``ck_lf`` must arrive with a 50 % duty cycle and a slew no slower than the BUFx2 model gives. The FUNC800 pulse
already falls short inside the block, so any distortion ahead of the pin adds to that miss.


Resets
======

The three resets are asserted low and asynchronous at the pins. Each level synchronizes each reset into every domain
that it reaches. The synchronizers are held deasserted while ``test_mode`` is 1, so resets work only in function.

At power-up all three are held low together for at least 9 CK_RING cycles (45 ns), with ``test_mode`` at 0 and
CK_LF, CK_LS, CK_CORE and CK_RING running. They may then rise in any order. The table gives each reset's effect and
its minimum length from the specification (section Resets). The clocks of a domain must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - reset
     - minimum low time
     - effect
   * - ``rst_ring_n`` alone
     - 3 CK_RING, 15 ns
     - Ring transport only. Packets in flight are lost. ``rate_sel``, ``enable``, the maps and the sticky bits are
       kept, and traffic goes on. This clears a stuck ring.
   * - ``rst_lane_n`` alone
     - 3 lane cycles, 2.7 ns in FUNC800 and 3.3 ns in FUNC600
     - Framers, expanders and write controllers restart. ``wr_lock`` falls, so the release ends. The committed maps
       are kept.
   * - ``rst_core_n`` alone
     - 3 CK_CORE, 3 ns
     - Read side and ODU port restart, and ``odu_valid`` is withdrawn. The slices are released anew.
   * - ``rst_ring_n`` and ``rst_lane_n`` together, with or without ``rst_core_n``
     - 9 CK_RING, 45 ns
     - The configuration returns to its reset values as well, including ``rate_sel`` = 0, so both line clocks must
       run.

No port takes a transfer while the logic behind it is in reset.


Bring-up over the ring
======================

After the power-up reset, ``rate_sel`` is 0, ``enable`` is 0 and all maps are 0xFFFFF. Software then proceeds as
follows:

1. Write CONTROL with the rate (``rate_sel`` = 1 for FUNC600) and ``enable`` = 0, before any traffic.
2. Write MAP_A and MAP_B of each partition (nodes 1 to 4). In FUNC600 each map equips exactly 15 slots. Wait for
   each write's response at ``ring_out``.
3. Write CONTROL bit 2 = 1, with the same rate and ``enable`` = 0, and poll CONTROL until bit 2 reads 0. No slice is
   locked yet, so the apply completes at once.
4. Start the decoder's traffic at the selected rate.
5. Poll STATUS until bits 7:0 are all 1. Each slice needs 2 frames to go in frame and 2 MFAS values in order.
6. Write CONTROL ``enable`` = 1. The top arms, picks a target (TARGET) and releases all eight slices at it. STATUS
   bit 9 shows the release, and the first ODU word is word 0 of the target frame.

A live map change repeats steps 2 and 3 with all eight slices locked and ``enable`` kept at 1. The new maps take effect
on all slices at one MFAS 0, at most 261 frames (303 us) after the request. During those 303 us software polls STATUS
at least every 0.5 us. If any of bits 7:0 reads 0, it writes ``enable`` = 0 and sets it again once the 303 us have
passed (see D2 under Known limits).


Port budgets
============

Port delays count from the mean clock arrival at the level's own registers, and the hand-off SDC names the register
that each delay refers to. Minimum delays are 0 ps, so an input may change no earlier than that arrival. The SDC takes
65 % of the lane period for the line inputs and 50 % for ``map_apply`` and the scan ports, and the tables round
these to 0.1 ps. Setup
uncertainty is 3 % of the period and hold uncertainty 8 ps. In SCAN_SHIFT every port that the tables list is timed
against CK_SCAN with 5,000 ps maximum and 0 ps minimum on each side.

.. list-table:: ``frm_top`` ports, delay max / min in ps
   :header-rows: 1
   :widths: 30 8 17 17 17 11

   * - group
     - dir
     - clock in FUNC800 and FUNC600
     - FUNC800
     - FUNC600
     - SCAN_SHIFT
   * - ``line_data``, ``line_valid``, ``line_fs``
     - in
     - CK_LF or CK_LS by mode
     - 577.8 / 0
     - 722.2 / 0
     - 5,000 / 0
   * - ``odu_data``, ``odu_valid``, ``odu_fs``, ``odu_mfs``
     - out
     - CK_CORE
     - 450 / 0
     - 450 / 0
     - 5,000 / 0
   * - ``odu_ready``
     - in
     - CK_CORE
     - 450 / 0
     - 450 / 0
     - 5,000 / 0
   * - ``ring_in_data``, ``ring_in_sop``
     - in
     - CK_RING
     - 2,500 / 0
     - 2,500 / 0
     - 5,000 / 0
   * - ``ring_out_data``, ``ring_out_sop``
     - out
     - CK_RING
     - 2,500 / 0
     - 2,500 / 0
     - 5,000 / 0
   * - ``scan_in``, ``scan_out`` bits 0 to 2, 4 to 6, 8 to 10, 12 to 14 and 18
     - in, out
     - CK_LF or CK_LS by mode
     - 444.5 / 0
     - 555.6 / 0
     - 5,000 / 0
   * - ``scan_in``, ``scan_out`` bits 3, 7, 11, 15 and 19
     - in, out
     - CK_RING
     - 2,500 / 0
     - 2,500 / 0
     - 5,000 / 0
   * - ``scan_in``, ``scan_out`` bits 16 and 17
     - in, out
     - CK_CORE
     - 500 / 0
     - 500 / 0
     - 5,000 / 0
   * - ``rst_lane_n``, ``rst_core_n``, ``rst_ring_n``
     - in
     - none
     - 888.9 max delay
     - 1,111.1 max delay
     - 888.9 max delay

The resets enter only synchronizers. Their wire is bounded to one lane period from the pin, and they have no hold
check. ``test_mode`` and ``scan_en`` are static and set by case analysis in every mode. The scan ports keep half a
cycle of the clock of the tree that their chain runs on, even in function, where the chains stand still.

.. list-table:: ``frm_lane`` ports, delay max / min in ps
   :header-rows: 1
   :widths: 30 8 17 17 17 11

   * - group
     - dir
     - clock in FUNC800 and FUNC600
     - FUNC800
     - FUNC600
     - SCAN_SHIFT
   * - ``line_data``, ``line_valid``, ``line_fs``
     - in
     - CK_LF or CK_LS by mode
     - 617.8 / 0
     - 762.2 / 0
     - 5,000 / 0
   * - ``map_apply``
     - in
     - CK_LF or CK_LS by mode
     - 444.5 / 0
     - 555.6 / 0
     - 5,000 / 0
   * - ``wr_data``, ``wr_valid``, ``wr_fs``, ``wr_mfs``, ``wr_lock``, ``wr_mfas``
     - out
     - CK_LF or CK_LS by mode
     - 360 / 0
     - 360 / 0
     - 5,000 / 0
   * - ``ring_in_data``, ``ring_in_sop``
     - in
     - CK_RING
     - 2,500 / 0
     - 2,500 / 0
     - 5,000 / 0
   * - ``ring_out_data``, ``ring_out_sop``
     - out
     - CK_RING
     - 2,500 / 0
     - 2,500 / 0
     - 5,000 / 0
   * - ``scan_in``, ``scan_out`` bits 0 to 2
     - in, out
     - CK_LF or CK_LS by mode
     - 444.5 / 0
     - 555.6 / 0
     - 5,000 / 0
   * - ``scan_in``, ``scan_out`` bit 3
     - in, out
     - CK_RING
     - 2,500 / 0
     - 2,500 / 0
     - 5,000 / 0
   * - ``rate_sel``, ``rst_lane_n``, ``rst_ring_n``
     - in
     - none
     - 888.9 max delay
     - 1,111.1 max delay
     - 888.9 max delay

The partition's line inputs get 40 ps more than the top's, which the top's port buffers and the 3 um strip use.

The mean arrivals that these budgets count from were measured from each clock pin at sign-off.

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - clock
     - mode
     - top, SS
     - top, FF
     - partition, SS
     - partition, FF
   * - CK_LF
     - FUNC800
     - 456.9
     - 268.0
     - 339.1
     - 176.9
   * - CK_LS
     - FUNC600
     - 454.8
     - 266.3
     - 335.1
     - 174.8
   * - CK_CORE
     - FUNC800
     - 284.7
     - 177.5
     - not used
     - not used
   * - CK_RING
     - FUNC800
     - 189.2
     - 107.3
     - 243.6
     - 124.6
   * - CK_SCAN
     - SCAN_SHIFT
     - 434.1
     - 262.7
     - 300.8
     - 160.4

The top's figures are from run top-signoff-6 and the partition's from run lane-signoff-1.


Lane clock insertion and skew
=============================

The top's lane tree was balanced to the partitions' measured insertion delay. The partition's view gives the latency
from its clock pins to its flops, and the top's view the same for the top's own flops:

.. list-table:: Latency behind the clock pin (ps, min to max, mean in parentheses)
   :header-rows: 1
   :widths: 22 26 26 26

   * - view and clock
     - SS
     - typical
     - FF
   * - partition, CK_LF, 4,387 flops
     - 321.0 to 335.0 (328.0)
     - 220.6 to 233.8 (227.2)
     - 165.7 to 178.6 (172.2)
   * - partition, CK_LS, 4,387 flops
     - 317.2 to 331.1 (324.2)
     - 217.9 to 231.1 (224.5)
     - 163.6 to 176.5 (170.2)
   * - partition, CK_RING, 192 flops
     - 205.2 to 257.9 (233.1)
     - 140.3 to 177.4 (159.9)
     - 105.2 to 133.8 (120.4)
   * - top, CK_LF, 293 flops
     - 445.1 to 456.8 (450.8)
     - 328.7 to 337.9 (333.4)
     - 261.3 to 269.1 (265.3)
   * - top, CK_LS, 293 flops
     - 442.9 to 454.7 (448.6)
     - 326.9 to 336.1 (331.5)
     - 259.5 to 267.4 (263.6)

The partition's rows come from the views of run lane-route-1 and the top's rows from the views of run top-route-7. At
the clock tree of top-route-7 the flow set the mean CK_LF latency of the top's flops and write clocks to 474.9 ps
against a target of 478.0 ps at the partitions' flops (SS, placement parasitics).

Flat timing of the top with its four partitions measures the result from ``ck_lf`` or ``ck_ls`` to all 17,857 flops
and register file write clocks below the five muxes (run clock-2):

.. list-table:: Lane clock insertion and skew, flat (ps)
   :header-rows: 1
   :widths: 22 16 16 24 22

   * - mode and corner
     - shortest
     - longest (limit 600)
     - skew over the five trees (limit 100)
     - skew in a partition (limit 80)
   * - FUNC800, SS
     - 470.7
     - 535.3
     - 64.6
     - 15.4
   * - FUNC600, SS
     - 469.0
     - 527.5
     - 58.5
     - 15.4
   * - FUNC800, FF
     - 274.2
     - 308.5
     - 34.3
     - 14.2
   * - FUNC600, FF
     - 272.8
     - 301.8
     - 29.1
     - 14.2

At SS in FUNC800 the top's tree spans 470.7 to 502.7 ps and the partitions' trees 497.2 to 535.3 ps (run clock-2).


Supplies and IR drop
====================

.. list-table::
   :header-rows: 1
   :widths: 14 48 14 24

   * - level
     - supply pins
     - IR share
     - static drop
   * - ``frm_lane``
     - VDD and VSS, 10 straps each on M6, running east to west along the partition's whole length, 0.288 um wide at
       a 5.4 um pitch. The top's M7 straps land on them.
     - 1 %
     - 0.43 %, 3.0 mV, at 17.3 mW (lane-signoff-1)
   * - ``frm_top``
     - VDD and VSS, 16 straps each on M9, running north to south over the whole core height, 1.6 um wide at a
       12.5 um pitch. M8 straps at the same pitch run east to west below them.
     - 2 %
     - 1.32 %, 9.2 mV, at 220.5 mW (top-signoff-6)

The drops of the two levels add, and the specification shares its 3 % limit out as above. Together they come to 1.75 %
(run own-final-2). Sign-off solves the drop at the typical corner's 0.7 V, with each register file taken at its
model's power plus the specification's 3 mW, so the top's power and drop are estimates. The 220.5 mW include the four
partitions.

The specification feeds the top from bumps on a 50 um grid. The bumps must land on the M9 straps. Sign-off feeds each
net along the whole length of every M9 strap, which is denser than any bump grid, and the drop with bumps at 50 um has
not been computed.


Register file hold cells
========================

At FF a partition's output flop reaches a register file's write pin about 56 ps after its clock. That does not cover
the macro's 55 ps hold (50 ps in the typical-only view plus 10 %) together with the 8 ps uncertainty and the OCV
between two trees. The trees are kept level rather than skewed, and each write input gets hold cells
(HB4xp67_ASAP7_75t_SL, which the flow counts at 30 ps each at FF) beside its pin, in the channel for column A and on
the read side for column B.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - value
     - run
   * - hold cells on the 1,136 write pins (``wdata_in``, ``waddr_in``, ``wen_in`` of the 16 macros)
     - 2,173
     - top-route-7
   * - worst hold slack at those pins after insertion, flow's estimate
     - 11.9 ps
     - top-route-7
   * - worst FF hold slack of the top in function, sign-off
     - +14.9 ps
     - top-signoff-6

Flat timing passes every write path (run flat-2). A register file with another hold time needs the hold cells sized
again.


Scan
====

In shift ``test_mode`` and ``scan_en`` are 1, and CK_SCAN at 100 MHz clocks every scan flop through the clock
selects. The scan flops have only an inverted output, so the data inverts at every flop. The flow writes the chain
lists, one flop a line from ``scan_in`` to ``scan_out``, with each layout (``build/frm_lane/scan_chains.txt`` and
``build/frm_top/scan_chains.txt``). They are not part of the hand-off folder.

.. list-table:: Scan chains of ``frm_top`` (20 in all)
   :header-rows: 1
   :widths: 26 34 20 20

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - flops
     - clock tree
   * - 4k, 4k + 1, 4k + 2 (k = 0 to 3)
     - ``u_lane{k}`` chains 0, 1, 2
     - 1,462, 1,462, 1,463
     - partition lane tree
   * - 4k + 3
     - ``u_lane{k}`` chain 3
     - 192
     - partition ring tree
   * - 16, 17
     - top
     - 1,130, 1,131
     - core tree
   * - 18
     - top
     - 293
     - top lane tree
   * - 19
     - top
     - 112
     - top ring tree

The longest chain has 1,463 flops, so a full load takes 1,463 shift cycles (14.6 us at 100 MHz). The lengths are
those of the layouts of runs lane-route-1 and top-route-7. The scan shift simulation passed every chain with its listed
length: the four chains of the partition's netlist (run scan-1) and the 20 chains of the top's final netlist (run
scan-2). Only shift is a timed mode. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 was neither timed nor
simulated.


Hand-off views
==============

``make handoff`` builds the hand-off views of both levels and assembles one folder for each in ``build/handoff/``
(``frm_lane`` and ``frm_top``). The folder is all that the chip needs besides the ASAP7 platform, which supplies the
standard cells and the register file's LEF and Liberty (``fakeregfile_64x64``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``LEVEL.gds``
     - Final layout. The top's GDS contains the partitions.
   * - ``LEVEL.lef``
     - Abstract, with the pins and the blockages of the routing layers.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS, TT and FF, every mode in one view, written without driving cells, because the model would
       otherwise count the driving cell into each arc.
   * - ``LEVEL.v``
     - Final netlist. The top's instantiates ``frm_lane``, whose views are in the partition's folder.
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted parasitics. The platform has one extraction rule set, so the three files differ only in their date.
   * - ``LEVEL_MODE_ss.sdc``, ``LEVEL_MODE_ff.sdc``
     - Constraints of FUNC800, FUNC600 and SCAN_SHIFT for the integrator, one file for each corner.
   * - ``LEVEL_ss_latency.txt`` and the same for TT and FF
     - Insertion delay from each clock pin to the level's flops, minimum, mean and maximum.
   * - ``LEVEL_pins.txt``
     - Every pin with its direction, edge, layer, centre and order along its edge, the supply straps and, at the top,
       the placement of the partitions and register files.
   * - ``manifest.json``
     - Size and sha256 of each file, the commit of the checkout and whether its tree was clean, the runs that built
       the layouts, and any flow source that changed after a stage was built.

The integrator's constraints are written from the committed constraints of each mode, with their comments, so every
exception keeps its reason. They hold no variables and source nothing. Port delays are numbers against the clock's
edge at the level's own clock pin. Each is the budget of the section Port budgets plus the clock's arrival at the
register that the budget counts from, late for the maximum and early for the minimum. That arrival differs by corner,
so the SS file times setup and hold at SS and the FF file at FF. Timed with the netlist and SPEF of the layouts of
runs lane-route-1 and top-route-7, in every mode, both files give the same worst slack as the committed constraints at
every endpoint of a path from an input or to an output, to 0.001 ps.

The pin order, the integrator's constraints and the partition's LEF are also kept in ``handoff/`` in the repository.
``make handoff`` rewrites them, and ``make handoff-check``, part of ``make signoff``, fails when the kept copy differs
from one made from the current layouts. ``make pin-order-check`` runs in CI and checks each kept pin order against the
port tables of the interface document and the pin order of the specification (section Floorplan).


What the chip must guarantee
============================

- The decoder's cadence in both rates: never more than 3 idle cycles between valid words and at most 3 valid words
  in any 4 cycles.
- Inter-slice skew of at most 57 ns at the line ports.
- ``rate_sel`` static in traffic and changed only by the sequence under Rate selection.
- ``test_mode`` and ``scan_en`` at 0 in function.
- ``odu_ready`` low only within the per-mode rule of the specification (section Longest lossless stall), see D1.
- Ring packets at least 5 bytes apart, and an apply requested only after the responses of the map writes.
- 15 equipped slots in each map in FUNC600.
- Resets at least as long as the table above, with their clocks running.
- The port budgets above, with ``ck_lf`` at a 50 % duty cycle.


Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - limit
     - figure
     - run or source
   * - D1, ``odu_ready`` stall in FUNC600
     - With 57 ns of skew the leading buffer has 3.4 ns left after the pointer round trip. The demapper may hold
       ``odu_ready`` low for at most 3 + n/10 of any n core cycles in FUNC600, which allows 3 consecutive low
       cycles, against 9 + n/10 and 10 consecutive cycles in FUNC800. A longer stall ends the release.
     - derived in the specification (section Longest lossless stall), no run
   * - D2, mixed maps after a live map change
     - A slice out of lock at ``map_apply`` that locks again before the others reach MFAS 0 runs the new map ahead of
       them. A release in that interval gives mixed maps up to MFAS 0. Software avoids it with the STATUS polling
       under Bring-up.
     - specification (section Slot maps) and design review, no run
   * - FUNC800 pulse at the mux outputs (``clock_metrics``)
     - 433.1 ps at SS against 444 ps. Insertion and skew pass.
     - clock-2
   * - pulse in the rate-switch test on the netlists (``rate_switch_netlist``)
     - 434.0 ps at SS and 438.2 ps at FF against 444 ps. Lock is found after all 16 switches.
     - rate-gl-2
   * - flat timing on two scan ports in function (``flat_timing``)
     - FUNC800 setup -17.3 ps at SS from ``scan_in[1]`` into scan inputs of ``u_lane0``, and hold -2.6 ps at FF at
       ``scan_out[19]``. Every other path passes flat.
     - flat-2

The names in parentheses are the keys of the open items in ``signoff/pending``. The two flat timing misses are on scan
ports timed in function with ``scan_en`` held at 0, where the chains stand still.

The partition synthesizes to 27,626 cells against a first estimate of 24,000 (run lane-synth-w32), and the top's own
logic to 10,903 against 15,000 (run top-signoff-6). The specification now plans these measured sizes (section Size and
cells).
