One clock reference for the block's ports
=========================================

Release 1.0 timed the top's port budgets from the mean clock arrival at the top's own registers, which is the
sign-off helper's mean (``/opt/signoff/sdc.tcl`` leaves hardened blocks out). Flat timing counts the same budgets
from all of the block's registers, and four fifths of them are the partitions'. In release-flat SCAN_SHIFT hold at
``odu_ready`` read -17.2 ps at SS, 59.7 ps below the top's own run.

Split of the difference
-----------------------

We reproduced both runs on the release databases: the top with the partition's views in OpenROAD, read as sign-off
reads it, and flat in OpenSTA. The capture clock and the data path of ``odu_ready`` into ``u_odu_out/skid_valid``
are the same in both (470.5 ps and 108.5 ps at SS), so the whole difference is the reference.

.. list-table:: SCAN_SHIFT hold at ``u_odu_out/skid_valid`` (ps)
   :header-rows: 1

   * - term
     - SS
     - FF
   * - mean at the top's registers less the mean at all registers (partitions 28 ps earlier)
     - 27.3
     - 16.4
   * - top's reference register above its mean, picked before the SPEF was read
     - 16.5
     - 10.3
   * - flat reference register below its mean, picked before the SPEF was read
     - 19.4
     - 10.6
   * - early against mid arrival of the two registers
     - -3.5
     - -1.1
   * - total, the gap between flat and the top's run in the flat script
     - 59.7
     - 36.3

The two terms of picking the register before the SPEF belong to ``scripts/flat_timing.tcl``, which read the
constraints ahead of the parasitics. It now reads the SPEF and opens the clock gates first, as sign-off does.

Reference and fix
-----------------

- The reference is the mean arrival at all of the block's registers on each clock, since the chip's tree is
  balanced to it. ``constraints/frm_top/reference.sdc`` computes it at the top from each partition's clock pin
  arrival plus the mean latency in the partition's latency file. Flat, it is the helper's own mean.
- Sign-off judges the port delays against its own mean at the top's registers. The constraints therefore count
  from the helper's register and widen each budget by the difference, so that it holds against both means. A first
  version counted from the register nearest the block's mean and failed sign-off's check of the delays
  (top-signoff-13: line inputs 573.0 ps against at least 577.8 ps).
- The cause of the difference in shift was the partitions' scan clock: one net from the trunk's centre buffer to
  all four pins, 22 ps apart, and the partitions 28 ps before the top's registers at SS once routed. The tree step
  levels them at FF from placement estimates. A new stage on the routed top (``flow/frm_top/shift_levels.tcl``)
  puts delay buffers beside each partition's scan clock pin while that brings the partition's registers closer to
  the top's mean at both corners.
- The lane clock showed the same on the routed top: the top's lane flops 12 to 15 ps after the partitions' at SS,
  with no balance buffer to remove. The top's routed ECO now takes out level buffers ahead of the flops' tree while
  that brings the two means together, and repairs the write pins' hold after it.

Results
-------

On lane-route-5 and top-route-21 (runs top-signoff-15 and own-top-1) both means agree within 0.5 ps on CK_LF at
SS and 7.6 ps on CK_SCAN, and flat timing passes: shift hold +10.0 ps at SS and FF, and every port path passes
against each mean alone. The CK_RING means remain 35.7 ps apart at SS, covered by the window. The partitions'
scan clocks, one buffer at a time, stay between -14 and +16 ps of the top's mean one by one.

The flow's own timing sessions (``flow/timing.tcl`` and the ECO stages) read the constraints before the
parasitics, so the reference register is chosen on unannotated arrivals. On top-route-21 the flow's report reads
-54.8 ps of setup on the line inputs (``runs/frm_top_route_timing.txt``), where sign-off reads +7.8 ps and the same
session with the SPEF read first reads +7.95 ps. The ECO stages repaired against that reading, 850 cells to SLVT
in one round. Reading the SPEF ahead of the constraints in those sessions is the next change to the flow.
