FLOW_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_MODES := FUNC800 FUNC600 SCAN_SHIFT
LANE_VIEW_STAGE ?= 6_final

.PHONY: flow-lane flow-top flow-handoff flow-handoff-lane flow-handoff-top handoff flow-ci flow-early-inputs flow-lane-views flow-lane-hier flow-images flow-reports-place \
	flow-check-floorplan flow-test-floorplan-check flow-runs-place flow-runs-route
.SECONDEXPANSION:
.SECONDARY:
FORCE:

# SOURCES
# A level reads the RTL that its design file lists; before the lists existed every rtl/*.sv but the macro model served.
flow_rtl = $(if $(wildcard $(1)),$(shell jq -r '.files[]' $(1)),$(filter-out rtl/fakeregfile_64x64.sv,$(wildcard rtl/*.sv)))
FLOW_JSON_frm_lane := designs/frm_lane.json
FLOW_JSON_frm_top := design.json
FLOW_RTL_frm_lane = $(call flow_rtl,$(FLOW_JSON_frm_lane))
FLOW_RTL_frm_top = $(call flow_rtl,$(FLOW_JSON_frm_top))
FLOW_LIB := flow/common.tcl flow/pins.tcl flow/scan.tcl
FLOW_SDC_frm_lane = $(wildcard constraints/frm_lane/*.sdc)
FLOW_SDC_frm_top = $(wildcard constraints/frm_top/*.sdc)
FLOW_VIEWS_frm_lane :=
FLOW_VIEWS_frm_top = build/frm_lane/views/views.stamp
FLOW_CLOCK_LIB_frm_lane := flow/clocks.tcl
FLOW_CLOCK_LIB_frm_top := flow/clocks.tcl
FLOW_ECO_LIB_frm_lane := flow/extract.tcl flow/eco_repair.tcl flow/eco_shift.tcl
FLOW_ECO_LIB_frm_top := flow/extract.tcl flow/eco_repair.tcl flow/eco_shift.tcl flow/frm_top/shift_levels.tcl flow/frm_top/func600_hold.tcl \
	flow/clocks.tcl

# CONTENT STAMPS
# A stamp lists the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on a change of content and never on a date alone.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define flow_run
	@mkdir -p build/$*/logs
	@echo "flow: $* $(1)"
	@start=$$(date +%s); \
	if ! LEVEL=$* FLOW_THREADS=$(FLOW_THREADS) $(2) > build/$*/logs/$(1).log 2>&1; then \
		tail -n 30 build/$*/logs/$(1).log; echo "flow: $* $(1) failed, see build/$*/logs/$(1).log"; exit 1; fi; \
	echo "flow: $* $(1) done in $$(( $$(date +%s) - start )) s" | tee -a build/$*/logs/times.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# STAGES
build/%/1_synth.stamp: $$(FLOW_RTL_$$*) $$(wildcard $$(FLOW_JSON_$$*)) flow/synth.tcl flow/%/setup.tcl FORCE
	$(flow_stamp)
build/%/1_synth.v: build/%/1_synth.stamp
	$(call flow_run,1_synth,SYNTH_OUT=build/$*/1_synth $(YOSYS) -c flow/synth.tcl)

build/%/2_floorplan.stamp: build/%/1_synth.v $(FLOW_LIB) flow/floorplan.tcl flow/%/setup.tcl flow/%/floorplan.tcl \
		flow/%/pdn.tcl $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	$(call flow_run,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

build/%/3_1_global_place.stamp: build/%/2_floorplan.odb $(FLOW_LIB) flow/global_place.tcl flow/%/setup.tcl \
		$$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/3_1_global_place.odb: build/%/3_1_global_place.stamp
	$(call flow_run,3_1_global_place,$(OPENROAD_RUN) flow/global_place.tcl)

build/%/3_place.stamp: build/%/3_1_global_place.odb $(FLOW_LIB) flow/place.tcl flow/%/setup.tcl \
		$$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/3_place.odb: build/%/3_place.stamp
	$(call flow_run,3_place,$(OPENROAD_RUN) flow/place.tcl)

build/%/4_cts.stamp: build/%/3_place.odb $(FLOW_LIB) flow/cts.tcl flow/mode_hold.tcl flow/%/setup.tcl flow/%/clock.tcl \
		$$(FLOW_CLOCK_LIB_$$*) $$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/4_cts.odb: build/%/4_cts.stamp
	$(call flow_run,4_cts,$(OPENROAD_RUN) flow/cts.tcl)
	$(call flow_run,4_cts_shift_hold,STAGE=4_cts MODE=SCAN_SHIFT $(OPENROAD_RUN) flow/mode_hold.tcl)

build/%/5_route.stamp: build/%/4_cts.odb $(FLOW_LIB) flow/route.tcl flow/%/setup.tcl $$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/5_route.odb: build/%/5_route.stamp
	$(call flow_run,5_route,$(OPENROAD_RUN) flow/route.tcl)

build/%/5_1_eco.stamp: build/%/5_route.odb $(FLOW_LIB) flow/eco.tcl $$(FLOW_ECO_LIB_$$*) flow/%/eco.tcl flow/%/setup.tcl \
		$$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/5_1_eco.odb: build/%/5_1_eco.stamp
	$(call flow_run,5_1_eco,$(OPENROAD_RUN) flow/eco.tcl)
	$(if $(wildcard flow/$*/shift_levels.tcl),$(call flow_run,5_1_eco_shift_levels,$(OPENROAD_RUN) flow/$*/shift_levels.tcl))
	$(call flow_run,5_1_eco_shift_hold,$(OPENROAD_RUN) flow/eco_shift.tcl)
	$(if $(wildcard flow/$*/func600_hold.tcl),$(call flow_run,5_1_eco_func600_hold,$(OPENROAD_RUN) flow/$*/func600_hold.tcl))

# Leakage recovery on the repaired layout, ahead of the final ECO.
build/%/5_15_recover.stamp: build/%/5_1_eco.odb $(FLOW_LIB) flow/recover.tcl flow/recover_mode.tcl flow/power.tcl flow/eco_repair.tcl \
		flow/extract.tcl flow/%/setup.tcl $$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/5_15_recover.odb: build/%/5_15_recover.stamp
	$(call flow_run,5_15_recover,$(OPENROAD_RUN) flow/recover.tcl)

build/%/5_2_eco_setup.stamp: build/%/5_15_recover.odb $(FLOW_LIB) flow/eco_setup.tcl flow/eco_repair.tcl flow/extract.tcl flow/%/setup.tcl \
		$$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) FORCE
	$(flow_stamp)
build/%/5_2_eco_setup.odb: build/%/5_2_eco_setup.stamp
	$(call flow_run,5_2_eco_setup,$(OPENROAD_RUN) flow/eco_setup.tcl)

build/%/6_final.stamp: build/%/5_2_eco_setup.odb $(FLOW_LIB) flow/finish.tcl flow/%/setup.tcl FORCE
	$(flow_stamp)
build/%/6_final.odb: build/%/6_final.stamp
	$(call flow_run,6_final,$(OPENROAD_RUN) flow/finish.tcl)

# GDS
# KLayout streams the final DEF with the kit's cell layouts. Its technology file lists the LEFs by
# absolute path, since relative ones count from the DEF's folder and lose the vias unseen.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_GDS_LEFS_frm_top = $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef $(abspath build/frm_lane/views/frm_lane.lef)
FLOW_GDS_FILES = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_GDS_FILES_frm_top = $(abspath build/frm_lane/6_final.gds)

FLOW_GDS_DEPS_frm_top = build/frm_lane/6_final.gds

build/%/6_final.gds: build/%/6_final.odb $$(FLOW_GDS_DEPS_$$*)
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_GDS_LEFS) $(FLOW_GDS_LEFS_$*),<lef-files>$(lef)</lef-files>)|' \
		$(FLOW_PLATFORM)/KLayout/asap7.lyt > build/$*/klayout.lyt
	@echo "flow: $* gds"
	@GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
		-rd in_files="$(FLOW_GDS_FILES) $(FLOW_GDS_FILES_$*)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=build/$*/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/6_gds.log 2>&1 \
		|| { tail -n 20 build/$*/logs/6_gds.log; exit 1; }

# LANE VIEWS FOR THE TOP
# One session per corner, so that each view keeps its own corner's clock-to-output. The views come from
# the routed and extracted lane, with the insertion delay that the top's lane tree is balanced to. A view's
# tables take some 20 minutes of one thread, so the three corners run side by side.
build/frm_lane/views/views.stamp: build/frm_lane/$(LANE_VIEW_STAGE).odb flow/abstract.tcl flow/view_ports.tcl flow/clocks.tcl $(FLOW_LIB) \
		$(FLOW_SDC_frm_lane)
	@mkdir -p build/frm_lane/logs build/frm_lane/views
	@pids=""; for corner in slow fast typical; do echo "flow: frm_lane views $$corner"; \
		LEVEL=frm_lane STAGE=$(LANE_VIEW_STAGE) CORNER=$$corner FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_RUN) flow/abstract.tcl \
			> build/frm_lane/logs/views_$$corner.log 2>&1 & pids="$$pids $$!:$$corner"; done; \
	status=0; for pair in $$pids; do wait $${pair%%:*} || { corner=$${pair#*:}; tail -n 30 build/frm_lane/logs/views_$$corner.log; \
		echo "flow: frm_lane views $$corner failed"; status=1; }; done; exit $$status
	@sha256sum build/frm_lane/views/frm_lane.lef build/frm_lane/views/frm_lane_*.lib build/frm_lane/views/frm_lane_*_latency.txt > $@

# HAND-OFF VIEWS
# GDS, abstract LEF, a Liberty view and the extracted SPEF per corner (one session each, as for the
# lane's views), the final netlist and each mode's SDC as the final layout resolves it.
# The lane's hand-off views are the views that the top reads, written from the same final layout, and
# are copied rather than written again.
FLOW_HANDOFF_COPY_frm_lane = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),build/frm_lane/views/views.stamp)
build/%/handoff/handoff.stamp: build/%/6_final.gds build/%/6_final.odb flow/abstract.tcl flow/view_ports.tcl flow/clocks.tcl \
		flow/handoff_sdc.tcl $(FLOW_LIB) $$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*) $$(FLOW_HANDOFF_COPY_$$*)
	@mkdir -p build/$*/handoff build/$*/logs
	@if [ -n "$(FLOW_HANDOFF_COPY_$*)" ]; then echo "flow: $* hand-off views copied from build/$*/views"; \
		cp build/$*/views/$*.lef build/$*/views/$*_*.lib build/$*/views/$*_*.spef build/$*/views/$*_*_latency.txt build/$*/handoff/; \
	else for corner in slow fast typical; do echo "flow: $* hand-off views $$corner"; \
		LEVEL=$* STAGE=6_final CORNER=$$corner VIEWS_DIR=build/$*/handoff FLOW_THREADS=$(FLOW_THREADS) \
			$(OPENROAD_RUN) flow/abstract.tcl > build/$*/logs/handoff_$$corner.log 2>&1 \
			|| { tail -n 30 build/$*/logs/handoff_$$corner.log; exit 1; }; done; fi
	@for mode in $(FLOW_MODES); do echo "flow: $* hand-off constraints $$mode"; \
		LEVEL=$* MODE=$$mode FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_RUN) flow/handoff_sdc.tcl \
			> build/$*/logs/handoff_$$mode.log 2>&1 || { tail -n 30 build/$*/logs/handoff_$$mode.log; exit 1; }; done
	@cp build/$*/6_final.gds build/$*/handoff/$*.gds
	@cp build/$*/6_final.v build/$*/handoff/$*.v
	@cd build/$*/handoff && sha256sum $*.gds $*.lef $*.v $*_*.lib $*_*.spef $*_*.sdc > handoff.stamp

# HAND-OFF FOLDERS
# One folder a level for the integrator: the hand-off views under corner names, the pin order, the
# constraints of each mode rewritten with port delays as numbers for SS and for FF, and a manifest.
# The small text views are kept in handoff/ as well, and each level's sign-off run compares them with a
# fresh copy ([[rebuilt]] in signoff/).
HANDOFF_DIR ?= handoff
HANDOFF_COMMIT ?=
HANDOFF_RUN_frm_lane ?=
HANDOFF_RUN_frm_top ?=
HANDOFF_CORNERS := ss:slow tt:typical ff:fast
handoff_text = $(1)/$(1)_pins.txt $(foreach mode,$(FLOW_MODES),$(foreach tag,ss ff,$(1)/$(1)_$(mode)_$(tag).sdc))
HANDOFF_TEXT := $(call handoff_text,frm_lane) frm_lane/frm_lane.lef $(call handoff_text,frm_top)

build/handoff/%/views.stamp: build/%/handoff/handoff.stamp flow/pin_order.tcl flow/handoff_constraints.tcl flow/%/setup.tcl $(FLOW_LIB) \
		$$(FLOW_SDC_$$*)
	@rm -rf build/handoff/$* && mkdir -p build/handoff/$* build/$*/logs
	@echo "flow: $* hand-off pin order"
	@LEVEL=$* STAGE=6_final PIN_ORDER=build/handoff/$*/$*_pins.txt FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_RUN) flow/pin_order.tcl \
		> build/$*/logs/handoff_pins.log 2>&1 || { tail -n 30 build/$*/logs/handoff_pins.log; exit 1; }
	@for mode in $(FLOW_MODES); do echo "flow: $* integrator constraints $$mode"; \
		LEVEL=$* MODE=$$mode CONSTRAINTS_PREFIX=build/handoff/$*/$*_$$mode FLOW_THREADS=$(FLOW_THREADS) \
			$(OPENROAD_RUN) flow/handoff_constraints.tcl > build/$*/logs/handoff_constraints_$$mode.log 2>&1 \
			|| { tail -n 30 build/$*/logs/handoff_constraints_$$mode.log; exit 1; }; done
	@cp build/$*/handoff/$*.gds build/$*/handoff/$*.v build/handoff/$*/
	@{ echo "# Generated by make handoff (flow/abstract.tcl, write_abstract_lef) from build/$*/6_final.odb."; \
		cat build/$*/handoff/$*.lef; } > build/handoff/$*/$*.lef
	@for pair in $(HANDOFF_CORNERS); do tag=$${pair%%:*}; corner=$${pair#*:}; \
		cp build/$*/handoff/$*_$$corner.lib build/handoff/$*/$*_$$tag.lib; \
		cp build/$*/handoff/$*_$$corner.spef build/handoff/$*/$*_$$tag.spef; \
		cp build/$*/handoff/$*_$${corner}_latency.txt build/handoff/$*/$*_$${tag}_latency.txt; done
	@touch $@

build/handoff/%/manifest.json: build/handoff/%/views.stamp scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py $* build/handoff/$* $(if $(HANDOFF_COMMIT),--commit "$(HANDOFF_COMMIT)") \
		--run frm_lane=$(HANDOFF_RUN_frm_lane) --run frm_top=$(HANDOFF_RUN_frm_top)

handoff: build/handoff/frm_lane/manifest.json build/handoff/frm_top/manifest.json
	python3 scripts/pin_order_check.py frm_lane build/handoff/frm_lane/frm_lane_pins.txt
	python3 scripts/pin_order_check.py frm_top build/handoff/frm_top/frm_top_pins.txt --lane build/handoff/frm_lane/frm_lane_pins.txt
	@for file in $(HANDOFF_TEXT); do mkdir -p $(HANDOFF_DIR)/$$(dirname $$file); cp build/handoff/$$file $(HANDOFF_DIR)/$$file; done
	@echo "handoff: build/handoff/frm_lane and build/handoff/frm_top assembled, $(words $(HANDOFF_TEXT)) text views copied to $(HANDOFF_DIR)/"

# REPORTS
# One target stands for the three modes' reports, which one recipe writes, a session for each corner.
build/%/reports/3_place_FUNC800.txt: build/%/3_place.odb flow/timing.tcl $$(FLOW_SDC_$$*)
	@mkdir -p build/$*/reports
	@for mode in $(FLOW_MODES); do for corner in slow fast; do \
		LEVEL=$* STAGE=3_place MODE=$$mode CORNER=$$corner $(OPENROAD_RUN) flow/timing.tcl \
			> build/$*/logs/timing_3_place_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 30 build/$*/logs/timing_3_place_$${mode}_$$corner.log; exit 1; }; done; done

# The routed reports, one target for the three modes and both corners as above.
build/%/reports/6_final_FUNC800.txt: build/%/6_final.odb flow/timing.tcl flow/common.tcl flow/clocks.tcl $$(FLOW_SDC_$$*) $$(FLOW_VIEWS_$$*)
	@mkdir -p build/$*/reports
	@for mode in $(FLOW_MODES); do for corner in slow fast; do \
		LEVEL=$* STAGE=6_final MODE=$$mode CORNER=$$corner $(OPENROAD_RUN) flow/timing.tcl \
			> build/$*/logs/timing_6_final_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 30 build/$*/logs/timing_6_final_$${mode}_$$corner.log; exit 1; }; done; done

# Cell count per unit, from a synthesis that keeps the hierarchy (report only).
flow-lane-hier: $(FLOW_RTL_frm_lane) flow/synth.tcl flow/frm_lane/setup.tcl
	@mkdir -p build/frm_lane/hier build/frm_lane/logs
	LEVEL=frm_lane SYNTH_HIERARCHICAL=1 SYNTH_OUT=build/frm_lane/hier/synth $(YOSYS) -c flow/synth.tcl \
		> build/frm_lane/logs/synth_hier.log 2>&1 || { tail -n 30 build/frm_lane/logs/synth_hier.log; exit 1; }
	@sed -n '/design hierarchy/,$$p' build/frm_lane/hier/synth.hierarchy.txt | head -n 60

# TARGETS
flow-lane: build/frm_lane/6_final.gds
flow-top: build/frm_top/6_final.gds
flow-handoff-lane: build/frm_lane/handoff/handoff.stamp
flow-handoff-top: build/frm_top/handoff/handoff.stamp
flow-handoff: flow-handoff-lane flow-handoff-top
flow-lane-views: $(FLOW_VIEWS_frm_top)
flow-reports-place: build/frm_lane/reports/3_place_FUNC800.txt build/frm_top/reports/3_place_FUNC800.txt

# The early sign-off inputs: the placed lane and the top's netlist.
flow-early-inputs: build/frm_lane/3_place.odb build/frm_top/1_synth.v

# CI: the lane through global placement, which fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply in any mode.
flow-ci: build/frm_lane/3_1_global_place.odb
	@for mode in $(FLOW_MODES); do \
		LEVEL=frm_lane STAGE=3_1_global_place MODE=$$mode $(OPENROAD_RUN) flow/checks.tcl \
			> build/frm_lane/logs/checks_$$mode.log 2>&1; status=$$?; \
		grep -h "FLOW CHECK" build/frm_lane/logs/checks_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; done

# FLOORPLAN AND SCAN TARGETS
# The check runs on each placed level; its own test feeds it bad layouts and wants every planted miss reported.
flow-check-floorplan: build/frm_lane/3_place.odb build/frm_top/3_place.odb
	python3 scripts/floorplan_check.py frm_lane build/frm_lane/3_place.odb
	python3 scripts/floorplan_check.py frm_top build/frm_top/3_place.odb

flow-test-floorplan-check:
	@mkdir -p build/tests
	@if python3 scripts/floorplan_check.py frm_lane tests/cases/floorplan/bad_lane.def > build/tests/floorplan_bad.log 2>&1; then \
		cat build/tests/floorplan_bad.log; echo "floorplan check passed a bad layout"; exit 1; fi
	@for item in utilization pin_sides bit_order/line_data clock_pins scan_chains signal_layers supply_pins; do \
		grep -q "^FAIL $$item:" build/tests/floorplan_bad.log || { cat build/tests/floorplan_bad.log; echo "floorplan check missed $$item"; exit 1; }; done
	@if python3 scripts/floorplan_check.py frm_lane tests/cases/floorplan/bad_chains_lane.def > build/tests/floorplan_bad_chains.log 2>&1; then \
		cat build/tests/floorplan_bad_chains.log; echo "floorplan check passed bad scan chains"; exit 1; fi
	@for fault in "mixes 2 clock trees" "ends on the synchronizer first stage" "chain 3 is not complete" "lane clock mux flops are scanned"; do \
		grep -q "$$fault" build/tests/floorplan_bad_chains.log || { cat build/tests/floorplan_bad_chains.log; echo "floorplan check missed: $$fault"; exit 1; }; done
	@if python3 scripts/floorplan_check.py frm_lane tests/cases/floorplan/bad_lane.def --final \
		--settings tests/cases/floorplan/tight_utilization.tcl > build/tests/floorplan_bad_final.log 2>&1 \
		|| ! grep -q "^FAIL final_utilization:" build/tests/floorplan_bad_final.log; then \
		cat build/tests/floorplan_bad_final.log; echo "floorplan check passed a final utilization over its target"; exit 1; fi
	@echo "floorplan check test: the bad layouts failed on every planted item"

# PLACEMENT RECORD
# Pictures and short excerpts of the placed levels for runs/.
runs/%_place.png: build/%/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=3_place IMAGE=$@ $(OPENROAD_RUN) flow/image.tcl > build/$*/logs/image.log 2>&1

runs/%_place_timing.txt: build/%/reports/3_place_FUNC800.txt flow/flow.mk
	@{ echo "Generated by make flow-runs-place (flow/flow.mk) from build/$*/reports/3_place_<mode>_brief.txt."; \
	for mode in $(FLOW_MODES); do echo; cat build/$*/reports/3_place_$${mode}_brief.txt; done; } > $@

runs/%_place_floorplan.txt: build/%/3_place.odb scripts/floorplan_check.py flow/%/setup.tcl
	@{ echo "Generated by make flow-runs-place (flow/flow.mk) with scripts/floorplan_check.py."; \
	python3 scripts/floorplan_check.py $* build/$*/3_place.odb || true; } > $@

flow-runs-place: $(foreach level,frm_lane frm_top,runs/$(level)_place.png runs/$(level)_place_timing.txt runs/$(level)_place_floorplan.txt)

# ROUTED RECORD
# Pictures of the final layouts, and the summary lines of the routed reports and the router's log.
runs/%_route.png: build/%/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=6_final IMAGE=$@ $(OPENROAD_RUN) flow/image.tcl > build/$*/logs/image_route.log 2>&1

runs/%_route_timing.txt: build/%/reports/6_final_FUNC800.txt flow/flow.mk
	@{ echo "Generated by make flow-runs-route (flow/flow.mk) from build/$*/reports/6_final_<mode>_brief.txt."; \
	for mode in $(FLOW_MODES); do echo; grep -E '^(frm_|slow |fast |CK_)' build/$*/reports/6_final_$${mode}_brief.txt; done; } > $@

runs/%_route_layout.txt: build/%/6_final.odb flow/layout_report.tcl flow/flow.mk
	@{ echo "Generated by make flow-runs-route (flow/flow.mk) with flow/layout_report.tcl and the route and final logs."; \
	LEVEL=$* STAGE=6_final $(OPENROAD_RUN) flow/layout_report.tcl 2>&1 | grep -v '^\[INFO\|^$$'; \
	echo "detailed route: $$(grep -o 'Completing 100% with [0-9]* violations' build/$*/logs/5_route.log | tail -n 1 | sed 's/Completing 100% with //'),\
	 $$(grep -c 'violation type' build/$*/reports/5_route_drc.rpt) markers in the router's report"; \
	if [ -s build/$*/reports/5_congestion.rpt ]; then echo "global route: $$(grep -c 'violation type' build/$*/reports/5_congestion.rpt) overflowed edges in its congestion report"; \
	else echo "global route: no overflow (no congestion report written)"; fi; \
	echo "stage times (s), last run of each: $$(awk '/ done in /{time[$$3]=$$6} END{n=split("1_synth 2_floorplan 3_1_global_place 3_place 4_cts 4_cts_shift_hold 5_route 5_1_eco 5_1_eco_shift_hold 5_15_recover 5_2_eco_setup 6_final",order," "); for(i=1;i<=n;i++) if(order[i] in time) printf "%s=%s ", order[i], time[order[i]]}' build/$*/logs/times.txt)"; } > $@

flow-runs-route: $(foreach level,frm_lane frm_top,runs/$(level)_route.png runs/$(level)_route_timing.txt runs/$(level)_route_layout.txt)
flow-images: runs/frm_lane_place.png runs/frm_top_place.png
