Release run 1.0
===============

We cloned commit 8c1f38f into an empty folder with an empty build folder and ran::

    make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6

with the flow at its default of 8 threads. ``-j2`` lets the lane's sign-off run beside the top's flow,
and the own checks beside the top's sign-off. The run started at 09:22 UTC.

Layouts
-------

The flow rebuilt both levels with no error. The final netlists are the same files as those of
lane-route-4 and top-route-16 (sha256 of ``6_final.v``: 88b95a0907c3 for the lane, cccd3c0905d2 for
the top), so the release layouts are those two layouts built again.

.. list-table:: Stage times of the release run (s)
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - route
     - ECO
     - shift ECO
     - setup ECO
   * - frm_lane
     - 43
     - 196
     - 114
     - 853
     - 473
     - 351
     - 70
   * - frm_top
     - 15
     - 95
     - 219
     - 599
     - 571
     - 336
     - 50

Sign-off
--------

Both levels passed ``signoff run --release``::

    SIGNOFF PASS frm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS frm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release-lane-signoff
     - release-top-signoff
   * - setup at SS, FUNC800 / FUNC600 / SCAN_SHIFT (ps)
     - +12.1 / +82.2 / +319.5
     - +6.6 / +23.9 / +322.1
   * - hold at FF, FUNC800 / FUNC600 / SCAN_SHIFT (ps)
     - +10.0 / +10.0 / +10.0
     - +11.2 / +17.1 / +10.5
   * - hold in SCAN_SHIFT at SS (ps)
     - +7.2
     - +28.1
   * - static IR drop
     - 0.38%
     - 1.33%
   * - power at TT, workload
     - 17.8 mW
     - 223.6 mW, the partitions counted at 17.77 mW each
   * - placed cells
     - 28,868
     - 20,525
   * - lines and branches covered
     - 99.5%, 99.2%
     - 99.6%, 99.4%
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 90.0%, 85.0%

The top's drc took 1,532 s and its mutants 1,612 s. ``make handoff-check`` then found the 15 committed
text views equal to a fresh copy, and ``scripts/ir_split.py`` gave 1.71% against 3%.

Own checks
----------

``scripts/own_final.sh`` runs the rate-switch netlist test in the background, but in this commit the
test stands last in its list, so it would have started only after the other checks. We stopped the
runner at 10:47 UTC, after the SLVT shares and the lane's scan shift simulation, and ran it again in
the same build with the same commands and the rate-switch test first
(``scripts/own_final.sh --list build/own_final_list.txt``). ``make signoff`` therefore ended with exit
status 2 after 6,255 s, from the stopped target, and the IR split above was run by hand once both
sign-off runs had ended.

 The runner ended at 12:59 UTC with::

    OWN OPEN: 5 passed, 5 failed, each listed in signoff/pending

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - check
     - result
     - wall time (s)
     - figure
   * - SLVT share
     - PASS
     - 1
     - lane 13.0%, top 12.2% (limit 28%)
   * - scan shift, lane and top, and its self-test
     - PASS
     - 865
     - 4 of 4 lane chains, 20 of 20 chains in the top's netlist
   * - flat timing
     - FAIL
     - 922
     - FUNC800 setup -19.3 ps at SS, SCAN_SHIFT hold -17.2 ps at SS and -15.7 ps at FF
   * - views against flat
     - FAIL
     - 323
     - 21 port groups beyond their explanations
   * - clock metrics
     - FAIL
     - 874
     - FUNC800 pulse 441.7 ps at SS and 443.6 ps at FF, insertion 492.8 ps, skew 28.5 ps
   * - Liberty against layout
     - FAIL
     - 1,709
     - lane PASS at SS, TT and FF; top not read (its latency report has internal latency lines)
   * - rate-switch test on the netlists
     - FAIL
     - 7,887
     - lock after each of 16 switches at SS and at FF; shortest pulse 441.8 ps at SS, 443.7 ps at FF

Flat timing (release-flat) found three misses that the top's run with the partition views does not
show::

    FUNC800_slow setup -19.3 ps scan_in[1] -> u_lane0/wr_data[70]$_SDFF_PP0_/SI (CK_LF to CK_LF)
    SCAN_SHIFT_slow hold -17.2 ps odu_ready -> u_odu_out/skid_valid$_SDFF_PN0_/D (CK_SCAN to CK_SCAN)
    SCAN_SHIFT_fast hold -15.7 ps odu_ready -> u_odu_out/skid_valid$_SDFF_PN0_/D (CK_SCAN to CK_SCAN)

The setup miss sits behind a 204 um wire from the top's input buffer for ``scan_in[1]``
(``input1053``, BUFx12f, at the north edge) to the pin of ``u_lane0`` at the south end. The views give
the partition's inputs no transition limit, so the top's repair left the wire unbuffered, and the pin
sees a 340 ps transition where the view was written for 44 ps. Flat, the report lists 346.6 ps against
the 320 ps limit at ``u_lane0/hold3300/A``. The flat script prints that slew check but does not judge
it, which is a weakness of the script. The path only matters in shift, where it has 4 ns of slack, but
the transition is an electrical miss. The shift-mode hold misses are on the top's own input ports
(``odu_ready`` and ``scan_in[17]``). Flat, the ports' reference register is a partition register
(``u_lane1/line_data_q[13]`` at FF) where the top's own run takes ``odu_data[0]``, and the worst hold
reads 59.7 ps lower than the top's own run at SS and 33.1 ps lower at FF. We have not split that
difference between the change of reference and the timing itself.

The Liberty check stopped on the top's latency report, whose lines for the partitions' internal
latency its parser did not know. With that parser fixed after the release commit we ran the top's
check again on the release run's build folder (release-libcheck-top, ``liberty_check_top.rst``). It
fails at every corner (369, 370 and 368 of 129,274 arcs at SS, TT and FF). The clock insertion of the
top's view leaves out the partitions' internal latency, so its maximum at ``ck_lf`` is 123.3 ps where
STA gives 454.2 ps. The early clock-to-output arcs of ``scan_out``, ``ring_out_data`` and
``ring_out_sop`` are up to 32.8 ps later than the earliest arrival, and the hold arcs of ``test_mode``
against the line clocks read up to 143.6 ps at the lane clock mux where STA has about 0.

We ran ``scripts/clock_pin_slew.sh`` on lane-route-4 and top-route-16 in the working build, whose
netlists equal the release run's, for the clock port transitions in the integration notes
(``clock_pin_slew.txt``). At SS, ``ck_lf`` has 27.5 ps rising and 22.5 ps falling at the top's port.

Not run
-------

The four-state reset simulation, the unit tests and the RTL rate-switch test are CI steps and were
not part of this run. No test ran on silicon or on any package model.
