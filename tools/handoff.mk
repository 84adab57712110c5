# Hand-off views for chip integration

# VIEW_BUILD names the layout's build folder and VIEWS_DIR the committed copies.
VIEW_BUILD ?= $(BUILD)
VIEWS_DIR ?= views
VIEW_DEF := $(VIEW_BUILD)/final/$(DESIGN).def
VIEW_GDS := $(VIEW_BUILD)/final/$(DESIGN).gds
HANDOFF_DIR := $(VIEW_BUILD)/handoff
VIEW_SDC_DIR := $(HANDOFF_DIR)/constraints
VIEW_SDC := $(patsubst constraints/%,$(VIEW_SDC_DIR)/%,$(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc)))
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(LAYOUT_ENV) BUILD_DIR=$(VIEW_BUILD) \
  $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS)
FINAL_NETLIST := $(VIEW_BUILD)/final/$(DESIGN).v
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# views that are committed, and the rest of the hand-off
COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) $(DESIGN)_pins.csv
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS) $(DESIGN).gds $(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef))

.PHONY: handoff views handoff-check

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# layout and netlist
$(HANDOFF_DIR)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(VIEW_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

# Copy each constraint file without set_driving_cell, which the timing model would count into every arc.
$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q set_driving_cell $@

# One session a corner, since a model written with several corners loaded mixes their delays.
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(VIEW_DEF) $(VIEW_SDC) flow/views.tcl flow/settings.tcl \
  /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	CORNER=$* MODE=func VIEW=model $(HANDOFF_RUN) -log $(HANDOFF_DIR)/model_$*.log flow/views.tcl > /dev/null
	@grep '^views:' $(HANDOFF_DIR)/model_$*.log

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(VIEW_DEF) constraints/%.sdc $(wildcard constraints/*.sdc) \
  flow/views.tcl flow/settings.tcl /opt/signoff/sdc.tcl
	CORNER=slow MODE=$* VIEW=sdc $(HANDOFF_RUN) -log $(HANDOFF_DIR)/sdc_$*.log flow/views.tcl > /dev/null
	@grep '^views:' $(HANDOFF_DIR)/sdc_$*.log

$(HANDOFF_DIR)/$(DESIGN).lef: $(VIEW_DEF) scripts/abstract_lef.py $(TECH_LEF) $(LAYOUT_LEFS)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/abstract_lef.py $(VIEW_DEF) --tech-lef $(TECH_LEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --out $@

$(HANDOFF_DIR)/$(DESIGN)_pins.csv: $(VIEW_DEF) scripts/pin_order.py scripts/abstract_lef.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/pin_order.py $(VIEW_DEF) --out $@

# committed copies
views: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

# Compare the abstract's pins with the DEF, and each model's port arcs with flat timing of the ports
# on the same parasitics and constraints.
PORT_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare/ports_$(corner).rpt)
CHECK_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
CHECK_LIB_DIR ?= $(HANDOFF_DIR)

$(HANDOFF_DIR)/compare/ports_%.rpt: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(VIEW_SDC) flow/port_timing.tcl flow/settings.tcl
	@mkdir -p $(@D)
	CORNER=$* MODE=func PORT_REPORT=$@ $(HANDOFF_RUN) -log $(@D)/ports_$*.log flow/port_timing.tcl > /dev/null
	@grep '^port timing:' $(@D)/ports_$*.log

handoff-check: $(HANDOFF_VIEWS) $(PORT_REPORTS) scripts/compare_views.py
	$(KLAYOUT_PYTHON) scripts/compare_views.py --def $(VIEW_DEF) --lef $(CHECK_LEF) --tech-lef $(TECH_LEF) \
	  --sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(CHECK_LIB_DIR)/$(DESIGN)_$(corner).lib \
	  $(HANDOFF_DIR)/compare/ports_$(corner).rpt)
