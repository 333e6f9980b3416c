=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Findings R1 to R11 came from that review, and a second review of the fixed plan found S1 to S5. Their fixes are part
of the specification. Later design work found D1 to D9. D3 to D9 are fixed, and D1 and D2 are still open. D6 to D9
are fixed in the flow for release 1.2 and covered so far by the candidate runs (``runs/candidate12.rst``); the
release run of 1.2 has not been made. Each row names the bench run
(``+test=...``, run bench-rtl-1), unit test (run unit-1), script or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``odu_ready`` registered ahead of the port register, the port loads the next word in the cycle in which
       the current one is refused and then offers that next word twice. One stall cycle loses a word and repeats
       another.
     - high
     - The raw ``odu_ready`` holds the port register and its registered copy stops the read issue. The skid buffer
       and the macro output register, which holds between reads, take the two words in flight.
     - ``+test=ready_stall``
   * - R2
     - A map loaded only at the next multiframe start reaches a slice up to 298 us after lock. The first frames
       are rebuilt with the reset map. In a change the two slices of one partition can switch a multiframe apart, and
       a reset of one side can lose or clear the map.
     - high
     - Staged, committed and active copies. One ``map_apply`` while all locked slices are between MFAS 2 and 250, and
       the switch at the next MFAS 0. Idle slices and slices in reset follow the committed copy, and running slices
       without lock load it at each frame start. Only the configuration reset clears it. D2 remains.
     - ``+test=func600``, ``+test=map_change``, ``+test=reset_lane``, ``+test=reset_ring``
   * - R3
     - In FUNC800 the line carries all columns. Fill inserted without consuming the unequipped slot's line byte
       shifts all later columns, and 760 bytes per frame are left over for one unequipped slot.
     - high
     - In FUNC800 each payload column consumes a line byte and the map chooses between it and fill. Only FUNC600
       skips the unequipped bytes.
     - ``+test=unequipped800``
   * - R4
     - Writers that each synchronize the arm and pick their own target can see the arm either side of one slice's
       frame start and choose targets 42 and 43. The earlier slice then overflows.
     - medium
     - One arm synchronizer and one target register in ``frm_align_ctrl``, two ahead of the most advanced slice.
     - ``+test=skew``; the target's exact value while slice 0 is a frame behind: ``frm_top_extra_tb``
       ``+test=arm_skew``
   * - R5
     - In FUNC600 with slots 15 to 19 unequipped and the decoder at 3 valid words in 4, the window peaks above 32
       bytes every 20 cycles. A 32-byte window overflows, and throughput would depend on ``SRC_WINDOW``.
     - medium
     - A line word FIFO of two words in front of the window, which takes a word only into a free slot. Every
       window of 32, 48 or 64 bytes gives the same throughput, and 32 was chosen.
     - ``tests/expander_tb.sv``, run lane-synth-w32
   * - R6
     - A ring reset alone returns ``rate_sel`` to its default. The five muxes switch one or two cycles apart under
       traffic, and the partition-to-buffer paths run between unrelated clocks.
     - high
     - A ring reset alone clears only the ring transport. The configuration resets only with ``rst_ring_n`` and
       ``rst_lane_n`` low together.
     - ``+test=reset_ring``
   * - R7
     - After a core reset alone the synchronized align flags are still high and the read pointer restarts at 0, so
       the slices are read 64 words apart. After a lane reset alone a write pointer jumps to 0 in one step, a
       multi-bit Gray change, and stale words are read.
     - high
     - Arm is a core level cleared by ``rst_core_n`` and low for at least 16 core cycles after each fall. Writers are
       cleared while it is low, it rises only with every flag low, and the words behind the port register are dropped
       when the AND falls. The read pointer returns to 0 only at arm rise.
     - ``+test=reset_core``, ``+test=reset_lane``, ``+test=reset_all``, ``tests/reset_xsim.sh`` (not run)
   * - R8
     - CK_LF's phases are 444.4 ps. An AND-OR mux output alone skews them by about 4 ps at SS, leaving a 440.4 ps
       low phase.
     - medium
     - Matched inverter pairs on both clock branches and a NAND-NAND output. The 444 ps limit is not eased.
     - ``scripts/clock_metrics.sh`` on the release 1.1 layouts: the FUNC800 pulse is 442.0 ps at SS and
       443.4 ps at FF (run release11-clock, after an inverter trunk to the five muxes and a buffer at each mux
       output; 441.7 ps in release-clock, 433.1 ps in clock-2), so R8 stays open (``runs/pulse_attempts.rst``).
       ``tests/rate_switch.sh`` passes on the RTL. ``tests/rate_switch_netlist.sh`` on the release 1.1 netlists
       finds lock after every switch and fails on the pulses, 443.2 ps at SS and 443.4 ps at FF (run
       release11-rate-gl).
   * - R9
     - At FF a partition flop reaches a macro data pin 56 ps after its clock, against 55 ps of macro hold, 8 ps of
       uncertainty and about 25 ps of OCV between two trees. Slack is about -32 ps with matched trees, and planned
       skew would use two thirds of the 100 ps budget.
     - high
     - Hold cells on the macro inputs in the channel, about 85 ps at FF on each write data bit, counted in the
       top's cells.
     - run top-place-1 shows the miss before hold cells (-85.7 ps). On the final layouts, with 3,177 hold cells on
       the 1,136 write pins after the tree, sign-off reads FF hold at +4.8 ps or more (top-signoff-11), and flat
       timing passes every write path (flat-3).
   * - R10
     - With a separate rotate stage and a gap of 3 idle cycles, a byte reaches the buffer 13 cycles after the line
       port.
     - medium
     - Rotation folded into the expander, compare and hysteresis in consecutive stages, and the largest decoder gap
       stated in the cadence rule. Measured at 12 cycles, the limit.
     - ``tests/latency_tb.sv``
   * - R11
     - A lean count of the plan's top (output stages, 64 x 2 flag arrays, port buffers, hold cells, one tie cell per
       mask pin) reaches about 16,000 cells before repair.
     - medium
     - Frame and multiframe starts from a read word counter, and one tie cell per macro's mask bus. The top came to
       10,716 cells before hold cells and clock tree.
     - run top-synth-1
   * - S1
     - A slice that loses lock after the release leaves the arm and its flag high. When it locks again its words
       resume at the old write address and are read as if nothing was missing, shifted against the other seven.
     - high
     - Arm falls on any synchronized ``wr_lock`` low, and the slices are released anew.
     - ``+test=frame_loss``
   * - S2
     - An overflow only sets a status bit. The writer overwrites unread words while the reads go on, and the ODU gets
       a broken slice with ``odu_valid`` high.
     - high
     - A write that would pass the read pointer is not made, the overflow drops the arm, and the release is made
       anew once all flags and overflows are low.
     - ``+test=ready_stall``
   * - S3
     - The plan limited bursts only in FUNC600. A FUNC800 decoder may present a word in each cycle, written at
       1.125 words/ns against reads at 1 word/ns, and the leading buffer overflows after about 80 such cycles.
     - high
     - At most 3 valid words in any 4 cycles at both rates, which keeps the peak write rate at 0.844 words/ns.
     - ``+test=cadence``
   * - S4
     - A slice out of lock loads the staged map at once. A map staged for a later change goes live early in that
       slice, and a staged map caught in the middle of a ring write can be loaded with a mix of old and new bits.
     - medium
     - A committed copy in the lane domain, loaded only on ``map_apply``. Unlocked slices follow the committed copy.
     - ``+test=map_change``, ``+test=frame_loss``
   * - S5
     - Dropping the words in flight when the AND of the flags falls also drops the word in the port register, so
       ``odu_valid`` falls on a word that was offered and not taken, which breaks valid/ready.
     - high
     - The offered word and its flags stay until accepted, only the words behind the port register are dropped, and
       only ``rst_core_n`` withdraws ``odu_valid``.
     - ``+test=ready_stall``, ``+test=frame_loss``
   * - D1
     - In FUNC600 with 57 ns of skew and one write per lane cycle, the leading buffer has 3.4 ns left after the
       pointer round trip. An ``odu_ready`` stall of 4 core cycles can overflow it and end the release.
     - high
     - Open. The demapper must keep to 3 + n/10 low cycles in FUNC600. More buffer depth or a tighter skew limit
       would remove the limit, and neither is in the design.
     - no run
   * - D2
     - A slice out of lock at ``map_apply`` that locks again before the others reach MFAS 0 runs the new map ahead of
       them. A release in that interval gives mixed maps for the frames up to MFAS 0.
     - medium
     - Open. Software clears ``enable`` if a slice loses lock before the switch, as the integration notes describe.
     - no run
   * - D3
     - An overflow that drops the arm stayed high for at least 4.7 ns in FUNC800, less than one ring period, so the
       OVERFLOW register could miss it. The release itself ended correctly.
     - low
     - Fixed. The writer holds the flag for 16 lane cycles after it sees the arm low, at least 18.9 ns in all.
     - ``+test=ready_stall`` (reads OVERFLOW after the stall)
   * - D4
     - The top counted its port budgets from the mean clock arrival at its own registers, while an integrator
       counts from all of the block's registers, four fifths of which are the partitions'. In shift the
       partitions' registers sat 28 ps before the top's at SS, and flat timing read hold at ``odu_ready`` 59.7 ps
       lower than the top's own run (release-flat, -17.2 ps).
     - high
     - Fixed. The top's constraints count each budget from the mean at all of the block's registers and from the
       sign-off helper's mean at the top's registers, whichever is tighter on each side, and the routed top puts
       delay buffers at each partition's scan clock pin until the two means agree.
     - ``scripts/flat_timing.sh`` (flat and port sessions against each mean), top sign-off; shift hold +10.0 ps
       flat at SS and FF (run release11-flat)
   * - D5
     - The partition's views gave its inputs no transition limit, so the top left a 204 um wire unbuffered into
       ``u_lane0/scan_in[1]``. Its 340 ps edge made the view 42 ps optimistic, and flat timing missed setup by
       19.3 ps (release-flat).
     - medium
     - Fixed. Every input pin of the views carries a ``max_transition`` at which the view's arcs move by 5 ps, or
       lower where the first cells inside would pass 320 ps, and the top's repair buffers to it.
     - ``scripts/flat_timing.sh`` (slew and capacitance), ``scripts/view_compare.sh``; no slew or capacitance
       violation flat (run release11-flat)
   * - D6
     - The flow's routed-stage sessions read the constraints before the parasitics, so the port budgets counted
       from a register picked on unannotated arrivals, and sessions with both corners widened every port window
       by the worse corner. The top's final report read FUNC800 setup -54.8 ps where sign-off read +7.8 ps, and
       the ECO stages repaired against it, about 850 cells to SLVT in one round.
     - high
     - Fixed. Every session reads its parasitics first and logs what the pick rests on, the final report runs one
       corner a session, and a two-corner session takes each port's setup side at SS and its hold side at FF.
     - ``scripts/flow_signoff_table.py``: 24 of 24 rows within 1 ps of sign-off on the release 1.1 layouts (run
       flow-ref-2), on cand12-2 and on the release 1.2 layouts (release12-flow-ref)
   * - D7
     - The partition's views held scalar arcs written at the release 1.0 top's clock edges, and the 1.1 top drove
       the four ``ck_scan`` pins at 14 to 65 ps and ``ck_ring`` at 54 to 97 ps. The view comparison failed 20
       checks, ``map_apply`` setup read 7.9 to 9.0 ps worse with the views, and the top's FF hold fell to +4.9 ps.
     - medium
     - Fixed. The views are tables over the pins' transitions, and every ring and scan pin of a partition has a
       driver of its own beside it, levelled upstream by delay cells of a few ps.
     - ``scripts/view_compare.sh`` (run view-tables-1: every port group and insertion within 1.6 ps of flat on
       the release 1.1 layouts), clock-drive-1, cand12-2; on the release 1.2 layouts the inputs and insertion
       agree within 1.4 ps and the outputs read 15 ps late with the views, from a load left in the view
       session (release12-views, view-load-1)
   * - D8
     - The line inputs' window is squeezed by the derates on the whole lane clock, since a port path gets no
       reconvergence credit, and by the hold cells that pay that back at 2.1 ps of SS setup per ps of FF hold.
       Repaired to the top's 20 ps hold margin, their FUNC800 setup ends 7 to 17 ps short.
     - high
     - Fixed. The line capture flops clock one buffer stage early on leaves of their own, and the top repairs
       the line inputs' hold to 5 ps, the view comparison's allowance.
     - line-window-1, lane-line-cts-3, cand12-2, release12-top-signoff (FUNC800 setup +9.2 ps at SS)
   * - D9
     - The ECO stages' false reading of D6 left SLVT cells that no check needs, 12.5% of the lane's cells and
       13.9% of the top's. A partition's own recovery can also spend slack that the top needs on its port paths.
     - medium
     - Fixed. A recovery stage before the final ECO takes cells back to RVT or LVT while every mode keeps its
       margins, and leaves a partition's port-path cells alone. Hold buffer removal is built and switched off.
     - recover-lane-1, cand12-1 (port paths), cand12-2, release12-vt (SLVT 4.1% and 0.6%)
