===================================
Astypalea-FRM integration notes
===================================

These notes are for the chip integrator. The block sits between the FEC decoder, which drives the line bus on its west
edge, and the ODU demapper, which takes the ODU bus on its east edge. Software reaches it over the register ring on
its north edge. Ports and registers are in the interface document and the derivations in the specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - source
     - must run
   * - ``ck_lf``
     - DSP PLL, 1,125 MHz
     - Whenever ``rate_sel`` is 0, and during any switch to or from it, including a configuration reset.
   * - ``ck_ls``
     - DSP PLL, 900 MHz
     - Whenever ``rate_sel`` is 1, and during any switch to or from it.
   * - ``ck_core``
     - 1,000 MHz, asynchronous
     - Whenever the ODU port is used and during ``rst_core_n``.
   * - ``ck_ring``
     - 200 MHz, asynchronous
     - Whenever the ring is used and during ``rst_ring_n`` and the configuration reset.
   * - ``ck_scan``
     - tester, 100 MHz
     - In scan shift only.

CK_LF and CK_LS are asynchronous to each other and exclusive at each mux. CK_LF must reach ``ck_lf`` with a 50 % duty
cycle. Its phases are 444.4 ps, and the block's minimum pulse of 444 ps at the mux outputs leaves no room for
distortion ahead of the pin. The partitions' clock pins are fed straight from the top's clock ports.


Resets
======

The three resets are low active and asynchronous. Each is synchronized inside into each domain and level that it
reaches.

- At power-up all three are held low together for at least the minimum length of the configuration reset, with
  ``test_mode`` at 0 and all four functional clocks running. They may then rise in any order.
- A reset of one domain alone has the effect and minimum length given in the specification (section Resets).
- ``rst_ring_n`` alone keeps the configuration and traffic. It is the way to clear a stuck ring.
- ``rst_ring_n`` and ``rst_lane_n`` low together return the configuration to its reset values, including
  ``rate_sel`` = 0, so both line clocks must run.


Bring-up over the ring
======================

After the power-up reset, ``rate_sel`` is 0, ``enable`` is 0 and all maps are 0xFFFFF. Software then proceeds as
follows:

1. Write CONTROL with the rate (``rate_sel`` = 1 for FUNC600) and ``enable`` = 0, before any traffic.
2. Write MAP_A and MAP_B of each partition (nodes 1 to 4). In FUNC600 each map equips exactly 15 slots. Wait for
   each write's response at ``ring_out``.
3. Write CONTROL bit 2 = 1, with the same rate and ``enable`` = 0, and poll CONTROL until bit 2 reads 0. No slice is
   locked yet, and the apply completes at once. COMMITTED_A and COMMITTED_B then show the maps.
4. Start the decoder's traffic at the selected rate.
5. Poll STATUS until bits 7:0 are all 1. Each slice needs 2 frames to go in frame and 2 MFAS values in order, a few
   microseconds.
6. Write CONTROL ``enable`` = 1. The top arms, picks a target (TARGET), and releases all eight slices at it.
   STATUS bit 9 shows the release, and the first ODU word is word 0 of the target frame.

A live map change repeats steps 2 and 3 with all eight slices locked and ``enable`` kept at 1. The new maps take effect
on all slices at one MFAS 0, at most 261 frames (303 us) after the request.

A slice that loses lock in that time may take the new map early when it locks again, ahead of the others, and a
release before the common MFAS 0 would then carry mixed maps (specification, section Slot maps). Software therefore
polls STATUS at least every 0.5 us during those 303 us. If any of bits 7:0 reads 0, it writes ``enable`` = 0 and sets
it again once the 303 us have passed. A slice stays without lock for at least one frame, so the write arrives before
the slice locks again and no new arm can rise.


Rate switch
===========

A switch is made with traffic stopped. Software and the chip's reset control proceed as follows:

1. Write CONTROL ``enable`` = 0. The release ends after the offered ODU word is taken.
2. Stop the decoder's traffic and hold ``rst_lane_n`` low.
3. Write CONTROL with the new ``rate_sel`` and ``enable`` = 0. Each mux stops the old clock in a low phase and starts
   the new one in a low phase, within 6 ns, well before the write's response arrives.
4. Release ``rst_lane_n`` after the response, which leaves it low for far more than 3 cycles of the new clock.
5. Stage and apply the maps of the new rate as in bring-up steps 2 and 3.
6. Restart the traffic, wait for STATUS bits 7:0, and set ``enable`` as in bring-up steps 4 to 6.

The lane reset clears the framers, FIFOs and windows of the old rate. Frame lock is then found again from a clean
state. The configuration is kept, since ``rst_ring_n`` stays high.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - ports, south to north or west to east
   * - west
     - ``line_data`` in the decoder's bit order, lowest bit south. Each partition's 256 bits lie beside it with
       ``line_valid[k]`` and ``line_fs[k]`` between its slice a and slice b bits, partition 0 in the south.
   * - east
     - ``odu_data`` in bit order, lowest bit south. ``odu_fs[s]`` and ``odu_mfs[s]`` follow slice s's 128 bits.
       ``odu_valid`` and ``odu_ready`` sit at the centre of the edge.
   * - north
     - Ring, scan, ``test_mode``, reset and clock pins. The clock pins sit above the lane clock spine in the channel.

The partitions use the same order on their west edges, and the line bus runs straight through the top's 3 um buffer
strip.


Hand-off views
==============

For each level (``frm_lane`` and ``frm_top``) we hand over GDS, LEF, Liberty, the netlist, SPEF, the SDC of each mode
and the pin order. The Liberty views are written from constraints without driving cells, because the timing model
would otherwise count the driving cell into each arc. Figures that rest on the typical-only macro view are marked as
estimates.


Constraints per mode
====================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - contents
   * - FUNC800
     - CK_LF, CK_CORE, CK_RING (and CK_LS, stopped by case analysis at each mux). Line inputs at 65 % of CK_LF, ODU
       ports at 45 % of CK_CORE, ring ports at 50 % of CK_RING. Crossings bounded by the shorter period, with no
       hold check.
   * - FUNC600
     - As FUNC800 with CK_LS passed and CK_LF stopped. Line inputs at 65 % of CK_LS.
   * - SCAN_SHIFT
     - ``test_mode`` = 1 and ``scan_en`` = 1. CK_SCAN on all scan flops, ports at 50 % of CK_SCAN.

Each exception in the SDC has its reason written beside it.


What the integrator guarantees
==============================

- The decoder's cadence in both rates: never more than 3 idle cycles between valid words and at most 3 valid words
  in any 4 cycles.
- Inter-slice skew of at most 57 ns at the line ports.
- ``rate_sel`` static in traffic and changed only by the rate switch procedure.
- ``test_mode`` and ``scan_en`` at 0 in function.
- ``odu_ready`` low only within the per-mode rule of the specification (section Longest lossless stall), which is
  much tighter in FUNC600 than in FUNC800.
- Ring packets at least 5 bytes apart, and an apply requested only after the responses of the map writes.
- 15 equipped slots in each map in FUNC600.
- Resets at least as long as the specification's minimum, with their clocks running.
- Line inputs that arrive within 65 % of the lane period, ODU ready within 45 % of CK_CORE and ring inputs within
  50 % of CK_RING.
