# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (release11-top-route).*

## Release 1.1

Release 1.1 is commit a0859c0. The release run rebuilt both levels from a clean checkout of that commit,
with an empty build folder, with `make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6`, and `signoff
run --release` gave SIGNOFF PASS at each level, with 28 checks on the partition and 30 on the top, the
lock compared at each (release11-lane-signoff and release11-top-signoff). The project's own checks ran
on the same layouts inside that run (release11-flat, release11-views and the others in
`runs/runs.rst`). The layouts have the same netlists as lane-route-5 and top-route-21 of the working
build. The run record is
`runs/release11.rst`, and the release record is `doc/release.rst`. Release 1.0 (commit 8c1f38f) is
described there as well.

**The design is not signed off.** The statement of work also requires the project's own checks to
pass on the same run. Eight pass and three miss: the views against flat timing, the mux output pulse
(clock metrics) and the rate-switch test on the netlists, which fails on the same pulse. Each miss has
its row in `signoff/pending` and is listed under Open items with its figure and cause. The release run
took 3 h 00 min, 1 h 40 min of it to the end of the top's sign-off.

What release 1.1 closes against release 1.0 (figures from the release runs of each):

| item | release 1.0 | release 1.1 | run |
|---|---|---|---|
| partition utilization | 55.8% | 53.47% (core margins of 0.54 and 0.27 um, same 7,884.9 um2 die) | release11-lane-signoff, release11-util |
| flat timing | FUNC800 setup -19.3 ps, shift hold -17.2 ps (SS) and -15.7 ps (FF) | passes: setup +7.0 ps at SS, hold +3.8 ps (FUNC800) and +4.1 ps (FUNC600) at FF, +10.0 ps in shift at SS and FF; no slew or capacitance over its limit | release11-flat |
| partition pin transitions | 340 ps at `u_lane0/scan_in[1]`, no limit in the views | every input pin of the views has a limit, and the top buffers to it | release11-lane-route, release11-flat |
| port reference | the top's registers only | the mean at all of the block's registers; every budget also holds against the sign-off command's mean | release11-top-signoff, release11-flat |
| top's released Liberty | 369 of 129,274 arcs fail at SS | none of 129,274 fails at SS, TT or FF | release11-libcheck |
| views against flat | 21 groups beyond their explanations | 20 checks in 17 groups, most in SCAN_SHIFT (open) | release11-views |
| mux output pulse | 441.7 ps (SS), 443.6 ps (FF) | 442.0 ps (SS), 443.4 ps (FF) (open) | release11-clock |
| rate switch on the netlists | lock after all 16 switches, pulse 441.8 ps (SS) and 443.7 ps (FF) | lock after all 16 switches, pulse 443.2 ps (SS) and 443.4 ps (FF) (open) | release11-rate-gl |
| top sign-off | setup +6.6 ps, hold +10.5 ps (shift at FF) | setup +7.8 ps, hold +4.9 ps (FUNC600 at FF); 222.6 mW, IR 1.33% | release11-top-signoff |

Later commits add the release records, two trials outside the release (`runs/view_edges.rst`,
`runs/flow_reference.rst`) and two fixes to the flat timing report: its comparison session with the
lane's views stopped on an unclocked path in shift at SS, and its summary tables mixed the flat and
view columns when the output folder's name contained `flat_`. Neither decided a verdict. They change
no RTL, constraint or flow file.

## Release 1.2 in preparation

The flow for release 1.2 is committed, and a full candidate build of it (cand12-2, commit 6f717bc) passed
`signoff run` at both levels with the lock compared. The release run itself, from a clean checkout with
`--release`, has not been made, so every figure under Targets and results is still release 1.1's. The
candidate runs are recorded in `runs/candidate12.rst`. Against release 1.1 the flow changes as follows:

- Every flow session reads its parasitics before the constraints, so the port reference register is
  picked as sign-off picks it, and the final report runs one corner a session. On the release 1.1
  layouts the flow's final figures now equal sign-off's in all 24 rows (run flow-ref-2), where the
  top's FUNC800 setup read -54.8 ps against +7.8 ps (`runs/flow_reference.rst`).
- The line inputs' window was squeezed by the derates on the whole lane clock and by hold cells bought
  at 2.1 ps of setup per ps of hold (`runs/line_window.rst`). The line capture flops now clock one buffer
  stage early, and the top repairs the line inputs' hold to 5 ps.
- The partition's views are tables over the pins' transitions, and the top drives each partition's ring
  and scan pins from a driver of its own (`runs/view_tables.rst`, `runs/clock_drive.rst`). On the release
  1.1 layouts every port group of the view comparison is within 1.6 ps of flat with the new views.
- A leakage recovery stage runs before the final ECO (`runs/leakage_recovery.rst`). On cand12-2 the SLVT
  share is 3.4% in the lane and 2.6% in the top, against 12.5% and 13.9%, and standard-cell leakage at SS
  is 215.4 and 166.3 uW against 380.6 and 337.8 uW.
- The committed hand-off text views are judged by each level's sign-off run (its `rebuilt` check), and
  `handoff/` now holds those of cand12-2.

## Targets and results

Lane figures are from release11-lane-signoff and top figures from release11-top-signoff, unless the row
names an own script. The own scripts ran on the release run's layouts inside that run
(`runs/release11.rst`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +12.4 ps, top +7.8 ps; flat +7.0 ps | release11-lane-signoff, release11-top-signoff, release11-flat | closed |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +81.8 ps, top +17.3 ps; flat +17.0 ps | release11-lane-signoff, release11-top-signoff, release11-flat | closed |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +322.4 ps, top +320.6 ps; flat +320.6 ps | release11-lane-signoff, release11-top-signoff, release11-flat | closed |
| hold, every mode | met at SS and FF | lane +10.0 ps at FF and +7.7 ps in shift at SS; top +5.5 ps (FUNC800), +4.9 ps (FUNC600) and +13.9 ps (shift) at FF; flat +3.8 ps (FUNC800) and +4.1 ps (FUNC600) at FF, +10.0 ps in shift at SS and FF | release11-lane-signoff, release11-top-signoff, release11-flat | closed |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | release11-top-signoff (bench) | closed |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | release11-lane-signoff, release11-top-signoff | closed |
| mutants caught | 85% of 30, 70% of 20 in control | lane 93.3% and 85.0%, top 90.0% and 85.0% | release11-lane-signoff, release11-top-signoff | closed |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 | closed |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 | closed |
| partition outline | 2.5:1, die area 7,850 to 8,050 um2 (locked goal) | 140.40 x 56.16 um, 7,884.9 um2 | release11-lane-signoff | closed |
| partition utilization | 54% | 53.47% final with tree and hold cells (4,144 um2 over a 139.32 x 55.62 um core) | release11-util | closed |
| top channel width | at most 12 um | 12.00 um | floorplan check | closed |
| SLVT share | at most 28% per level | lane 12.5%, top 13.9% | release11-vt | closed |
| cells | planned 27,626 per partition, 10,903 top (measured, see specification) | lane 27,654 synthesized, 28,738 placed; top 10,903 synthesized, 19,775 placed with hold cells, repeaters and tree | release11-lane-signoff, release11-top-signoff | closed |
| lane insertion delay | under 600 ps | 515.4 ps FUNC800, 510.7 ps FUNC600 at SS, flat | release11-clock | closed |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 32.2 ps over the five trees, 12.8 ps in a partition, at SS, flat | release11-clock | closed |
| mux output pulse | at least 444 ps | FUNC800 442.0 ps at SS and 443.4 ps at FF by STA | release11-clock | open |
| static IR drop | 3% (1% partition, 2% top) | lane 0.45%, top 1.33%, 1.78% together | release11-lane-signoff, release11-top-signoff, release11-ir | closed |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist | release11-scan | closed |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | RTL: 16 switches, pulse 444 ps; netlists with SDF: frame lock after each of the 16 switches at SS and at FF, shortest pulse 443.2 ps at SS and 443.4 ps at FF | own-1, release11-rate-gl | open (pulse) |
| released Liberty | matches the layout at SS, TT and FF | lane: 54,288 arcs a corner, none failing at SS, TT or FF; top: 129,274 arcs a corner, none failing | release11-libcheck | closed |
| views against flat | within 5 ps or an explanation whose terms add up | 20 checks in 17 port groups beyond their explanations, most in SCAN_SHIFT | release11-views | open |
| sign-off | SIGNOFF PASS at each level | lane PASS (28 checks), top PASS (30 checks), both with --release | release11-lane-signoff, release11-top-signoff | closed |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Open items

Each open item has its row in `signoff/pending`, with its figure from the release run.

- Views against flat (`view_compare`). 20 checks in 17 port groups differ by more than 5 ps beyond
  their explanations (release11-views). The largest are in SCAN_SHIFT: the buffer writes read 20.3 ps
  worse with the views than flat in setup, and the mean CK_SCAN insertion of the views is 13.5 ps later
  than flat at SS (7.8 ps at FF). The views are written at the scan and ring clock edges of the release
  1.0 top (94 and 99 ps at SS), and the 1.1 top drives the four partitions' `ck_scan` pins with edges
  of 14 to 65 ps. `map_apply` setup reads 7.9 to 9.0 ps worse with the views in both function modes,
  and the explanations of `rate_sel` and the resets still carry terms measured on the release 1.0
  layouts. With the release 1.2 views, tables over the pins' transitions, every port group and
  insertion is within 1.6 ps of flat on the release 1.1 layouts (view-tables-1), and only the
  explanations of `rate_sel` and the resets fail, whose terms must be measured again. On the candidate
  build cand12-2 the partitions' outputs read 14.5 to 15.9 ps worse with the views in setup and 6.4 to
  7.7 ps better in hold, a cause not yet found (`runs/candidate12.rst`).
- Mux output pulse (`clock_metrics`). The FUNC800 minimum pulse at the lane clock mux outputs is
  442.0 ps at SS (top mux, low phase) and 443.4 ps at FF against 444 ps, with CK_LF phases of
  444.4 ps (release11-clock). Three attempts are in `runs/pulse_attempts.rst`. Measured with both
  edges on the narrower side of the derates, the two phases of a mux output add up to less than the
  period, so a mux with no distortion would still read about 442.7 ps at SS.
- Rate switch on the netlists (`rate_switch_netlist`). On the release 1.1 netlists with SDF delays, frame
  lock was found after each of the 16 switches and at every bring-up, at SS and at FF, and no switch
  made a pulse shorter than the steady clock. The test fails on the steady FUNC800 pulses, 443.2 ps at
  SS (`u_lane2`, high phase) and 443.4 ps at FF (top mux, low phase), the shortfall of the item above
  (release11-rate-gl).
- The flow's reference before the parasitics and the top's FF hold margins of +5.5 and +4.9 ps are
  fixed in the flow for release 1.2 (cand12-2 reads hold at FF of +7.7, +7.5 and +15.0 ps at sign-off), but not yet
  in a release. The release 1.1 figures above stand until the release run of 1.2.
- Leakage recovery removes no buffer: removal is built, but putting back a removed hold buffer that a
  check then failed crashed the router, so it is switched off (`runs/leakage_recovery.rst`).
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).

## Hand-off

`make handoff` builds one folder a level under `build/handoff/` from the final layouts: GDS, abstract
LEF, Liberty at SS, TT and FF with the clock insertion at each, the final netlist, SPEF per corner, the
constraints of FUNC800, FUNC600 and SCAN_SHIFT written for an integrator at SS and FF, the pin order,
and `manifest.json` with each file's checksum and the commit and runs it comes from. The integration
notes (`doc/integration.rst`) describe each file. The text views small enough to read are kept in
`handoff/`, and each level's sign-off run fails its `rebuilt` check when one differs from a fresh copy. The manifests of release
1.1 are `runs/release11_manifest_frm_lane.json` and `runs/release11_manifest_frm_top.json`, and those
of release 1.0 `runs/release_manifest_frm_lane.json` and `runs/release_manifest_frm_top.json`.

To rebuild the release 1.1 hand-off from a clean checkout of a0859c0:

```
make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6
make handoff HANDOFF_COMMIT=a0859c0 HANDOFF_RUN_frm_lane=release11-lane-route HANDOFF_RUN_frm_top=release11-top-route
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

The RTL and the testbench are frozen at commit 2d48bce, on which both levels were routed and the lane
signed off. A later RTL change needs a reason from a report, a review finding or a failing test, and is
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
follows. The release
1.1 run took 3 h 00 min: 1 h 40 min to the end of the top's sign-off, and 1 h 44 min for the own
checks, which started beside the top's sign-off and spent most of that time in the rate-switch test.
`signoff run` compares the lock only where the checkout's parent folder holds one, so a release clone
needs it there (`runs/release11.rst`). Each own check is seen to fail on a bad input of its own (`--self-test`, or the cases
under `tests/cases/`). `scripts/clock_pin_slew.sh` measures the clock ports' transitions for the
integration notes (`runs/clock_pin_slew.txt`).
