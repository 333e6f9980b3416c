Partition clock pins driven alike
=================================

The top clocks each partition through four pins (``ck_lf``, ``ck_ls``, ``ck_ring``, ``ck_scan``), fed from
trunks in the channel east of the partitions. The line clocks have inverter trunks whose arms end between
two partitions' pins. In release 1.1 the ring and scan trunks ended in one net from the centre buffer to all
four pins, 30 um to ``u_lane1`` and ``u_lane2`` and 92 um to ``u_lane0`` and ``u_lane3``, and the routed
stage put a level buffer beside some of the scan pins only. This record covers the trial that drives every
ring and scan pin alike (clock-drive-1) and two variants taken to CTS only (clock-drive-2 and
clock-drive-3). None is a release.

Cause
-----

One net to four pins at two distances gives two edges and two arrivals, and a level buffer beside a pin
gives a third. On the extracted release 1.1 top (top-route-21) the scan pins see 14 to 65 ps at SS and the
ring pins 57 to 97 ps. The level step at the scan pins is one ``BUFx4``, about 10 ps at FF, and the
partitions' scan clocks end 34 ps apart at SS. The line clocks are already alike. Each of their pins is one
of two on a 60 um arm, and the four pins lie within 4.4 ps at SS.

Change
------

- ``build_trunk`` (``flow/clocks.tcl``) builds an H below the centre buffer: one ``BUFx12`` between each
  pair of pins and a ``BUFx4`` driver beside every pin (``partition_pin_driver``). Every partition gets the
  same four stages and the same wire from the port, and every pin the same cell over a few microns.
- ``level_with_delay_cells`` (``flow/clocks.tcl``) puts delay cells ahead of a clock pin, one round at a
  time, each the one of twelve candidates (``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx6f`` in SLVT, LVT and
  RVT) that leaves the smallest error. Ahead of the scan centre buffer, the five measured alone add 4.4 ps
  (``BUFx6f``, LVT) to 13.0 ps (``BUFx2``, RVT) at FF, so the step is a few ps or less.
- The tree's shift levels (``flow/frm_top/clock.tcl``) use it on each scan branch against the latest
  branch at FF, with the worse of the FF and SS errors as the measure.
- The routed stage (``flow/frm_top/shift_levels.tcl``) puts the delay cells ahead of each partition's pin
  driver, never at the pin, so the four pins keep the same edge. It judges each partition against the
  top's mean at both corners on the extracted layout, as before.
- The line clocks' inverter trunks are unchanged, so the mux output pulse design is untouched.

The first forms of the search called ``estimate_parasitics`` between trials, and the CTS stage stopped with
``[ERROR EST-0104] inconsistent parasitics state``, because after an estimate the resizer refuses an
insertion once a cell has been taken out by hand. The search now leaves the new nets' estimates to the
resizer, and the stage estimates the whole design once it is done. That estimate moved the partitions' mean
at FF from the search's 303.8 ps to 300.8 ps.

Trials
------

The trials ran in a scratch build from the release 1.1 placed top and the release 1.1 lane views,
with ``FLOW_THREADS=4``, stage by stage with the stage scripts (``make`` would have rebuilt from synthesis,
since ``flow/frm_top/setup.tcl`` is an input of every stamp). The routed sessions of the flow still read
the SDC before the SPEF, as in release 1.1, so that the comparison shows the clock change alone. Every
figure below comes from a measuring session per mode and corner that reads the SPEF before the SDC. On
release 1.1 those sessions give exactly the sign-off slacks (+7.8, +5.5 and +4.9 ps).

- clock-drive-1: the change as committed, from CTS to ``6_final``. Stage times: CTS 294 s and its shift hold
  34 s, route 917 s, first ECO 516 s, shift levels 492 s, shift hold 449 s, FUNC600 hold 292 s, setup ECO
  52 s, final 13 s.
- clock-drive-2: CTS only, with the shift levels judged mainly at FF (the FF error plus a quarter of the SS
  error). The top's trees ended 22 to 40 ps after the partitions at SS, and the shift hold repair put 801
  hold cells on the line inputs, against 61 in clock-drive-1 and none in release 1.1. It was not taken
  further.
- clock-drive-3: CTS only, a probe outside the committed scripts. The partitions' branch first took RVT
  cells (three, 50 ps at FF) so that the top's branches would need more delay at SS than at FF, and the
  branches were then levelled as in clock-drive-1. The gap stayed (partitions 6.4 ps after the core tree at
  FF and 11.5 ps before it at SS), and the shift hold repair put 961 hold cells on the line inputs. We take
  this to be the 5% OCV, which grows with the unshared branches below the root (not checked path by path).

At CTS (placement estimates) the four ring pins read 14.9 to 15.3 ps at SS and the four scan pins 13.0 to
14.0 ps, and the partitions' registers lie within 0.5 ps of each other on both clocks. The shift levels
put 10 delay cells on the scan trunk::

    [FLOW] shift mode: 10 delay cells on the scan trunk, targets 303.8 ps at FF and 492.8 ps at SS (partitions)

On the routed layout the shift levels stage added one delay cell ahead of each scan pin driver::

    [FLOW] u_lane0 scan clock: 1 delay cells, registers -4.3 and +3.6 ps from the top's mean at SS and FF
    [FLOW] u_lane3 scan clock: 1 delay cells, registers -1.8 and +6.7 ps from the top's mean at SS and FF

Edges at the partitions' pins
-----------------------------

Rise and fall transition in ps on the final layouts, ``ck_scan`` in SCAN_SHIFT, ``ck_ring`` and ``ck_lf`` in
FUNC800, ``ck_ls`` in FUNC600.

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.1, SS
     - release 1.1, FF
     - clock-drive-1, SS
     - clock-drive-1, FF
   * - ``u_lane0/ck_scan``
     - 65.2, 62.1
     - 52.8, 52.5
     - 12.2, 13.4
     - 6.5, 6.7
   * - ``u_lane1/ck_scan``
     - 14.2, 15.0
     - 7.8, 8.2
     - 12.8, 13.8
     - 6.8, 6.9
   * - ``u_lane2/ck_scan``
     - 13.8, 14.6
     - 7.6, 7.9
     - 12.4, 13.5
     - 6.6, 6.8
   * - ``u_lane3/ck_scan``
     - 55.1, 51.7
     - 40.9, 40.6
     - 12.3, 13.5
     - 6.5, 6.7
   * - ``u_lane0/ck_ring``
     - 96.5, 93.8
     - 87.6, 87.2
     - 14.5, 15.0
     - 7.8, 7.8
   * - ``u_lane1/ck_ring``
     - 63.6, 60.2
     - 51.0, 50.6
     - 14.6, 15.1
     - 7.9, 7.8
   * - ``u_lane2/ck_ring``
     - 57.3, 53.7
     - 43.8, 43.3
     - 14.8, 15.2
     - 8.0, 7.9
   * - ``u_lane3/ck_ring``
     - 77.0, 74.0
     - 66.6, 66.1
     - 14.9, 15.3
     - 8.0, 8.0
   * - ``ck_lf``, four pins
     - 44.3 to 48.6, 39.1 to 43.1
     - 27.4 to 32.1, 25.9 to 30.7
     - 39.0 to 41.3, 34.3 to 36.8
     - 24.3 to 27.7, 23.2 to 26.7
   * - ``ck_ls``, four pins
     - 48.8 to 54.0, 43.0 to 47.7
     - 30.6 to 35.3, 29.1 to 33.8
     - 44.4 to 52.3, 39.4 to 46.3
     - 27.2 to 34.4, 25.8 to 32.9

Partitions' registers against the means
---------------------------------------

Each partition's register mean is its pin arrival plus the mean latency in the lane's latency file. The
table gives it less the block's mean (all registers, the partitions' included) and, in parentheses, less
the top's own mean, in ps.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.1, ``u_lane0`` to ``u_lane3``
     - clock-drive-1, ``u_lane0`` to ``u_lane3``
   * - CK_SCAN, SS
     - -14.2, +15.5, +13.1, -18.9 (-21.7, +7.9, +5.6, -26.5)
     - -2.9, -1.5, +1.0, +1.6 (-6.1, -4.7, -2.2, -1.6)
   * - CK_SCAN, FF
     - -6.0, +8.3, +6.1, -10.7 (-9.7, +4.6, +2.3, -14.5)
     - -1.7, -0.5, +2.4, +3.0 (+3.8, +5.0, +7.9, +8.5)
   * - CK_RING, SS
     - +4.2, -9.3, -12.0, -3.7 (-31.5, -45.0, -47.7, -39.4)
     - -4.9, -2.8, +1.6, +0.4 (-14.5, -12.5, -8.0, -9.2)
   * - CK_RING, FF
     - +5.3, -7.9, -10.5, -2.2 (-20.8, -34.0, -36.6, -28.3)
     - -3.8, -1.9, +1.1, -0.0 (-11.8, -9.8, -6.8, -8.0)
   * - CK_LF, SS
     - -0.2, -2.3, +0.4, +2.0 (-0.6, -2.7, +0.0, +1.6)
     - +1.4, +1.0, -2.7, -0.5 (-9.9, -10.3, -14.1, -11.8)
   * - CK_LF, FF
     - +0.1, -1.8, +0.0, +1.4 (-2.5, -4.4, -2.6, -1.2)
     - +2.1, +1.7, -3.2, -1.3 (-8.8, -9.2, -14.1, -12.1)

Once routed, the pins are alike in edge but not quite in arrival: at SS the four scan pins lie within
4.5 ps and the four ring pins within 6.5 ps, the north arm (``u_lane2`` and ``u_lane3``) being the later.
Its extracted capacitance is higher (``ck_ring_trunk_north`` 10.6 fF against 8.1 fF for the south arm).
The routed stage gave each scan pin one delay cell, and the ring pins have no routed level.

Timing of the top
-----------------

Worst slack in ps from the measuring sessions and from the sign-off run on clock-drive-1 (``signoff run
signoff/frm_top.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) and on
release 1.1 (release11-top-signoff). The two agree but in shift setup, where sign-off's worst path is
another one (``rate_sel`` into the lane clock mux's enable flop).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - clock-drive-1
   * - setup at SS, FUNC800 / FUNC600 / SCAN_SHIFT, measuring sessions
     - +7.8 / +17.3 / +320.6
     - -14.3 / +21.1 / +322.0
   * - setup at SS, FUNC800 / FUNC600 / SCAN_SHIFT, sign-off
     - +7.8 / +17.3 / +643.3
     - -14.3 / +21.1 / +650.2
   * - hold at FF, FUNC800 / FUNC600 / SCAN_SHIFT, both
     - +5.5 / +4.9 / +13.9
     - +10.1 / +7.0 / +10.4
   * - hold at SS, SCAN_SHIFT, both
     - +32.8
     - +35.1

The sign-off run on clock-drive-1 passes the clocks, electrical, parasitics, corners, sdc, constrained and
exceptions checks, and fails slack on FUNC800 setup alone.

The FF hold margins in function come back towards release 1.0's (+11.2 / +17.1 / +10.5), and shift hold
at FF falls by 3.5 ps. FUNC800 setup fails at SS::

    fail setup/FUNC800/SS: -0.014258 ns (at least 0), line_data[559] to u_lane2/line_data[47]; 145 of 7684 endpoints miss, by 0.5557 ns in all

Why FUNC800 setup fails
-----------------------

The failing paths are line inputs into ``u_lane2`` and ``u_lane3``, and two terms take the margin:

- Hold cells from the tree stage. The tree's shift hold repair put 61 hold cells on line inputs, where
  release 1.1 has 2 on the final layout. The worst path passes one (``hold10772``, 17.8 ps at SS). The
  flow's shift sessions time both corners at once, and the port window then takes the earlier of the block's
  and the top's means over both. The partitions' scan clock (trunk and partition) grows less from FF to SS
  than the top's trees, so a level at both corners leaves the partitions 5 ps after the top at FF and 14 ps
  before it at SS (estimates), and the SS gap widens the FF hold window of every line input. Sign-off times
  each corner alone and reads shift hold at FF +10.4 ps.
- The line clock pins arrive earlier. With the same inverter trunk cells, placement and wire lengths, the
  four ``ck_lf`` pins arrive at 132.7 to 136.8 ps at SS against 146.4 to 150.8 ps in release 1.1. The
  arms' extracted capacitance fell by up to 20% (``ck_lf_trunk_south`` 6.9 fF against 8.6 fF). We take
  this to be coupling to the long scan and ring nets, which ran beside the arms in release 1.1 and are now
  short segments. It was not checked net by net. The lane tree was built to the CTS estimate, and the
  top's lane flops now sit 11.3 ps after the block's mean at SS. The ECO's lane level can only make its
  three level buffers SLVT::

    [FLOW] ECO: 3 lane level buffers to SLVT, top flops 10.6 and 10.5 ps from the block's mean at SS and FF

We see three next steps:

- The tree's shift hold repair must time one corner a session, as sign-off does. Otherwise levelling the
  partitions at both corners costs the line inputs hold cells that sign-off does not need.
- Narrowing the SS gap with delay cells of other thresholds did not work in clock-drive-3, and longer
  branches seem to cost hold through the OCV. The trunk's two new stages add latency below the root as well,
  so a shorter H (the centre buffer driving the four pin drivers over equal wires, without the arm buffers)
  is worth a trial.
- The ECO can only make the top's lane tree faster (three level buffers to SLVT). A line clock that comes
  out early once routed needs a level of its own on the extracted layout, which belongs to the line input
  window.

What ran and what did not
-------------------------

- Ran: the three trials above, the measuring sessions at CTS and on the final layouts of release 1.1 and
  clock-drive-1, and the sign-off timing checks on clock-drive-1 (8 minutes with four jobs).
- Not run: TT, the routed stages of clock-drive-2 and clock-drive-3, GDS, DRC, the view comparison, flat
  timing and the pulse measurement. The line clocks' trunks are unchanged, so the mux output pulse was not
  measured again.
- The lane's views are those of release 1.1, written at a scan clock edge of 94 ps at SS and a ring clock
  edge of 99 ps, where the pins now see 12 to 15 ps. The register means above rest on their latency file,
  which reads the scan latency about 12 ps high at SS at these edges (view-edges-1).