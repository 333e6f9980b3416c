# Astypalea-FRM

Astypalea-FRM is the OTUCn-M receive frame parser and slot re-expander of an 800G coherent DSP, in ASAP7.
Four lane partitions (`frm_lane`, two OTUC slices each) find the frame alignment pattern at any byte offset,
descramble, track the multiframe and rebuild the OTUC column structure with fill for unequipped 5G slots.
The top (`frm_top`) writes every slice into a reassembly buffer of two 64x64 register-file macros and
releases all eight slices together to the ODU demapper, 1,024 bits per core cycle. FUNC800 (1,125 MHz line
clock), FUNC600 (OTUC8-M, 900 MHz) and SCAN_SHIFT share one layout.

<img src="runs/frm_top_place_small.png" alt="frm_top after placement" width="240">

*frm_top after placement: the four partitions along the west edge, the write channel, the two macro columns
and the core-side logic to the east (run top-place-1).*

**Status: not signed off.** Both levels are synthesized and placed at full size (trial netlist). The clock
trees, routing of the top, extraction and a full `signoff` run at each level are the next work.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| FUNC800 lane clock, SS setup | met at 1,125 MHz | lane +96.5 ps, top +37.6 ps, placed, ideal clocks | lane-place-1, top-place-1 (b3e82fa) |
| FUNC600 lane clock, SS setup | met at 900 MHz | lane +200.9 ps, top +37.6 ps, placed | lane-place-1, top-place-1 (b3e82fa) |
| hold at FF | met | lane +4.1 ps, top -85.7 ps before hold cells | lane-place-1, top-place-1 (b3e82fa) |
| ODU throughput | at least 800 Gb/s | 842.1 Gb/s | bench-rtl-1 (eb672ca), mutants-1 (2d48bce) |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 and 17, lane 28 and 16 | mutants-1 (2d48bce) |
| latency, line port to buffer write | at most 12 lane cycles | 12 | unit-1 |
| latency, buffer read to ODU port | at most 5 core cycles | 2 edges (3 cycles from read issue) | unit-1 |
| partition utilization | 54% | 53.2% | lane-place-1 (b3e82fa) |
| top channel width | at most 12 um | 12.00 um | top-place-1 (b3e82fa) |
| SLVT share | at most 28% per level | 8.9% lane, 11.0% top, placed | lane-place-1, top-place-1 (b3e82fa) |
| cells | 24,000 per partition, 15,000 top | 27,626 lane at SRC_WINDOW 32, 10,716 top before hold cells | lane-synth-w32 (1ed0c43), top-synth-1 (b3e82fa) |
| lane insertion delay | under 600 ps | not measured | |
| lane skew | 100 ps across mux outputs, 80 ps in a partition | not measured | |
| mux output pulse | at least 444 ps | not measured by STA; 444 ps in the RTL rate-switch test | own-1 (cb3f4ed) |
| static IR drop | 3% (1% partition, 2% top) | not run | |
| rate switch | 8 switches each way, lock found again, pulses of at least 444 ps | 16 switches, lock found again each time, shortest pulse 444 ps, on RTL with zero-delay cells | own-1 (cb3f4ed) |
| sign-off | SIGNOFF PASS at each level | not run | |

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

## Open items

- Scan chains are swapped in but not stitched, and the scan shift simulation is not written.
- The top has no clock tree yet. Insertion, skew, pulse width, hold cells on the macro inputs, routing,
  IR drop, power, DRC and LVS are open at the top.
- The lane is about 15% over its planned 24,000 cells at the smallest window (`runs/first_synthesis.rst`).
- The longest lossless `odu_ready` stall in FUNC600 is 3 core cycles (`doc/design_review.rst`, D1).
- A slice that relocks before the others reach MFAS 0 after a map apply can run the new map a
  multiframe early (`doc/design_review.rst`, D2).
- The locked limits plan twice the specification's cell counts (`signoff/pending`).
