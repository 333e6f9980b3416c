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

## Release 1.2

Release 1.2 is commit 5179b18. Its RTL, constraints and flow are those of commit 327a0ff. Both levels
were built from a clean clone of 327a0ff with an empty build folder, and `signoff run --release` then
gave SIGNOFF PASS at each level on those layouts, with 29 checks on the partition and 31 on the top, the
lock and the sign-off record compared (release12-lane-signoff, release12-top-signoff). The project's own
checks ran on the same layouts. The run record is `runs/release12.rst`, and the release record is
`doc/release.rst`. The reset fixes went in through this new layout of both levels, so no ECO or metal
change script goes with them.

**The design is not signed off.** The statement of work also requires the project's own checks to pass on
the same run. Of the eleven own checks, seven pass and four miss: the views against flat timing and the
released Liberty, which both fail on the views' late clock-to-output arcs (`runs/view_load.rst`), the mux
output pulse (clock metrics), and the rate-switch test on the netlists, which fails on the same pulse at
SS. Each miss has its row in `signoff/pending` and is listed under Open items with its figure and cause.

Release 1.2 changes the RTL in two places, after two reset defects seen with legal input
(`runs/reset_fixes.rst`):

- The framer clears its record of the last word's FAS bytes with the reset. Before, the first valid word
  after a power-up or a lane reset could complete a pattern from stale flops, and with only two good
  frames the slice did not go in frame.
- A lane reset clears the target 8 lane cycles after it drops the align flags, so a release that the core
  starts on its synchronized flags in that time still loads the right multiframe count. Before, word 0
  of the target frame could leave the port with `odu_mfs` set.

The testbench, the four-state reset check (now also on the partition as generic gates) and the documents
changed with them. The flow changes against release 1.1 are these:

- Every flow session reads its parasitics before the constraints, so the port reference register is
  picked as sign-off picks it, and the final report runs one corner a session. The flow's final figures
  equal sign-off's in all 24 rows on the release 1.2 layouts (`scripts/flow_signoff_table.py`), where the
  release 1.1 top's report read FUNC800 setup -54.8 ps against +7.8 ps (`runs/flow_reference.rst`).
- The line capture flops clock one buffer stage early, and the top repairs the line inputs' hold to 5 ps
  (`runs/line_window.rst`).
- The partition's views are tables over the pins' transitions, and the top drives each partition's ring
  and scan pins from a driver of its own (`runs/view_tables.rst`, `runs/clock_drive.rst`).
- A leakage recovery stage runs before the final ECO (`runs/leakage_recovery.rst`).
- Global placement runs with a step bound of 1.03, since the lane diverged at the default
  (`runs/reset_fixes.rst`).

| item | release 1.1 | release 1.2 | run |
|---|---|---|---|
| top sign-off, SS setup | FUNC800 +7.8 ps, FUNC600 +17.3 ps | FUNC800 +9.2 ps, FUNC600 +10.0 ps | release12-top-signoff |
| top sign-off, FF hold | FUNC800 +5.5 ps, FUNC600 +4.9 ps, shift +13.9 ps | FUNC800 +7.4 ps, FUNC600 +6.9 ps, shift +5.6 ps | release12-top-signoff |
| lane sign-off | setup +12.4 ps, hold +10.0 ps (FF) and +7.7 ps (shift at SS) | setup +10.4 ps, hold +9.2 ps (FF) and +10.2 ps (shift at SS) | release12-lane-signoff |
| flow against sign-off | top FUNC800 setup -54.8 ps against +7.8 ps | 24 of 24 rows within 1 ps | release12-flow-ref |
| SLVT share | lane 12.5%, top 13.9% | lane 4.1%, top 0.6% | release12-vt |
| sign-off power (TT, workload) | lane 17.6 mW, top 222.6 mW | lane 16.86 mW, top 218.9 mW | release12-lane-signoff, release12-top-signoff |
| flat timing | setup +7.0 ps, hold +3.8 ps (FUNC800) and +4.1 ps (FUNC600) at FF | setup +9.3 ps, hold +6.1 ps (FUNC800 and FUNC600) at FF | release12-flat |
| views against flat | 20 checks in 17 port groups beyond their explanations | 41 checks, the partitions' outputs 15 ps late with the views, cause found (`runs/view_load.rst`) | release12-views |
| mux output pulse | 442.0 ps (SS), 443.4 ps (FF) | 442.3 ps (SS), 443.7 ps (FF) | release12-clock |
| rate switch on the netlists | lock after all 16 switches, pulse 443.2 ps (SS) and 443.4 ps (FF) | lock after all 16 switches, pulse 442.4 ps (SS) and 444.3 ps (FF) | release12-rate-gl |
| released Liberty | no arc fails at SS, TT or FF | every clock-to-output arc late, up to 17.7 ps (lane) and 20.6 ps (top) at SS | release12-libcheck |
| top's lane clock skew | 32.2 ps over the five trees | 93.3 ps, against 100 ps | release12-clock |

Release 1.1 (commit a0859c0) and release 1.0 (commit 8c1f38f) are described in `doc/release.rst`.

## Targets and results

Lane figures are from release12-lane-signoff and top figures from release12-top-signoff, unless the row
names an own script. The own scripts ran on the same layouts (`runs/release12.rst`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +10.4 ps, top +9.2 ps; flat +9.3 ps | release12-lane-signoff, release12-top-signoff, release12-flat | closed |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +112.9 ps, top +10.0 ps (an `odu_ready` path); flat +9.8 ps | release12-lane-signoff, release12-top-signoff, release12-flat | closed |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +319.3 ps, top +323.0 ps; flat +320.3 ps | release12-lane-signoff, release12-top-signoff, release12-flat | closed |
| hold, every mode | met at SS and FF | lane +9.7 ps (FUNC800) and +9.2 ps (FUNC600) at FF, +10.2 ps in shift at SS; top +7.4 ps (FUNC800), +6.9 ps (FUNC600) and +5.6 ps (shift) at FF; flat +6.1 ps (FUNC800 and FUNC600) and +10.1 ps (shift) at FF | release12-lane-signoff, release12-top-signoff, release12-flat | closed |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | release12-top-signoff (bench) | closed |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | release12-lane-signoff, release12-top-signoff | closed |
| mutants caught | 85% of 30, 70% of 20 in control | lane 90.0% and 85.0%, top 90.0% and 85.0% | release12-lane-signoff, release12-top-signoff | closed |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 | closed |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 | closed |
| partition outline | 2.5:1, die area 7,850 to 8,050 um2 (locked goal) | 140.40 x 56.16 um, 7,884.9 um2 | release12-lane-signoff | closed |
| partition utilization | 54% | 52.69% final with tree and hold cells (4,083 um2 over a 139.32 x 55.62 um core) | release12-util | closed |
| top channel width | at most 12 um | 12.00 um | floorplan check | closed |
| SLVT share | at most 28% per level | lane 4.1%, top 0.6% | release12-vt | closed |
| cells | planned 27,626 per partition, 10,903 top (measured, see specification) | lane 27,767 synthesized, 28,310 placed; top 10,905 synthesized, 19,570 placed with hold cells, repeaters and tree | release12-lane-signoff, release12-top-signoff | closed |
| lane insertion delay | under 600 ps | 538.6 ps FUNC800, 545.3 ps FUNC600 at SS, flat | release12-clock | closed |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 93.3 ps over the five trees and 54.0 ps in a partition at SS, flat, against 32.2 and 12.8 ps in release 1.1 (see Open items) | release12-clock | closed |
| mux output pulse | at least 444 ps | FUNC800 442.3 ps at SS and 443.7 ps at FF by STA | release12-clock | open |
| static IR drop | 3% (1% partition, 2% top) | lane 0.40%, top 1.33%, 1.73% together | release12-lane-signoff, release12-top-signoff, release12-ir | closed |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist | release12-scan | closed |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | RTL: 16 switches, pulse 444 ps; netlists with SDF: frame lock after each of the 16 switches and at every bring-up at SS and at FF, shortest pulse 442.4 ps at SS (the steady FUNC800 pulse, `u_lane0` high phase) and 444.3 ps at FF | own-1, release12-rate-gl | open (pulse at SS) |
| released Liberty | matches the layout at SS, TT and FF | fails: every clock-to-output arc of both levels is late against the layout, up to 17.7 ps (lane) and 20.6 ps (top) at SS; setup, hold, insertion, slew and capacitance arcs match | release12-libcheck | open |
| views against flat | within 5 ps or an explanation whose terms add up | 41 checks fail: the partitions' outputs read 14.8 to 15.9 ps worse in setup and 6.4 to 7.6 ps better in hold with the views, and two reset explanations need new terms | release12-views | open |
| sign-off | SIGNOFF PASS at each level | lane PASS (29 checks), top PASS (31 checks), both with --release | release12-lane-signoff, release12-top-signoff | closed |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Open items

Each open item has its row in `signoff/pending`, with its figure from the release run.

- Views against flat (`view_compare`). On the release 1.2 layouts 41 checks fail (release12-views). Every
  partition output, and the ring inputs whose worst paths start at the next partition's ring output, read
  14.8 to 15.9 ps worse with the views than flat in setup at SS and 6.4 to 7.6 ps better in hold at FF.
  The line bus, `map_apply`, `scan_in` and the insertion agree within 1.4 ps. The cause is in the session
  that writes the views: the lane constraints' 10 fF output load stays in the reduced parasitics after
  `set_load 0`, which makes every clock-to-output arc about 14 ps late at SS (`runs/view_load.rst`). The
  fix, reading the SPEF again once the loads are set, changes the views, so it needs a new top layout
  and is not in this release. The `rate_sel` and reset explanations also need new terms (+28.2 and
  +223.7 ps measured against +27.1 and +257.1 ps stated).
- Released Liberty (`liberty_check`). Every clock-to-output arc of both levels' views is late against the
  layout, the lane's by up to 17.7 ps and the top's by up to 20.6 ps at SS, from the same output load as
  the item above. Release 1.1's views passed, since that session read the SPEF after the load was set.
  Setup, hold, insertion, slew and capacitance arcs match (release12-libcheck). An integrator who times
  the top from these views reads its outputs pessimistic in setup and optimistic in hold by that much.
- Mux output pulse (`clock_metrics`). The FUNC800 minimum pulse at the lane clock mux outputs is 442.3 ps at SS (`u_lane0`, high phase) and 443.7 ps at FF against 444 ps (release12-clock). Three attempts are in `runs/pulse_attempts.rst`.
  Measured with both edges on the narrower side of the derates, the two phases of a mux output add up to
  less than the period, so a mux with no distortion would still read about 442.7 ps at SS.
- Rate switch on the netlists (`rate_switch_netlist`). On the release 1.2 netlists with SDF delays, frame lock was found after each of the 16
  switches and at every bring-up, at SS and at FF, and no switch made a pulse shorter than the steady
  clock. The test fails on the steady FUNC800 pulse at SS, 442.4 ps (`u_lane0`, high phase), the
  shortfall of the item above. At FF the shortest pulse is 444.3 ps (release12-rate-gl).
- Leakage recovery removes no buffer: removal is built, but putting back a removed hold buffer that a
  check then failed crashed the router, so it is switched off (`runs/leakage_recovery.rst`).
- The recovery gives back setup slack that it could keep. The top's FUNC800 setup is +9.2 ps and the
  lane's +10.4 ps, where the recovery stops at the flow's 10 ps margin.
- Lane clock skew has little margin left. Over the five mux outputs it is 93.3 ps at SS against the
  100 ps limit (32.2 ps in release 1.1), and the spread lies in the top's own tree, 445.3 to 538.6 ps;
  within a partition it is 54.0 ps against 80 ps, which includes the line capture flops' 34 ps lead. The
  cause of the top's spread was not examined (release12-clock).
- Surviving mutants of the sign-off draw are listed in `runs/release12.rst`. The draw meets its bars, and
  those survivors have no better tests yet.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).

## Hand-off

`make handoff` builds one folder a level under `build/handoff/` from the final layouts: GDS, abstract
LEF, Liberty at SS, TT and FF with the clock insertion at each, the final netlist, SPEF per corner, the
constraints of FUNC800, FUNC600 and SCAN_SHIFT written for an integrator at SS and FF, the pin order,
and `manifest.json` with each file's checksum and the commit and runs it comes from. The integration
notes (`doc/integration.rst`) describe each file. The text views small enough to read are kept in
`handoff/`, and each level's sign-off run fails its `rebuilt` check when one differs from a fresh
copy. The manifests of release 1.2 are `runs/release12_manifest_frm_lane.json` and
`runs/release12_manifest_frm_top.json`, and those of releases 1.1 and 1.0 `runs/release11_manifest_*.json`
and `runs/release_manifest_*.json`.

To rebuild the release 1.2 hand-off from a clean checkout of 5179b18, beside the lock:

```
make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6
make handoff HANDOFF_COMMIT=5179b18 HANDOFF_RUN_frm_lane=release12-lane-route HANDOFF_RUN_frm_top=release12-top-route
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
release 1.2 the layouts took 2 h 33 min, with CI and the partition's sign-off beside them, and the own
checks 2 h 31 min, most of it in the rate-switch test (9,060 s). `signoff run` compares the lock only where the
checkout's parent folder holds one, so a release clone needs it there. It also refuses `--record` with
`--release`, so after a change of layout each level is run once with `--record`, which rewrites
`runs/signoff.csv`, and that record is committed before the `--release` run (`runs/release12.rst`). Each own check is seen to fail on a bad input of its own (`--self-test`, or the cases
under `tests/cases/`). `scripts/clock_pin_slew.sh` measures the clock ports' transitions for the
integration notes (`runs/clock_pin_slew.txt`).
