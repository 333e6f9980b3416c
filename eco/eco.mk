# PORT ECO
# The released layouts are the frozen flow's layouts after the setup ECO (build/LEVEL/5_2_eco_setup.odb)
# with the port ECO and the fill run on them. The ECO works in a copy of the flow, the constraints and
# the design files under build/eco, with the patches of eco/ applied to the copy, and keeps its stages in
# the copy's own build folder (build/eco/build). The copy's flow.mk, which is the frozen flow's, then
# makes the GDS, the views, the hand-off and the reports there from the ECO's final layouts, which it
# is told not to remake (make -o).
ECO := build/eco
ECO_BUILD := $(ECO)/build
ECO_LEVELS := frm_lane frm_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard flow/*.tcl flow/*.mk flow/*/*.tcl constraints/*/*.sdc designs/*.json eco/*.tcl)) design.json $(ECO_PATCHES)
ECO_VIEWS_frm_top := $(ECO_BUILD)/frm_lane/views/views.stamp
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO) -f flow/flow.mk SHELL=$(SHELL) FLOW_THREADS=$(FLOW_THREADS) LANE_VIEW_STAGE=6_final \
	$(foreach level,$(ECO_LEVELS),-o build/$(level)/6_final.odb)

.PHONY: eco-lane eco-top eco-handoff

define eco_run
	@mkdir -p $(ECO_BUILD)/$*/logs
	@echo "eco: $* $(1)"
	@start=$$(date +%s); \
	if ! (cd $(ECO) && LEVEL=$* FLOW_THREADS=$(FLOW_THREADS) $(2)) > $(ECO_BUILD)/$*/logs/$(1).log 2>&1; then \
		tail -n 30 $(ECO_BUILD)/$*/logs/$(1).log; echo "eco: $* $(1) failed, see $(ECO_BUILD)/$*/logs/$(1).log"; exit 1; fi; \
	echo "eco: $* $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/$*/logs/times.txt
endef

# PATCHED COPY
$(ECO)/copy.stamp: $(ECO_SOURCES) FORCE
	$(flow_stamp)

$(ECO)/copy.done: $(ECO)/copy.stamp
	@rm -rf $(ECO)/flow $(ECO)/constraints $(ECO)/designs $(ECO)/eco $(ECO)/design.json
	@cp -r flow constraints designs design.json $(ECO)/
	@mkdir -p $(ECO)/eco && cp eco/*.tcl $(ECO)/eco/
	@for patch in $(ECO_PATCHES); do echo "eco: $$patch"; patch -p1 -s -d $(ECO) < $$patch || exit 1; done
	@touch $@

# STAGES
# The start database and the scan chain list come from the frozen flow's build folder.
$(ECO_BUILD)/%/5_3_eco_ports.stamp: build/%/5_2_eco_setup.odb $(ECO)/copy.stamp $$(ECO_VIEWS_$$*) FORCE
	$(flow_stamp)
$(ECO_BUILD)/%/5_3_eco_ports.odb: $(ECO_BUILD)/%/5_3_eco_ports.stamp | $(ECO)/copy.done
	@mkdir -p $(ECO_BUILD)/$*
	@cp build/$*/5_2_eco_setup.odb build/$*/scan_chains.txt $(ECO_BUILD)/$*/
	$(call eco_run,5_3_eco_ports,$(OPENROAD_RUN) eco/ports.tcl)

# A new final layout clears the files made from the last one, since the copy's make does not compare
# their dates with it.
$(ECO_BUILD)/%/6_final.stamp: $(ECO_BUILD)/%/5_3_eco_ports.odb $(ECO)/copy.stamp FORCE
	$(flow_stamp)
$(ECO_BUILD)/%/6_final.odb: $(ECO_BUILD)/%/6_final.stamp | $(ECO)/copy.done
	@rm -rf $(ECO_BUILD)/$*/6_final.gds $(ECO_BUILD)/$*/views $(ECO_BUILD)/$*/handoff $(ECO_BUILD)/handoff/$* $(ECO_BUILD)/$*/reports/6_final_*
	$(call eco_run,6_final,$(OPENROAD_RUN) flow/finish.tcl)

# VIEWS, HAND-OFF AND REPORTS
# The top's port ECO reads the partition's views, so those come first.
$(ECO_VIEWS_frm_top): $(ECO_BUILD)/frm_lane/6_final.odb FORCE | $(ECO)/copy.done
	@$(ECO_MAKE) build/frm_lane/views/views.stamp

ECO_TARGETS = build/$(1)/6_final.gds build/$(1)/handoff/handoff.stamp build/handoff/$(1)/views.stamp build/$(1)/reports/6_final_FUNC800.txt

eco-lane: $(ECO_BUILD)/frm_lane/6_final.odb $(ECO_VIEWS_frm_top) | $(ECO)/copy.done
	@$(ECO_MAKE) $(call ECO_TARGETS,frm_lane)

eco-top: eco-lane $(ECO_BUILD)/frm_top/6_final.odb | $(ECO)/copy.done
	@$(ECO_MAKE) $(call ECO_TARGETS,frm_top)

# The integrator's folders, with their manifests, and the small text views copied to handoff/.
eco-handoff: eco-lane eco-top
	@for level in $(ECO_LEVELS); do python3 scripts/handoff_manifest.py $$level $(ECO_BUILD)/handoff/$$level \
		$(if $(HANDOFF_COMMIT),--commit "$(HANDOFF_COMMIT)") --run frm_lane=$(HANDOFF_RUN_frm_lane) --run frm_top=$(HANDOFF_RUN_frm_top) \
		|| exit 1; done
	python3 scripts/pin_order_check.py frm_lane $(ECO_BUILD)/handoff/frm_lane/frm_lane_pins.txt
	python3 scripts/pin_order_check.py frm_top $(ECO_BUILD)/handoff/frm_top/frm_top_pins.txt --lane $(ECO_BUILD)/handoff/frm_lane/frm_lane_pins.txt
	@for file in $(HANDOFF_TEXT); do mkdir -p handoff/$$(dirname $$file); cp $(ECO_BUILD)/handoff/$$file handoff/$$file; done
	@echo "eco-handoff: $(ECO_BUILD)/handoff/frm_lane and frm_top assembled, $(words $(HANDOFF_TEXT)) text views copied to handoff/"
