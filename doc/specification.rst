===========================
Astypalea-FRM specification
===========================

Astypalea-FRM is the receive frame parser and slot re-expander of an 800G coherent DSP, built in ASAP7. The FEC
decoder hands it eight interleaved OTUC slices, two per lane partition as one 256-bit word per lane cycle. Each slice
pipeline finds the frame alignment pattern at any byte offset, descrambles the frame, tracks the multiframe count and
rebuilds the full OTUC column structure, with fill in each unequipped 5G tributary slot. The top writes each slice
into its own reassembly buffer and releases all eight slices together, at a common multiframe, to the ODU demapper:
1,024 bits per core cycle over valid/ready. Rate, enable and slot maps are set over a register ring that runs through
the top and all four partitions.

The design has two levels. ``frm_lane`` is a hardened partition holding two slice pipelines. It is placed four
times, ``u_lane0`` in the south up to ``u_lane3`` in the north. ``frm_top`` holds the partitions, the 16 buffer
macros, the write and release control, the ODU output stage and the top's ring node. One layout serves three modes:
full rate (FUNC800), sub-rated OTUC8-M with 120 tributary slots (FUNC600), and scan shift (SCAN_SHIFT).

.. list-table:: Clocks
   :header-rows: 1

   * - SDC name
     - port
     - frequency
     - period
     - use
   * - CK_LF
     - ``ck_lf``
     - 1,125 MHz
     - 0.8889 ns
     - lane clock in FUNC800
   * - CK_LS
     - ``ck_ls``
     - 900 MHz
     - 1.1111 ns
     - lane clock in FUNC600
   * - CK_CORE
     - ``ck_core``
     - 1,000 MHz
     - 1.0 ns
     - buffer reads and ODU port
   * - CK_RING
     - ``ck_ring``
     - 200 MHz
     - 5.0 ns
     - register ring
   * - CK_SCAN
     - ``ck_scan``
     - 100 MHz
     - 10.0 ns
     - scan shift only

CK_LF, CK_LS, CK_CORE and CK_RING are mutually asynchronous. Each level selects its lane clock ``ck_lane`` from CK_LF
or CK_LS in its own glitch-free mux.

Ports and registers are specified in the interface document, and the procedures for the chip in the integration notes.


Frame format and rates
======================

Frame
-----

Each slice carries one OTUC frame of 4 rows of 3,824 bytes.

- Columns 1 to 16 are overhead. Row 1 begins with the frame alignment pattern (FAS) F6 F6 F6 28 28 28, and column 7
  holds the multiframe byte MFAS, which counts 0 to 255 from frame to frame.
- Columns 17 to 3,816 carry 20 tributary slots of 5G, byte-interleaved. Payload byte i (i = column - 17) of a row
  belongs to slot i mod 20, and each slot has 190 bytes per row.
- Columns 3,817 to 3,824 are fixed stuff.

A row is 239 words of 16 bytes, so a frame is 956 words. Byte 0 of a word is the first in time and sits in bits 7:0.

The line is scrambled frame-synchronously with x^16 + x^12 + x^3 + x + 1. The state is set to 0xFFFF at the first
byte after MFAS and runs over all later line bytes of the frame, FUNC600's pad bytes included, most significant bit of
each byte first. FAS and MFAS are sent in clear. The reference model in ``model/`` fixes the bit order.

The slot map of a slice has 20 bits. Bit s set means that slot s is equipped. The reset value is 0xFFFFF.

Line formats
------------

In FUNC800 the line carries all 3,824 bytes of each row. The expander consumes the byte of an unequipped slot and
writes the fill byte 0x00 in its place.

In FUNC600 a line row holds the 16 overhead bytes, the bytes of the 15 equipped slots in line order, the 8 stuff
bytes and 6 pad bytes (0x00 before scrambling):

   16 + 15 x 190 + 8 + 6 = 2,880 bytes = 180 words, and a line frame is 720 words.

Since a row is a whole number of words, FAS keeps one byte offset while the slice stays in frame. The two slices of a
partition share ``line_valid`` and must therefore carry the same number of bytes per row, so the map of each slice
equips exactly 15 slots in FUNC600 (120 in all). The expander rebuilds the full 956-word frame in both modes.

Rates
-----

The frame period is 1.1626 us in both modes, 105.26 Gb/s per slice.

.. list-table:: Rates per slice
   :header-rows: 1

   * -
     - FUNC800
     - FUNC600
   * - lane clock
     - CK_LF, 1,125 MHz
     - CK_LS, 900 MHz
   * - lane cycles per frame
     - 1,307.9
     - 1,046.3
   * - line words per frame
     - 956 (73.1 % of cycles)
     - 720 (68.8 %)
   * - buffer writes per frame
     - 956 (73.1 %)
     - 956 (91.4 %)
   * - buffer reads per frame, 1,162.6 core cycles
     - 956 (82.2 %)
     - 956 (82.2 %)

Each buffer is therefore written and read at a mean of 956 words in 1,162.6 ns, 0.822 words/ns, in both modes. The ODU
port carries 1,024 bits x 956 words per frame period, 842 Gb/s, in both modes. The workload run measures it in FUNC800.

Decoder cadence
---------------

The decoder's cadence is part of the interface and holds at both rates. In traffic it never leaves more than 3 idle
cycles between valid words, and it presents at most 3 valid words in any 4 consecutive cycles.

The rule admits any valid share between 25 % and 75 % of cycles. FUNC800 needs 73.1 %, which leaves 25 word slots per
frame period to spare (0.75 x 1,307.9 = 981 against 956). FUNC600 needs 68.8 % (785 against 720). The two limits
serve the following purposes:

- The idle limit bounds how long a byte can wait for the next line word, which enters the latency budget.
- In FUNC600 the expander needs 720 line words for 956 output words. At one output word per cycle it keeps up with
  line words on up to 75.3 % of cycles, just above the 75 % that the decoder may present.
- In FUNC800 the burst limit keeps the peak write rate at 0.75 x 1.125 = 0.844 words/ns, below the read rate of
  1 word/ns. Unlimited bursts at 1.125 words/ns would fill the buffers.


Lane partition
==============

Slice pipeline
--------------

A partition takes ``line_data[255:0]`` with slice a in bits 127:0 and slice b in bits 255:128, together with
``line_valid`` and ``line_fs``. Two copies of ``frm_slice`` process the two slices.

.. list-table:: Slice pipeline, one stage per lane cycle
   :header-rows: 1
   :widths: 8 22 70

   * - stage
     - unit
     - behaviour
   * - 1
     - ``frm_lane`` capture registers
     - Take 256 data bits, valid and frame strobe at the west edge.
   * - 2
     - ``frm_framer``
     - Compares the 6-byte FAS at all 16 byte offsets over the last two words and updates the hysteresis in the same
       stage. The frame length is 956 or 720 words by rate. Reports the FAS position relative to the last
       ``line_fs``.
   * - 3
     - ``frm_descrambler``
     - Descrambles the unrotated 128-bit word with the keystream rotated by the locked offset.
   * - 4
     - ``frm_mfas``
     - Tracks multiframe lock, sets the frame and multiframe start flags and writes the line word FIFO.
   * - 5 to 7
     - ``frm_expander`` with ``frm_line_fifo``
     - Loads the source window from the FIFO, selects a source byte or fill for each of the 16 output columns and
       drives the output register at the east edge.
   * - 8
     - ``frm_wr_ctrl`` and ``frm_rbuf`` (top)
     - Writes the word into the slice's buffer.

The framer goes in frame after 2 good frames at one offset, that is, when the pattern found once is found again one
frame later at the same offset. It goes out of frame after 5 consecutive errored frames, which is a frame loss event.
The line strobe is not used for alignment. The FAS position (16 x the word index since the last ``line_fs``, plus the
byte offset) is held while the slice is in frame.

Multiframe lock is reached after 2 MFAS values in order. From then on the count runs by itself, and 5 consecutive
errored values lose the lock.

Alignment is folded into the expander's per-byte select, and no separate rotate stage waits for the next word. The
select of each output byte is the prefix count of consumed bytes plus the locked offset. For each output column the
expander either inserts fill (unequipped slot) or takes the next line byte. In FUNC800 it also consumes the line byte
of an unequipped slot. In FUNC600 it drops the 6 pad bytes at the end of each row.

Each slice keeps these rules on its write port:

- An expanded frame is 956 words. Word 0 carries FAS in bytes 0 to 5 and MFAS in byte 6, with ``wr_fs`` set. The
  payload is descrambled.
- ``wr_mfs`` is set on word 0 of a frame whose MFAS is 0.
- ``wr_mfas`` carries the MFAS of the frame on every valid word.
- ``wr_valid`` is high only while the slice is in frame.
- ``wr_lock`` is high while the slice is in frame and in multiframe lock.

Source window and FIFO
----------------------

The expander is driven by its output. A line word FIFO of 32 bytes in front of the window absorbs the decoder's
cadence. The window has only to cover the byte phase and the crossbar's reach. An output word takes at most 16 line
bytes, starting at any of 16 byte phases, so the crossbar must reach 31 bytes, and 32 is the smallest window. Any
``SRC_WINDOW`` from 32 to 64 bytes gives the same throughput. The window sets only the crossbar's size, 16 output
bytes x 8 bits x ``SRC_WINDOW`` inputs (6,144 inputs per slice at 48 bytes).

A FIFO or window overflow is a sticky error in the partition's ERRORS register. It is never expected at a cadence
within the rule above, for any map and any window in the range.

.. note::

   The value of ``SRC_WINDOW`` set after the first synthesis, and the cell count at that value, are recorded in the
   run record of the first synthesis in ``runs/``.

Rest of the partition
---------------------

Each partition also holds:

- the two committed slot maps (lane domain), one per slice,
- its ring node ``frm_lane_ring`` with the two staged maps, the slice status and the error bits,
- its glitch-free lane clock mux ``u_lane_clk_mux`` and the scan clock select ``u_ring_clk_sel`` for CK_RING,
- its reset synchronizers for the lane and ring domains and the configuration reset.


Top
===

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - domain
     - behaviour
   * - ``frm_align_ctrl``
     - lane (top mux)
     - Synchronizes the core's arm level once. On its rise, captures one target MFAS for all slices. Runs the apply
       handshake with the top ring node and drives ``map_apply``.
   * - ``frm_wr_ctrl`` x 8
     - lane
     - Starts writing at the target frame, writes each valid word at the next address modulo 64, raises the
       slice's align flag, checks for overflow, sends its Gray write pointer to the core.
   * - ``frm_rbuf`` x 8
     - lane write, core read
     - Two ``frm_sram_64x64`` wrappers, each around one ``fakeregfile_64x64``, for 64 words of 128 bits. Each
       macro's write mask comes from one TIEHIx1 cell.
   * - ``frm_release``
     - core
     - Keeps the arm level, releases all slices together with one common read pointer, stops and restarts the
       reads, counts frames on the read side.
   * - ``frm_odu_out``
     - core
     - Read register, skid buffer and port register of the ODU port.
   * - ``frm_top_ring``
     - ring
     - Top ring node with CONTROL, STATUS, OVERFLOW and TARGET.
   * - ``u_lane_clk_mux``, ``u_core_clk_sel``, ``u_ring_clk_sel``
     - clocks
     - Top lane clock mux and the scan selects at the roots of CK_CORE and CK_RING.

Target and writers
------------------

``frm_align_ctrl`` passes the arm through one ``frm_sync2`` and hands the synchronized level to all eight writers,
so they cannot see the arm in different cycles. On the rise of the synchronized arm it captures one target for all
slices, two ahead of the most advanced of the eight ``wr_mfas``, modulo 256. The most advanced value is the one that no
other value is ahead of by less than 128. The slices lie within 57 ns of each other, so the target frame starts at
least one frame after the arm rises for all slices.

Each writer behaves as follows:

- After a lane reset it waits for the synchronized arm to be low, and then acts only on a rise. A stale arm that is
  still high after a lane reset starts nothing.
- At the first valid word with ``wr_fs`` set and ``wr_mfas`` equal to the target, it writes that word at address 0,
  raises its align flag, and from then on writes each valid word at the next address modulo 64.
- While the synchronized arm is low it holds its write pointer at 0, writes nothing and keeps the flag low.
- A write that would pass the synchronized read pointer (write pointer - read pointer = 64) is not made, and the
  writer raises its overflow. The overflow stays high until the writer has seen the synchronized arm low for 16
  consecutive lane cycles, so that the ring domain samples it. After an overflow the writer makes no further write
  until the next arm.
- The write pointer (7 bits) crosses to the core in Gray code through ``frm_sync2``.

Release
-------

``frm_release`` keeps the arm, a core-domain level.

- Arm rises when all eight synchronized ``wr_lock`` are high, the synchronized ``enable`` from the ring is set, and all
  synchronized align flags and overflows are low. The read pointer is cleared in the same cycle.
- Arm falls when any synchronized ``wr_lock`` is low, any synchronized overflow is high, ``enable`` is low, or the AND
  of the synchronized flags falls after it has risen. ``rst_core_n`` clears it.
- After a fall, arm stays low for at least 16 core cycles and until all synchronized flags and overflows are low,
  and then rises again under the rule above. Every fall therefore leads to a new target and a new common release.

The read pointer and its Gray copy are cleared only when arm rises, while every writer still holds its pointer at 0.
``rst_core_n`` leaves them alone, because the writers may still be armed for a few lane cycles after a core reset and
must not see the pointer step. They are the only core flops without a reset. After power-up they are unknown until the
first arm, and nothing uses them before it.

The eight align flags each pass a ``frm_sync2`` and are ANDed. The AND starts the common read pointer in one core
cycle, and only after all flags have been seen low since the arm rose. Reads then go on while the AND holds and each
slice's synchronized Gray write pointer is ahead of the read pointer. If a lock loss or an enable clear arrives in the
same core cycle as the AND, arm falls and the release does not happen.

When the AND falls, the reads stop and the words behind the port register are dropped. The word in the port register
stays there until the ODU side accepts it. A lane reset, or the fall of the arm at a writer, steps its write pointer
to 0 in the same cycle as its flag. The core can see that step at most one cycle before the flag, and a word read on
it is still behind the port register when the AND falls and is dropped with them.

Frame and multiframe starts on the read side come from a read word counter: 956 words per frame, the first frame's
MFAS equal to the target, ``odu_fs`` on word 0 of each frame and ``odu_mfs`` on word 0 of the frame whose MFAS is 0.
All eight slices are released together. All bits of ``odu_fs`` are therefore equal, and so are all bits of ``odu_mfs``.

Output port
-----------

``frm_odu_out`` brings read data to the ODU port through the macro read, a read register, a skid buffer and the port
register.

- A word is transferred at a rising edge of CK_CORE with ``odu_valid`` and ``odu_ready`` both high.
- The raw ``odu_ready`` holds the port register. Its registered copy stops the read issue one cycle later. The skid
  buffer holds the words read before the reads stop. A stall therefore loses no word and repeats none.
- An offered word and its flags stay unchanged until they are accepted. Only ``rst_core_n`` withdraws ``odu_valid``.

The buffers hold 64 words per slice and must absorb the inter-slice skew and the stall together. We count the free
space of the leading slice as its writer sees it:

.. list-table:: Longest lossless ``odu_ready`` stall
   :header-rows: 1
   :widths: 70 15 15

   * - item
     - FUNC800
     - FUNC600
   * - buffer
     - 64 words
     - 64 words
   * - skew, 57 ns at 0.822 words/ns
     - 47
     - 47
   * - pointer round trip, 4 lane and 5 core cycles (8.6 ns or 9.4 ns), written at the peak cadence
     - 8
     - 9
   * - left for a stall
     - 9
     - 8
   * - peak writes, 3 in 4 lane cycles (FUNC800) or one per lane cycle (FUNC600)
     - 9 words in 11 cycles, 9.8 ns
     - 8 words in 8 cycles, 8.9 ns
   * - longest stall
     - 9 core cycles
     - 8 core cycles

The round trip is the Gray write pointer register (1 lane cycle), its synchronizer (up to 3 core cycles), the read
issue (1 core cycle), the Gray read pointer register (1 core cycle) and its synchronizer (up to 3 lane cycles). The
release itself takes at most 3 core cycles of flag synchronization and one cycle to load, 4 words at most, which is
less than the round trip and so covered by the same line.

FUNC600 sets the limit. ``odu_ready`` may stay low for at most 8 consecutive core cycles, and for at most 8 + n/10
cycles of any n consecutive core cycles. The second part keeps the read rate at 0.9 words/ns or more in the long run,
above the highest sustained write rate of 0.896 words/ns (0.75 x 0.9 x 956/720 in FUNC600). A longer stall overflows
the leading buffer and leads to a new release.


Register ring
=============

The ring carries 8 data bits and a packet-start bit at 200 MHz. It runs from ``ring_in`` through the top node, then
``u_lane3``, ``u_lane2``, ``u_lane1`` and ``u_lane0``, to ``ring_out``. Each node adds one ring cycle, and a byte leaves
``ring_out`` 5 ring cycles after it entered ``ring_in``. A packet is 5 bytes and names its node by a hop count, which
each node on the way decrements. The node reached at hop 0 executes the access and marks the packet done, and later
nodes pass it on unchanged. Node addresses are therefore 0 for the top and 1 to 4 for ``u_lane3`` to
``u_lane0``. A ring reset alone clears only the packet registers of the nodes.


Slot maps
=========

Each slice has three copies of its map.

.. list-table:: Map copies
   :header-rows: 1
   :widths: 15 25 60

   * - copy
     - where
     - loaded
   * - staged
     - ring node of the partition
     - by ring writes to MAP_A and MAP_B
   * - committed
     - ``frm_lane``, lane domain
     - from staged on ``map_apply``, reset only by the configuration reset
   * - active
     - ``frm_slice``, lane domain
     - from committed, as below

The active copy loads the committed copy at the output frame boundary of the next frame with MFAS 0 after a
``map_apply``, while ``wr_lock`` is high. That whole frame is expanded with the new map. While ``wr_lock`` is low or the
lane domain is in reset, the active copy follows the committed copy in each cycle.

An apply runs as follows:

1. Software writes the staged maps and waits for each write's response at ``ring_out``.
2. Software writes 1 to CONTROL bit 2. The top ring node raises its apply request, and the apply is pending.
3. ``frm_align_ctrl`` sees the request and waits until, for every slice, ``wr_lock`` is low or ``wr_mfas`` is between 2
   and 250. It then drives ``map_apply`` for one lane cycle to all four partitions, which load their committed maps,
   and raises its done level.
4. The ring node drops the request, ``frm_align_ctrl`` drops done, and the apply is no longer pending once the ring
   node sees done low.

The window from MFAS 2 to 250 keeps each locked slice at least two frames away from an MFAS 0 boundary. With at most
57 ns between the slices, all locked slices therefore change their map at the same multiframe. At bring-up the maps
are applied before the slices lock, and each slice runs its committed map from its first frame.

While an apply is pending, the top ring node rejects writes to MAP_A or MAP_B of any partition. It marks such a
packet done with error, and the partition passes it on unexecuted. The staged maps are thus stable while the lane
domain copies them.


Clock-domain crossings
======================

Every crossing goes through a synchronizer, or carries data that a synchronized qualifier holds stable.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 12 12 36 40

   * - from
     - to
     - signal
     - scheme
   * - ring (top)
     - lane mux
     - ``rate_sel``
     - Two negative-edge flops per side inside each ``frm_clk_mux``. Static in traffic.
   * - ring (top)
     - lane (top, partitions)
     - ``rate_sel``
     - ``frm_sync2``. Static in traffic.
   * - CK_LS side
     - CK_LF side, and back
     - mux enables
     - Each side samples the other side's enable in its two negative-edge flops.
   * - ring (top)
     - lane (top)
     - apply request
     - ``frm_sync2``, four-phase handshake.
   * - lane (top)
     - ring (top)
     - apply done
     - ``frm_sync2``, four-phase handshake.
   * - ring (partition)
     - lane (partition)
     - staged maps, 2 x 20 bits
     - Quasi-static. Written before the request, since software waits for each write's response, and stable while
       the apply is pending, because writes are rejected. Loaded on ``map_apply``.
   * - ring (top)
     - core
     - ``enable``
     - ``frm_sync2``.
   * - lane (top)
     - core
     - ``wr_lock``, align flags, overflows, 8 each
     - ``frm_sync2`` per bit, levels.
   * - lane (top)
     - core
     - write pointers, 8 x 7 bits
     - Gray code, ``frm_sync2``. One bit changes per write. Steps to 0 only with the flag's fall, see Release.
   * - core
     - lane (top)
     - arm
     - One ``frm_sync2`` in ``frm_align_ctrl`` for all eight writers.
   * - core
     - lane (top)
     - read pointer, 7 bits
     - Gray code, one ``frm_sync2`` for all eight writers. Cleared only at arm rise, while the writers hold their
       pointers at 0, and not by ``rst_core_n``.
   * - lane (top)
     - core
     - buffer data
     - Through the macros. A word is read only after its write pointer has crossed, and overwritten only after the
       read pointer has crossed.
   * - lane (top)
     - ring (top)
     - ``wr_lock``, overflows
     - ``frm_sync2``. An overflow lasts at least 16 lane cycles.
   * - core
     - ring (top)
     - arm, released
     - ``frm_sync2``.
   * - lane (top)
     - ring (top)
     - target, 8 bits
     - Quasi-static. Captured a few lane cycles after the core's arm rises, before the ring sees arm. Read as valid
       while STATUS shows arm.
   * - lane (partition)
     - ring (partition)
     - in frame, multiframe lock
     - ``frm_sync2``.
   * - lane (partition)
     - ring (partition)
     - FAS position, 14 bits
     - ``frm_sync2``. Held while in frame, so a read can mix bits only in the cycles in which it changes.
   * - lane (partition)
     - ring (partition)
     - error events, 6
     - A lane flop toggles on each event and is reset only by the configuration reset. ``frm_sync2`` and an edge
       detector set the sticky bit.
   * - lane (partition)
     - ring (partition)
     - committed maps
     - Quasi-static. Change only on ``map_apply``.
   * - lane (top)
     - lane (partitions)
     - ``map_apply``, ``wr_*``
     - Not a crossing. Same line clock through two muxes, timed as one clock with the skew limit below.
   * - pins
     - every domain
     - ``rst_lane_n``, ``rst_core_n``, ``rst_ring_n``
     - ``frm_rst_sync`` per domain and level. ``rst_lane_n`` also into the ring domain and ``rst_ring_n`` into the
       lane domain, for the configuration reset.


Resets
======

The three resets are asserted low and asynchronous at the pins. Inside, every functional flop has a synchronous
active-low reset from a per-domain ``frm_rst_sync`` (two flops on the domain clock, output held deasserted while
``test_mode`` is 1), because ASAP7 has no scan flop with an asynchronous reset. Each level builds its own
synchronizers, and the top's and a partition's lane resets may end one cycle apart. The lane clock mux's enable flops
have no reset, and their cross-coupling settles within two cycles of each line clock from any state.

The configuration reset is asserted only while ``rst_ring_n`` and ``rst_lane_n`` are both low. In the ring domain it
is the AND of the ring domain's synchronized ``rst_ring_n`` and a ring-domain synchronizer of ``rst_lane_n``. It resets
``rate_sel``, ``enable``, the apply state, the staged maps, OVERFLOW, TARGET and ERRORS. In the lane domain a
synchronizer of the same level resets the committed maps and the error toggle flops.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_ring_n`` alone
     - Ring transport only. Packets in flight are lost without response. ``rate_sel``, ``enable``, the maps, the
       apply state and the sticky bits are kept, and traffic goes on.
   * - ``rst_lane_n`` alone
     - Framers, expanders, write controllers and ``frm_align_ctrl`` restart. The align flags drop and ``wr_lock`` falls,
       so arm falls, the reads stop and the words behind the port register are dropped. Slices follow their
       committed maps, which are kept. A pending apply completes after the reset. Its ``map_apply`` may come twice,
       and both load the same staged maps.
   * - ``rst_core_n`` alone
     - Read side and ODU port restart, and ``odu_valid`` is withdrawn. Arm falls, the writers stop and drop their
       flags, and the slices are released anew once the flags have been seen low.
   * - ``rst_ring_n`` with ``rst_lane_n``
     - Configuration returns to its reset values as well. If ``rate_sel`` was 1, the muxes switch to CK_LF while the
       lane domain is in reset, so both line clocks must be running.
   * - all three
     - Everything above.

No port takes a transfer while the logic behind it is in reset. The interface document gives the first cycle in which
each port takes one again.

Minimum lengths
---------------

A reset pin that is low for three periods of a clock is sampled low cleanly at two consecutive edges or more, even
when the first and last samples fall in the flop's setup window. Each synchronized reset is then low for at least two
edges. One edge clears the flops, and the second also refills the domain's data synchronizers, which have no reset, so
that they hold live values when the reset ends. Where a domain has synchronizers at the top and in the partitions,
their outputs start at most one edge apart, and two edges each give at least one edge in common. No ring byte and no
buffer write can then pass from a level still running into one already released.

The configuration reset needs longer, because it changes ``rate_sel`` and so can switch the lane clock:

- 4 ring cycles (20 ns) until the configuration registers are reset, from a clean sample at the first or second edge
  and the two synchronizer flops,
- 6 ns for the muxes to stop CK_LS within 3 of its falling edges (3.3 ns) and start CK_LF within 3 of its falling
  edges (2.7 ns),
- 3 cycles of CK_LF (2.7 ns) for the lane flops and committed maps,
- 3 ring cycles (15 ns) for the ring domain's synchronizers of lane status to take the reset values,

43.7 ns in all, which we round up to 9 ring cycles. The core's synchronizers see the lane reset values 3 core cycles
after 28.7 ns, within this time. All three together need no more.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 40 30 30

   * - reset
     - cycles
     - time
   * - ``rst_ring_n`` alone
     - 3 CK_RING
     - 15 ns
   * - ``rst_lane_n`` alone
     - 3 lane cycles
     - 2.7 ns (FUNC800), 3.3 ns (FUNC600)
   * - ``rst_core_n`` alone
     - 3 CK_CORE
     - 3 ns
   * - ``rst_ring_n`` and ``rst_lane_n`` low together, with or without ``rst_core_n``
     - 9 CK_RING
     - 45 ns

The clocks of a domain must run while its reset is low.


Clocking
========

Lane clock muxes
----------------

Five glitch-free muxes select the lane clock: ``u_lane_clk_mux`` in the top and in each partition. Each is a
``frm_clk_mux`` built from ASAP7 cells, and its output ``ck_lane`` is the only lane clock of its level.

- Each side has two negative-edge synchronizer flops (DFFLQNx1_ASAP7_75t_R, ``u_lf_sync0``/``u_lf_sync1`` and
  ``u_ls_sync0``/``u_ls_sync1``). The CK_LF side samples ``rate_sel`` = 0 and not the CK_LS enable. The CK_LS side
  samples ``rate_sel`` = 1 and not the CK_LF enable.
- Matched inverter pairs on both clock branches (``u_lf_inv0``/``u_lf_inv1``, ``u_ls_inv0``/``u_ls_inv1``) and a
  NAND-NAND combine (``u_lf_nand``, ``u_ls_nand``, ``u_func_nand``) make rise and fall delays cancel.
- A NAND-NAND scan stage (``u_scan_nand``, ``u_tm_nand``, ``u_out_nand``, with ``u_tm_inv`` for the inversion of
  ``test_mode``) selects ``ck_scan`` while ``test_mode`` is 1.

CK_CORE and CK_RING pass ``frm_scan_clk_sel`` (NAND-NAND of kit cells) at their roots: ``u_core_clk_sel`` and
``u_ring_clk_sel`` at the top, ``u_ring_clk_sel`` in each partition. These need no glitch protection, since
``test_mode`` is static. ``frm_clk_gate`` (around ICGx1_ASAP7_75t_R) gates only rarely written ring-domain register
banks.

Targets
-------

- Insertion delay below 600 ps from ``ck_lf`` or ``ck_ls`` through the mux to every flop and macro write clock.
- Lane clock skew at most 100 ps across all five mux outputs and at most 80 ps within a partition. The
  partition-to-buffer paths run from one mux output to another. The top's lane tree is balanced to the partitions'
  measured insertion delay.
- No pulse at a mux output shorter than 444 ps, on either phase, at SS and FF in both modes. CK_LF's ideal phases are
  444.4 ps, so duty-cycle distortion in the mux and the tree before it counts against the same limit.

Modes
-----

.. list-table:: Case analysis per mode
   :header-rows: 1
   :widths: 16 42 42

   * - mode
     - settings
     - clocks timed
   * - FUNC800
     - ``test_mode`` = 0, ``scan_en`` = 0, CK_LF enable = 1, CK_LS enable = 0 at the first NAND pair of each mux
     - CK_LF on ``ck_lane``, CK_CORE, CK_RING, asynchronous to each other
   * - FUNC600
     - ``test_mode`` = 0, ``scan_en`` = 0, CK_LF enable = 0, CK_LS enable = 1
     - CK_LS on ``ck_lane``, CK_CORE, CK_RING, asynchronous to each other
   * - SCAN_SHIFT
     - ``test_mode`` = 1, ``scan_en`` = 1
     - CK_SCAN on all scan flops. CK_LF and CK_LS clock only the mux enable flops.

The exclusion of CK_LF and CK_LS comes from the case analysis alone. Each functional mode times one line clock.

Rate switch
-----------

``rate_sel`` may change only while traffic is stopped and ``enable`` is 0. Each mux's old side then drops its enable
on a falling edge of the old clock, so the old clock stops in a low phase. The new side raises its enable on a
falling edge of the new clock, so the new clock starts with a full low phase. No switch makes a pulse shorter than
the 444 ps above. A switch takes at most 3 falling edges of each clock after ``rate_sel`` changes, 6 ns. After a
switch the lane domain is reset, the framers find frame again, and the top releases the slices anew. The integration
notes give the procedure.


Floorplan
=========

Partition
---------

``frm_lane`` is 130 x 52 um (2.5:1), sized for 54 % utilization. Data flows from west to east. The capture registers
sit at the west edge and the output registers at the east edge. Signals and supplies use layers up to M6, with the M6
supply straps as the partition's supply pins.

- West edge: ``line_data`` in bit order, lowest bit south. Slice a (bits 127:0) is in the south half, then
  ``line_valid`` and ``line_fs``, then slice b. The 258 pins at 0.192 um on M4 take 49.5 um of the 52 um.
- East edge: slice a's write port and the control pins south of the centre, the four clock pins at the centre
  (pitch 0.384 um), the ring and slice b's write port north of it. The 312 signal pins at 0.144 um on M4 and the
  clocks take 46.5 um.

Top
---

``frm_top`` is about 190 x 235 um.

- A 3 um strip of the top's rows along the west edge holds the line port buffers.
- The partitions follow, ``u_lane0`` in the south, 5 um apart. They take 4 x 52 + 3 x 5 = 223 um of the 235 um
  height.
- East of them a channel of at most 12 um holds the write controllers, the hold cells and the lane clock spine.
- The 16 macros (``fakeregfile_64x64``, 8.36 x 28 um, pins on the left edge on M4) stand in two columns east of the
  channel, the four of each partition in the two rows beside it, 8 x 28 = 224 um per column. Column A is in R0 with
  its pins facing the partition. Column B is mirrored with its pins facing east.
- The core-domain read pipeline and the ODU stage lie east of the macros, about 28 um wide (190 - 3 - 130 - 12 -
  2 x 8.36).
- Line pins on the west edge in the decoder's bit order, ODU pins on the east edge in bit order, ring, scan, clock,
  reset and test pins on the north edge.
- Signals up to M7. Power on M8 and M9, fed from bumps on a 50 um grid, and the partitions joined from M7 to their M6
  supply pins.

Power
-----

The static IR-drop limit of 3 % per rail is split between the levels, since their drops add. A partition may drop
1 % (6.3 mV at 0.63 V) and the top 2 % (12.6 mV). Each macro is taken at 3 mW.


Timing budgets
==============

Setup is budgeted at SS (0.63 V, 100 C), and hold at SS and FF. Setup uncertainty is 3 % of each period (CK_LF
27 ps, CK_LS 33 ps, CK_CORE 30 ps, CK_RING 150 ps, CK_SCAN 300 ps), hold uncertainty 8 ps. OCV is 5 % on cells and
nets and 10 % on the macros, whose view is typical-only. Macro figures are therefore estimates. Port delays count
from the mean clock arrival at the registers.

.. list-table:: Path budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - FUNC800
     - FUNC600
     - note
   * - line port to capture flop
     - 889 - 578 - 27 = 284 ps
     - 1111 - 722 - 33 = 356 ps
     - input delay 65 %
   * - of which top port buffer and strip
     - 40 ps
     - 40 ps
     - partition input delay 65 % + 40 ps
   * - of which partition pin to capture flop
     - 244 ps
     - 316 ps
     - one buffer and setup
   * - partition register to ``wr_*`` pin
     - 889 - 27 - 360 = 502 ps
     - 1111 - 33 - 360 = 718 ps
     - output delay 360 ps
   * - ``wr_*`` pin to macro write pin
     - 360 ps
     - 360 ps
     - hold cells about 150 ps at SS, macro setup 55 ps, skew 100 ps, 55 ps of channel wire
   * - ``map_apply``, top register to partition pin
     - 444 ps
     - 556 ps
     - half the lane period each side
   * - macro read to read register
     - 1000 - 240 - 30 = 730 ps
     - same
     - 218 ps read + 10 %
   * - ``odu_ready`` to port register
     - 1000 - 450 - 30 = 520 ps
     - same
     - input delay 45 %, buffered fan-out to 1,041 flops
   * - port register to ``odu_*``
     - 520 ps
     - same
     - output delay 45 %
   * - ring port to node register
     - 2500 - 150 = 2350 ps
     - same
     - 50 % each side, also between partitions
   * - scan ports
     - 5 ns each side
     - same
     - 50 % of CK_SCAN

At FF a partition output flop reaches a macro data pin about 56 ps after its clock, against 55 ps of macro hold
(50 ps + 10 %), 8 ps of uncertainty and about 25 ps of OCV between two trees. Hold on the buffer writes is therefore
closed with hold cells in the channel, about 85 ps at FF on each write data bit, sized against the measured skew
between the partition and top lane trees. The trees are not skewed on purpose.

Latency
-------

Lane latency is at most 12 lane clock edges, counted from the edge at which the capture register takes a byte
(edge 1) to the edge at which the macro writes it. The pipeline has 8 stages, and a byte waits at most 4 cycles in the
FIFO and window for the rest of its output word (3 idle cycles and the cycle of the next line word).

Core latency is at most 5 core clock edges while ``odu_ready`` is high, counted from the edge at which the macro
reads a word (edge 1) to the edge at which the port register takes it. The pipeline uses 4 (macro read, read
register, skid, port register).

Size and cells
--------------

The planned size is 24,000 cells per partition, of which the two expanders are about half at 48 bytes, and 15,000
cells at the top with 16 macros, plus the hold cells on the macro inputs. SLVT cells are at most 28 % of the cells at
each level.
