# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_route_small.png" alt="frm_top after routing" width="240">

*frm_top after routing: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (run top-route-3).*

**Status: not signed off.** Both levels are routed to GDS. `frm_lane` passes `signoff` (SIGNOFF PASS, run
lane-signoff-1). `frm_top` is not signed off: on its third routed layout (run top-signoff-2) it passes every check but
static IR drop (3.70% against its 2% share) and shift-mode hold at FF (-6.9 ps on 8 endpoints), both
listed in `signoff/pending` (`runs/first_full_pass.rst`).

## Targets and results

Figures are from `signoff` unless marked as the flow's own report or an own script.

| target | specification | measured | run |
|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +12.8 ps; top met in sign-off, +3.8 ps flat across the hierarchy | lane-signoff-1, top-signoff-2, flat-1 |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +82.5 ps, top +47.1 ps (flow's report) | lane-signoff-1, top-route-3 |
| SCAN_SHIFT, SS setup | met at 100 MHz | lane +322.9 ps, top +306.4 ps (flow's report) | lane-signoff-1, top-route-3 |
| hold at FF, every mode | met | lane +3.9 ps; top met in function, -6.9 ps in shift mode (8 endpoints) | lane-signoff-1, top-signoff-2 |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | lane-signoff-1 (bench), bench-rtl-1 |
| coverage | 90% of lines and branches | lane 99.5% lines, 99.2% branches | lane-signoff-1 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 93.3% and 85.0% | lane-signoff-1 |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 |
| partition utilization | 54% | 53.2% placed, 55.7% final with tree and hold cells | lane-place-1, lane-signoff-1 |
| top channel width | at most 12 um | 12.00 um | top-place-1 |
| SLVT share | at most 28% per level | lane 11.7%, top 6.3% (own script) | lane-route-1, top-route-3 |
| cells | 24,000 per partition, 15,000 top | lane 27,654 synthesized (15% over), top 17,969 placed with hold cells and repeaters | lane-signoff-1, top-route-3 |
| lane insertion delay | under 600 ps | 548.0 ps FUNC800, 553.5 ps FUNC600 at SS, flat (own script) | clock-1 |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | 64.0 ps over the five trees, 15.4 ps inside a partition, flat (own script) | clock-1 |
| mux output pulse | at least 444 ps | FUNC800 432.8 ps at SS (fail), FUNC600 541.0 ps or more, by STA; 444 ps in the RTL rate-switch test | clock-1, own-1 |
| static IR drop | 3% (1% partition, 2% top) | lane 0.43%, top 3.70% (over) | lane-signoff-1, top-signoff-2 |
| scan shift | every chain shifts | 24 of 24 chains at both levels (own script) | scan-1 |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | 16 switches on RTL with zero-delay cells; netlist with delays not yet run | own-1 |
| sign-off | SIGNOFF PASS at each level | lane PASS; top not passed (ir, shift hold) | lane-signoff-1, top-signoff-2 |

The runs are listed in `runs/runs.rst` with a short record of each run that decided something.

## Test command

```
bash .ci/run
```

It installs what it needs and runs `make ci` (`scripts/ci.sh`), which prints `ci: N passed, N failed`:
the document check, the model self-tests, the unit tests (`tests/run_unit.sh`), the four-state reset
simulation and the rate-switch test on the RTL (`tests/own_checks.sh`), `signoff run --only
lock,design,bench` and the mutants at both levels, the lane flow through global placement with its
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
takes about two hours. Each own check fails on a bad input of its own under `tests/cases/`.

## Open items

- `frm_top` is not signed off. Its static IR drop is 3.70% against its 2% share (top-signoff-2), so the
  top's supply grid over the register files needs rework, and shift-mode hold at FF misses by 6.9 ps at
  the ring inputs.
- The FUNC800 pulse width at the lane clock mux outputs is 432.8 ps at SS against 444 ps, half the
  period, so any duty-cycle distortion fails (clock-1). The mux output stage and its tree need balanced
  rise and fall delays.
- The rate-switch test on the netlist with delays is not written yet, and coverage is not yet in CI.
- The lane is about 15% over its planned 24,000 cells at the smallest window (`runs/first_synthesis.rst`),
  and its final utilization is 55.7% against the planned 54%.
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).
- The locked limits plan twice the specification's cell counts (`signoff/pending`).
- Setup repair on the routed top stops in the detailed router, so the ECO stage swaps thresholds only
  (`runs/first_full_pass.rst`).
