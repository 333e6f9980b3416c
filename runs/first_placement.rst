First placement of both levels
==============================

Both levels were placed from the first synthesis with scan flops swapped in (SDFH), 5% derates, 3%
setup uncertainty and ideal clocks (runs lane-place-1 and top-place-1, commit b3e82fa). The pictures are
``frm_lane_place.png`` and ``frm_top_place.png``, and the worst paths of every mode are in
``frm_lane_place_timing.txt`` and ``frm_top_place_timing.txt``.

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - frm_lane FUNC800
     - +96.5
     - 0
     - +4.1
   * - frm_lane FUNC600
     - +200.9
     - 0
     - +4.1
   * - frm_lane SCAN_SHIFT
     - +325.1
     - 0
     - +4.1
   * - frm_top FUNC800 and FUNC600
     - +37.6
     - 0
     - -85.7
   * - frm_top SCAN_SHIFT
     - +324.7
     - 0
     - -275.5

The lane's worst path is the ``map_apply`` port into the committed maps, which starts at its 50% input
budget::

    Startpoint: map_apply (input port clocked by CK_LF)
    Endpoint: committed_map_a[0]$_SDFFE_PN1P_
    committed_map_a[0]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L)  828.03  731.55   96.47 (MET)

Its worst register-to-register path is in the expander's prefix count (``cand_first`` to
``cand_prefix[7]``, 13 stages, fan-out 42 and 58 on the select), with 140.8 ps to spare. At the top the
worst setup path is ``odu_ready`` into the select of about 1,030 port register flops, +37.6 ps. The top's hold misses are
the macro write inputs, which the plan gives hold cells in the channel at the clock-tree stage, and the
shift paths, which are repaired after the tree.

The floorplan check passed every item on both levels but the scan chains, which are not stitched yet
(``frm_lane_place_floorplan.txt``, ``frm_top_place_floorplan.txt``). The lane core is 135.0 x 54.0 um
at 53.2% utilization. The top is 198.18 x 241.92 um, larger than the first estimate because the lane is,
with a 12.00 um channel and the macro columns in R0 and MY.

Not run at this stage: the clock tree, routing, extraction, hold repair, and the FF corner with
propagated clocks.
