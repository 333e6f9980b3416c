# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (run top-route-7).*

**Status: both levels signed off.** `frm_lane` passes `signoff` (SIGNOFF PASS, run lane-signoff-1) and
`frm_top` passes it with the lane's result read under levels (SIGNOFF PASS, 29 checks, run
top-signoff-6 on commit 49d1014). Two of the project's own targets are still missed and listed in
`signoff/pending`: the FUNC800 pulse width at the lane clock mux outputs, by STA and in the rate-switch
test on the netlists, and flat timing on two scan ports in function mode (`runs/top_closure.rst`).

## Targets and results

Figures are from `signoff` unless marked as the flow's own report or an own script.

| target | specification | measured | run |
|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +12.8 ps, top +24.6 ps; flat -17.3 ps on two scan inputs (fail), functional paths met | lane-signoff-1, top-signoff-6, flat-2 |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +82.5 ps, top +60.4 ps, flat +51.1 ps | lane-signoff-1, top-signoff-6, flat-2 |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +322.9 ps, top +307.7 ps | lane-signoff-1, top-signoff-6 |
| hold at FF, every mode | met | lane +3.9 ps, top +14.9 ps in function and +10.1 ps in shift; flat -2.6 ps at `scan_out[19]` in function (fail) | lane-signoff-1, top-signoff-6, flat-2 |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | top-signoff-6 (bench), bench-rtl-1 |
| coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.4% | lane-signoff-1, top-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 93.3% and 85.0%, top 90.0% and 85.0% | lane-signoff-1, top-signoff-6 |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 |
| partition utilization | 54% | 53.2% placed, 55.7% final with tree and hold cells | lane-place-1, lane-signoff-1 |
| top channel width | at most 12 um | 12.00 um | top-place-1 |
| SLVT share | at most 28% per level | lane 11.7%, top 5.7% (own script) | own-final-2 |
| cells | 24,000 per partition, 15,000 top | lane 27,654 synthesized (15% over), top 10,032 own cells, 18,270 placed with hold cells, repeaters and tree | lane-signoff-1, top-signoff-6 |
| lane insertion delay | under 600 ps | 535.3 ps FUNC800, 527.5 ps FUNC600 at SS, flat (own script) | clock-2 |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 64.6 ps over the five trees, 15.4 ps inside a partition, flat (own script) | clock-2 |
| mux output pulse | at least 444 ps | FUNC800 433.1 ps at SS (fail), FUNC600 542.5 ps or more, by STA; 434.0 ps in the netlist rate-switch test (fail); 444 ps in the RTL rate-switch test | clock-2, rate-gl-2, own-1 |
| static IR drop | 3% (1% partition, 2% top) | lane 0.43%, top 1.32%, 1.75% together | lane-signoff-1, top-signoff-6, own-final-2 |
| scan shift | every chain shifts | 4 of 4 lane chains, 20 of 20 in the top's netlist (own script) | scan-1, scan-2 |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | 16 switches on the RTL with zero-delay cells; on the final netlists with SDF delays, 16 switches a corner with lock found after each, shortest pulse 434.0 ps at SS (fail) | own-1, rate-gl-2 |
| sign-off | SIGNOFF PASS at each level | lane PASS, top PASS | lane-signoff-1, top-signoff-6 |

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
(`scripts/scan_shift_sim.sh`), flat timing and the clock metrics by STA (`scripts/flat_timing.sh`,
`scripts/clock_metrics.sh`), the rate-switch test on the netlist with delays
(`tests/rate_switch_netlist.sh`) and the IR drop split between the levels (`scripts/ir_split.py`). It
takes about five hours, almost three of them in the rate-switch test, which splits each corner's 16
switches over runs that each start from bring-up, since Icarus takes about 18 minutes a switch at SS.
Each own check is seen to fail on a bad input of its own (`--self-test`, or the cases under `tests/cases/`).

## Open items

- The FUNC800 pulse width at the lane clock mux outputs is 433.1 ps at SS against 444 ps, and CK_LF's
  phases are 444.4 ps, so any duty-cycle distortion of the mux and its tree fails (clock-2). The mux
  output stage and its tree need rise and fall delays matched to well under a picosecond.
- Flat timing fails on two scan ports in function mode (flat-2): `scan_in[1]` into two scan inputs of
  `u_lane0` (-17.3 ps setup at SS, where the lane's view reads the pin optimistically) and
  `scan_out[19]` (-2.6 ps hold at FF against the mean CK_RING arrival over both levels).
- The rate-switch test on the netlists runs each corner's 16 switches in parts that each start from
  bring-up, since one sequence would take over four hours at SS in Icarus, and it simulates no timing
  checks (`runs/rate_switch_netlist.txt`).
- The lane is about 15% over its planned 24,000 cells at the smallest window (`runs/first_synthesis.rst`),
  and its final utilization is 55.7% against the planned 54%.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).
- The locked limits plan twice the specification's cell counts (`signoff/pending`).
- Setup repair on the routed top stops in the detailed router, so the ECO stage swaps thresholds only
  (`runs/first_full_pass.rst`).
