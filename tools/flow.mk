# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null | head -n 1)

# synthesis
# Synthesize on a fixed number of threads whatever THREADS says, so that the netlist cannot depend on
# the count (at high effort it did).
SYNTH_THREADS := 4
COMMAND_synth = $(SYNTHESIS_VERSION): $(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) $(BUILD)/lib $(BUILD)/synth $(SYNTH_THREADS)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) $(BUILD)/lib $(@D) $(SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

# units alone, for their areas
UNITS := chain_decoder chain_rebase cal_lane reorder_buffer merge_tree depth_unit output_fifo reg_bridge reg_file
UNIT_SUMMARIES := $(foreach unit,$(UNITS),$(BUILD)/synth_units/$(unit)/summary.txt)
COMMAND_units = $(SYNTHESIS_VERSION): $(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) $(BUILD)/lib UNIT
INPUTS_units = $(INPUTS_synth)

synth-units: $(UNIT_SUMMARIES)

$(BUILD)/stamps/units.sum: $(LIBRARY)

$(BUILD)/synth_units/%/summary.txt: $(BUILD)/stamps/units.sum
	@mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) $(BUILD)/lib $(@D) $(THREADS) $* 2>&1 | tee $(@D)/synth.log

# layout steps
COMMAND_floorplan = $(LAYOUT_VERSION): $(LAYOUT) flow/floorplan.tcl
COMMAND_place = $(LAYOUT_VERSION): $(LAYOUT) flow/place.tcl flow/report.tcl
LAYOUT_RUN = $(LAYOUT_ENV) $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS)

$(FLOORPLAN_DEF): $(BUILD)/stamps/floorplan.sum $(UNIT_AREAS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

$(PLACE_DEF): $(BUILD)/stamps/place.sum
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/place.log flow/place.tcl
	STAGE=place FLOW_HOOKS=tools/hooks $(LAYOUT_RUN) -log $(@D)/report.log flow/report.tcl

# clock tree, global route, detailed route and final views
# Hooks hold the router's own commands, which the stage scripts source where they exist.
HOOKS_place := $(wildcard tools/hooks/estimates.tcl)
HOOKS_cts := $(wildcard tools/hooks/estimates.tcl tools/hooks/repair.tcl)
HOOKS_grt := $(HOOKS_cts)
HOOKS_route := $(wildcard tools/hooks/estimates.tcl tools/hooks/route_*.tcl)
HOOKED_RUN = FLOW_HOOKS=tools/hooks $(LAYOUT_RUN)
STAGE_REPORT = for mode in func shift; do for corner in slow fast; do \
  STAGE=$(1) MODE=$$mode CORNER=$$corner $(HOOKED_RUN) -log $(BUILD)/$(1)/report_$${mode}_$$corner.log flow/report.tcl \
  || exit 1; done; done
COMMAND_cts = $(LAYOUT_VERSION): $(LAYOUT) flow/cts.tcl, reports in both modes at both corners
COMMAND_grt = $(LAYOUT_VERSION): $(LAYOUT) flow/global_route.tcl, reports in both modes at both corners
COMMAND_route = $(LAYOUT_VERSION): $(LAYOUT) flow/route.tcl, reports in both modes at both corners
COMMAND_eco = $(LAYOUT_VERSION): $(LAYOUT) flow/eco.tcl
COMMAND_final = $(LAYOUT_VERSION): $(LAYOUT) flow/final.tcl, reports in both modes at both corners

$(CTS_DEF): $(BUILD)/stamps/cts.sum
	@mkdir -p $(@D)
	$(HOOKED_RUN) -log $(@D)/cts.log flow/cts.tcl
	$(call STAGE_REPORT,cts)

$(GRT_DEF): $(BUILD)/stamps/grt.sum
	@mkdir -p $(@D)
	$(HOOKED_RUN) -log $(@D)/grt.log flow/global_route.tcl
	$(call STAGE_REPORT,grt)

$(ROUTE_DEF): $(BUILD)/stamps/route.sum
	@mkdir -p $(@D)
	$(HOOKED_RUN) -log $(@D)/route.log flow/route.tcl
	$(call STAGE_REPORT,route)

$(ECO_DEF): $(BUILD)/stamps/eco.sum
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/eco.log flow/eco.tcl

$(FINAL_DEF): $(BUILD)/stamps/final.sum
	@mkdir -p $(@D)
	$(HOOKED_RUN) -log $(@D)/final.log flow/final.tcl
	$(call STAGE_REPORT,final)

# tools the flow needs
.PHONY: check-tools

check-tools:
	@status=0; for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) poppy; do \
	  if command -v $$tool > /dev/null; then echo "found $$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	  else echo "missing $$tool"; status=1; fi; done; exit $$status
