# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (release12-top-route).*

## Release 1.3

Release 1.3 is commit 06eea70. Its layouts are those of release 1.2, which the flow of commit 327a0ff
built, and its hand-off views of both levels are written from them by this commit's flow. The views and
sign-off were made at 2be2c4a, which differs from 06eea70 only in the view comparison's explanations. On those layouts
and views `signoff run --release` gave SIGNOFF PASS at each level, with 29 checks on the partition and 31
on the top, the lock and the sign-off record compared (release13-lane-signoff, release13-top-signoff). The
project's own checks ran on the same build. The run record is `runs/release13.rst`, and the release record
is `doc/release.rst`.

**The design is not signed off.** The statement of work also requires the project's own checks to pass on
the same run. Of the project's own checks, three miss on the release build: the top's released Liberty on one output, the FUNC800 mux output pulse, and the rate-switch test on the netlists, which fails on the same pulse at SS. The view comparison failed in the runner's run only on two explanations measured on release 1.1's layouts, and passed on the same build once they were measured on these layouts (release13-views-2). Flat timing, the scan shift, the SLVT share, the partition's utilization and the IR split pass. Each miss has its row in `signoff/pending` and is listed under Open items with
its figure and cause.

The session that writes a level's timing views reads the parasitics again once the view's port loads and
edges are set, so that no output net keeps the constraints' 10 fF, and writes each corner in a session of
its own (`runs/view_load.rst`). The partition's Liberty now matches its layout at SS, TT and FF on every arc (release13-libcheck). The top's matches on every arc but the clock-to-output arcs of one output, `scan_out[5]`, 3.5 to 3.8 ps late against a 3 ps tolerance, where the port net is long (Open items). Timed with these views, the top keeps the worst slack of
release 1.2 in every mode and corner but the shift hold at SS, so its layout was kept. A top laid out again against them came out
worse in hold, clock insertion and pulse width (`runs/top_views_relayout.rst`). `FLOW_FROZEN` keeps the
layouts of the levels that it names while the views, the hand-off and the reports are made again, and
Hand-off gives the rebuild. Without it, the flow of this commit lays the top out again.

| item | release 1.2 | release 1.3 | run |
|---|---|---|---|
| released Liberty | every clock-to-output arc late, up to 17.7 ps (lane) and 20.6 ps (top) at SS | partition: every arc within 3 ps at SS, TT and FF; top: 56 of 129,274 arcs a corner fail, all on `scan_out[5]`, 3.5 to 3.8 ps late | release13-libcheck |
| views against flat | 41 checks, the partitions' outputs 15 ps late with the views | every port group and the insertion within 1.4 ps of flat in every mode, the `rate_sel` and reset gaps equal to their measured terms | release13-views, release13-views-2 |
| top worst slack | setup +9.2, +10.0, +323.0 ps at SS, hold +7.4, +6.9, +5.6 ps at FF | the same | release13-top-signoff |
| top shift hold at SS | +25.3 ps | +11.6 ps | release13-top-signoff |

The specification now says that the framer loads the FAS position at every frame check that keeps the slice
in frame, the first in the lane cycle in which in frame rises.

Releases 1.2 (commit 5179b18), 1.1 (commit a0859c0) and 1.0 (commit 8c1f38f) are described in
`doc/release.rst`.

## Targets and results

Lane figures are from release13-lane-signoff and top figures from release13-top-signoff, unless the row
names an own script. The own scripts ran on the same layouts (`runs/release13.rst`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +10.4 ps, top +9.2 ps; flat +9.3 ps | release13-lane-signoff, release13-top-signoff, release13-flat | closed |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +112.9 ps, top +10.0 ps (an `odu_ready` path); flat +9.8 ps | release13-lane-signoff, release13-top-signoff, release13-flat | closed |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +319.3 ps, top +323.0 ps; flat +320.3 ps | release13-lane-signoff, release13-top-signoff, release13-flat | closed |
| hold, every mode | met at SS and FF | lane +9.7 ps (FUNC800) and +9.2 ps (FUNC600) at FF, +10.2 ps in shift at SS; top +7.4 ps (FUNC800), +6.9 ps (FUNC600) and +5.6 ps (shift) at FF; flat +6.1 ps (FUNC800 and FUNC600) and +10.1 ps (shift) at FF | release13-lane-signoff, release13-top-signoff, release13-flat | closed |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | release13-top-signoff (bench) | closed |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | release13-lane-signoff, release13-top-signoff | closed |
| mutants caught | 85% of 30, 70% of 20 in control | lane 90.0% and 85.0%, top 90.0% and 85.0% | release13-lane-signoff, release13-top-signoff | closed |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 | closed |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 | closed |
| partition outline | 2.5:1, die area 7,850 to 8,050 um2 (locked goal) | 140.40 x 56.16 um, 7,884.9 um2 | release13-lane-signoff | closed |
| partition utilization | 54% | 52.69% final with tree and hold cells (4,083 um2 over a 139.32 x 55.62 um core) | release13-util | closed |
| top channel width | at most 12 um | 12.00 um | floorplan check | closed |
| SLVT share | at most 28% per level | lane 4.1%, top 0.6% | release13-vt | closed |
| cells | planned 27,626 per partition, 10,903 top (measured, see specification) | lane 27,767 synthesized, 28,310 placed; top 10,905 synthesized, 19,570 placed with hold cells, repeaters and tree | release13-lane-signoff, release13-top-signoff | closed |
| lane insertion delay | under 600 ps | 538.6 ps FUNC800, 545.3 ps FUNC600 at SS, flat | release13-clock | closed |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 93.3 ps over the five trees and 54.0 ps in a partition at SS, flat, against 32.2 and 12.8 ps in release 1.1 (see Open items) | release13-clock | closed |
| mux output pulse | at least 444 ps | FUNC800 442.3 ps at SS and 443.7 ps at FF by STA | release13-clock | open |
| static IR drop | 3% (1% partition, 2% top) | lane 0.40%, top 1.33%, 1.73% together | release13-lane-signoff, release13-top-signoff, release13-ir | closed |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist | release13-scan | closed |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | RTL: 16 switches, pulse 444 ps; netlists with SDF: frame lock after each of the 16 switches and at every bring-up at SS and at FF, shortest pulse 442.4 ps at SS (the steady FUNC800 pulse, `u_lane0` high phase, 443.2 ps in release 1.1) and 444.3 ps at FF | own-1, release13-rate-gl | open (pulse at SS) |
| released Liberty | matches the layout at SS, TT and FF | partition: every arc of 304,288 a corner within 3 ps; top: every arc but the 56 clock-to-output arcs of `scan_out[5]` (3.52 to 3.82 ps late against 3 ps), of 129,274 a corner | release13-libcheck | open (top, one output) |
| views against flat | within 5 ps or an explanation whose terms add up | every port group and the insertion within 1.4 ps of flat in every mode, the three `rate_sel` and reset gaps explained by their terms (+29.2, +28.2 and +223.7 ps) | release13-views-2 | closed |
| sign-off | SIGNOFF PASS at each level | lane PASS (29 checks), top PASS (31 checks), both with --release | release13-lane-signoff, release13-top-signoff | closed |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Open items

Each own check that misses has its row in `signoff/pending`, with its figure from the release run.

- Released Liberty (`liberty_check`). The partition's views pass at SS, TT and FF. The top's fail on one
  output, `scan_out[5]`: its 28 clock-to-output arcs from `ck_lf` and their early twins read 3.82, 3.58
  and 3.52 ps later than the check's STA at SS, TT and FF, the same at every load, against a 3 ps
  tolerance. That port net carries 4.67 fF of wire and 1,125 ohm, where the tolerance is derived for port
  nets under 2 fF. The view session times the port with its wire, and the check's reference sets the wire
  aside, which a constant difference points at. That cause is not proven, and the check has no reference
  for a long port net yet (release13-libcheck, `runs/release13.rst`).
- Mux output pulse (`clock_metrics`). The FUNC800 minimum pulse at the lane clock mux outputs is 442.3 ps at SS (`u_lane0`, high phase) and 443.7 ps at FF against 444 ps (release13-clock). Three attempts are in `runs/pulse_attempts.rst`.
  Measured with both edges on the narrower side of the derates, the two phases of a mux output add up to
  less than the period, so a mux with no distortion would still read about 442.7 ps at SS.
- Rate switch on the netlists (`rate_switch_netlist`). On the release 1.2 netlists with SDF delays, frame
  lock was found after each of the 16 switches and at every bring-up, at SS and at FF, and no switch made a
  pulse shorter than the steady clock. The test fails on the steady FUNC800 pulse at SS, 442.4 ps
  (`u_lane0`, high phase), shorter than release 1.1's 443.2 ps. The test applies the SDF's late delays
  without derates, and on the release 1.2 top the four inverters of the `ck_lf` trunk shorten that phase
  by 1.93 of its 2.04 ps (`runs/release13.rst`). Release 1.1's layouts no longer exist, so its trunk was
  not compared stage by stage. At FF the shortest pulse is 444.3 ps (release13-rate-gl).
- The flow of this commit, run without `FLOW_FROZEN`, lays the top out again against the corrected views.
  That layout (top-relayout-1) ends at +0.1 ps of hold at FF after its final setup ECO, which put 11 far
  clock pins of one leaf behind a buffer, and with its trunk on other layers it reads 27 ps more insertion
  at a partition's mux and a pulse of about 441.8 ps at SS by STA (`runs/top_views_relayout.rst`). Neither
  cause is mended yet.
- Leakage recovery removes no buffer: removal is built, but putting back a removed hold buffer that a
  check then failed crashed the router, so it is switched off (`runs/leakage_recovery.rst`).
- The recovery gives back setup slack that it could keep. The top's FUNC800 setup is +9.2 ps and the
  lane's +10.4 ps, where the recovery stops at the flow's 10 ps margin.
- Lane clock skew has little margin left. Over the five mux outputs it is 93.3 ps at SS against the
  100 ps limit (32.2 ps in release 1.1), and the spread lies in the top's own tree, 445.3 to 538.6 ps;
  within a partition it is 54.0 ps against 80 ps, which includes the line capture flops' 34 ps lead. The
  cause of the top's spread was not examined (release13-clock).
- Surviving mutants of the sign-off draw are listed in `runs/release12.rst`. The draw meets its bars, and
  those survivors have no better tests yet.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).
- The comment above the framer's FAS position register still names only its first load, in the cycle in
  which in frame rises. An RTL file that changes reruns the partition's layout stages, so the comment waits
  for the next RTL change.

## Hand-off

`make handoff` builds one folder a level under `build/handoff/` from the final layouts: GDS, abstract
LEF, Liberty at SS, TT and FF with the clock insertion at each, the final netlist, SPEF per corner, the
constraints of FUNC800, FUNC600 and SCAN_SHIFT written for an integrator at SS and FF, the pin order,
and `manifest.json` with each file's checksum and the commit and runs it comes from. The integration
notes (`doc/integration.rst`) describe each file. The text views small enough to read are kept in
`handoff/`, and each level's sign-off run fails its `rebuilt` check when one differs from a fresh
copy. The manifests of release 1.3 are `runs/release13_manifest_frm_lane.json` and
`runs/release13_manifest_frm_top.json`, and those of earlier releases `runs/release12_manifest_*.json`,
`runs/release11_manifest_*.json` and `runs/release_manifest_*.json`.

The release 1.3 layouts are those that the flow of commit 327a0ff builds. To rebuild the release from a
clean clone beside the lock, build the layouts at 327a0ff and then make everything else at the release
commit with those layouts kept:

```
git checkout 327a0ff
make -k -j2 flow-lane flow-top
git checkout 06eea70
make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_FROZEN="frm_lane frm_top"
make handoff FLOW_FROZEN="frm_lane frm_top" HANDOFF_COMMIT=06eea70 HANDOFF_RUN_frm_lane=release12-lane-route HANDOFF_RUN_frm_top=release12-top-route
```

## Test command

```
bash .ci/run
```

It installs what it needs and runs `make ci` (`scripts/ci.sh`), which prints `ci: N passed, N failed`:
the document check, the model self-tests, the unit tests (`tests/run_unit.sh`), the four-state reset
simulation and the rate-switch test on the RTL (`tests/own_checks.sh`), the own-check runner's
self-test, `signoff run --only lock,design,bench,coverage` and the mutants at both levels, the lane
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
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model and the case generator |
| `tests/` | unit tests, own checks and the committed cases (`tests/cases/`) |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow, driven by `flow/flow.mk` |
| `signoff/` | sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review and test plan |
| `runs/` | run table, run records, pictures and report excerpts |
| `handoff/` | pin order, integrator constraints and the partition's LEF, generated by `make handoff` |

## RTL freeze

The RTL and the testbench were frozen at commit 2d48bce. Release 1.2 changes the RTL at cde332a, after the
two reset defects of `runs/reset_fixes.rst`, and extends the testbench at c612a31 with the runs that failed
on the old RTL. A later RTL change needs a reason from a report, a review finding or a failing test, and is
recorded with it in `runs/`.

## Sign-off

`make -k signoff` rebuilds both levels from a clean checkout to GDS and hand-off views, runs `signoff run`
on `frm_lane` and then on `frm_top` (`SIGNOFF_FLAGS=--release` for a release), and then the project's
own checks on the final layouts through `scripts/own_final.sh`: the SLVT share (`scripts/vt_share.py`),
the scan shift simulation through every chain (`scripts/scan_shift_sim.sh`), flat timing, the views
against flat timing and the clock metrics by STA (`scripts/flat_timing.sh`, `scripts/view_compare.sh`,
`scripts/clock_metrics.sh`), the released Liberty of both levels against their layouts
(`scripts/liberty_check.sh`), the partition's final utilization (`scripts/floorplan_check.py --final`)
and the rate-switch test on the netlists with delays (`tests/rate_switch_netlist.sh`). Flat timing also
judges slew and capacitance on every net and times the top's port paths against each of the two means. The runner keeps going after a failure and passes only when every
failure has its row in `signoff/pending`. The IR drop split between the levels (`scripts/ir_split.py`)
follows. In
release 1.3 the views and hand-off took 28 min on the kept layouts, the partition's sign-off 39 min and
the top's 47 min, and the own checks 2 h 38 min, most of it in the rate-switch test. `signoff run`
compares the lock only where the checkout's parent folder holds one, so a release clone needs it there. It
also refuses `--record` with `--release`, so after a change of layout each level is run once with
`--record`, which rewrites `runs/signoff.csv`, and that record is committed before the `--release` run
(`runs/release12.rst`). The top's run reads the partition's own sign-off report, so it must start after the
partition's run has ended (`runs/release13.rst`). Each own check is seen to fail on a bad input of its own (`--self-test`, or the cases
under `tests/cases/`). `scripts/clock_pin_slew.sh` measures the clock ports' transitions for the
integration notes (`runs/clock_pin_slew.txt`).
