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
PLACE_SCRIPTS := $(addprefix flow/,settings.tcl place.tcl scan.tcl spares.tcl report.tcl clocks.tcl)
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
OWN_CHECKS := floorplan cells equiv scan reset topmetal2 antenna clocks views merge saturation table-reset \
  table-reset-timing expiry
.PHONY: signoff-layout signoff signoff-whole own-checks $(addprefix own-,$(OWN_CHECKS))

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
own-table-reset:
	$(MAKE) check-table-reset
own-table-reset-timing: $(FINAL_DEF)
	$(MAKE) check-table-reset-timing
own-expiry:
	$(MAKE) check-out-of-order-expiry

own-checks: $(FINAL_DEF) $(FINAL_GDS)
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; $(MAKE) own-$$check || failed="$$failed $$check"; done; \
	echo "own checks failed:$${failed:- none}"; test -z "$$failed"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The whole run holds the committed hand-off views to the ones that make handoff builds.
signoff-whole: $(FINAL_DEF) $(FINAL_GDS) handoff
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_FLAGS)

signoff: signoff-whole own-checks

# The kit's DRC with its extra rules, which a whole run of a block this size leaves out. It reads the
# final GDS through a copy of the configuration with extra_rules set, in a folder of its own.
EXTRA_RULES_DIR := $(BUILD)/signoff/extra_rules
.PHONY: signoff-extra-rules

signoff-extra-rules: $(FINAL_GDS)
	@mkdir -p $(EXTRA_RULES_DIR)/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_RULES_DIR)/config/$(DESIGN).toml
	grep -qx 'extra_rules = true' $(EXTRA_RULES_DIR)/config/$(DESIGN).toml
	signoff run $(EXTRA_RULES_DIR)/config/$(DESIGN).toml --only drc -D build=$(BUILD) --out $(EXTRA_RULES_DIR)/run $(SIGNOFF_FLAGS)

# The table reset to the table macros' pins on the final layout, with the clear arcs timed
# (flow/table_reset_timing.tcl). Each corner is read in a session of its own, both side by side, and
# each must end its report with a PASS line.
TABLE_RESET_TIMING_DIR = $(BUILD)/checks/table_reset_timing
.PHONY: check-table-reset-timing

check-table-reset-timing: $(FINAL_DEF)
	@mkdir -p $(TABLE_RESET_TIMING_DIR)
	@rm -f $(TABLE_RESET_TIMING_DIR)/slow.rpt $(TABLE_RESET_TIMING_DIR)/fast.rpt
	@for corner in slow fast; do \
	  ( CORNER=$$corner TABLE_RESET_DIR=$(TABLE_RESET_TIMING_DIR) $(LAYOUT_RUN) \
	    -log $(TABLE_RESET_TIMING_DIR)/$$corner.log flow/table_reset_timing.tcl > /dev/null 2>&1 ) & \
	done; wait
	@failed=""; for corner in slow fast; do \
	  report=$(TABLE_RESET_TIMING_DIR)/$$corner.rpt; \
	  grep -h '^[0-9]\.\|^FAIL\|corner' $$report 2>/dev/null | head -n 40; \
	  if [ "$$(tail -n 1 $$report 2>/dev/null)" != "$$corner corner PASS" ]; then \
	    failed="$$failed $$corner"; echo "$$corner corner: no PASS line, see $$report and $(TABLE_RESET_TIMING_DIR)/$$corner.log"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "check-table-reset-timing: PASS"; \
	else echo "check-table-reset-timing: FAIL at$$failed"; exit 1; fi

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
