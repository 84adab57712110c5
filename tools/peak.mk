# Tool commands of the release 1.2 ECO
# Synthesis of the patched copy, then the ECO on the final database of release 1.1 and the stages that
# follow it, in $(PEAK) with the scripts of release 1.1
COMMAND_peak_synth = $(SYNTHESIS_VERSION): $(SYNTHESIS) tools/synth.tcl $(PEAK_DESIGN_JSON) $(BUILD)/lib $(PEAK)/synth \
  $(SYNTH_THREADS)
COMMAND_peak_patch = $(LAYOUT_VERSION): $(LAYOUT) flow/peak.tcl
COMMAND_peak_eco = $(LAYOUT_VERSION): $(LAYOUT) flow/eco.tcl
COMMAND_peak_final = $(LAYOUT_VERSION): $(LAYOUT) flow/final.tcl, reports in both modes at both corners
# The ECO runs on a fixed number of threads whatever THREADS says, so that its layout cannot depend on
# the count.
PEAK_THREADS := 4
PEAK_RUN = $(PEAK_ENV) THREADS=$(PEAK_THREADS) $(LAYOUT) -no_init -no_splash -exit -threads $(PEAK_THREADS)
PEAK_REPORT = for mode in func shift; do for corner in slow fast; do \
  STAGE=$(1) MODE=$$mode CORNER=$$corner FLOW_HOOKS=tools/hooks $(PEAK_RUN) -log $(PEAK)/$(1)/report_$${mode}_$$corner.log \
  flow/report.tcl || exit 1; done; done

$(PEAK_NETLIST): $(BUILD)/stamps/peak_synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(PEAK_DESIGN_JSON) $(BUILD)/lib $(@D) $(SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

$(PEAK_ROUTE_DEF): $(BUILD)/stamps/peak_patch.sum
	@mkdir -p $(PEAK)/patch
	$(PEAK_RUN) -log $(PEAK)/patch/patch.log flow/peak.tcl
	@grep '^peak: \(cells added\|every\|before round\)' $(PEAK)/patch/patch.log

$(PEAK_ECO_DEF): $(BUILD)/stamps/peak_eco.sum
	@mkdir -p $(@D)
	$(PEAK_RUN) -log $(@D)/eco.log flow/eco.tcl

$(PEAK_FINAL_DEF): $(BUILD)/stamps/peak_final.sum
	@mkdir -p $(@D)
	FLOW_HOOKS=tools/hooks $(PEAK_RUN) -log $(@D)/final.log flow/final.tcl
	$(call PEAK_REPORT,final)

# checks of the ECO layout
# Equivalence with the patched RTL, with its own reference and the hints of its own synthesis
PEAK_EQUIV_DIR = $(abspath $(PEAK))/equiv
PEAK_EQUIV_REFERENCE = $(PEAK_EQUIV_DIR)/reference/$(DESIGN).v
PEAK_RTL_FILES = $(addprefix $(PEAK_SRC)/,$(MAIN_RTL_FILES))

$(PEAK_EQUIV_REFERENCE): $(PEAK_DESIGN_JSON) $(BUILD)/lib/approved_slow.lib
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(CHECK_LIBERTY)) --findings $(@D)/findings.txt \
	  --threads $(THREADS) -o $@ $(PEAK_RTL_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

peak-equiv: $(PEAK_FINAL_DEF) $(PEAK_EQUIV_REFERENCE)
	@mkdir -p $(PEAK_EQUIV_DIR)/final/input
	$(PYTHON) scripts/tie_outputs.py $(PEAK)/final/$(DESIGN).v $(PEAK_EQUIV_DIR)/final/input/netlist.v --top $(DESIGN) \
	  --port scan_out
	$(EQUIV_RUN) $(PEAK_EQUIV_DIR)/final $(PEAK_EQUIV_REFERENCE) $(PEAK_EQUIV_DIR)/final/input/netlist.v $(PEAK)/synth/stages \
	  $(THREADS) $(EQUIV_BUDGET_S) "scan_en: 0" $(CHECK_LIBERTY)
