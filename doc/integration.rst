===============================
Astypalea-FRM integration notes
===============================

The block sits between the FEC decoder, which drives the line bus on the west edge of ``frm_top``, and the ODU
demapper, which takes the ODU bus on its east edge. Software reaches it over the register ring on the north edge. The
chip integrates ``frm_top`` with its four ``frm_lane`` partitions inside. Ports and registers are in the interface
document, and the derivations in the specification.

Release 1.1 is commit a0859c0. Its release run built both levels to GDS from a clean checkout, on the 2.5:1
partition outline (layouts release11-lane-route and release11-top-route), and signed them off with
``signoff run --release`` (runs release11-lane-signoff and release11-top-signoff). Both levels gave SIGNOFF PASS
with the lock compared, the partition with 28 checks and the top with 30. The layouts are the same files as
lane-route-5 and top-route-21 of the working build, and the top's sign-off figures equal those of top-signoff-15
on that layout. Every measured figure in these notes comes from release 1.1 or from our own checks on its layouts,
and each names its run. A figure from release 1.0 (commit 8c1f38f) or from an earlier run says so.

Release 1.5 is commit 23b05e5. Its layouts are those of release 1.2 (commit 5179b18, ``runs/release12.rst``) up
to the setup ECO, after which a port ECO moved three scan output drivers of the top beside their pins
(``runs/release15.rst``). Its sign-off runs pass on those layouts. The hand-off views, the pin order and the
integrator's constraints of ``make eco-handoff`` are those of release 1.5, equal to release 1.4's, and the sign-off
figures of ``doc/release.rst`` are those of its runs: the top's setup at SS
+9.2 ps (FUNC800) and +10.0 ps (FUNC600), its hold at FF +7.4, +6.9 and +5.6 ps, IR drop 0.40 % in the partition
and 1.33 % in the top, and 218.9 mW for the top. The measured figures below that name a release11 run (clock pin
slews, latencies, the port means and the write-path margins) were not measured again on the release 1.2 layouts.

The clock pins' electrical model is an ideal 50 % waveform at each clock port, driven by the constraints' driving
cell (BUFx2_ASAP7_75t_R) from a zero input slew. The constraints, the sign-off configuration and the netlist
simulation use that same model. Figures that rest on the register file model, which has a typical view only, are
estimates.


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

CK_LF and CK_LS are asynchronous to each other. Five glitch-free muxes select the lane clock, one in the top and one
in each partition, and ``rate_sel`` (CONTROL bit 0) drives all five. Each mux takes the line clocks from the top's
clock trunk, four inverters on every path from the port and no buffer, so that rise and fall delays cancel in pairs.
The mux output is the only lane clock of its level, and every partition-to-buffer path runs from one mux output to
another.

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
way) and finds frame lock after every switch on the RTL (run own-1). On the release 1.1 netlists with SDF delays
(run release11-rate-gl) it finds frame lock after all 16 switches and at each bring-up, at SS and at FF, at most
2,290 ns after the traffic restarts.

The specification guarantees no pulse shorter than 444 ps at any mux output, on either phase, at SS and FF in both
modes. A switch makes no pulse shorter than the steady clock does (run release11-rate-gl). In steady
FUNC800 the guarantee is not met yet, because the mux and its tree distort CK_LF's 444.4 ps phases:

.. list-table:: Shortest pulse at the lane clock mux outputs (limit 444 ps)
   :header-rows: 1
   :widths: 40 22 22 16

   * - measurement
     - FUNC800
     - FUNC600
     - run
   * - STA, flat, SS
     - 442.0 ps (top mux, low phase), 442.7 to 443.1 ps (partition muxes, low phase)
     - 552.7 ps
     - release11-clock
   * - STA, flat, FF
     - 443.4 ps (top mux, low phase), 443.7 to 444.0 ps (partition muxes, low phase)
     - 554.6 ps
     - release11-clock
   * - rate-switch test, netlists with SDF, SS
     - 443.2 ps (``u_lane2``, high phase), 444.4 ps (top mux, high phase)
     - 554.1 ps
     - release11-rate-gl
   * - rate-switch test, netlists with SDF, FF
     - 443.4 ps (top mux, low phase), 443.7 to 444.0 ps (partition muxes, low phase)
     - 554.6 ps
     - release11-rate-gl
   * - rate-switch test, RTL with zero-delay cells
     - 444 ps
     - 444 ps or more
     - own-1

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
   * - transition at the clock ports on the final layout
     - next table
     - run release11-clock-pins
   * - worst slew at a register clock pin, typical corner (limit 60 ps)
     - 40.3 ps (top), 28.2 ps (partition)
     - release11-top-signoff, release11-lane-signoff

The integrator drives the top's clock ports. We measured the transition at each port and at the first cell behind it,
with the constraints' BUFx2 driver and the extracted parasitics of the final layout, under the FUNC800 constraints:

.. list-table:: Transition at the top's clock ports (ps, rise / fall)
   :header-rows: 1
   :widths: 14 34 17 18 17

   * - port
     - first cell
     - SS
     - typical
     - FF
   * - ``ck_lf``
     - ``ck_lf_trunk_a_inverter``
     - 27.4 / 22.5
     - 18.2 / 15.7
     - 13.9 / 12.5
   * - ``ck_ls``
     - ``ck_ls_trunk_a_inverter``
     - 27.7 / 22.7
     - 18.4 / 15.8
     - 14.0 / 12.6
   * - ``ck_core``
     - ``u_core_clk_sel``
     - 14.4 / 13.1
     - 9.6 / 8.6
     - 7.1 / 6.5
   * - ``ck_ring``
     - ``ck_ring_trunk_root_buffer``
     - 16.2 / 14.5
     - 10.8 / 9.7
     - 8.1 / 7.4
   * - ``ck_scan``
     - ``ck_scan_trunk_root_buffer``
     - 16.1 / 14.5
     - 10.8 / 9.7
     - 8.0 / 7.4

The first cell sees the port's transition to within 0.1 ps. The figures were read from the final databases and
hand-off SPEF of the release 1.1 layouts (run release11-clock-pins). The partitions' clock pins are driven by the
top's trunk inside the block, so the integrator has no figure to meet there.

``ck_lf`` must arrive with a 50 % duty cycle and a transition no slower than the BUFx2 model gives, 27.4 ps rising
and 22.5 ps falling at SS. The FUNC800 pulse already falls short inside the block, so any distortion ahead of the pin
adds to that miss.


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
   locked yet, so the apply completes within 8 ring cycles (40 ns) after the write takes effect.
4. Start the decoder's traffic at the selected rate.
5. Poll STATUS until bits 7:0 are all 1. Each slice needs 2 frames to go in frame and 2 MFAS values in order.
6. Write CONTROL ``enable`` = 1. The top arms, picks a target (TARGET) and releases all eight slices at it. STATUS
   bit 9 shows the release, and the first ODU word is word 0 of the target frame.

A live map change repeats steps 2 and 3 with all eight slices locked and ``enable`` kept at 1. The new maps take
effect on all slices at one MFAS 0, at most 261 frames (303 us) after the request. During those 303 us software polls
STATUS at least every 0.5 us. If any of bits 7:0 reads 0, it writes ``enable`` = 0 and sets it again once the 303 us
have passed (see D2 under Known limits).


Port budgets
============

Port delays count from the mean clock arrival at all of the block's registers, the partitions' included, because
that is the arrival that the chip's clock tree is balanced to. For the top this mean adds each partition's registers
at the arrival on its clock pin plus the mean latency behind it, from the partition's latency file. The sign-off
command's own mean leaves the partitions out, so the top's constraints count every delay from the sign-off register
and widen it by the difference between the two means: an input's latest and an output's earliest edge count from
the later mean, an input's earliest and an output's latest from the earlier one. Each budget then holds against
both. The hand-off SDC gives each delay as a number against the clock's edge at the block's pin, with the window
included. Minimum delays are 0 ps against that mean, so an input may change no earlier than that arrival. The SDC takes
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

The two means that the top's budgets hold against were measured on the release 1.1 layouts, from each clock pin of
the top (run release11-flat). The means at the top's registers are also those that release11-top-signoff reports.
The CK_RING difference is that of the ring trunk, which reaches the partitions earlier than the top's ring tree, and
the budgets' window covers it. Flat timing passes every port path of the top against each mean alone (run
release11-flat).

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - clock
     - mode
     - block, SS
     - block, FF
     - top's registers, SS
     - top's registers, FF
   * - CK_LF
     - FUNC800
     - 453.7
     - 269.0
     - 454.2
     - 271.7
   * - CK_LS
     - FUNC600
     - 453.4
     - 269.7
     - 448.8
     - 268.4
   * - CK_CORE
     - FUNC800
     - 268.4
     - 165.4
     - 268.4
     - 165.4
   * - CK_RING
     - FUNC800
     - 390.0
     - 217.0
     - 425.7
     - 243.1
   * - CK_SCAN
     - SCAN_SHIFT
     - 412.4
     - 248.5
     - 420.0
     - 252.2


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
     - 299.3 to 311.0 (305.0)
     - 213.9 to 224.8 (218.7)
     - 164.8 to 175.8 (169.5)
   * - partition, CK_LS, 4,387 flops
     - 294.6 to 306.4 (300.3)
     - 210.6 to 221.6 (215.4)
     - 162.3 to 173.3 (167.0)
   * - partition, CK_RING, 192 flops
     - 248.9 to 301.0 (276.3)
     - 169.5 to 206.9 (189.3)
     - 124.1 to 153.3 (139.7)
   * - top, CK_LF, 293 flops
     - 431.7 to 453.8 (438.6)
     - 322.5 to 341.5 (328.5)
     - 260.2 to 277.8 (266.0)
   * - top, CK_LS, 293 flops
     - 426.1 to 448.2 (433.0)
     - 318.8 to 337.7 (324.7)
     - 256.8 to 274.4 (262.6)

The partition's rows come from the latency files of the views of run release11-lane-route and the top's rows from
the hand-off latency files of run release11-top-route. At the clock tree of release11-top-route the flow measured a
mean CK_LF latency of 479.6 ps at the top's flops and write clocks against a target of 464.3 ps at the partitions'
flops (SS, placement parasitics), and added no balance buffer, since the top's tree was already the later one. The
routed ECO then moved three level buffers of the top's lane tree to SLVT, which left the top's flops 3.3 ps (SS) and
4.8 ps (FF) from the block's mean.

The top's Liberty views carry the insertion from each clock pin to every register and register file clock of the
block, the partitions' internal latency included. The flow writes it from ``report_clock_latency`` without derates,
with the lane clock mux select and the test controls free:

.. list-table:: Clock insertion in the top's Liberty views, rising edge (ps, min to max)
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock pin
     - SS
     - typical
     - FF
   * - ``ck_lf``
     - 155.4 to 471.2
     - 122.2 to 353.4
     - 102.4 to 287.0
   * - ``ck_ls``
     - 155.6 to 466.5
     - 123.4 to 351.0
     - 104.3 to 284.2
   * - ``ck_core``
     - 219.1 to 300.4
     - 167.6 to 229.9
     - 138.2 to 189.3
   * - ``ck_ring``
     - 333.4 to 426.1
     - 237.1 to 311.2
     - 182.2 to 244.5
   * - ``ck_scan``
     - 364.7 to 479.9
     - 268.6 to 345.3
     - 210.0 to 274.5

The minimum on ``ck_lf`` and ``ck_ls`` is that of the lane clock muxes' enable flops, which sit ahead of the muxes.
Because the select is free, the views also hold arcs from the falling edge at the line clock pins (``ck_lf`` 490.0
to 556.7 ps at SS to rising register clocks). The figures are those of the hand-off views of run
release11-top-route, and the Liberty check matches each of them to STA (run release11-libcheck).

Flat timing of the top with its four partitions measures the result from ``ck_lf`` or ``ck_ls`` to all 17,857 flops
and register file write clocks below the five muxes (run release11-clock):

.. list-table:: Lane clock insertion and skew, flat (ps)
   :header-rows: 1
   :widths: 22 16 16 24 22

   * - mode and corner
     - shortest
     - longest (limit 600)
     - skew over the five trees (limit 100)
     - skew in a partition (limit 80)
   * - FUNC800, SS
     - 483.2
     - 515.4
     - 32.2
     - 12.8
   * - FUNC600, SS
     - 478.5
     - 510.7
     - 32.2
     - 12.8
   * - FUNC800, FF
     - 282.8
     - 309.3
     - 26.5
     - 12.2
   * - FUNC600, FF
     - 279.9
     - 306.5
     - 26.5
     - 12.2

At SS in FUNC800 the top's tree spans 483.2 to 515.4 ps and the partitions' trees 486.9 to 505.2 ps (run
release11-clock).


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
     - VDD and VSS, 11 straps each on M6, running east to west along the partition's whole length, 0.288 um wide at
       a 5.4 um pitch. The top's M7 straps land on them.
     - 1 %
     - 0.45 %, 3.1 mV, at 17.6 mW (release11-lane-signoff)
   * - ``frm_top``
     - VDD and VSS, 16 straps each on M9, running north to south over the whole core height, 1.6 um wide at a
       12.5 um pitch. M8 straps at the same pitch run east to west below them.
     - 2 %
     - 1.33 %, 9.3 mV, at 222.6 mW (release11-top-signoff)

The drops of the two levels add, and the specification shares its 3 % limit out as above. Together they come to
1.78 % (run release11-ir). In release 1.0 they came to 1.71 % (run release-ir). Sign-off solves the drop at the
typical corner's 0.7 V, with each register file taken at its model's power plus the specification's 3 mW, so the
top's power and drop are estimates. The 222.6 mW include the four partitions at the 17.6 mW of the partition's own
run.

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
     - 3,195
     - release11-top-route
   * - worst hold slack at those pins after insertion, flow's estimate at the clock tree
     - 12.7 ps
     - release11-top-route
   * - worst FF hold slack of the top in function, sign-off
     - +5.5 ps (FUNC800), +4.9 ps (FUNC600)
     - release11-top-signoff

Flat timing passes every write path (run release11-flat). The worst flat hold through the partitions' write ports
is +29.5 ps in FUNC800 and +32.0 ps in FUNC600 at FF (run release11-views). A register file with another hold time
needs the hold cells sized again.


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

The longest chain has 1,463 flops, so a full load takes 1,463 shift cycles (14.6 us at 100 MHz). The lengths are those
of the layouts of runs release11-lane-route and release11-top-route. The scan shift simulation passed every chain with
its listed length and polarity on the final netlists, the four chains of the partition's and the 20 chains of the
top's (run release11-scan). Only shift is a timed mode. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 was
neither timed nor simulated.


Hand-off views
==============

``make eco-handoff`` builds the hand-off views of both levels from the ECO's final layouts and assembles one folder
for each in ``build/eco/build/handoff/`` (``frm_lane`` and ``frm_top``). The folder is all that the chip needs besides the ASAP7 platform, which supplies the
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
     - Timing models at SS, TT and FF, every mode in one view. They are written without driving cells and without
       output load, because the model would otherwise count the driver or the load into each arc a second time.
       Conditional arcs are annotated with their smallest and largest delay, and setup and hold checks keep the
       library's values.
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
       the layouts, and any flow source that changed after a stage was built. The release 1.1 folders name commit
       a0859c0 and the runs release11-lane-route and release11-top-route (``make handoff`` on the release
       build after the run, ``runs/release11_manifest_frm_lane.json`` and ``runs/release11_manifest_frm_top.json``).
       Their commit was given to make, so they do not record the tree's state. No flow source changed after a
       stage was built.

The partition's Liberty views are written at the transitions that the release 1.0 top presented at the partitions'
pins, as means over the four partitions. At SS these are 50 ps on ``ck_lf`` and ``ck_ls``, 99 ps on ``ck_ring``,
94 ps on ``ck_scan``, 12 ps on the line bus and 44 ps on the other inputs (38, 89, 85, 8 and 32 ps at TT, and 32,
84, 80, 7 and 26 ps at FF). On the release 1.1 top the line clocks arrive close to that (43.6 ps on ``ck_lf`` and
48.5 ps on ``ck_ls`` at SS, means over the four partitions), but the scan and ring clocks arrive much sharper and
differ between the partitions: ``ck_scan`` 14 to 65 ps and ``ck_ring`` 54 to 97 ps at SS (record Partition views
at the routed top's clock edges). The views' check arcs and insertion delay do not follow the transition, so every
input pin carries a ``max_transition`` at which the view's setup, hold or insertion has moved by 5 ps, or lower
where the partition's first cells would pass the kit's 320 ps. ``flow/abstract.tcl`` measures both for each pin when
it writes the view. On the release 1.1 partition (run release11-lane-route) they are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - pins
     - limit at SS (ps)
     - limit at FF (ps)
   * - ``line_data``, ``line_valid``, ``line_fs``
     - 30 to 32
     - 35 to 38
   * - ``map_apply``, ``rate_sel``, the resets, ``ring_in_data``, ``ring_in_sop``, ``scan_in``
     - 59 to 74
     - 44 to 61
   * - ``ck_lf``, ``ck_ls``
     - 74
     - 93, 95
   * - ``ck_ring``
     - 145
     - 319
   * - ``ck_scan``
     - 129
     - 153
   * - ``test_mode``, ``scan_en``
     - 312, 319
     - 312, 319

The top's ``repair_design`` buffers a partition pin whose transition is over its limit. The limits bound only the
slow side, so a clock edge much faster than the written one still moves the view, by about 0.2 ps per ps on the
line clocks (measured on the release 1.0 partition). On the release 1.1 top this puts the views' mean CK_SCAN
insertion 13.5 ps after flat at SS and 7.8 ps at FF (run release11-views, see Known limits).

The integrator's constraints are written from the committed constraints of each mode, with their comments, so every
exception keeps its reason. They hold no variables and source nothing. Port delays are numbers against the clock's
edge at the level's own clock pin. Each is the budget of the section Port budgets plus the clock's arrival at the
register that the budget counts from, late for the maximum and early for the minimum. That arrival differs by corner,
so the SS file times setup and hold at SS and the FF file at FF. Timed with the netlist and SPEF of the earlier
layouts of runs lane-route-1 and top-route-7, in every mode, both files gave the same worst slack as the committed
constraints at every endpoint of a path from an input or to an output, to 0.001 ps. That comparison is not part of
either release run and was not repeated on the release layouts.

We compare each released Liberty view with STA on the level's own netlist and SPEF at SS, TT and FF: setup, hold,
clock-to-output delay and slew, clock insertion and pin capacitance (``scripts/liberty_check.sh``). On the release 1.5
views both levels match on every arc at SS, TT and FF within the check's 3 ps, 304,288 arcs a corner at the
partition and 129,274 at the top (run release15-libcheck). An output's table keeps part of the delay of the wire
between its driver and its pin, which the check sets aside; the port ECO keeps every port wire of both levels under
3 ps at SS (``eco/ports.tcl``), and the largest difference left is 1.76 ps, on ``odu_data[53]``. The top's clock
insertion includes the partitions' internal latency. Note
that these views, like the top's own sign-off, read the partitions through the partition's views, so the gaps between
the views and flat timing under Known limits apply at the partition boundary.

The pin order, the integrator's constraints and the partition's LEF are also kept in ``handoff/`` in the repository.
The kept files are those of release 1.5 (``runs/release15.rst``), equal to release 1.4's. Those of release 1.1 are
in commit a0859c0. ``make eco-handoff`` rewrites them, and the sign-off run of each level (its ``rebuilt`` check,
listed in ``signoff/frm_lane_eco.toml`` and ``signoff/frm_top_eco.toml``) fails when the kept copy differs from one
made from the current layouts. In the release 1.5 sign-off runs all 15 kept text views equal a fresh copy (8 at the
partition, 7 at the top).
``make pin-order-check`` runs in CI and checks each kept pin order against the port tables of the interface document
and the pin order of the specification (section Floorplan).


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
       cycles, against 9 + n/10 and 10 consecutive cycles in FUNC800. A longer stall can overflow the leading
       buffer, which ends the release.
     - derived in the specification (section Longest lossless stall), no run
   * - D2, mixed maps after a live map change
     - A slice out of lock at ``map_apply`` that locks again before the others reach MFAS 0 runs the new map ahead of
       them. A release in that interval gives mixed maps up to MFAS 0. Software avoids it with the STATUS polling
       under Bring-up.
     - specification (section Slot maps) and design review, no run
   * - FUNC800 pulse at the mux outputs (``clock_metrics``)
     - 442.3 ps at SS and 443.7 ps at FF against 444 ps, shortest at ``u_lane0`` on the high phase. Insertion
       (538.6 ps at most) and skew (93.3 ps over the five trees, 54.0 ps in a partition) pass.
     - release15-clock
   * - pulse in the rate-switch test on the netlists (``rate_switch_netlist``)
     - 442.4 ps at SS and 444.3 ps at FF against 444 ps in steady FUNC800, with frame lock after all 16
       switches at both corners. No switch makes a pulse shorter than the steady clock.
     - release15-rate-gl

The names in parentheses are the keys of the open items in ``signoff/pending``. With both edges on the narrower side
of the derates, the two phases of a mux output add up to less than the period, so even a mux with no distortion would
read about 442.7 ps at SS. The rate-switch test applies the SDF's late delays without derates, and there the top's
``ck_lf`` trunk gives 1.93 ps of the 2.04 ps by which the narrowest phase falls short of half the period at SS
(``runs/release13.rst``).

The partition views agree with flat timing on the release 1.5 views: every port group and the clock insertion within
1.4 ps in setup at SS and hold at FF, in every mode, and the gaps of ``rate_sel`` and the resets, which enter
synchronizers under bounds that ignore clock latency, are the partitions' early clock latency to those synchronizers
(run release15-views). The views' clock-to-output arcs match the layout (run release15-libcheck), so the top's
figures at the partition boundary carry no offset from them.

Three further limits pass on the release 1.5 layouts:

- Flat timing (``flat_timing``): setup +9.3 ps at SS, hold +6.1 ps (FUNC800 and FUNC600) and +10.1 ps (shift) at FF,
  with no slew or capacitance over its limit (run release15-flat).
- The Liberty views of both levels (``liberty_check``): both pass on every arc at SS, TT and FF (run release15-libcheck).
- Partition utilization (``lane_utilization``): 52.69 % against 54 %, with the die of 7,884.9 um2 inside the locked
  goal of 7,850 to 8,050 um2 (run release15-util).

The partition synthesizes to 27,767 cells against a first estimate of 24,000, and the top's own logic to 10,905
against 15,000 (runs release15-lane-signoff and release15-top-signoff). As placed, with the clock trees, hold cells
and repeaters, the partition has 28,310 cells and the top 19,570. The specification plans the measured sizes (section
Size and cells).
