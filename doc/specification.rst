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
port carries 1,024 bits x 956 words per frame period, 842 Gb/s, in both modes. The workload run measured
842.1 Gb/s in FUNC800 (run bench-rtl-1).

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
     - Compares the 6-byte FAS at all 16 byte offsets over the last two words. The frame length is 956 or 720
       words by rate.
   * - 3
     - ``frm_framer``, ``frm_descrambler``
     - Updates the in-frame hysteresis and descrambles the unrotated 128-bit word with the keystream rotated by the
       locked offset.
   * - 4
     - ``frm_mfas``
     - Tracks multiframe lock, marks the frame start and writes the line word FIFO.
   * - 5
     - ``frm_expander``
     - Loads the window from the FIFO and decides whether the next output word can be emitted.
   * - 6
     - ``frm_expander``
     - Reads the window word holding the first unconsumed byte and the word after it, and shifts the pair by that
       byte's lane.
   * - 7
     - ``frm_expander``
     - Selects a line byte or fill for each of the 16 output columns into the output register at the east edge.
   * - 8
     - ``frm_wr_ctrl`` and ``frm_rbuf`` (top)
     - Writes the word into the slice's buffer.

The framer goes in frame after 2 good frames at one offset, that is, when the pattern found once is found again one
frame later at the same offset. The framer follows one candidate at a time, the first found, so each pattern in the
payload found before the true FAS delays the in-frame state by up to a frame. It goes out of frame after 5
consecutive errored frames, which is a frame loss event.

After a reset the search starts on the first valid word. A FAS that spans two words is matched from the last word's
high bytes, and that record is cleared by the reset, so no pattern from before the reset or from power-up values
becomes a candidate. A FAS in the first two valid frames after any reset therefore puts the slice in frame at the
second.
The line strobe is not used for alignment. The framer reports the FAS position as 16 x the word index since the last
``line_fs``, plus the byte offset.

Multiframe lock is reached after 2 MFAS values in order. From then on the count runs by itself, and 5 consecutive
errored values lose the lock.

Alignment is folded into the expander, and no separate rotate stage waits for the next word. The expander keeps the
window slot and byte lane of the first unconsumed byte, starting at the locked offset. For each output word its slot
tables give, per column, the number of line bytes that the columns before it consume. Column j takes that aligned
byte, or fill for an unequipped slot. In FUNC800 every payload column consumes its line byte, so the map only chooses
between that byte and fill. In FUNC600 only equipped columns consume a byte, and the 6 pad bytes at the end of each
line row are skipped.

Each slice keeps these rules on its write port:

- An expanded frame is 956 words. Word 0 carries FAS in bytes 0 to 5 and MFAS in byte 6, with ``wr_fs`` set. Bytes 0
  to 6 are as received, also when FAS or MFAS arrived corrupted while the slice stays in frame. The payload is
  descrambled.
- ``wr_mfs`` is set on word 0 of a frame whose MFAS is 0. ``frm_top`` does not use it, since its read side counts
  multiframes itself.
- ``wr_mfas`` carries the MFAS of the frame on every valid word, the counted value in multiframe lock and the
  received one without it.
- ``wr_valid`` is high only while the slice is in frame.
- ``wr_lock`` is high while the slice is in frame and in multiframe lock.

Source window and FIFO
----------------------

The expander is driven by its output. A line word FIFO of two words (32 bytes) in front of the window absorbs the
decoder's cadence. The window holds ``SRC_WINDOW`` / 16 words, and a word is loaded into it only when a slot is free,
so the window cannot overflow at any ``SRC_WINDOW``. An output word takes at most 16 line bytes starting at any byte
lane, which the two words read in stage 6 always cover. 32 bytes is therefore the smallest window, and the window must
be a whole number of 16-byte slots (32, 48 or 64). Throughput and latency are the same at each of these values
(``tests/expander_tb.sv``, run unit-1).

We set ``SRC_WINDOW`` to 32, the default of ``frm_lane``. It is the value nearest the first size estimate (section
Size and cells).

The expander reports two events, each a sticky bit in the partition's ERRORS register:

- FIFO overflow: a line word finds the FIFO full. The frame is dropped, and the expander starts again at the next FAS.
- Window overflow: the expander reaches the end of a frame by its own byte count, and the next frame start has
  already been seen at another place in the stream. This happens with a FUNC600 map that equips more than 15 slots.
  The frame is dropped, and the expander starts again at the next FAS. With fewer than 15 slots an output word takes
  fewer line bytes than the line brings, so the FIFO can overflow.

Neither event occurs at a cadence within the rule above, for any map with 15 equipped slots in FUNC600 or any map in
FUNC800 (``tests/expander_tb.sv`` and ``+test=cadence``). In FUNC600 the byte count depends only on the number of equipped slots, so a far-end map that differs from
ours in its slots but not in their number gives wrong payload and no event.

Rest of the partition
---------------------

Each partition also holds:

- the two committed slot maps (lane domain), one per slice,
- its ring node ``frm_lane_ring`` with the two staged maps, a ring copy of the committed maps, the slice status and
  the error bits,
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
     - Keeps the arm level, releases all slices together with one common read pointer, issues the reads, counts
       frames on the read side.
   * - ``frm_odu_out``
     - core
     - Skid buffer and port register of the ODU port.
   * - ``frm_top_ring``
     - ring
     - Top ring node with CONTROL, STATUS, OVERFLOW and TARGET.
   * - ``u_lane_clk_mux``, ``u_core_clk_sel``, ``u_ring_clk_sel``
     - clocks
     - Top lane clock mux and the scan selects at the roots of CK_CORE and CK_RING.

Target and writers
------------------

``frm_align_ctrl`` passes the arm through one ``frm_sync2`` for all eight writers, so they cannot see it in different
cycles. On the rise of the synchronized arm it takes slice 0's last MFAS and notes whether any slice is one MFAS ahead
of it. One cycle later it sets the target two ahead of the most advanced slice (slice 0's MFAS + 2, or + 3 when a
slice is ahead), the target minus one, and the writers' ``armed`` level. Locked slices lie within 57 ns of each other,
far less than a frame, so no other case arises, also across the wrap. The target frame therefore starts at least one
frame after ``armed`` rises, for every slice.

Each writer behaves as follows:

- While ``armed`` is low it holds its write pointer at 0, writes nothing and keeps its flag and overflow low.
- On each valid word it registers whether the word belongs to a frame whose MFAS equals the target minus one. The
  next valid word with ``wr_fs`` starts the writer. In multiframe lock that frame is the target frame, so the start is
  exact. The buffer's write enable is then two gates from the partition outputs (``wr_valid`` and either the open
  register or ``wr_fs`` with that start register), because the path into the macro pins has little setup left.
- It writes word 0 at address 0, raises its align flag with it, and then writes each valid word at the next address
  modulo 64.
- A write that would pass the synchronized read pointer, with 64 words unread, is not made. The test is made one
  write early into the open register. The refused write raises the writer's overflow, and the writer makes no further
  write until ``armed`` is low.
- The write pointer (7 bits) crosses to the core in Gray code through ``frm_sync2``.

The overflow stays high for 16 lane cycles after the writer sees ``armed`` low. When the overflow itself drops the
arm, the arm's fall reaches the writer after at least 2 core cycles and 3 lane cycles, so the flag lasts at least
4.7 + 14.2 = 18.9 ns in FUNC800 and more in FUNC600. That is more than three ring periods, so the top ring node's
two-flop synchronizer sees it, and OVERFLOW records every overflow unless a lane reset ends the flag within a ring
period. The core drops the arm on it and keeps the arm low until every overflow is low again.

A lane reset clears the writers and drops their flags in the same lane cycle. The core can still start a release on
its synchronized flags in the next three core cycles and load the target then, so the target must not change in that
time. ``frm_align_ctrl`` clears the target 8 lane cycles after the reset starts (7.1 ns in FUNC800, 8.9 ns in
FUNC600), and it captures no target until 8 lane cycles after the reset ends. If the arm is still high then, it
captures a target again. No slice is in frame for at least two frames after a lane reset, so nothing is written, and
the core drops the arm a few cycles later on the synchronized ``wr_lock``, which clears the writers again.

Release
-------

``frm_release`` keeps the arm, a core-domain level.

- Arm rises when all eight synchronized ``wr_lock`` are high, the synchronized ``enable`` from the ring is set, all
  synchronized align flags and overflows are low, and the arm has been low for at least 16 core cycles.
- Arm falls when any synchronized ``wr_lock`` is low, any synchronized overflow is high, ``enable`` is low, or the AND
  of the synchronized flags is low after the release. ``rst_core_n`` clears it and starts the 16 cycles again.

The 16 cycles let the lane side see the arm low, clear its writers and flags, and return the cleared flags to the
core (at most 7 core cycles in FUNC600), so no flag of the old arm is taken for a new one. Every fall therefore leads to a new
target and a new common release.

The read pointer and its Gray copy return to 0 at the edge where arm rises, and not on ``rst_core_n``. At that edge
every writer has been held at 0 for the 16 cycles, so the pointer's multi-bit Gray step is never used in a full test.
A core reset alone leaves the pointer as it is, because the writers may still be armed for a few lane cycles after the
reset is applied and would see the step. These two registers have no reset. After power-up they are unknown until the
first arm, and nothing uses them before it.

The eight align flags each pass a ``frm_sync2`` and are ANDed. The AND starts the common read pointer in one core
cycle. Since arm rises only while every flag is low, every flag has been seen low since the arm. Reads then go on
while the AND holds and each slice's synchronized Gray write pointer is ahead of the read pointer. The ahead test is
registered one cycle early for both outcomes of the current read. If a lock loss or an enable clear arrives in the
same core cycle as the AND, arm falls and the release does not happen.

When the AND falls, the reads stop and the words behind the port register are dropped. The word in the port register
stays there until the ODU side accepts it. A lane reset, or the fall of ``armed`` at a writer, steps its write pointer
to 0 in the same cycle as its flag. The core can see that step at most one cycle before the flag, and a word read on
it is still behind the port register when the AND falls and is dropped with them.

Frame and multiframe starts on the read side come from a read word counter of 956 words per frame, loaded at the
release with the target. ``odu_fs`` is set on word 0 of each frame and ``odu_mfs`` on word 0 of the frame whose MFAS
is 0. All eight slices are released together, so all bits of ``odu_fs`` are equal, and so are all bits of
``odu_mfs``.

Output port
-----------

``frm_release`` issues a read in a core cycle in which the slices are released, every write pointer is ahead and the
registered copy of ``odu_ready`` is high. The macros take the read at the end of that cycle. Their output register
holds its word until the next read and feeds the skid buffer and the port register directly, with no register of its
own in between. The port register takes the word at the next edge, so the port shows a word 3 core cycles after its
read issue, 2 edges from the macro read to the port register.

``frm_odu_out`` has two 1,024-bit stages:

- The port register. The ODU outputs leave from flops at the east edge, and the raw ``odu_ready``, with 520 ps left
  after its input delay, can reach only the hold select of those flops. The offered word and its flags stay in this
  register until accepted. Only ``rst_core_n`` withdraws ``odu_valid``.
- The skid buffer. The read issue stops on the registered ``odu_ready``, one cycle after ``odu_ready`` falls, so one
  more read reaches the macro output register. The word that was there moves into the skid buffer, and the new word
  stays in the macro output register, since no further read is issued. The skid buffer copies the macro output in
  every cycle in which it is empty, so its data select uses registered state only.

A stall therefore loses no word and repeats none, with at most two words behind the offered one.

Longest lossless stall
~~~~~~~~~~~~~~~~~~~~~~

The buffers hold 64 words per slice and must absorb the inter-slice skew and an ``odu_ready`` stall together. The
leading slice may write an address only after the read of the word 64 before it has reached its writer. We take the
time from a lagging slice's write of a word to the leading slice's write 64 words later, at the same address, and
subtract what the read side needs.

.. list-table:: Time left for a delayed read
   :header-rows: 1
   :widths: 56 22 22

   * - item
     - FUNC800
     - FUNC600
   * - 64 further writes of the leading slice, at the burst rate and the worst FAS offsets
     - 84 lane cycles, 74.7 ns
     - 62 lane cycles, 68.9 ns
   * - inter-slice skew
     - 57 ns
     - 57 ns
   * - pointer round trip, 4 core and 4 lane cycles
     - 7.6 ns
     - 8.4 ns
   * - left
     - 10.1 ns
     - 3.4 ns

- FUNC800 writes at most 3 words in 4 lane cycles, so 64 writes span 85 cycles. A slice whose FAS is at byte 0
  writes each word one line word ahead of a slice at another offset, which takes one cycle off.
- In FUNC600 the expander can write one word per lane cycle, so 64 writes span 64 cycles. A slice at another FAS
  offset can need one more line word (16 bytes, 1.33 output words) before it writes, which takes two cycles off.
- The round trip is the write pointer's synchronizer (2 core cycles, with the sampling phase), the ahead register (1)
  and the read issue (1), then the read pointer's synchronizer (2 lane cycles), the writer's open register (1) and the
  write edge (1).

A stall of S core cycles delays the reads by S ns. The demapper must therefore keep ``odu_ready`` low for at most
K + n/10 of any n consecutive core cycles, with K = 9 in FUNC800 and K = 3 in FUNC600. That allows at most 10 and 3
consecutive low cycles. The writes never exceed 0.9 words/ns, one word per lane cycle in FUNC600, and the n/10 part
leaves the reads at least that rate, so separate stalls do not build up. A read is then delayed by at most K / 0.9
core cycles (10.0 and 3.3 ns), within the time left. A longer stall can overflow the leading buffer, which ends the
release.

The FUNC600 figure is a weakness of the design. A demapper that cannot answer within 3 cycles loses the release in
FUNC600, because 57 ns of skew takes 51 of the 64 words at one write per lane cycle. More buffer depth or a tighter
skew limit in FUNC600 would remove it, and neither is in the design. The design review lists it as open.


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
     - ``frm_expander``, lane domain
     - from committed, as below

The expander builds its slot tables from the committed copy in two register stages and delays ``map_apply`` by two
lane cycles to match, so an apply always switches to its own map. The active copy is loaded from those tables:

- in every cycle while the expander is idle (out of frame, or waiting for the next FAS after a dropped frame) or the
  lane domain is in reset,
- while the expander runs, only at the first word of an output frame: for every frame whose multiframe lock is low,
  and for the frame with MFAS 0 after a ``map_apply`` when it is in lock. That whole frame is expanded with the new
  map.

An apply runs as follows:

1. Software writes the staged maps and waits for each write's response at ``ring_out``.
2. Software writes 1 to CONTROL bit 2. The top ring node raises its apply request, and the apply is pending from that
   ring cycle on.
3. ``frm_align_ctrl`` sees the request and waits until, for every slice, ``wr_lock`` is low or the MFAS of its last
   valid word is between 2 and 250. It then drives ``map_apply`` for one lane cycle to all four partitions, which load
   their committed maps, and raises its done level.
4. The ring node drops the request, ``frm_align_ctrl`` drops done, and the apply is no longer pending once the ring
   node sees done low.

The window from MFAS 2 to 250 keeps each locked slice at least two frames away from an MFAS 0 boundary. With at most
57 ns between the slices, all locked slices therefore change their map at the same multiframe. At bring-up the maps
are applied before the slices lock, and each slice runs its committed map from its first frame.

While an apply is pending, the top ring node rejects writes to MAP_A or MAP_B of any partition. It marks such a
packet done with error, and the partition passes it on unexecuted. The staged maps are thus stable while the lane
domain copies them.

A slice that is out of lock when ``map_apply`` arrives, and locks again before the other slices reach MFAS 0, runs
the new map from its first locked frame, ahead of the others until MFAS 0. A release in that interval gives mixed
maps on the ODU port for those frames. The apply window looks only at locked slices, so it cannot prevent this. The
integration notes give the software procedure, and the design review lists the case as open.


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
   * - lane (top)
     - core
     - target, 8 bits
     - Held from ``armed`` until the next capture, and after a lane reset starts for 8 lane cycles, longer than the
       3 core cycles in which the synchronized flags can still start a release. Loaded into the read word counter at
       the release.
   * - core
     - lane (top)
     - arm
     - One ``frm_sync2`` in ``frm_align_ctrl`` for all eight writers.
   * - core
     - lane (top)
     - read pointer, 7 bits
     - Gray code, one ``frm_sync2`` for all eight writers. Returns to 0 only at arm rise, while the writers are held
       at 0, and not on ``rst_core_n``.
   * - lane (top)
     - core
     - buffer data
     - Through the macros. A word is read only after its write pointer has crossed, and overwritten only after the
       read pointer has crossed.
   * - lane (top)
     - ring (top)
     - ``wr_lock``, overflows
     - ``frm_sync2``.
   * - core
     - ring (top)
     - arm, released
     - ``frm_sync2``.
   * - lane (top)
     - ring (top)
     - target, 8 bits
     - ``frm_sync2`` per bit. Changes only a few lane cycles after the core's arm rises, and 8 lane cycles after a
       lane reset starts, so a read that follows a STATUS read showing arm returns a whole value unless a lane reset
       comes between the two reads.
   * - lane (partition)
     - ring (partition)
     - in frame, multiframe lock
     - ``frm_sync2``.
   * - lane (partition)
     - ring (partition)
     - FAS position, 14 bits
     - Copied once into the ring domain, one ring cycle after the synchronized in-frame bit rises. The slice loads it
       at every frame check that keeps it in frame, the first in the lane cycle in which in frame rises, and a lane
       reset leaves it alone. The next load comes a frame after the copy, so the copy is a whole value.
   * - lane (partition)
     - ring (partition)
     - error events, 6
     - Toggle handshake per event. The lane side flips a toggle once the ring has acknowledged the previous flip and
       keeps later events pending meanwhile, so a clear in the ring cannot hide an event. Reset only by the
       configuration reset.
   * - lane (partition)
     - ring (partition)
     - committed maps
     - ``map_apply`` flips a toggle. The ring copies both maps after the synchronized toggle has moved, when they
       have been stable for at least one ring cycle.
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

The three resets are asserted low and asynchronous at the pins. Inside, the control flops have a synchronous
active-low reset from a per-domain ``frm_rst_sync`` (two flops on the domain clock, output held deasserted while
``test_mode`` is 1), because ASAP7 has no scan flop with an asynchronous reset. Each level builds its own
synchronizers, and the top's and a partition's lane resets may end one cycle apart.

The flops below have no reset. Each is loaded before anything reads it, or is read only together with a valid or
state bit that the reset clears.

.. list-table:: Flops without reset
   :header-rows: 1
   :widths: 34 66

   * - flops
     - why no reader sees them too early
   * - ``frm_lane`` line capture (data, valid, frame strobe)
     - The line ports see buffers only. The slices behind them are in reset and take no word until it ends.
   * - ``frm_framer`` word registers (data and the per-offset matches)
     - Loaded with every valid line word and read only with ``word_valid``, which the reset clears.
   * - ``frm_framer`` word index of the last word
     - Read only on a check of a spanning FAS, which follows the valid word that loaded it.
   * - ``frm_framer`` FAS position
     - Loaded at every frame check that keeps the slice in frame, first in the lane cycle in which in frame rises.
       The ring copies it only after that rise, and a reset must not change it under the copy.
   * - ``frm_descrambler`` keystream, state and data
     - Loaded at the FAS word of a candidate. Words before it carry unknown keys but are not written, since the
       slice is not in frame.
   * - ``frm_mfas`` MFAS lane, last and expected MFAS
     - The lane is decoded again in every cycle. The MFAS values are compared only once a first MFAS has been
       taken, which the reset clears, and the expander takes ``line_mfas`` only from the word that holds MFAS.
   * - ``frm_expander`` map tables and active map
     - Computed from the committed map in every cycle. The active copy is loaded in every reset cycle.
   * - ``frm_expander`` window, frame start information, candidate and read select
     - The window is loaded from the FIFO under a slot count that the reset clears. The frame information is read
       only while its valid bit is set. The candidate is loaded in every cycle in which the expander is not running,
       and the read select is decoded again in every cycle.
   * - ``frm_line_fifo`` entries, ``frm_expander`` output data, ``frm_odu_out`` data and skid word
     - Data, read only with a valid that the reset clears.
   * - ``frm_release`` read pointer and its Gray copy
     - See Release.
   * - ``frm_align_ctrl`` reset history
     - A shift register of the lane reset itself. It holds the reset level after 8 lane cycles of any reset, and the
       power-up reset lasts about 50.
   * - ``frm_sync2`` flops
     - Refilled by the second edge of each reset (section Minimum lengths).
   * - Lane clock mux enable flops
     - Their cross-coupling settles within two cycles of each line clock from any state.

The configuration reset is asserted only while ``rst_ring_n`` and ``rst_lane_n`` are both low. In the ring domain it
is the AND of the ring domain's synchronized ``rst_ring_n`` and a ring-domain synchronizer of ``rst_lane_n``. It resets
``rate_sel``, ``enable``, the apply state, the staged maps, the ring copy of the committed maps, OVERFLOW and ERRORS.
In the lane domain a synchronizer of the same level resets the committed maps, the apply window and ``map_apply``,
and the error toggles.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_ring_n`` alone
     - Ring transport only. Packets in flight are lost without response. ``rate_sel``, ``enable``, the maps, the
       apply state and the sticky bits are kept, and traffic goes on.
   * - ``rst_lane_n`` alone
     - Framers, expanders, write controllers and, 8 lane cycles later, the target in ``frm_align_ctrl`` restart. The
       align flags drop and ``wr_lock`` falls, so arm falls, the reads stop and the words behind the port register
       are dropped. Slices follow their committed maps, which are kept. A pending apply completes with one
       ``map_apply``, during or after the reset.
   * - ``rst_core_n`` alone
     - Read side and ODU port restart, and ``odu_valid`` is withdrawn. Arm falls, the writers stop and drop their
       flags, and the slices are released anew after the 16-cycle minimum, once the flags have been seen low.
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

Duty-cycle distortion between a clock pin and a mux output counts against the pulse limit below, so the clock
path in front of each mux output is built from stages whose rise and fall delays cancel in pairs:

- The top feeds ``ck_lf`` and ``ck_ls`` to the four partitions' pins and its own mux through four inverters on
  every path, with no buffer. Each inverter drives one wire of about 60 um and one inverter input: one at the
  port, one midway to the partitions' centre, and one at the centre for each of three arms (``u_lane0`` and
  ``u_lane1``, ``u_lane2`` and ``u_lane3``, the top's mux), with the fourth at the arm's end.
- Each mux output NAND drives a buffer beside it (BUFx4f_ASAP7_75t_L), whose input is like the NAND2 input that
  ``u_tm_nand`` drives, and not the wire to the tree's root buffer.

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

``frm_lane`` is sized from its synthesized cell area at 54 % utilization in 2.5:1, with the core height a whole
number of four-row groups, and the die is 2.5:1 inside the locked die-area goal of 7,850 to 8,050 um2. The
release 1.1 layout's die is 140.40 x 56.16 um (7,884.9 um2) with 53.47 % final utilization (run
release11-lane-signoff), where release 1.0 had 55.8 %;
the first placed die was 137.16 x 56.16 um at 53.2 % (run lane-place-1). Data flows from west to east. The capture registers sit at the west edge and the
output registers at the east edge. Signals and supplies use layers up to M6, with the M6 supply straps as the
partition's supply pins.

- West edge: ``line_data`` in bit order, lowest bit south. Slice a (bits 127:0) is in the south half, then
  ``line_valid`` and ``line_fs``, then slice b. The 258 pins at 0.192 um on M4 take 49.5 um of the 56.16 um.
- East edge: slice a's write port and the control pins south of the centre, the four clock pins at the centre
  (pitch 0.384 um), the ring and slice b's write port north of it. The 312 signal pins at 0.144 um on M4 and the
  clocks take 46.5 um.

Top
---

``frm_top`` is 198.18 x 241.92 um as placed (run top-place-1), larger than the first estimate of about 190 x 235 um
because the partition came out larger. From west to east:

- a 3 um strip of the top's rows along the west edge for the line port buffers,
- the partitions, ``u_lane0`` in the south, 5 um apart, 4 x 56.16 + 3 x 5 = 239.6 um of the height,
- a channel of 12.00 um (the limit is 12) for the write controllers, the hold cells and the lane clock spine,
- two columns of macros (``fakeregfile_64x64``, 8.36 x 28 um, pins on one side on M4). Column A holds each slice's low
  half in R0, with its pins facing the partition across the channel. Column B holds the high half in MY, with its
  pins facing the read side. Slice 2k takes the lower row beside partition k and slice 2k + 1 the upper row, level
  with the partition's top.
- a 1 um macro halo and the core-domain read side with the ODU port, 26 um wide.

Line pins are on the west edge in the decoder's bit order, each level with the partition pin that it feeds. ODU pins
are on the east edge in bit order, with ``odu_valid`` and ``odu_ready`` at the centre. Clock, reset and test pins are
on the north edge over the channel, followed by the ring and scan pins. Signals use layers up to M7. Power is on M8
and M9, fed from bumps on a 50 um grid, and the partitions are joined from M7 to their M6 supply pins.

The floorplan check passed every item at both levels except the scan chains, which are not stitched yet (runs
lane-place-1 and top-place-1).

Power
-----

The static IR-drop limit of 3 % per rail is split between the levels, since their drops add. A partition may drop
1 % (6.3 mV at 0.63 V) and the top 2 % (12.6 mV). Each macro is taken at 3 mW. Sign-off reads a static drop of
0.38 % in a partition and 1.33 % at the top, with 17.8 mW in each partition and 223.6 mW for the top with its
partitions (runs release-lane-signoff and release-top-signoff).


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
   * - macro read to port register or skid buffer
     - 1000 - 240 - 30 = 730 ps
     - same
     - 218 ps read + 10 %, one AND-OR select
   * - ``odu_ready`` to port register
     - 1000 - 450 - 30 = 520 ps
     - same
     - input delay 45 %, buffered fan-out to the port register's select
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

After placement with ideal clocks, setup was met in every mode at both levels. The partition's worst path was
``map_apply`` into the committed maps (+96.5 ps in FUNC800, run lane-place-1), and the top's was ``odu_ready`` into
the port register (+37.6 ps, run top-place-1). The top's hold misses (-85.7 ps in function) are the macro write
inputs, whose hold cells come with the clock tree. The clock tree, routing, extraction, sign-off timing on extracted
parasitics and flat timing across the levels have not been run.

Latency
-------

Lane latency is at most 12 lane clock edges, counted from the edge at which the capture register takes a byte
(edge 1) to the edge at which the macro writes it. The pipeline has 8 stages, and a byte waits at most 4 cycles in the
FIFO and window for the rest of its output word (3 idle cycles and the cycle of the next line word). The latency test
measured 12 at the worst cadence and offset in both modes, exactly the limit (run unit-1).

Core latency is at most 5 core clock edges while ``odu_ready`` is high, counted from the edge at which the macro
reads a word (edge 1) to the edge at which the port register takes it. The pipeline uses 2 (macro read, port
register), 3 core cycles from the read issue, and the latency test measured 2 (run unit-1).

Size and cells
--------------

The first estimate was 24,000 cells per partition and 15,000 for the top's own logic. The planned sizes are now the
measured ones below. The top's figure leaves out the 16 macros, the hold cells on the macro inputs, the repeaters and
the clock trees.

.. list-table:: Planned size of each level
   :header-rows: 1
   :widths: 34 16 16 34

   * - level
     - first estimate
     - planned (measured)
     - run
   * - ``frm_lane`` at ``SRC_WINDOW`` 32
     - 24,000
     - 27,626
     - lane-synth-w32
   * - ``frm_top`` own logic, before hold cells and clock tree
     - 15,000
     - 10,903
     - top-signoff-6 (synthesis of commit 49d1014)

``SRC_WINDOW`` is at 32, the lower end of its range (32 to 64), so no window setting makes the partition smaller. The
partition is 15 % over its first estimate and the top's own logic 27 % under it. Nothing was padded or cut to reach a
size. The frozen RTL synthesizes to 27,654 cells for the partition (run lane-signoff-1), and the top's first synthesis
gave 10,716 (run top-synth-1, commit b3e82fa). As placed with the clock trees, hold cells and repeaters, the partition
has 28,868 cells and the top 20,525 in the release layouts (runs release-lane-signoff and release-top-signoff).

The locked limits set ``cells`` to 48,000 for ``frm_lane`` and 30,000 for ``frm_top``, twice the first estimates.
That figure is a ceiling for the sign-off size check, not a plan. SLVT cells are limited to 28 % of the cells at each
level. The release layouts have 13.0 % in the partition and 12.2 % at the top (run release-vt).

.. list-table:: Cell counts after synthesis
   :header-rows: 1
   :widths: 50 25 25

   * - level and ``SRC_WINDOW``
     - cells
     - run
   * - ``frm_lane``, 48 bytes, flat
     - 28,750
     - lane-synth-w48
   * - ``frm_lane``, 32 bytes, flat
     - 27,626
     - lane-synth-w32
   * - ``frm_lane``, 32, 48 and 64 bytes, hierarchy kept
     - 29,393, 30,441, 32,312
     - lane-synth-hier
   * - ``frm_top`` own logic, before hold cells and clock tree
     - 10,716
     - top-synth-1

With the hierarchy kept at 32 bytes, the expanders take 9,744 and 9,602 cells (slices a and b, each with a line word
FIFO of 1,286), the descrambler 2,386, the framer 1,303 and ``frm_mfas`` 508 per slice. The ring node takes 867, the
partition's own logic 740, its synchronizers and scan clock select 28, and the lane clock mux 18 (run
lane-synth-hier). The window moves the partition by about 1,000 to 1,900 cells a step, so 48 and 64 bytes would only
add cells.
