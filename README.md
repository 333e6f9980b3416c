# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (release15-top-eco).*

## Release 1.5

Release 1.5 is commit 23b05e5. It hands off the layouts of release 1.4, and a clean checkout now
rebuilds them with `make signoff`, except that the top's detailed placement does not repeat in every run
(Open items). The flow in `flow/` is that of release 1.2 (commit 5179b18), file for
file, and builds both levels up to the setup ECO (`5_2_eco_setup.odb`). The ECO in `eco/` then runs on
those databases in a patched copy of the flow: the port ECO moves output drivers whose port wires are
over 3 ps at SS beside their pins (on the top, those of `scan_out[5]`, `[7]` and `[8]`), the fill
follows, and the views are written with a patch that reads the parasitics again once a view's port
loads are set. Each level's ECO has its own sign-off configuration (`signoff/frm_lane_eco.toml`,
`signoff/frm_top_eco.toml`) with the level's limits and a `[frozen]` table against the setup ECO
database.

The release build began in a clone with an empty build folder and ended with `make -k -j3 signoff
SIGNOFF_FLAGS=--release` (`runs/release15.rst`). On that build `signoff run --release` gave SIGNOFF PASS at each level,
with 30 checks on the partition and 32 on the top, the lock, the sign-off record and the
frozen layouts compared (release15-lane-signoff, release15-top-signoff). The final databases of both
levels equal those of release 1.4 byte for byte, and so do the netlists, the partition's views and the
hand-off text views. The top's SS and FF Liberty views hold release 1.4's arcs and values, with the arcs of
some outputs in another order. The project's own checks ran on the same build. The release record is `doc/release.rst`.

**The design is not signed off.** The statement of work also requires the project's own checks to pass
on the same run. Two of them miss: the FUNC800 mux output pulse, and the rate-switch test on the
netlists, which fails on the same pulse at SS. The released Liberty of both levels, flat timing, the
views against flat, the scan shift of both levels, the SLVT share, the partition's utilization and the
IR split pass. Each miss has its row in `signoff/pending` and is listed under Open items with its figure
and cause.

| item | release 1.5 | run |
|---|---|---|
| rebuild | every database of both levels equal to release 1.2's up to the setup ECO and to release 1.4's after it, the top's detailed placement at its second run | release15-build, release15-lane-eco, release15-top-eco |
| frozen layouts | partition: only the fill differs from the setup ECO database; top: the three moved drivers and their six nets, and the fill | release15-lane-signoff, release15-top-signoff |
| top worst slack | setup +9.2, +10.0, +323.0 ps at SS, hold +7.4, +6.9, +5.6 ps at FF | release15-top-signoff |

Releases 1.4 (commit 45d670d), 1.3 (commit 06eea70), 1.2 (commit 5179b18), 1.1 (commit a0859c0) and
1.0 (commit 8c1f38f) are described in `doc/release.rst`.

## Targets and results

Lane figures are from release15-lane-signoff and top figures from release15-top-signoff, unless the row
names an own script. The own scripts ran on the same build (`runs/release15.rst`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +10.4 ps, top +9.2 ps; flat +9.3 ps | release15-lane-signoff, release15-top-signoff, release15-flat | closed |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +112.9 ps, top +10.0 ps (an `odu_ready` path); flat +9.8 ps | release15-lane-signoff, release15-top-signoff, release15-flat | closed |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +319.3 ps, top +323.0 ps; flat +320.3 ps | release15-lane-signoff, release15-top-signoff, release15-flat | closed |
| hold, every mode | met at SS and FF | lane +9.7 ps (FUNC800) and +9.2 ps (FUNC600) at FF, +10.2 ps in shift at SS; top +7.4 ps (FUNC800), +6.9 ps (FUNC600) and +5.6 ps (shift) at FF; flat +6.1 ps (FUNC800 and FUNC600) and +10.1 ps (shift) at FF | release15-lane-signoff, release15-top-signoff, release15-flat | closed |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | release15-top-signoff (bench) | closed |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | release15-lane-signoff, release15-top-signoff | closed |
| mutants caught | 85% of 30, 70% of 20 in control | lane 90.0% and 85.0%, top 90.0% and 85.0% | release15-lane-signoff, release15-top-signoff | closed |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 | closed |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 | closed |
| partition outline | 2.5:1, die area 7,850 to 8,050 um2 (locked goal) | 140.40 x 56.16 um, 7,884.9 um2 | release15-lane-signoff | closed |
| partition utilization | 54% | 52.69% final with tree and hold cells (4,083 um2 over a 139.32 x 55.62 um core) | release15-util | closed |
| top channel width | at most 12 um | 12.00 um | floorplan check | closed |
| SLVT share | at most 28% per level | lane 4.1%, top 0.6% | release15-vt | closed |
| cells | planned 27,626 per partition, 10,903 top (measured, see specification) | lane 27,767 synthesized, 28,310 placed; top 10,905 synthesized, 19,570 placed with hold cells, repeaters and tree | release15-lane-signoff, release15-top-signoff | closed |
| lane insertion delay | under 600 ps | 538.6 ps FUNC800, 545.3 ps FUNC600 at SS, flat | release15-clock | closed |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 93.3 ps over the five trees and 54.0 ps in a partition at SS, flat, against 32.2 and 12.8 ps in release 1.1 (see Open items) | release15-clock | closed |
| mux output pulse | at least 444 ps | FUNC800 442.3 ps at SS and 443.7 ps at FF by STA | release15-clock | open |
| static IR drop | 3% (1% partition, 2% top) | lane 0.40%, top 1.33%, 1.73% together | release15-lane-signoff, release15-top-signoff, release15-ir | closed |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist | release15-scan | closed |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | RTL: 16 switches, pulse 444 ps; netlists with SDF: frame lock after each of the 16 switches and at every bring-up at SS and at FF, shortest pulse 442.4 ps at SS (the steady FUNC800 pulse, `u_lane0` high phase, 443.2 ps in release 1.1) and 444.3 ps at FF | own-1, release15-rate-gl | open (pulse at SS) |
| released Liberty | matches the layout at SS, TT and FF | every arc within 3 ps at SS, TT and FF, 304,288 a corner on the partition and 129,274 on the top; the top's largest clock-to-output difference 1.76 ps (`odu_data[53]`) | release15-libcheck | closed |
| views against flat | within 5 ps or an explanation whose terms add up | every port group and the insertion within 1.4 ps of flat in every mode, the three `rate_sel` and reset gaps explained by their terms (+29.2, +28.2 and +223.7 ps) | release15-views | closed |
| sign-off | SIGNOFF PASS at each level | lane PASS (29 checks), top PASS (31 checks), both with --release | release15-lane-signoff, release15-top-signoff | closed |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Open items

Each own check that misses has its row in `signoff/pending`, with its figure from the release run.

- Mux output pulse (`clock_metrics`). The FUNC800 minimum pulse at the lane clock mux outputs is 442.3 ps at SS (`u_lane0`, high phase) and 443.7 ps at FF against 444 ps (release15-clock). Three attempts are in `runs/pulse_attempts.rst`.
  Measured with both edges on the narrower side of the derates, the two phases of a mux output add up to
  less than the period, so a mux with no distortion would still read about 442.7 ps at SS.
- Rate switch on the netlists (`rate_switch_netlist`). On the release 1.5 netlists with SDF delays, frame
  lock was found after each of the 16 switches and at every bring-up, at SS and at FF, and no switch made a
  pulse shorter than the steady clock. The test fails on the steady FUNC800 pulse at SS, 442.4 ps
  (`u_lane0`, high phase), shorter than release 1.1's 443.2 ps. The test applies the SDF's late delays
  without derates, and on the release 1.2 top, whose clock trunk release 1.5 keeps, the four inverters of the `ck_lf` trunk shorten that phase
  by 1.93 of its 2.04 ps (`runs/release13.rst`). Release 1.1's layouts no longer exist, so its trunk was
  not compared stage by stage. At FF the shortest pulse is 444.3 ps (release15-rate-gl).
- A new layout of the top against the corrected partition views (top-relayout-1) ends at +0.1 ps of hold
  at FF after its final setup ECO, which put 11 far clock pins of one leaf behind a buffer, and with its
  trunk on other layers it reads 27 ps more insertion at a partition's mux and a pulse of about 441.8 ps
  at SS by STA (`runs/top_views_relayout.rst`). Neither cause is mended, so the frozen flow builds the top
  against the partition views of release 1.2, and only the hand-off views come from the corrected view
  script.
- The top's detailed placement is not repeatable run to run. In the release build its first run ended
  with 0.4 um more wire length after mirroring (127,735.6 against 127,735.2 um) and a database unlike
  release 1.2's, from the same global placement; that run and its clock tree were set aside and the stage
  ran again, and it and two runs in a scratch folder gave release 1.2's database (`runs/release15.rst`).
  A rebuild can therefore end with a top that differs from the release, which its manifest's checksums
  show. The cause inside the placer was not looked for. The views' writer also lists the arcs of a pin in
  an order that can change between runs: the top's SS view of release 1.5 has 1,053 pins whose arcs stand
  in another order than in release 1.4's, with the same arcs and tables.
- The frozen flow's routed ECO stages write their router's DRC report to one name, `5_1_eco_drc.rpt`, so
  after the setup ECO it holds that stage's markers only, and the port ECO writes a report of that name in
  the ECO's build folder (no marker in release 1.5). The final layout's DRC is judged by the sign-off runs.
- Leakage recovery removes no buffer: removal is built, but putting back a removed hold buffer that a
  check then failed crashed the router, so it is switched off (`runs/leakage_recovery.rst`).
- The recovery gives back setup slack that it could keep. The top's FUNC800 setup is +9.2 ps and the
  lane's +10.4 ps, where the recovery stops at the flow's 10 ps margin.
- Lane clock skew has little margin left. Over the five mux outputs it is 93.3 ps at SS against the
  100 ps limit (32.2 ps in release 1.1), and the spread lies in the top's own tree, 445.3 to 538.6 ps;
  within a partition it is 54.0 ps against 80 ps, which includes the line capture flops' 34 ps lead. The
  cause of the top's spread was not examined (release15-clock).
- Surviving mutants of the sign-off draw are listed in `runs/release12.rst`. The draw meets its bars, and
  those survivors have no better tests yet.
- The locked top-level bench accepts either of two targets whenever a slice starts a frame from 25 ns
  before an enable write to 60 ns after it, and it reads the slices' FAS positions only with both slices
  of a lane in frame. A target taken from slice 0's MFAS alone (at an arm just after the leading slice's
  frame start), and a STATUS_A position masked by slice b's in-frame bit, pass it. The extra benches catch both (`doc/verification.rst`, Extra benches; run
  bench-faults-1), but at a release the sign-off counts the locked bench alone, so the release's coverage
  and mutant figures do not include them.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).
- The comment above the framer's FAS position register still names only its first load, in the cycle in
  which in frame rises. An RTL file that changes reruns the partition's layout stages, so the comment waits
  for the next RTL change.

## Hand-off

`make eco-handoff` builds one folder a level under `build/eco/build/handoff/` from the ECO's final
layouts: GDS, abstract LEF, Liberty at SS, TT and FF with the clock insertion at each, the final netlist,
SPEF per corner, the constraints of FUNC800, FUNC600 and SCAN_SHIFT written for an integrator at SS and
FF, the pin order, and `manifest.json` with each file's checksum and the commit and runs it comes from.
The integration notes (`doc/integration.rst`) describe each file. The text views small enough to read
are kept in `handoff/`, and each level's sign-off run fails its `rebuilt` check when one differs from a
fresh copy. The manifests of release 1.5 are `runs/release15_manifest_frm_lane.json` and
`runs/release15_manifest_frm_top.json`. They name commit 23b05e5, with a clean tree and no source changed
since a stage was built, and the runs release15-lane-eco and release15-top-eco. Those of earlier releases are `runs/release14_manifest_*.json`,
`runs/release13_manifest_*.json`, `runs/release12_manifest_*.json`, `runs/release11_manifest_*.json`
and `runs/release_manifest_*.json`.

To rebuild the release, clone it beside the lock and run, at the flow's 8 threads:

```
make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=4 FLOW_THREADS=8
make eco-handoff HANDOFF_RUN_frm_lane=release15-lane-eco HANDOFF_RUN_frm_top=release15-top-eco
```

The new manifests' checksums show whether the rebuild gave the released files. The top's detailed
placement and the order of arcs in its views do not repeat in every run (Open items).

The frozen flow's own `make handoff` assembles the same folders under `build/handoff/` from its
layouts before the ECO, which are not the release. Release 1.4 was rebuilt with `FLOW_FROZEN`, which
serves only at its commit 45d670d and is kept outside the build in `eco/release14_frozen.mk`.

## Test command

```
bash .ci/run
```

It installs what it needs and runs `make ci` (`scripts/ci.sh`), which prints `ci: N passed, N failed`:
the document check, the model self-tests, the unit tests (`tests/run_unit.sh`), the four-state reset
simulation and the rate-switch test on the RTL (`tests/own_checks.sh`), the own-check runner's
self-test, `signoff run --only lock,design,bench,coverage` and the mutants at both levels, with each
level's extra bench, the fault check of the extra benches (`tests/bench_faults.py`) and its self-test, the lane
flow through global placement with its constraint checks, `signoff run --early` on the placed lane and
on the synthesized top, and the floorplan check on both placed levels together with its bad-input test.

## Required tools

- `signoff` (the installed sign-off command, 1.6d): the project's sign-off. Only SIGNOFF PASS counts.
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout.
- OpenROAD-flow-scripts' ASAP7 platform, read in place from `$FLOW_HOME/platforms/asap7`.
- Python 3.11 (standard library and docutils), GNU make, jq, ImageMagick for the README picture.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro model `fakeregfile_64x64.sv` |
| `tb/` | the self-checking top-level testbench (twelve runs), locked: the sign-off's lock check compares it |
| `model/` | the Python reference model and the case generator |
| `tests/` | the extra benches of both levels, unit tests, own checks and the committed cases (`tests/cases/`) |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow, driven by `flow/flow.mk`, frozen at release 1.2 |
| `eco/` | the port ECO, its patches to a copy of the flow, and `eco/eco.mk` |
| `signoff/` | sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review and test plan |
| `runs/` | run table, run records, pictures and report excerpts |
| `handoff/` | pin order, integrator constraints and the partition's LEF, generated by `make eco-handoff` |

## RTL freeze

The RTL and the testbench were frozen at commit 2d48bce. The top-level testbench is now locked by the
sign-off, and checks that it lacks stand in the extra benches under `tests/`. Release 1.2 changes the RTL at cde332a, after the
two reset defects of `runs/reset_fixes.rst`, and extends the testbench at c612a31 with the runs that failed
on the old RTL. A later RTL change needs a reason from a report, a review finding or a failing test, and is
recorded with it in `runs/`.

## Sign-off

`make -k signoff` builds both levels from a clean checkout with the frozen flow up to the setup ECO,
runs the ECO on them (`eco/eco.mk`: port ECO, fill, GDS, views, hand-off and reports), runs `signoff
run` on the ECO's configuration of `frm_lane` and then of `frm_top` (`SIGNOFF_FLAGS=--release` for a
release), and then the project's own checks on the ECO's layouts through `scripts/own_final.sh --build
build/eco/build`: the SLVT share (`scripts/vt_share.py`), the scan shift simulation through every chain
(`scripts/scan_shift_sim.sh`), flat timing, the views against flat timing and the clock metrics by STA
(`scripts/flat_timing.sh`, `scripts/view_compare.sh`, `scripts/clock_metrics.sh`), the released Liberty
of both levels against their layouts (`scripts/liberty_check.sh`), the partition's final utilization
(`scripts/floorplan_check.py --final`) and the rate-switch test on the netlists with delays
(`tests/rate_switch_netlist.sh`). Flat timing also judges slew and capacitance on every net and times the
top's port paths against each of the two means. The runner keeps going after a failure and passes only
when every failure has its row in `signoff/pending`. The IR drop split between the levels
(`scripts/ir_split.py`) follows. In release 1.5 the frozen flow took 58 min for the partition, 20 min for its views and 62 min for the top, the ECO
44 min, the partition's sign-off 25 min and the top's 44 min, and the own checks
2 h 8 min, most of it in the rate-switch test. `signoff run` compares the lock only where the checkout's
parent folder holds one, so a release clone needs it there. It also refuses `--record` with
`--release`, so after a change of layout each level is run once with `--record`, which rewrites
`runs/signoff.csv`, and that record is committed before the `--release` run (`runs/release12.rst`). The
ECO's configurations carry the design's name, so their runs are held to the record of release 1.2,
whose top differs from the ECO's in three moved drivers and their six nets. The top's run reads the
partition's own sign-off report, so it must start after the partition's run has ended
(`runs/release13.rst`). Each own check is seen to fail on a bad input of its own (`--self-test`, or the cases
under `tests/cases/`). `scripts/clock_pin_slew.sh` measures the clock ports' transitions for the
integration notes (`runs/clock_pin_slew.txt`).
