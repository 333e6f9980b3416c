Release run 1.5
===============

Release 1.5 hands off the layouts of release 1.4, rebuilt by make from a clean checkout. ``flow/`` is the flow
of release 1.2, file for file, and builds both levels up to the setup ECO. The port ECO, the view patch and the
fill run on those databases as an ECO (``eco/eco.mk``), and each level is signed off with the ECO's own
configuration.

Build
-----

A clone of 5179b18 (release 1.2) was made beside the lock with an empty build folder, and::

    make -k -j2 flow-lane flow-top FLOW_THREADS=8

built the partition up to its setup ECO and the top's synthesis (release15-build). That make was stopped as
the partition's fill began, and the clone was moved to 23b05e5, whose ``flow/``, ``constraints/``,
``designs/``, ``design.json`` and ``rtl/`` equal those of 5179b18 (``git diff`` prints nothing), so the
content stamps of the stages that had run held. In the same folder::

    make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=4 FLOW_THREADS=8

then finished the partition's frozen fill and views, ran the partition's ECO (release15-lane-eco) and started
its sign-off, and ran the top's frozen stages from the floorplan.

The top's detailed placement in that make did not repeat release 1.2's (release15-top-place-div). Its log
equals release 1.2's line for line but one, after the mirroring pass::

    release 1.2:   [INFO DPL-0022] HPWL after           127735.2 u
    this run:      [INFO DPL-0022] HPWL after           127735.6 u

Global placement had given release 1.2's database byte for byte, and so had the partition's stages. The make
was stopped during the top's routing, with the partition's sign-off unfinished. The stage was run twice more
in a scratch folder on the same global placement, and both runs gave release 1.2's database. The diverged
placement and clock tree were set aside (``build/diverged/``). A first ``make build/frm_top/5_2_eco_setup.odb``
went straight to routing and stopped there on the missing clock tree database, because make does not remake a
removed intermediate file under ``.SECONDARY`` when the stage after it has a stamp. Then::

    make -k FLOW_THREADS=8 build/frm_top/3_place.odb build/frm_top/4_cts.odb build/frm_top/5_2_eco_setup.odb

ran the top's stages again from detailed placement. Each of their databases equals release 1.2's. The
release run was then the same ``make -k -j3 signoff`` again, at 23b05e5, which ran the top's ECO
(release15-top-eco), the sign-off of each level, the own checks and the IR split. Its partition's ECO stages
were up to date. The commits after 23b05e5 change only documents, run records, the open items' text and the
generated Liberty check record, which no stage, sign-off check or own check reads.

.. list-table:: Stage times of the release build (s)
   :header-rows: 1

   * - level
     - synthesis
     - global placement
     - detailed placement
     - tree and shift hold
     - route
     - repair ECO and hold
     - recovery
     - setup ECO
     - port ECO
     - fill
   * - frm_lane
     - 59
     - 217
     - 37
     - 155
     - 903
     - 1,294
     - 750
     - 74
     - 66
     - 16
   * - frm_top
     - 22
     - 350
     - 33
     - 341
     - 612
     - 1,452
     - 526
     - 352
     - 400
     - 22

Every frozen stage database of both levels (``2_floorplan`` to ``5_2_eco_setup``) equals that of the release
1.2 build byte for byte, and so do both synthesized netlists, the partition's final database before the ECO
and the partition views that the top's stages read (slow view 0bdad20040eb).

ECO
---

Before the release run, the ECO ran once on the setup ECO databases kept in the release 1.4 build folder
(``make eco-top`` with those databases given to make as old, release15-eco-trial). Its final databases of both
levels, the partition's views, the netlists and every hand-off file but the GDS and SPEF equal release 1.4's
byte for byte. The GDS files differ only in their date records (BGNLIB and BGNSTR), and the SPEF files only in
their date line. The release run's ECO (release15-lane-eco, release15-top-eco) gave the same files again, but
for the order of arcs in two of the top's Liberty views. ``write_timing_model`` listed the timing groups of
1,053 pins of the SS view and of one pin of the FF view in another order than in release 1.4. Compared group
by group, every pin holds the same 6,435 groups with the same tables at SS, TT and FF, and the text outside
the groups is the same. The port ECO's lines on the top::

    [FLOW] ECO: output2123 drives scan_out[5] over 45.67 um with 6.417 ps of port wire; to (174.400, 240.570)
    [FLOW] ECO: output2125 drives scan_out[7] over 40.44 um with 5.846 ps of port wire; to (174.400, 240.570)
    [FLOW] ECO: output2126 drives scan_out[8] over 31.05 um with 3.138 ps of port wire; to (174.400, 240.570)
    [FLOW] ECO: 3 output drivers moved to their pins

The partition's slowest port wire is 0.45 ps (``wr_data[226]``), and nothing moved there.

Sign-off
--------

Both levels pass with ``--release``, the lock, the record of release 1.2 and the frozen layout compared::

    SIGNOFF PASS frm_lane: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS frm_top: 32 passed; not applicable: antenna, faults

The checks are release 1.4's and ``frozen``, which release 1.4 had no table for. Against the start database
(``5_2_eco_setup.odb`` of the frozen flow), the partition keeps its ports, netlist, clock tree, logic, placement,
pins, pin order, outline and the wires and vias of M1 to M6, with no change. The top keeps the same and its
wires on M1 to M7, but for the three drivers that the port ECO moved and their six nets, which its table
lists::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=3 nets_rerouted=6

Every other figure of both reports equals release 1.4's (release14-lane-signoff, release14-top-signoff), 113
of the partition's and 120 of the top's, the RTL simulation's run time aside.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (FUNC800, FUNC600, SCAN_SHIFT)
     - hold at FF (FUNC800, FUNC600, SCAN_SHIFT)
     - IR drop
     - power
   * - frm_lane
     - +10.4, +112.9, +319.3 ps
     - +9.7, +9.2, +10.1 ps (+10.2 ps in shift at SS)
     - 0.40 %
     - 16.86 mW
   * - frm_top
     - +9.2, +10.0, +323.0 ps
     - +7.4, +6.9, +5.6 ps (+11.6 ps in shift at SS)
     - 1.33 %
     - 218.91 mW

The IR split gives 1.73 % together against 3 % (release15-ir). The flow's routed reports on the ECO's
layouts agree with sign-off in all 24 rows within 1 ps (``scripts/flow_signoff_table.py``). The record check
compared 16 figures at each level, among them the top's wire length (158,812 against 158,806 um) and hold
slack (+5.609 against +5.608 ps).

Own checks
----------

The runner (``scripts/own_final.sh --build build/eco/build``, release15-own) ended::

    OWN OPEN: 9 passed, 2 failed, each listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
   * - SLVT share
     - release15-vt
     - pass, 4.1 % of 28,310 cells and 0.6 % of 19,570
   * - scan shift
     - release15-scan
     - pass, 4 of 4 partition chains, 20 of 20 in the top, self-test 6 of 6
   * - flat timing
     - release15-flat
     - pass, setup +9.3 ps at SS, hold +6.1 ps at FF, no slew or capacitance over its limit
   * - views against flat
     - release15-views
     - pass, every port group and the insertion within 1.4 ps, the ``rate_sel`` and reset gaps as their terms
   * - clock metrics
     - release15-clock
     - fail on the FUNC800 pulse, 442.3 ps at SS and 443.7 ps at FF against 444 ps; insertion 538.6 ps and
       skew 93.3 ps pass
   * - Liberty check
     - release15-libcheck
     - pass at SS, TT and FF, 304,288 arcs a corner on the partition and 129,274 on the top; the top's largest
       clock-to-output difference 1.76 ps (``odu_data[53]``); 1,831 s
   * - partition utilization
     - release15-util
     - pass, 52.69 %
   * - rate switch on the netlists
     - release15-rate-gl
     - lock after all 16 switches and at each bring-up at SS and FF; fail on the steady pulse at SS,
       442.411 ps, and 444.250 ps at FF; 7,074 s

Each figure equals release 1.4's (``runs/release14.rst``), and the two failures are the rows of
``signoff/pending``. The clock metrics table and the flat timing summary differ from release 1.4's only in the
build folder that their header names and in run times. The Liberty check's record (``liberty_check.rst``,
generated by the check) differs in its paths, its run time and the checksum of the top's SS view, whose arcs
stand in another order.

Not run
-------

- The frozen flow's own configurations (``signoff/frm_lane.toml``, ``signoff/frm_top.toml``) ran only in CI's
  groups, not in full. The release signs off the ECO's layouts.
- The diverged top placement was not taken further, so what it would have given after routing is not known.
