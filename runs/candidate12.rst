Release 1.2 candidate runs
==========================

Two full builds tried the release 1.2 flow before a release run. Each cloned the commit into a new
folder and built both levels with the flow at its pinned 8 threads (``make flow-top FLOW_THREADS=8``),
starting from the release 1.1 synthesis netlists, which the content stamps accepted unchanged. Neither
is a release: the synthesis was copied in, and sign-off ran without ``--release``.

First candidate (cand12-1, commit 5ece028)
------------------------------------------

The first build carried every change of this release but one. The lane came out clean, and the top
missed FUNC800 setup at SS on three scan inputs of ``u_lane0`` only::

    u_lane0/scan_in[1] (frm_lane)        1065.83 1098.12  -32.30 (VIOLATED)
    u_lane0/scan_in[2] (frm_lane)        1085.54 1089.63   -4.08 (VIOLATED)
    u_lane0/scan_in[0] (frm_lane)        1083.75 1084.34   -0.59 (VIOLATED)

In release 1.1 the first of these read +28.5 ps at sign-off. The lane's recovery stage had taken the
five hold cells on the lane's ``scan_in[1]`` from SLVT to RVT, since the lane's own constraints give that
input 165 ps of setup. The top's path to the same pin has a 172 ps wire in it, and the view's setup arc
moved from -126.3 ps to about -85 ps. Every other path of the top passed: FUNC600 setup +10.0 ps at SS,
hold +9.3 ps (FUNC800 and FUNC600) and +16.8 ps (shift) at FF, in the flow's final report.

Commit 6f717bc keeps a partition's port-path cells out of the recovery, since the top budgets those
paths with its own wire in them.

Second candidate (cand12-2, commit 6f717bc)
-------------------------------------------

The second build differs from the first only in the recovery stage, which kept 3,487 cells of the lane's
port paths at their threshold. Both levels passed ``signoff run`` with the lock compared, the lane with 28
checks (cand12-2-lane-signoff, run with ``--record``, so its record check was not applicable) and the top
with 30 (cand12-2-top-signoff). The committed hand-off text views in ``handoff/`` and the figures in
``signoff.csv`` are those of this build, and its ``rebuilt`` checks passed against them, so a release run
of the same flow must reproduce them.

Stage log lines of the new steps::

    [FLOW] line capture leaves at slow: line flops mean 281.8 ps, other flops mean 314.8 ps, 33.1 ps earlier
    [FLOW] ck_scan trunk: partition pins at y 29.8 91.1 152.1 213.4, centre buffer at y 121.6, arms at y 60.4 and 182.7, BUFx4_ASAP7_75t_L beside each pin, branches to u_ring_clk_sel, u_lane_clk_mux, u_core_clk_sel
    [FLOW] u_lane0 scan clock: 1 delay cells, registers +2.0 and +4.7 ps from the top's mean at SS and FF
    [FLOW] recovery: 3487 cells on the partition's port paths keep their threshold
    [FLOW] recovery: after 20479 placed cells, 513 SLVT (2.5%)

.. image:: cand12_frm_top_route.png
   :width: 480
   :alt: frm_top of cand12-2 after routing

The pictures of both final layouts are ``cand12_frm_top_route.png`` and ``cand12_frm_lane_route.png``
(``flow/image.tcl``, reduced to 1,600 pixels wide).

Timing
------

Worst slack in ps from sign-off, release 1.1 (release11-lane-signoff, release11-top-signoff) against
cand12-2:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - hold at FF
     - hold at SS
   * - frm_lane
     - FUNC800
     - +12.4 / +11.0
     - +10.0 / +10.0
     - +26.0 / +22.7
   * - frm_lane
     - FUNC600
     - +81.8 / +105.4
     - +10.0 / +10.0
     - +26.0 / +21.3
   * - frm_lane
     - SCAN_SHIFT
     - +322.4 / +322.4
     - +10.0 / +10.0
     - +7.7 / +11.1
   * - frm_top
     - FUNC800
     - +7.8 / +5.9
     - +5.5 / +7.7
     - +21.3 / +29.6
   * - frm_top
     - FUNC600
     - +17.3 / +10.3
     - +4.9 / +7.5
     - +14.8 / +29.7
   * - frm_top
     - SCAN_SHIFT
     - +320.6 / +319.4
     - +13.9 / +15.0
     - +32.8 / +30.2

The top's FF hold comes back towards release 1.0 (+11.2 / +17.1 / +10.5 ps) with the partitions' scan
and ring pins driven alike, and its FUNC800 setup, set by the line inputs into ``u_lane3``, is 1.9 ps
below release 1.1. The lane's FUNC800 setup is 1.4 ps below release 1.1: the recovery stage keeps
10 ps at SS, and the lane's worst path after it (11.0 ps) is one that the recovery moved.

The flow's final report against sign-off, written by ``scripts/flow_signoff_table.py``, agrees within
1 ps in every row: 12 of 12 rows of the lane and 12 of 12 of the top.

Power and thresholds
--------------------

``scripts/power_report.tcl`` on the extracted final layouts, with default activity on the main mode's
clocks, and sign-off's power figure (a workload on the netlist, TT). Release 1.1 figures are from the
working build of lane-route-5 and top-route-21, whose netlists equal the release's (run power-r11).

.. list-table::
   :header-rows: 1

   * - figure
     - frm_lane 1.1
     - frm_lane cand12-2
     - frm_top 1.1
     - frm_top cand12-2
   * - placed cells
     - 28,738
     - 28,286
     - 19,775
     - 20,479
   * - SLVT cells (share)
     - 3,583 (12.5%)
     - 971 (3.4%)
     - 2,739 (13.9%)
     - 530 (2.6%)
   * - standard-cell leakage at TT / SS (uW)
     - 51.6 / 380.6
     - 24.0 / 215.4
     - 47.3 / 337.8
     - 17.6 / 166.3
   * - register file leakage (uW)
     - none
     - none
     - 2,062.4
     - 2,062.4
   * - total power at TT / SS, default activity (mW)
     - 16.938 / 14.142
     - 16.422 / 13.278
     - 46.767 / 45.308
     - 46.521 / 44.625
   * - sign-off power, leakage (mW)
     - 17.60, 0.059
     - 16.86, 0.025
     - 222.64, 2.114
     - 219.39, 2.082

The top's standard-cell leakage halves at SS, although the top has 704 more cells: the pin drivers and
delay cells of the scan and ring trunks, and the hold cells that the line inputs now take at the top. Its
total power moves little, since the register files' 2.06 mW of leakage and their switching dominate.

Own checks
----------

``scripts/own_final.sh`` ran flat timing, the view comparison and the clock metrics on this build, with
the other checks of its list left out for time.

- Flat timing passes (965 s): every path of both levels flat, and every port path against each of the
  two means. Flat hold at FF is +6.6 ps (FUNC800), +3.2 ps (FUNC600) and +10.0 ps (shift), and shift
  hold at SS +13.7 ps.
- The view comparison fails. The partitions' outputs read 14.5 to 15.9 ps worse with the views than flat
  in setup and 6.4 to 7.7 ps better in hold, in every mode and group (``scan_out``, ring out, buffer
  writes), and the inputs of the ring read 14.9 ps worse in setup. On the release 1.1 layouts the same
  view writer was within 1.6 ps in these groups (view-tables-1), so the offset belongs to this build's
  lane or top; its cause was not found in this stop. The ``rate_sel`` and reset gaps read +27.4 ps
  (FUNC800) and +239.0 ps (shift) against their stated +29.0 and +257.1 ps.
- The clock metrics still fail on the mux output pulse only: 443.1 ps at SS (top mux, low phase)
  against 444 ps, where release 1.1 read 442.0 ps. The lane clock's insertion is 529.5 ps and its skew
  66.8 ps, both within their limits (600 and 100 ps); the skew grew from 32.2 ps with the line capture
  leaves.

Not run on this build: the rate-switch test on the netlists, the Liberty check of the views, the scan
shift simulation and a release run from a clean checkout with ``--release``.
