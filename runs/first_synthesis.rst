First synthesis and the window size
===================================

The first synthesis of ``frm_lane`` used the planned source window of 48 bytes (run lane-synth-w48,
RTL of 1ed0c43 with ``SRC_WINDOW`` 48). Yosys mapped it to 28,750 ASAP7 cells against the 24,000 that
the specification plans for a partition, 20% over. We then read the unit counts from a synthesis that
keeps the hierarchy (run lane-synth-hier).

.. list-table::
   :header-rows: 1

   * - unit (cells, hierarchy kept, window 32)
     - per slice
     - per partition
   * - ``frm_expander`` (with its line word FIFO, 1,286)
     - 9,744 (slice a), 9,602 (slice b)
     - 19,346
   * - ``frm_descrambler``
     - 2,386
     - 4,772
   * - ``frm_framer``
     - 1,303
     - 2,606
   * - ``frm_mfas``
     - 508
     - 1,016
   * - ``frm_lane_ring`` and shell
     -
     - 1,607
   * - ``frm_clk_mux``
     -
     - 18

The expander is two thirds of the partition. The crossbar grows with the window, but the slot tables, the
prefix counts and the alignment mux do not, so the window moves the total by about 1,000 to 1,900 cells a
step.

.. list-table::
   :header-rows: 1

   * - ``SRC_WINDOW``
     - hierarchy kept
     - flat
   * - 32
     - 29,393
     - 27,626
   * - 48
     - 30,441
     - 28,750
   * - 64
     - 32,312
     - not run

We set ``SRC_WINDOW`` to 32, the value in range nearest the plan (run lane-synth-w32, commit 1ed0c43).
The window must be a whole number of 16-byte slots, so 32, 48 and 64 are the only values. The lane stays
about 15% over the planned 24,000 cells. Nothing was padded or cut. Throughput and latency are the same at
every window (tests/expander_tb.sv runs 32, 48 and 64 side by side).

The top's own logic came to 10,716 cells (run top-synth-1), below the planned 15,000, before hold cells
and the clock tree.

Not run: a synthesis at 64 without hierarchy, and any count after the clock tree.
