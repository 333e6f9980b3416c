=======================
Astypalea-FRM interface
=======================

This note fixes what is seen at the ports of ``frm_top`` and ``frm_lane`` and in the ring registers, to the level at
which the block can be verified from it. Inputs are sampled and outputs launched at the rising edge of the named
clock. Reset pins are asynchronous. The lane clock ``ck_lane`` is CK_LF in FUNC800 and CK_LS in FUNC600.

Slice s of the block is slice a (s = 2k) or slice b (s = 2k + 1) of partition ``u_lane{k}``. Partition k is node
4 - k on the ring.


Ports of frm_top
================

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 8 51

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``ck_lf``
     - in
     - 1
     -
     - north
     - CK_LF, 1,125 MHz line clock of FUNC800. Also fed straight to the partitions.
   * - ``ck_ls``
     - in
     - 1
     -
     - north
     - CK_LS, 900 MHz line clock of FUNC600. Also fed straight to the partitions.
   * - ``ck_core``
     - in
     - 1
     -
     - north
     - CK_CORE, 1,000 MHz, buffer reads and ODU port.
   * - ``ck_ring``
     - in
     - 1
     -
     - north
     - CK_RING, 200 MHz, register ring.
   * - ``ck_scan``
     - in
     - 1
     -
     - north
     - CK_SCAN, 100 MHz, scan shift only.
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - north
     - Lane domain reset, low active, both rates.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - Core domain reset, low active.
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - Ring transport reset, low active. With ``rst_lane_n`` also the configuration reset.
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan: CK_SCAN on all flops, reset synchronizers held deasserted. 0 in function.
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - Scan shift enable. 0 in function.
   * - ``scan_in``
     - in
     - 20
     - CK_SCAN
     - north
     - Scan chain inputs. Bits 4k + 3 to 4k go to ``u_lane{k}``, bits 19:16 to the top's own chains.
   * - ``scan_out``
     - out
     - 20
     - CK_SCAN
     - north
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``line_data``
     - in
     - 1024
     - ``ck_lane``
     - west
     - Partition k takes bits 256k + 255 to 256k. Slice 2k is in bits 256k + 127 to 256k, slice 2k + 1 in
       256k + 255 to 256k + 128. Byte 0 of a slice (first in time) is in the slice's bits 7:0.
   * - ``line_valid``
     - in
     - 4
     - ``ck_lane``
     - west
     - Bit k qualifies partition k's word, for both of its slices.
   * - ``line_fs``
     - in
     - 4
     - ``ck_lane``
     - west
     - Bit k marks the word that starts a decoder frame. Read only with ``line_valid``.
   * - ``odu_data``
     - out
     - 1024
     - CK_CORE
     - east
     - Slice s in bits 128s + 127 to 128s, byte 0 in the slice's bits 7:0.
   * - ``odu_valid``
     - out
     - 1
     - CK_CORE
     - east
     - The port offers a word.
   * - ``odu_ready``
     - in
     - 1
     - CK_CORE
     - east
     - The ODU demapper takes the offered word.
   * - ``odu_fs``
     - out
     - 8
     - CK_CORE
     - east
     - Bit s set on word 0 of a frame of slice s. All bits are equal. 0 while ``odu_valid`` is low.
   * - ``odu_mfs``
     - out
     - 8
     - CK_CORE
     - east
     - Bit s set on word 0 of a frame with MFAS 0. All bits are equal. 0 while ``odu_valid`` is low.
   * - ``ring_in_data``, ``ring_in_sop``
     - in
     - 8, 1
     - CK_RING
     - north
     - Ring input to the top node.
   * - ``ring_out_data``, ``ring_out_sop``
     - out
     - 8, 1
     - CK_RING
     - north
     - Ring output, from ``u_lane0``.


Ports of frm_lane
=================

``frm_lane`` has one parameter, ``SRC_WINDOW`` (bytes, 32 to 64). ``frm_top`` instantiates it without an override.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 8 51

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``ck_lf``, ``ck_ls``, ``ck_ring``, ``ck_scan``
     - in
     - 1 each
     -
     - east, centre
     - Clocks, from the top's ports.
   * - ``rst_lane_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - east
     - Resets, from the top's ports.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - east
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - CK_SCAN
     - east
     - Scan chains.
   * - ``line_data``
     - in
     - 256
     - ``ck_lane``
     - west
     - Slice a in bits 127:0, slice b in 255:128. Byte 0 of a slice in its bits 7:0.
   * - ``line_valid``, ``line_fs``
     - in
     - 1 each
     - ``ck_lane``
     - west
     - Valid for both slices, and the decoder frame strobe.
   * - ``rate_sel``
     - in
     - 1
     - CK_RING (top)
     - east
     - From the top ring node. 0 selects CK_LF (FUNC800), 1 selects CK_LS (FUNC600). Static in traffic.
   * - ``map_apply``
     - in
     - 1
     - ``ck_lane``
     - east
     - One-cycle pulse from the top's lane domain. Loads both committed maps from the staged maps.
   * - ``wr_data``
     - out
     - 256
     - ``ck_lane``
     - east
     - Expanded words, slice a in bits 127:0, slice b in 255:128. Registered at the east edge.
   * - ``wr_valid``, ``wr_fs``, ``wr_mfs``, ``wr_lock``
     - out
     - 2 each
     - ``ck_lane``
     - east
     - Bit 0 slice a, bit 1 slice b. ``wr_lock`` is a level, valid in each cycle. The others go with ``wr_valid``.
       ``frm_top`` does not use ``wr_mfs``.
   * - ``wr_mfas``
     - out
     - 16
     - ``ck_lane``
     - east
     - MFAS of the frame on every valid word. Slice a in bits 7:0, slice b in 15:8.
   * - ``ring_in_data``, ``ring_in_sop``
     - in
     - 8, 1
     - CK_RING
     - east
     - Ring input from the previous node.
   * - ``ring_out_data``, ``ring_out_sop``
     - out
     - 8, 1
     - CK_RING
     - east
     - Ring output to the next node.


Line and write ports
====================

A line word is taken in each lane cycle with ``line_valid`` high. The decoder keeps to the cadence of the
specification (section Decoder cadence) and to the skew limit of 57 ns between slices. The framer finds FAS by itself
and reports where it lies relative to ``line_fs``.

On the write port each expanded frame is 956 words. ``wr_fs`` marks word 0, which carries FAS in bytes 0 to 5 and MFAS
in byte 6 as received, also when they arrived corrupted while the slice stays in frame. ``wr_mfs`` marks word 0 of a
frame whose MFAS is 0. ``wr_mfas`` carries the counted MFAS in multiframe lock and the received one without it.
``wr_valid`` is high only while the slice is in frame. ``wr_lock`` is high while the slice is in frame and in
multiframe lock.


ODU port
========

- A word is transferred at a rising edge of ``ck_core`` where ``odu_valid`` and ``odu_ready`` are both high.
- Once ``odu_valid`` is high, ``odu_data``, ``odu_fs``, ``odu_mfs`` and ``odu_valid`` stay unchanged until the word is
  transferred. Only ``rst_core_n`` withdraws an offered word.
- ``odu_ready`` may change in any cycle, whether or not a word is offered.
- ``odu_data`` is undefined while ``odu_valid`` is low.
- After a release the first word is word 0 of the target frame of all slices (``odu_fs`` all ones, and ``odu_mfs``
  all ones if the target is 0). Words then follow in order, 956 per frame, and MFAS counts on from the target.
- ``odu_ready`` may stay low only within the rule of the specification (section Longest lossless stall), which
  differs between FUNC800 and FUNC600. Within it no word is lost or repeated. A longer stall can overflow the
  leading buffer, which ends the release.
- A release ends on lock loss, overflow, a clear of ``enable`` or a reset. The words behind the port register are
  then dropped, the offered word stays until it is accepted, and ``odu_valid`` stays low until the next release.


Ring
====

Packet
------

The ring carries one byte and a packet-start bit per ring cycle. A packet is 5 consecutive bytes with ``sop`` high on
byte 0 only. Between packets the ring carries idle bytes with ``sop`` 0 and data 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - byte
     - bits
     - field
   * - 0
     - 7
     - write: 1 write, 0 read
   * - 0
     - 6
     - done: set by the node that executes or rejects the access
   * - 0
     - 5:3
     - hop: 0 names the next node, each node on the way decrements it
   * - 0
     - 2:0
     - register address
   * - 1
     - 7
     - error: set with done when the access is rejected or the register does not exist
   * - 1
     - 6:0
     - 0
   * - 2
     - 7:0
     - data bits 7:0
   * - 3
     - 7:0
     - data bits 15:8
   * - 4
     - 7:0
     - data bits 23:16

Each node acts on a packet as follows:

- done = 1: the packet passes unchanged.
- done = 0 and hop not 0: hop is decremented. In addition, the top node sets done and error on a write to register 0
  or 1 with hop 1 to 4 while an apply is pending, and leaves hop as it is.
- done = 0 and hop = 0: the node sets done. A read replaces bytes 2 to 4 with the register's value, zero-extended and
  sampled while byte 1 passes. A write takes bytes 2 to 4, which come back as sent, and takes effect in the ring cycle
  after byte 4. Bits above a register's width are ignored on write. A write to a read-only register and any access to
  an address that does not exist set error and change nothing. Bytes 2 to 4 of such a packet come back as sent.

Node addresses are 0 for the top and 1, 2, 3, 4 for ``u_lane3``, ``u_lane2``, ``u_lane1``, ``u_lane0``. A packet with
hop 5 to 7 reaches no node and comes back with done 0 and hop reduced by 5. Each node adds one ring cycle, and byte 0
leaves ``ring_out`` 5 ring cycles after it entered ``ring_in``. A node recognizes packets by ``sop`` alone. Bytes
outside a packet pass unchanged.

Top node registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 12 8 10 10 54

   * - addr
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0
     - CONTROL
     - 0
     - R/W
     - 0
     - ``rate_sel``. 0 is FUNC800 (CK_LF), 1 is FUNC600 (CK_LS). Changed only while ``enable`` is 0 and traffic is
       stopped.
   * -
     -
     - 1
     - R/W
     - 0
     - ``enable``. Allows the arm to rise.
   * -
     -
     - 2
     - W1, R
     - 0
     - Apply. Writing 1 requests an apply. Reads 1 while the apply is pending. Writing 0 has no effect.
   * -
     -
     - 23:3
     - R
     - 0
     - Reserved.
   * - 1
     - STATUS
     - 7:0
     - RO
     - live
     - Synchronized ``wr_lock``, bit s for slice s.
   * -
     -
     - 8
     - RO
     - live
     - Arm.
   * -
     -
     - 9
     - RO
     - live
     - Released.
   * -
     -
     - 10
     - RO
     - 0
     - Apply pending, as CONTROL bit 2.
   * - 2
     - OVERFLOW
     - 7:0
     - W1C
     - 0
     - Sticky. Bit s is set in each ring cycle in which slice s's synchronized overflow is high. Writing 1 clears.
   * - 3
     - TARGET
     - 7:0
     - RO
     - 0
     - Target MFAS captured at the last arm. Valid in a read that follows a STATUS read with bit 8 at 1.

Addresses 4 to 7 do not exist. TARGET reads 0 from 8 lane cycles after a lane reset starts, or 2 if the arm is still
high 8 lane cycles after the reset ends, because the target is then captured again from the cleared MFAS history. The
other reset values marked 0 are set by the configuration reset. The apply is pending from the ring cycle in which a CONTROL write with bit 2 set takes effect,
until the top node has dropped its request and seen the done level fall again. A map write whose byte 0 reaches the
top node in that first cycle is refused as well.

Partition node registers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 8 10 54

   * - addr
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0
     - MAP_A
     - 19:0
     - R/W
     - 0xFFFFF
     - Staged map of slice a. Bit s set means slot s equipped. Writes are rejected while an apply is pending.
   * - 1
     - MAP_B
     - 19:0
     - R/W
     - 0xFFFFF
     - Staged map of slice b, as MAP_A.
   * - 2
     - STATUS_A
     - 0
     - RO
     - live
     - Slice a in frame.
   * -
     -
     - 1
     - RO
     - live
     - Slice a in multiframe lock.
   * -
     -
     - 17:4
     - RO
     - live
     - FAS position: 16 x the word index since the last ``line_fs``, plus the byte offset. Captured once when the
       slice goes in frame, and read as 0 while bit 0 is 0.
   * - 3
     - STATUS_B
     - 17:0
     - RO
     - live
     - Slice b, as STATUS_A.
   * - 4
     - ERRORS
     - 5:0
     - W1C
     - 0
     - Sticky. Bits 0 and 1 FIFO overflow a and b, bits 2 and 3 window overflow a and b, bits 4 and 5 frame loss a
       and b. Writing 1 clears.
   * - 5
     - COMMITTED_A
     - 19:0
     - RO
     - 0xFFFFF
     - Committed map of slice a, as copied into the ring domain a few ring cycles after ``map_apply``.
   * - 6
     - COMMITTED_B
     - 19:0
     - RO
     - 0xFFFFF
     - Committed map of slice b.

Address 7 does not exist. The reset values of MAP, ERRORS and COMMITTED are set by the configuration reset. A lane
reset sets no ERRORS bit, and a frame loss counts only when a slice leaves frame after 5 errored frames.


Ports in reset
==============

No port takes a transfer while the logic behind it is in reset. The minimum lengths of the resets are in the
specification (section Resets). Cycles after a reset pin rises are the rising edges of the domain's clock, the first
after the rise being cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - while in reset
     - after the reset pin rises
   * - ring
     - ``ring_out`` carries idle bytes. Bytes at ``ring_in`` are ignored.
     - A packet whose ``sop`` arrives in the first 3 ring cycles may be lost, or its later bytes may pass without
       ``sop``. Packets from the 4th ring cycle on are executed.
   * - line
     - Words are ignored.
     - Words are captured from the 4th lane cycle on. The framer starts searching.
   * - ODU
     - ``odu_valid`` falls within 4 core cycles after ``rst_core_n`` falls. ``odu_ready`` is ignored.
     - ``odu_valid`` stays low until the next release.
   * - write port
     - ``wr_valid`` and ``wr_lock`` are low.
     - ``wr_valid`` rises when the slice is in frame again.

Registers read in the first cycles after a ring reset alone show the configuration as it was before.


Requests on one resource
========================

Where requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Write to MAP_A or MAP_B while an apply is pending, or right behind the CONTROL write that requests it
     - Rejected by the top node with done and error, hop unchanged. The staged map is unchanged.
   * - Apply requested before the response of an earlier staged map write has come back
     - Order free. The committed map may take the old value, the new value or a mix of their bits. Software waits
       for the response of each map write before it requests an apply.
   * - CONTROL write with bit 2 = 1 while an apply is pending
     - Bits 1:0 are written, bit 2 is ignored without error, and one apply takes place.
   * - ``map_apply`` and MFAS 0 of a locked slice in one cycle
     - Cannot occur, since ``map_apply`` waits until all locked slices are between MFAS 2 and 250.
   * - Slice out of lock at ``map_apply`` that locks again before the others reach MFAS 0
     - It runs the new map from its first locked frame, ahead of the others until MFAS 0. A release in that interval
       gives mixed maps for those frames. Software applies only while STATUS shows all eight locked and follows the
       procedure of the integration notes.
   * - ``map_apply`` while one partition's lane reset lasts a cycle longer than the top's
     - The committed maps load, since only the configuration reset clears them.
   * - Lane reset while an apply is pending
     - The apply completes with one ``map_apply``, during or after the reset.
   * - Configuration reset while an apply is pending
     - The apply is cancelled and all maps return to 0xFFFFF.
   * - Ring reset alone while an apply is pending
     - The apply goes on. A CONTROL packet in flight may be lost.
   * - W1C write to OVERFLOW or ERRORS in the ring cycle of a new event
     - The bit stays set.
   * - W1C write to an OVERFLOW bit whose overflow is still high
     - The bit stays set.
   * - Read right behind a write to the same register
     - Returns the written value, since a node handles packets in order.
   * - Read of STATUS, STATUS_A or STATUS_B while a level changes
     - Each bit reads old or new. The FAS position is a whole value and appears together with the in-frame bit.
   * - Read of COMMITTED_A or COMMITTED_B during an apply
     - Returns the whole old or the whole new map. The new map is shown before the apply stops being pending.
   * - Read of TARGET while STATUS bit 8 is 0
     - Returns the last target, or a mix while a new one is captured.
   * - ``odu_ready`` falls while a word is offered
     - The word and its flags stay offered. Nothing is lost or repeated.
   * - Lock loss, overflow or enable clear in the core cycle of the release
     - Arm falls, the release does not happen and no word is read. A new release follows once the flags are low.
   * - Lock loss or overflow after the release
     - Arm falls once, the offered word stays until accepted, the words behind it are dropped, and a new release
       follows at a later multiframe.
   * - Two packets back to back (second ``sop`` right after byte 4)
     - Both are handled, in order.
   * - A ``sop`` less than 5 bytes after the previous one
     - Not allowed. The outcome for both packets is free. Later packets with proper spacing are handled normally.
   * - ``rate_sel`` written while ``enable`` is 1 or traffic runs
     - Not allowed. The slices lose lock and arm falls. Buffer writes during the switch are undefined, and the block
       is restarted as for a rate switch.
   * - FUNC600 map with other than 15 equipped slots
     - Not checked. The payload is wrong, and the expander can raise FIFO and window overflows, drop frames and drop
       ``wr_lock`` between frames.
