First full pass to GDS and sign-off
===================================

Both levels were taken from the trial netlist through scan stitching, clock trees, routing, fill and
GDS, and `signoff` was run on each, partition first. The lane passed (run lane-signoff-1). The top
needed three routing runs, and its first sign-off run failed on four groups, which the third routing
run addresses (runs top-route-1 to top-route-3, top-signoff-1).

Lane
----

The lane routed with no router marker and passed every check of `signoff run` (SIGNOFF PASS, 26
checks, run lane-signoff-1 on commit 771ab9e, about 25 minutes at 4 jobs).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - FUNC800
     - FUNC600
     - SCAN_SHIFT
   * - setup WNS at SS (ps)
     - +12.8
     - +82.5
     - +322.9
   * - hold WNS at FF (ps)
     - +3.9
     - +3.9
     - +3.9

Two faults of the flow were found on the way. A ``-combinational`` generated clock on each ring clock
gate output, tried so that the flow would time the shift paths behind the gates, came out ideal (no
source latency), and the shift-mode hold repair then put 14 hold buffers on each ``map_apply`` path into
the committed maps (setup -149.8 ps). The flow check now counts the 108 endpoints behind the gates apart,
and sign-off times them. The same run showed that the lane's GDS is only rebuilt with the top's, so the
first lane sign-off run read a stale GDS and failed lvs and drc. A rerun on the fresh GDS passed both.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - top-route-1
     - setup repair at global route, 30 ps margin
     - -43.3
     - +7.6
   * - top-route-2
     - repeaters on nets over 60 um before the tree
     - -9.3
     - +7.7
   * - top-route-2 with ECO
     - four cells on failing paths to SLVT, 3,307 SLVT cells with 150 ps of slack back to RVT
     - +6.4
     - +7.7

The figures are the flow's own, extracted. The worst path each time is ``odu_ready`` into the select of
the 1,024 port registers::

    place2774/Y (BUFx24_ASAP7_75t_SL)     fanout 71   64.1 ps
    _13069_/Y (NOR2x1_ASAP7_75t_R)                   216.4 ps   (the select's wire to the far loads)
    slack (VIOLATED)                                 -43.3 ps

Setup repair after detailed routing, with new cells and incremental routing, stopped in the detailed
router each time (checkConnectivity break on ``scan_in[16]``, ``scan_in[19]`` and ``line_data[124]``,
then a crash), even when no net was changed. The ECO therefore swaps thresholds only, which keeps
footprints and needs no routing. The resizer's own threshold swap crashed in the global router's
callback, so the swap is scripted.

The first top sign-off run (top-signoff-1, on top-route-2 with the ECO) failed four groups.

- routing: Min_Area markers on M2 to M6 (7,119 on M2) and Corner_Spacing markers on M2 to M5. The
  router had ended with none. The ECO session had extracted parasitics, which drops the router's
  patches, and then saved the database. Extraction now runs in a session of its own.
- lvs: one M2 wire missing from the GDS, likely the same cause.
- electrical: 64 pins over the 0.32 ns slew limit, up to 0.70 ns, on the ``test_mode`` net (left
  unbuffered because it is held by case analysis in every flow stage) and on the ``odu_ready`` selects.
  test_mode is now freed for a repair before the tree, which also takes a 40% slew margin.
- slack: shift-mode hold misses of -1.1 ps at SS and -8.3 ps at FF at the ring input and the target
  synchronizer. The top's hold margin went from 10 to 20 ps.

Third top run
-------------

The third routing run (top-route-3) took every fix above and routed with no router marker. Its sign-off
run (top-signoff-2) passed 27 checks, routing, drc, lvs, electrical and levels among them, and failed two.

- ir: 3.70% on VDD and 3.71% on VSS against the top's 2% share, worst at the register files. The grid
  over the macro columns needs more straps or vias, which is the next work.
- slack: shift-mode hold at FF, -6.9 ps on 8 endpoints from the ring_in_data ports into the top ring
  node. The higher hold margin took the worst from -8.3 ps but not past zero.

Flat timing of the top with its four partitions (run flat-1) passed in every mode and corner, with
FUNC800 setup at +3.8 ps flat against +39.8 ps with the lane views and FUNC800 hold at FF at +3.9 ps
against +15.2 ps. The clock metrics (run clock-1) pass insertion, skew over all five trees and skew
inside a partition, and fail the FUNC800 pulse width at every mux output (432.8 ps at least, against
444 ps, which is half the period).

Not run here
------------

- The rate-switch test on the netlist with delays is not written yet.
- Coverage is not yet part of CI.
