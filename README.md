# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (run top-route-14).*

**Status.** Both levels were closed again on the 2.5:1 partition outline (140.40 x 56.16 um, inside the
locked die-area goal). `frm_lane` passes `signoff` (SIGNOFF PASS, run lane-signoff-7 on lane-route-4) and
`frm_top` passes it with the lane's result read under levels (SIGNOFF PASS, 29 checks, run top-signoff-11 on top-route-14, commit c15858d). The project's own checks
still miss the FUNC800 pulse width at the lane clock mux outputs (441.1 ps against 444 ps), flat timing in
shift mode at the top's ring inputs, the lane's final utilization, and the Liberty and view comparisons;
each is listed in `signoff/pending` and under Open items (`runs/outline_closure.rst`).

## Targets and results

Figures are from `signoff` unless marked as the flow's own report or an own script. Lane figures are from
lane-signoff-7 (layout lane-route-4), top figures from top-signoff-11 (layout top-route-14),
own scripts on those two layouts.

| target | specification | measured | run | state |
|---|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +12.1 ps, top +1.6 ps; flat +10.8 ps | lane-signoff-7, top-signoff-11, flat-3 | closed |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +82.2 ps, top +43.0 ps; flat +36.3 ps | lane-signoff-7, top-signoff-11, flat-3 | closed |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +319.5 ps, top +321.0 ps | lane-signoff-7, top-signoff-11 | closed |
| hold, every mode | met at SS and FF | lane +7.2 ps (shift, SS) and +10.0 ps at FF, top +11.2 ps (FUNC800), +4.8 ps (FUNC600) and +18.8 ps (shift) at FF; flat +7.1 ps in function at FF, -2.8 ps in shift at SS on three top input ports (fail) | lane-signoff-7, top-signoff-11, flat-3 | open (flat shift hold) |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | lane-signoff-7, top-signoff-11 (bench) | closed |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | lane-signoff-7, top-signoff-11 | closed |
| mutants caught | 85% of 30, 70% of 20 in control | lane 93.3% and 85.0%, top 90.0% and 85.0% | lane-signoff-7, top-signoff-11 | closed |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 | closed |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 | closed |
| partition outline | 2.5:1, die area 7,850 to 8,050 um2 (locked goal) | 140.40 x 56.16 um, 7,884.9 um2 | lane-signoff-7 | closed |
| partition utilization | 54% | 55.8% final with tree and hold cells (4,137 um2 over 7,465 um2) | lane-signoff-7 | open |
| top channel width | at most 12 um | 12.00 um | floorplan check | closed |
| SLVT share | at most 28% per level | lane 13.0%, top 11.3% (own script) | own-final-3 | closed |
| cells | planned 27,626 per partition, 10,903 top (measured, see specification) | lane 27,654 synthesized, 28,868 placed; top 10,903 synthesized, 20,004 placed with hold cells, repeaters and tree | lane-signoff-7, top-signoff-11 | closed |
| lane insertion delay | under 600 ps | 511.9 ps FUNC800, 514.9 ps FUNC600 at SS, flat (own script) | clock-3 | closed |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 31.0 ps over the five trees at SS, flat (own script) | clock-3 | closed |
| mux output pulse | at least 444 ps | FUNC800 441.1 ps (SS) and 442.7 ps (FF) at SS by STA (fail), was 433.1 ps; three attempts in `runs/pulse_attempts.rst` | clock-3 | open |
| static IR drop | 3% (1% partition, 2% top) | lane 0.38%, top 1.33%, 1.71% together | lane-signoff-7, top-signoff-11, own-final-3 | closed |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist (own script) | scan-3 | closed |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | RTL: 16 switches, pulse 444 ps; netlists: not rerun on these layouts, last run rate-gl-2 (434.0 ps, fail) | own-1, rate-gl-2 | open |
| sign-off | SIGNOFF PASS at each level | lane PASS, top PASS | lane-signoff-7, top-signoff-11 | closed |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Test command

```
bash .ci/run
```

It installs what it needs and runs `make ci` (`scripts/ci.sh`), which prints `ci: N passed, N failed`:
the document check, the model self-tests, the unit tests (`tests/run_unit.sh`), the four-state reset
simulation and the rate-switch test on the RTL (`tests/own_checks.sh`), `signoff run --only
lock,design,bench,coverage` and the mutants at both levels, the lane flow through global placement with its
constraint checks, `signoff run --early` on the placed lane and on the synthesized top, and the floorplan
check on both placed levels together with its bad-input test.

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
on `frm_lane` and then on `frm_top`, and then the project's own checks on the final layouts (target
`own-final`): the SLVT share (`scripts/vt_share.py`), the scan shift simulation through every chain
(`scripts/scan_shift_sim.sh`), flat timing, the views against flat timing and the clock metrics by STA
(`scripts/flat_timing.sh`, `scripts/view_compare.sh`, `scripts/clock_metrics.sh`), the released Liberty
against the lane's layout (`scripts/liberty_check.sh`), the rate-switch test on the netlist with delays
(`tests/rate_switch_netlist.sh`), the IR drop split between the levels (`scripts/ir_split.py`) and the
committed hand-off text views against a fresh copy (`make handoff-check`). It takes about five hours,
almost three of them in the rate-switch test. Each own check is seen to fail on a bad input of its own
(`--self-test`, or the cases under `tests/cases/`). `make handoff` assembles the integrator's folder of
each level (`build/handoff/`, described in `doc/integration.rst`).

## Open items

- The FUNC800 pulse width at the lane clock mux outputs is 441.1 ps at SS and 442.7 ps at FF against
  444 ps, with CK_LF phases of 444.4 ps (clock-3). Three attempts are in `runs/pulse_attempts.rst`.
- The rate-switch test on the netlists was not run again on the final layouts; its last run (rate-gl-2)
  failed its pulse check at 434.0 ps.
- Flat timing in shift mode misses hold at SS by 2.8 ps on three input ports of the top (flat-3).
- The lane's views differ from flat timing beyond the listed explanations on some port groups
  (views-2), and the lane's released Liberty has clock-to-output arcs 7 to 17 ps late (libcheck-2). The
  top's sign-off reads the partitions through those views.
- The lane's final utilization is 55.8% against 54%, with its die inside the locked goal.
- The release run (`make signoff` from a clean checkout, `signoff run --release`) has not been made.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).
