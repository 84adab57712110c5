# Zurna-HAG build

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := zurna_hag
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
DESIGN_JSON ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: all lib synth synth-units unit-table floorplan place picture check-floorplan equiv check-cells early FORCE
all: place

# Rewrite a stage's stamp only when the checksums of its inputs or its command change, so that a stage
# runs again for new content and never for a new date alone. Each make process writes its own scratch
# file, because sub-makes of the sign-off targets check the same stamps side by side.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(COMMAND_$*)'; sha256sum $(INPUTS_$*); } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@ && echo "$*: inputs changed"; fi

FORCE:

# approved library
LIBRARY := $(addprefix $(BUILD)/lib/,approved_slow.lib approved_typ.lib approved_fast.lib approved.lef approved_cells.txt)
COMMAND_lib = $(PYTHON) scripts/derive_library.py --out $(BUILD)/lib
INPUTS_lib = scripts/derive_library.py $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

lib: $(LIBRARY)

$(LIBRARY) &: $(BUILD)/stamps/lib.sum
	$(COMMAND_lib)

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
MACRO_VIEWS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lef/$(macro).lef)
INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl tools/synth.tcl \
  $(BUILD)/lib/approved_slow.lib $(BUILD)/lib/approved.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(MACRO_VIEWS)

synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth.sum: $(LIBRARY)

# cells, flops and area of each unit, flops counted as scan flops
.PHONY: unit-table
unit-table: synth-units $(SYNTH_NETLIST)
	$(PYTHON) scripts/unit_table.py $(BUILD) --lef $(BUILD)/lib/approved.lef --csv $(BUILD)/unit_table.csv

# layout
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
PLACE_DEF := $(BUILD)/place/$(DESIGN).def
UNIT_AREAS := $(BUILD)/floorplan/unit_areas.tcl
LAYOUT_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) LIB_DIR=$(BUILD)/lib NETLIST=$(SYNTH_NETLIST) SDC_FILE=constraints/flow.sdc \
  UNIT_AREAS=$(UNIT_AREAS)
FLOORPLAN_SCRIPTS := $(addprefix flow/,settings.tcl floorplan.tcl macros.tcl pins.tcl scan.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix flow/,settings.tcl place.tcl scan.tcl report.tcl clocks.tcl)
INPUTS_floorplan = $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(MACRO_VIEWS) \
  scripts/unit_areas.py
INPUTS_place = $(FLOORPLAN_DEF) $(PLACE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(HOOKS_place)

floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

$(BUILD)/stamps/floorplan.sum: $(SYNTH_NETLIST)
$(BUILD)/stamps/place.sum: $(FLOORPLAN_DEF)

# region areas of the synthesized units, for the macro placement
LAYOUT_LEFS := $(BUILD)/lib/approved.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

$(UNIT_AREAS): $(BUILD)/stamps/floorplan.sum
	@mkdir -p $(@D)
	$(PYTHON) scripts/unit_areas.py $(SYNTH_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) --tcl $@

# placement picture and floorplan check
PLACE_IMAGE := doc/images/placement.png
COMMAND_picture = openroad flow/picture.tcl
INPUTS_picture = $(PLACE_DEF) flow/picture.tcl flow/settings.tcl

picture: $(PLACE_IMAGE)

$(BUILD)/stamps/picture.sum: $(PLACE_DEF)

# Cut the picture to 32 colours where ImageMagick is installed, to keep it small.
$(PLACE_IMAGE): $(BUILD)/stamps/picture.sum
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	if convert $@ -colors 32 PNG8:$@.small 2> /dev/null; then mv $@.small $@; else rm -f $@.small; fi
	@ls -l $@

# picture of the routed layout, made on demand and committed with the run that made it
LAYOUT_IMAGE := doc/images/layout.png
.PHONY: picture-final

picture-final: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) STAGE=final IMAGE=$(LAYOUT_IMAGE) openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/final/picture.log 2>&1
	if convert $(LAYOUT_IMAGE) -colors 32 PNG8:$(LAYOUT_IMAGE).small 2> /dev/null; then \
	  mv $(LAYOUT_IMAGE).small $(LAYOUT_IMAGE); else rm -f $(LAYOUT_IMAGE).small; fi
	@ls -l $(LAYOUT_IMAGE)

check-floorplan: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) $(addprefix --lef ,$(LAYOUT_LEFS))

# clock tree, routing and final views
CTS_DEF := $(BUILD)/cts/$(DESIGN).def
GRT_DEF := $(BUILD)/grt/$(DESIGN).def
ROUTE_DEF := $(BUILD)/route/$(DESIGN).def
ECO_DEF := $(BUILD)/eco/$(DESIGN).def
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
STAGE_SCRIPTS := flow/settings.tcl flow/clocks.tcl flow/report.tcl
INPUTS_cts = $(PLACE_DEF) flow/cts.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(HOOKS_cts)
INPUTS_grt = $(CTS_DEF) flow/global_route.tcl flow/diodes.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(HOOKS_grt)
INPUTS_route = $(GRT_DEF) flow/route.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(HOOKS_route)
INPUTS_eco = $(ROUTE_DEF) flow/eco.tcl flow/diodes.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY)
INPUTS_final = $(ECO_DEF) flow/final.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(HOOKS_place)
CELL_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
COMMAND_gds = $(KLAYOUT_PYTHON) scripts/merge_gds.py
INPUTS_gds = $(FINAL_DEF) scripts/merge_gds.py $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(LAYOUT_LEFS) $(CELL_LAYOUTS) \
  $(GDS_MAP)

.PHONY: cts grt route eco final gds
cts: $(CTS_DEF)
grt: $(GRT_DEF)
route: $(ROUTE_DEF)
eco: $(ECO_DEF)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(BUILD)/stamps/cts.sum: $(PLACE_DEF)
$(BUILD)/stamps/grt.sum: $(CTS_DEF)
$(BUILD)/stamps/route.sum: $(GRT_DEF)
$(BUILD)/stamps/eco.sum: $(ROUTE_DEF)
$(BUILD)/stamps/final.sum: $(ECO_DEF)
$(BUILD)/stamps/gds.sum: $(FINAL_DEF)

$(FINAL_GDS): $(BUILD)/stamps/gds.sum
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(FINAL_DEF) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_LAYOUTS)) --map $(GDS_MAP) --out $@ \
	  2>&1 | tee $(@D)/gds.log

include tools/flow.mk
include tools/handoff.mk

# cell list
# The exit check of the final layout: every instance, fill, tie and antenna cells included, must be an
# approved cell or one of the two SRAMs. It reads what is built and builds nothing, so that a sign-off
# fault can plant a removed cell in a copy of the layout. CELLS_INPUT takes a netlist or another DEF.
CELLS_INPUT ?= $(FINAL_DEF)

check-cells:
	$(PYTHON) scripts/check_cells.py $(CELLS_INPUT) --approved $(BUILD)/lib/approved_cells.txt \
	  --list $(BUILD)/cells.txt

# early sign-off
EARLY_INPUT ?= $(SYNTH_NETLIST)

early:
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

# testbench cases and runs
BENCH_FILES := tb/zurna_hag_tb.sv

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

include tools/bench.mk
include tests/tests.mk

# sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

# SIGNOFF_JOBS=N holds a sign-off target to N cores, where other runs share the machine.
SIGNOFF_JOBS ?=
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: cases signoff-function signoff-early check-placed-cells

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

signoff-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# layout checks of the sign-off on the routed design, for CI
SIGNOFF_LAYOUT ?= size,placement,macros,grid,routing,antenna,slack

signoff-layout: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT) -D build=$(BUILD) $(SIGNOFF_CORES) --out $(BUILD)/signoff/layout

# the whole sign-off and the project's own checks, from a clean checkout to GDS
# `make -k -j2 signoff` runs the two side by side. Every own check runs even when an earlier one
# fails, and the failed ones are listed at the end.
OWN_CHECKS := floorplan cells equiv scan reset topmetal2 antenna clocks views merge saturation
.PHONY: signoff-layout signoff signoff-1.1 signoff-whole own-checks $(addprefix own-,$(OWN_CHECKS))

own-floorplan:
	$(MAKE) check-floorplan
own-cells: $(FINAL_DEF) $(BUILD)/lib/approved_cells.txt
	$(MAKE) check-cells
own-equiv: $(FINAL_DEF)
	$(MAKE) equiv-final NETLIST=$(BUILD)/final/$(DESIGN).v
own-scan: $(FINAL_DEF)
	$(MAKE) scan-shift NETLIST=$(BUILD)/final/$(DESIGN).v
own-reset: $(FINAL_DEF)
	$(MAKE) reset-x RESET_NETLIST=$(BUILD)/final/$(DESIGN).v
own-topmetal2: $(FINAL_GDS)
	$(MAKE) check-topmetal2 TOPMETAL2_GDS=$(FINAL_GDS)
own-antenna: $(FINAL_GDS)
	$(MAKE) check-antenna
own-clocks: $(FINAL_DEF)
	$(PYTHON) scripts/check_clocks.py $(BUILD)/final
own-views: $(FINAL_DEF)
	$(MAKE) handoff-check
own-merge:
	$(MAKE) check-merge-node-equiv
own-saturation:
	$(MAKE) check-counter-saturation

own-checks: $(FINAL_DEF) $(FINAL_GDS)
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; $(MAKE) own-$$check || failed="$$failed $$check"; done; \
	echo "own checks failed:$${failed:- none}"; test -z "$$failed"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The whole run holds the committed hand-off views to the ones that make handoff builds.
signoff-whole: $(FINAL_DEF) $(FINAL_GDS) handoff
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_FLAGS)

signoff-1.1: signoff-whole own-checks

# The kit's DRC with its extra rules, which a whole run of a block this size leaves out. It reads the
# final GDS through a copy of the configuration with extra_rules set, in a folder of its own.
EXTRA_RULES_DIR := $(BUILD)/signoff/extra_rules
.PHONY: signoff-extra-rules

signoff-extra-rules: $(FINAL_GDS)
	@mkdir -p $(EXTRA_RULES_DIR)/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_RULES_DIR)/config/$(DESIGN).toml
	grep -qx 'extra_rules = true' $(EXTRA_RULES_DIR)/config/$(DESIGN).toml
	signoff run $(EXTRA_RULES_DIR)/config/$(DESIGN).toml --only drc -D build=$(BUILD) --out $(EXTRA_RULES_DIR)/run $(SIGNOFF_FLAGS)

check-placed-cells: $(PLACE_DEF) $(BUILD)/lib/approved_cells.txt
	$(PYTHON) scripts/check_cells.py $(PLACE_DEF) --approved $(BUILD)/lib/approved_cells.txt --list $(BUILD)/place/cells.txt

# netlist checks
include tools/checks.mk

# TopMetal2 spacing (the kit's TM2.bR), on the placed DEF until a GDS is routed
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
PLACE_GDS := $(BUILD)/place/$(DESIGN).gds
TOPMETAL2_GDS ?= $(PLACE_GDS)
TOPMETAL2_CASE := $(BUILD)/tests/topmetal2_lines.gds

.PHONY: check-topmetal2

$(PLACE_GDS): $(PLACE_DEF)
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py $< $@ --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --map $(KLAYOUT_TECH)/sg13g2.map > $(@D)/gds.log

$(TOPMETAL2_CASE): tests/topmetal2_lines.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/topmetal2_lines.py $@

check-topmetal2: $(TOPMETAL2_GDS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_GDS) --layer-properties $(KLAYOUT_TECH)/sg13g2.lyp

# Antenna ratios with diodes counted from the layer that joins them, from a stricter copy of the
# kit's deck that the check writes into the build folder. The test layout's two unprotected gates must
# be flagged and its other two not.
ANTENNA_DECK := $(KLAYOUT_TECH)/drc/rule_decks/antenna.drc
ANTENNA_CASE := $(BUILD)/tests/antenna_gates.gds
ANTENNA_THREADS ?= 4

.PHONY: check-antenna check-antenna-case

$(ANTENNA_CASE): tests/antenna_gates.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/antenna_gates.py $@

check-antenna-case: $(ANTENNA_CASE)
	$(KLAYOUT_PYTHON) scripts/check_antenna.py $(ANTENNA_CASE) --kit-deck $(ANTENNA_DECK) --top antenna_gates \
	  --work $(BUILD)/tests/antenna --threads 1 --expect 0,150

check-antenna: $(FINAL_GDS) check-antenna-case
	$(KLAYOUT_PYTHON) scripts/check_antenna.py $(FINAL_GDS) --kit-deck $(ANTENNA_DECK) --top $(DESIGN) \
	  --work $(BUILD)/checks/antenna --threads $(ANTENNA_THREADS)

# release 1.2: output_peak, an ECO on the routed database of release 1.1
# The sources of 1.1 stay as they are, so that make still rebuilds its layout. The ECO's RTL and test
# changes are patches in eco/, which make applies to a copy of the sources under $(PEAK_SRC).
PEAK := $(BUILD)/peak
PEAK_SRC := $(PEAK)/src
PEAK_PATCHES ?= eco/output_peak_rtl.patch eco/output_peak_tests.patch
PEAK_DESIGN_JSON := $(PEAK_SRC)/design.json
# The copy takes the sources that design.json names, also in a sub-make that reads the copy's own.
MAIN_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COPIED_SOURCES := $(MAIN_RTL_FILES) $(wildcard model/*.py) $(wildcard tests/cases/*)
COMMAND_peak_src = cp --parents, patch -p1 $(PEAK_PATCHES), scripts/eco_design.py --cases-run registers
INPUTS_peak_src = design.json $(COPIED_SOURCES) $(PEAK_PATCHES) scripts/eco_design.py

.PHONY: peak-src peak-bench

peak-src: $(PEAK_DESIGN_JSON)

# Copy the sources and patch the copy
$(PEAK_DESIGN_JSON): $(BUILD)/stamps/peak_src.sum
	rm -rf $(PEAK_SRC)
	mkdir -p $(PEAK_SRC)
	cp --parents $(COPIED_SOURCES) $(PEAK_SRC)
	for patch in $(PEAK_PATCHES); do patch -d $(PEAK_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(PEAK_SRC) --cases-run registers --out $@

# Synthesize the patched copy
PEAK_NETLIST := $(PEAK)/synth/$(DESIGN).v
INPUTS_peak_synth = $(PEAK_DESIGN_JSON) $(addprefix $(PEAK_SRC)/,$(MAIN_RTL_FILES)) $(wildcard constraints/*.sdc) \
  /opt/signoff/sdc.tcl tools/synth.tcl $(BUILD)/lib/approved_slow.lib $(BUILD)/lib/approved.lef \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(MACRO_VIEWS)

$(BUILD)/stamps/peak_synth.sum: $(PEAK_DESIGN_JSON) $(LIBRARY)

# Copy the fan-in cones of the registers that the patch changes
# The patch changes the next state of core_rdata bits 9:0, which read the new register, and adds
# output_peak. Equivalence of the ECO layout with the patched RTL shows that the list is complete.
PEAK_REGISTERS := u_reg_file.core_rdata[9:0] u_reg_file.output_peak[9:0]
PEAK_CONE := $(PEAK)/cone/cone.tcl
CONE_LIBERTY := $(BUILD)/lib/approved_slow.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
COMMAND_peak_cone = $(PYTHON) scripts/eco_cone.py --register $(PEAK_REGISTERS) --prefix eco_peak_
INPUTS_peak_cone = $(PEAK_NETLIST) scripts/eco_cone.py $(CONE_LIBERTY)

$(BUILD)/stamps/peak_cone.sum: $(PEAK_NETLIST)

$(PEAK_CONE): $(BUILD)/stamps/peak_cone.sum
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cone.py $(PEAK_NETLIST) $(addprefix --liberty ,$(CONE_LIBERTY)) \
	  $(addprefix --register ,$(PEAK_REGISTERS)) --prefix eco_peak_ --out $@ | tee $(@D)/cone.log

# Apply the cones to the final database of release 1.1, place the spare cells and route, then run
# the electrical ECO, final and reports of release 1.1 on the result
PEAK_ROUTE_DEF := $(PEAK)/route/$(DESIGN).def
PEAK_ECO_DEF := $(PEAK)/eco/$(DESIGN).def
PEAK_FINAL_DEF := $(PEAK)/final/$(DESIGN).def
PEAK_FINAL_GDS := $(PEAK)/final/$(DESIGN).gds
PEAK_ENV = BUILD_DIR=$(PEAK) THREADS=$(THREADS) LIB_DIR=$(BUILD)/lib NETLIST=$(PEAK_NETLIST) SDC_FILE=constraints/flow.sdc \
  START_DB=$(BUILD)/final/$(DESIGN).odb CONE_FILE=$(PEAK_CONE)
INPUTS_peak_patch = $(FINAL_DEF) $(PEAK_CONE) flow/peak.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(LIBRARY)
INPUTS_peak_eco = $(PEAK_ROUTE_DEF) flow/eco.tcl flow/diodes.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY)
INPUTS_peak_final = $(PEAK_ECO_DEF) flow/final.tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) $(LIBRARY) $(HOOKS_place)
INPUTS_peak_gds = $(PEAK_FINAL_DEF) $(filter-out $(FINAL_DEF),$(INPUTS_gds))
COMMAND_peak_gds = $(COMMAND_gds)

$(BUILD)/stamps/peak_patch.sum: $(FINAL_DEF) $(PEAK_CONE)
$(BUILD)/stamps/peak_eco.sum: $(PEAK_ROUTE_DEF)
$(BUILD)/stamps/peak_final.sum: $(PEAK_ECO_DEF)
$(BUILD)/stamps/peak_gds.sum: $(PEAK_FINAL_DEF)

.PHONY: peak-flow
peak-flow: $(PEAK_FINAL_DEF) $(PEAK_FINAL_GDS)

$(PEAK_FINAL_GDS): $(BUILD)/stamps/peak_gds.sum
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(PEAK_FINAL_DEF) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_LAYOUTS)) --map $(GDS_MAP) --out $@ \
	  2>&1 | tee $(@D)/gds.log

include tools/peak.mk

# checks of the ECO layout, and its hand-off views
# The checks that read only a netlist or the sources run in their own folders under $(PEAK).
.PHONY: peak-cells peak-scan-shift peak-reset-x peak-topmetal2 peak-antenna peak-clocks peak-saturation peak-handoff \
  peak-views peak-handoff-check peak-equiv

peak-cells: $(PEAK_FINAL_DEF) $(BUILD)/lib/approved_cells.txt
	$(PYTHON) scripts/check_cells.py $(PEAK_FINAL_DEF) --approved $(BUILD)/lib/approved_cells.txt --list $(PEAK)/cells.txt

peak-scan-shift: $(PEAK_FINAL_DEF)
	$(MAKE) scan-shift NETLIST=$(PEAK)/final/$(DESIGN).v SCAN_DIR=$(abspath $(PEAK))/scan_shift

peak-reset-x: $(PEAK_FINAL_DEF)
	$(MAKE) reset-x DESIGN_JSON=$(PEAK_DESIGN_JSON) RESET_NETLIST=$(PEAK)/final/$(DESIGN).v \
	  RESET_DIR=$(abspath $(PEAK))/reset_x

peak-topmetal2: $(PEAK_FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(PEAK_FINAL_GDS) --layer-properties $(KLAYOUT_TECH)/sg13g2.lyp

peak-antenna: $(PEAK_FINAL_GDS) check-antenna-case
	$(KLAYOUT_PYTHON) scripts/check_antenna.py $(PEAK_FINAL_GDS) --kit-deck $(ANTENNA_DECK) --top $(DESIGN) \
	  --work $(PEAK)/checks/antenna --threads $(ANTENNA_THREADS)

peak-clocks: $(PEAK_FINAL_DEF)
	$(PYTHON) scripts/check_clocks.py $(PEAK)/final

peak-saturation: $(PEAK_DESIGN_JSON)
	$(MAKE) check-counter-saturation DESIGN_JSON=$(PEAK_DESIGN_JSON) SATURATION_DIR=$(abspath $(PEAK))/counter_saturation

peak-handoff: $(PEAK_FINAL_DEF) $(PEAK_FINAL_GDS)
	$(MAKE) handoff VIEW_BUILD=$(PEAK)

peak-views: $(PEAK_FINAL_DEF) $(PEAK_FINAL_GDS)
	$(MAKE) views VIEW_BUILD=$(PEAK) VIEWS_DIR=views/release-1.2

peak-handoff-check: $(PEAK_FINAL_DEF) $(PEAK_FINAL_GDS)
	$(MAKE) handoff-check VIEW_BUILD=$(PEAK)

# sign-off of the ECO layout and the own checks on it
# The floorplan check reads the placement of release 1.1, which the ECO keeps (the frozen check holds
# pins, outline and placement), so it stands for both layouts and runs with release 1.1's checks.
PEAK_CONFIG := signoff/$(DESIGN)_peak.toml
PEAK_OWN_CHECKS := cells equiv scan-shift reset-x topmetal2 antenna clocks handoff-check saturation
.PHONY: peak-signoff-whole peak-own-checks peak-signoff-function peak-signoff-layout signoff-1.2

peak-signoff-whole: $(PEAK_FINAL_DEF) $(PEAK_FINAL_GDS) peak-handoff
	signoff run $(PEAK_CONFIG) -D build=$(BUILD) --out $(PEAK)/signoff/$(DESIGN) $(SIGNOFF_FLAGS)

peak-own-checks: $(PEAK_FINAL_DEF) $(PEAK_FINAL_GDS)
	@failed=""; for check in $(PEAK_OWN_CHECKS); do \
	  echo "own check $$check of the ECO layout"; $(MAKE) peak-$$check || failed="$$failed $$check"; done; \
	echo "own checks of the ECO layout failed:$${failed:- none}"; test -z "$$failed"

peak-signoff-function: $(PEAK_DESIGN_JSON)
	signoff run $(PEAK_CONFIG) --only $(SIGNOFF_FUNCTION) -D build=$(BUILD) $(SIGNOFF_CORES) --out $(PEAK)/signoff/function

peak-signoff-layout: $(PEAK_FINAL_DEF)
	signoff run $(PEAK_CONFIG) --only $(SIGNOFF_LAYOUT),frozen -D build=$(BUILD) $(SIGNOFF_CORES) --out $(PEAK)/signoff/layout

signoff-1.2: peak-signoff-whole peak-own-checks

# The kit's extra DRC rules on the ECO GDS, as signoff-extra-rules does for release 1.1. Run it alone:
# beside a whole sign-off it does not fit in memory.
PEAK_EXTRA_RULES_DIR := $(PEAK)/signoff/extra_rules
.PHONY: peak-signoff-extra-rules

peak-signoff-extra-rules: $(PEAK_FINAL_GDS)
	@mkdir -p $(PEAK_EXTRA_RULES_DIR)/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(PEAK_CONFIG) > $(PEAK_EXTRA_RULES_DIR)/config/$(DESIGN)_peak.toml
	grep -qx 'extra_rules = true' $(PEAK_EXTRA_RULES_DIR)/config/$(DESIGN)_peak.toml
	signoff run $(PEAK_EXTRA_RULES_DIR)/config/$(DESIGN)_peak.toml --only drc -D build=$(BUILD) --out $(PEAK_EXTRA_RULES_DIR)/run $(SIGNOFF_FLAGS)

# `make -k -j2 signoff` rebuilds both layouts, then signs off release 1.1 and the ECO one after the
# other, each beside its own checks, since two whole runs at once do not fit in 47 GB.
signoff:
	@failed=""; \
	$(MAKE) signoff-1.1 || failed="$$failed 1.1"; \
	$(MAKE) signoff-1.2 || failed="$$failed 1.2"; \
	echo "sign-off failed for:$${failed:- none}"; test -z "$$failed"

# picture of the ECO layout, which the README shows since release 1.2
.PHONY: peak-picture
peak-picture: $(PEAK_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(PEAK_ENV) STAGE=final IMAGE=$(LAYOUT_IMAGE) openroad -no_init -exit flow/picture.tcl \
	  > $(PEAK)/final/picture.log 2>&1
	if convert $(LAYOUT_IMAGE) -colors 32 PNG8:$(LAYOUT_IMAGE).small 2> /dev/null; then \
	  mv $(LAYOUT_IMAGE).small $(LAYOUT_IMAGE); else rm -f $(LAYOUT_IMAGE).small; fi
	@ls -l $(LAYOUT_IMAGE)

# the bench's runs on the patched copy, in Verilator
peak-bench: $(PEAK_DESIGN_JSON)
	$(MAKE) bench-verilator BUILD=$(PEAK) DESIGN_JSON=$(PEAK_DESIGN_JSON) BENCH_CASES=$(CURDIR)/$(PEAK_SRC)/tests/cases
