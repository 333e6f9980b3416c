SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
# The release run passes --release here ('make signoff SIGNOFF_FLAGS=--release').
SIGNOFF_FLAGS ?=
RATE_SWITCH_ARGS ?= --parts 8 --jobs 8

# The frozen flow's own hand-off (make handoff) keeps its text views in the build folder, and make
# eco-handoff copies the release's to handoff/.
HANDOFF_DIR := build/handoff/text

include flow/flow.mk
include eco/eco.mk

.PHONY: ci test docs unit bench-lane bench-top bench-faults bench-faults-self-test mutants-lane mutants-top early-lane early-top synth-top floorplan-check \
	floorplan-check-bad pin-order-check

# CI
ci:
	scripts/ci.sh

test: ci

# DOCUMENTS
docs:
	@set -e; for file in doc/*.rst README.rst runs/*.rst; do [ -f "$$file" ] || continue; python3 -m docutils --halt=warning "$$file" /dev/null; done
	@ls doc/*.rst > /dev/null

# SIGN-OFF GROUPS USED BY CI
bench-lane:
	$(SIGNOFF) run signoff/frm_lane.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/ci_lane_bench

bench-top:
	$(SIGNOFF) run signoff/frm_top.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/ci_top_bench

# The faults that only the extra benches catch, planted in copies, and the check's own bad inputs
bench-faults:
	python3 tests/bench_faults.py

bench-faults-self-test:
	python3 tests/bench_faults.py --self-test

mutants-lane:
	$(SIGNOFF) run signoff/frm_lane.toml --only mutants -j $(THREADS) --out build/signoff/ci_lane_mutants

mutants-top:
	$(SIGNOFF) run signoff/frm_top.toml --only mutants -j $(THREADS) --out build/signoff/ci_top_mutants

# EARLY CHECKS ON THE PLACED LANE AND THE SYNTHESIZED TOP
early-lane: build/frm_lane/3_place.odb
	$(SIGNOFF) run signoff/frm_lane.toml --early build/frm_lane/3_place.odb -j $(THREADS) --out build/signoff/ci_lane_early

synth-top: build/frm_top/1_synth.v

early-top: build/frm_top/1_synth.v
	$(SIGNOFF) run signoff/frm_top.toml --early build/frm_top/1_synth.v -j $(THREADS) --out build/signoff/ci_top_early

# FLOORPLAN AND SCAN TARGETS
floorplan-check: build/frm_lane/3_place.odb build/frm_top/3_place.odb
	python3 scripts/floorplan_check.py --pending signoff/pending frm_lane build/frm_lane/3_place.odb
	python3 scripts/floorplan_check.py --pending signoff/pending frm_top build/frm_top/3_place.odb

floorplan-check-bad: flow-test-floorplan-check

# PIN ORDER
# The committed pin order of each level against the specification, then the check on its own bad copies.
pin-order-check:
	python3 scripts/pin_order_check.py frm_lane handoff/frm_lane/frm_lane_pins.txt
	python3 scripts/pin_order_check.py frm_top handoff/frm_top/frm_top_pins.txt --lane handoff/frm_lane/frm_lane_pins.txt
	python3 scripts/pin_order_check.py --self-test

# README PICTURE
runs/frm_top_route_small.png: runs/frm_top_route.png
	convert $< -resize 360x $@

# SIGN-OFF
# Every level from a clean checkout to GDS with the port ECO and its hand-off views, the command at each
# level on the ECO's layout (partition first), which also compares the committed hand-off text views with
# the fresh copy and the final layout with the frozen flow's, then the project's own checks on the ECO's
# layouts (scripts/own_final.sh, which runs every one and passes only when each failure has its row in
# signoff/pending). A failing sign-off run stops the target.
.PHONY: signoff signoff-lane signoff-top own-final

signoff-lane: eco-lane
	$(SIGNOFF) run signoff/frm_lane_eco.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/frm_lane_eco

signoff-top: signoff-lane eco-top
	LANE_VIEWS=$(ECO_BUILD)/frm_lane/views $(SIGNOFF) run signoff/frm_top_eco.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/frm_top_eco

own-final: eco-lane eco-top
	scripts/own_final.sh --build $(ECO_BUILD) --rate-switch-args "$(RATE_SWITCH_ARGS)"

# The IR split reads both sign-off reports, so it waits for them; the own checks need only the layouts.
signoff: signoff-top own-final
	python3 scripts/ir_split.py build/signoff/frm_lane_eco/report.json build/signoff/frm_top_eco/report.json

# SCAN SHIFT SIMULATION
.PHONY: scan-shift-lane scan-shift-top scan-shift-self-test

scan-shift-lane: build/frm_lane/6_final.odb
	scripts/scan_shift_sim.sh frm_lane

scan-shift-top: build/frm_top/6_final.odb build/frm_lane/6_final.odb
	scripts/scan_shift_sim.sh frm_top

scan-shift-self-test: build/frm_lane/6_final.odb
	scripts/scan_shift_sim.sh --self-test
