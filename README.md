# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (top-route-21).*

## Release 1.0

Release 1.0 is commit 8c1f38f. The release run rebuilt both levels from a clean checkout of that commit
to GDS with `make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=6`, and `signoff run --release` gave
SIGNOFF PASS at each level (release-lane-signoff, 28 checks, and release-top-signoff, 30 checks). The
layouts it built have the same netlists as lane-route-4 and top-route-16. The record of the run is
`runs/release.rst`, and the release record is `doc/release.rst`. Later commits add the release
records, let the Liberty check read a top's latency report, start the rate-switch test first among the
own checks, and add the clock port measurement. They change no RTL, constraint or flow file.

**The design is not signed off.** The statement of work also requires the project's own checks to
pass on the same run, and five of them miss. Each miss has its row in `signoff/pending` and is
listed under Open items with its figure and cause.

## Since release 1.0

The work toward release 1.1 is in the working build, not yet in a release run. The partition was rebuilt
with narrower core margins (lane-route-5) and the top on the new partition views (top-route-21). Both pass
`signoff run`: lane-signoff-8 with 27 checks and top-signoff-15 with 29. The own checks ran on the same
layouts (own-lane-1, own-top-1), except the rate-switch test, which takes 2 h 40 min and was left to the
release run.

| item | release 1.0 | working build | run |
|---|---|---|---|
| partition utilization | 55.8% | 53.47% (core margins 0.54 and 0.27 um, same die) | lane-signoff-8 |
| flat timing | FUNC800 setup -19.3 ps, shift hold -17.2 ps (SS) and -15.7 ps (FF) | passes: setup +7.0 ps at SS, hold +3.8 ps (FUNC800) and +4.1 ps (FUNC600) at FF, +10.0 ps in shift at SS and FF; no slew or capacitance over its limit | own-top-1 |
| partition pin transitions | 340 ps on `u_lane0/scan_in[1]`, no limit | every input pin of the views has a limit; the top buffers to it | lane-views-5, own-top-1 |
| port reference | the top's registers only | the mean at all of the block's registers, budgets held against the sign-off command's mean as well | top-signoff-15, own-top-1 |
| top's released Liberty | 369 of 129,274 arcs fail at SS | 0 failing at SS, TT and FF | own-top-1 |
| partition's released Liberty | passes | passes at SS, TT and FF | own-lane-1 |
| views against flat | 21 groups beyond their explanations | 20 groups, most in SCAN_SHIFT | own-top-1 |
| mux output pulse | 441.7 ps (SS), 443.6 ps (FF) | 442.0 ps (SS), 443.4 ps (FF) | own-top-1 |
| top sign-off | setup +6.6 ps, hold +10.5 ps (shift at FF) | setup +7.8 ps, hold +4.9 ps (FUNC600 at FF); 222.6 mW, IR 1.33% | top-signoff-15 |

Release 1.1 is the next full run from a clean checkout (`make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=6`). Until it passes, release 1.0 is the release and the table below gives its figures.

## Targets and results

Lane figures are from release-lane-signoff and top figures from release-top-signoff, unless the row
names an own script. The own scripts ran on the release run's layouts (`runs/release.rst`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +12.1 ps, top +6.6 ps; flat -19.3 ps on one scan input path | release-lane-signoff, release-top-signoff, release-flat | open (flat) |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +82.2 ps, top +23.9 ps; flat +20.3 ps | release-lane-signoff, release-top-signoff, release-flat | closed |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +319.5 ps, top +322.1 ps; flat +319.4 ps | release-lane-signoff, release-top-signoff, release-flat | closed |
| hold, every mode | met at SS and FF | lane +10.0 ps at FF and +7.2 ps in shift at SS, top +11.2 ps (FUNC800), +17.1 ps (FUNC600) and +10.5 ps (shift) at FF; flat +10.0 ps in function at FF, -17.2 ps (SS) and -15.7 ps (FF) in shift at the top's inputs | release-lane-signoff, release-top-signoff, release-flat | open (flat shift hold) |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | release-top-signoff (bench) | closed |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | release-lane-signoff, release-top-signoff | closed |
| mutants caught | 85% of 30, 70% of 20 in control | lane 93.3% and 85.0%, top 90.0% and 85.0% | release-lane-signoff, release-top-signoff | closed |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 | closed |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 | closed |
| partition outline | 2.5:1, die area 7,850 to 8,050 um2 (locked goal) | 140.40 x 56.16 um, 7,884.9 um2 | release-lane-signoff | closed |
| partition utilization | 54% | 55.8% final with tree and hold cells (4,137 um2 over 7,465 um2) | release-lane-signoff | open |
| top channel width | at most 12 um | 12.00 um | floorplan check | closed |
| SLVT share | at most 28% per level | lane 13.0%, top 12.2% | release-vt | closed |
| cells | planned 27,626 per partition, 10,903 top (measured, see specification) | lane 27,654 synthesized, 28,868 placed; top 10,903 synthesized, 20,525 placed with hold cells, repeaters and tree | release-lane-signoff, release-top-signoff | closed |
| lane insertion delay | under 600 ps | 492.8 ps FUNC800, 511.2 ps FUNC600 at SS, flat | release-clock | closed |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 28.5 ps over the five trees, 13.2 ps in a partition, at SS, flat | release-clock | closed |
| mux output pulse | at least 444 ps | FUNC800 441.7 ps at SS and 443.6 ps at FF by STA | release-clock | open |
| static IR drop | 3% (1% partition, 2% top) | lane 0.38%, top 1.33%, 1.71% together | release-lane-signoff, release-top-signoff, release-ir | closed |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist | release-scan | closed |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | RTL: 16 switches, pulse 444 ps; netlists with SDF: frame lock after each of the 16 switches at SS and at FF, shortest pulse 441.8 ps at SS and 443.7 ps at FF | own-1, release-rate-gl | open (pulse) |
| released Liberty | matches the layout at SS, TT and FF | lane: every arc within 3 ps at SS, TT and FF; top: 369 of 129,274 arcs fail at SS (clock insertion, early outputs, `test_mode` hold) | release-libcheck, release-libcheck-top | open (top) |
| sign-off | SIGNOFF PASS at each level | lane PASS, top PASS, both with --release | release-lane-signoff, release-top-signoff | closed |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Open items

The items below are those of release 1.0. In the working build flat timing, the released Liberty of both
levels and the partition utilization pass (see Since release 1.0), and `signoff/pending` lists the three
that remain open: the mux output pulse (`clock_metrics`), the rate-switch test on the netlists, which was
not run on the new layouts, and the views against flat timing (`view_compare`). The flow's own timing
sessions read the constraints before the parasitics, so they choose the port reference register on
unannotated arrivals: on top-route-21 the flow's report reads -54.8 ps on the line inputs where sign-off
reads +7.8 ps (`runs/port_reference.rst`), and its ECO stages repaired against that reading.

- Mux output pulse (`clock_metrics`). The FUNC800 minimum pulse at the lane clock mux outputs is
  441.7 ps at SS and 443.6 ps at FF against 444 ps, with CK_LF phases of 444.4 ps (release-clock). The
  rate-switch test reads the same shortfall in simulation (441.8 ps at SS, 443.7 ps at FF). Three
  attempts are in `runs/pulse_attempts.rst`. Measured with both edges on the narrower side of the derates, the two
  phases of a mux output add up to less than the period, so a mux with no distortion would still read
  about 442.7 ps at SS.
- Rate switch on the netlists (`rate_switch_netlist`). On the release netlists with SDF delays, frame
  lock was found after each of the 16 switches and at every bring-up, at SS and at FF, and no switch
  made a pulse shorter than the steady clock. The test fails on the steady FUNC800 pulses, 441.8 ps at
  SS and 443.7 ps at FF, the shortfall of the item above (release-rate-gl).
- Flat timing (`flat_timing`). FUNC800 setup misses by 19.3 ps at SS on `scan_in[1]` into a scan input
  of `u_lane0`. The top left a 204 um wire from its input buffer to the partition pin unbuffered, since
  the lane's views give no transition limit at their pins, and the pin sees 340 ps where the views were
  written for 44 ps (346.6 ps against the 320 ps limit at the first cell inside). Shift-mode hold misses
  by 17.2 ps at SS and 15.7 ps at FF from `odu_ready` and `scan_in[17]` into top registers, where the
  flat port reference is a partition register (release-flat). Function-mode hold passes flat. The flat
  script prints slew but does not judge it.
- Views against flat (`view_compare`). 21 port groups differ by more than 5 ps beyond their written
  explanations, most of them scan and line ports in SCAN_SHIFT, and six explanations match no gap
  (release-views). The explanations were written for earlier layouts.
- Released Liberty (`liberty_check`). The lane's views match its layout at SS, TT and FF
  (release-libcheck). The top's views do not: their clock insertion leaves out the partitions' internal
  latency (up to 354 ps at SS), 350 early clock-to-output arcs on the scan and ring outputs are up to
  32.8 ps late, and four hold arcs of `test_mode` read up to 143.6 ps where STA reads about 0. In the
  release run the script could not read the top's latency report at all; its parser was fixed
  afterwards and the check run again on the release layouts (release-libcheck-top).
- Partition utilization (`lane_utilization`). 55.8% against 54%, with the die inside the locked goal
  (7,884.9 um2 of 7,850 to 8,050 um2). A core at 54% for the final cells would need about 8,110 um2.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).

## Hand-off

`make handoff` builds one folder a level under `build/handoff/` from the final layouts: GDS, abstract
LEF, Liberty at SS, TT and FF with the clock insertion at each, the final netlist, SPEF per corner, the
constraints of FUNC800, FUNC600 and SCAN_SHIFT written for an integrator at SS and FF, the pin order,
and `manifest.json` with each file's checksum and the commit and runs it comes from. The integration
notes (`doc/integration.rst`) describe each file. The text views small enough to read are kept in
`handoff/`, and `make handoff-check` fails when one differs from a fresh copy. The release run's
manifests are `runs/release_manifest_frm_lane.json` and `runs/release_manifest_frm_top.json`.

To rebuild the release hand-off from a clean checkout of 8c1f38f:

```
make signoff SIGNOFF_FLAGS=--release
make handoff HANDOFF_COMMIT=8c1f38f HANDOFF_RUN_frm_lane=release-lane-route HANDOFF_RUN_frm_top=release-top-route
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
and the committed hand-off text views against a fresh copy (`make handoff-check`) follow. The release
run took 3 h 37 min: 1 h 44 min to the end of both sign-off runs, and 2 h 11 min for the own checks,
which started beside the top's sign-off and spent most of that time in the rate-switch test. Each own check is seen to fail on a bad input of its own (`--self-test`, or the cases
under `tests/cases/`). `scripts/clock_pin_slew.sh` measures the clock ports' transitions for the
integration notes (`runs/clock_pin_slew.txt`).
