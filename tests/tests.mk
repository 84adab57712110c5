# Tests outside the sign-off bench

SATURATION_DIR = $(abspath $(BUILD)/counter_saturation)
SATURATION_TOP := counter_saturation_tb
SATURATION_JOBS ?= 4
SATURATION_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SATURATION_MODELS := tb/cell_models.sv \
  $(foreach name,1P_512x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_512x32_c2_bm_bist 2P_core_behavioral_bm_bist_ideal,\
    $(SATURATION_SRAM_DIR)/RM_IHPSG13_$(name).v)

.PHONY: check-counter-saturation

# build and run the testbench on a list of RTL files
# $(call saturation_run,FOLDER,RTL FILES)
define saturation_run
@mkdir -p $(1)
@verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module $(SATURATION_TOP) -Mdir $(1) \
  -j $(SATURATION_JOBS) -o V$(SATURATION_TOP) $(abspath $(SATURATION_MODELS) $(2) tests/$(SATURATION_TOP).sv) \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
@$(1)/V$(SATURATION_TOP) > $(1)/run.log 2>&1 || true
@cat $(1)/run.log
endef

# Two mutants of rtl/reg_file.sv, each a sed of the line that finds the top:
# - no_saturation: the counters wrap at the top instead of holding there.
# - no_pending_carry: the top is found from the upper bits alone, so that a
#   counter whose upper bits are one below all ones with a carry pending wraps.
# A mutant is killed when the run ends in BENCH FAIL or stops at a failed
# assertion of the RTL.
SATURATION_MUTANTS := no_saturation no_pending_carry low_inverted
SATURATION_SED_no_saturation := s/assign saturated = .*;/assign saturated = 1'b0;/
SATURATION_SED_no_pending_carry := s/(upper\[0\] | carry)/upper[0]/
SATURATION_SED_low_inverted := s/assign saturated = (&low)/assign saturated = (~\&low)/

check-counter-saturation: $(SATURATION_MODELS) $(RTL_FILES) tests/$(SATURATION_TOP).sv
	@echo "counter saturation on the RTL"
	$(call saturation_run,$(SATURATION_DIR)/rtl,$(RTL_FILES))
	$(foreach mutant,$(SATURATION_MUTANTS),$(call saturation_mutant,$(mutant)))
	@clean=FAIL; survivors=""; \
	if grep -q '^BENCH PASS' $(SATURATION_DIR)/rtl/run.log && ! grep -q 'BENCH FAIL\|%Error' $(SATURATION_DIR)/rtl/run.log; then \
	  clean=PASS; fi; \
	for mutant in $(SATURATION_MUTANTS); do \
	  log=$(SATURATION_DIR)/$$mutant/run.log; \
	  if grep -q '^BENCH FAIL\|%Error' $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "mutant $$mutant: killed"; else echo "mutant $$mutant: survived"; survivors="$$survivors $$mutant"; fi; \
	done; \
	echo "RTL: $$clean, mutants surviving:$${survivors:- none}"; \
	if [ $$clean = PASS ] && [ -z "$$survivors" ]; then echo "check-counter-saturation: PASS"; \
	else echo "check-counter-saturation: FAIL"; exit 1; fi

# The register file of design.json, which is the patched copy's with DESIGN_JSON of the ECO
SATURATION_REG_FILE = $(filter %/reg_file.sv,$(RTL_FILES))

# $(call saturation_mutant,NAME)
define saturation_mutant
@echo "counter saturation on the RTL with mutant $(1)"
@mkdir -p $(SATURATION_DIR)/$(1)
@sed "$(SATURATION_SED_$(1))" $(SATURATION_REG_FILE) > $(SATURATION_DIR)/$(1)/reg_file.sv
@if cmp -s $(SATURATION_REG_FILE) $(SATURATION_DIR)/$(1)/reg_file.sv; then \
  echo "FAIL: the mutation $(1) changed nothing in $(SATURATION_REG_FILE)"; exit 1; fi
$(call saturation_run,$(SATURATION_DIR)/$(1),$(patsubst $(SATURATION_REG_FILE),$(SATURATION_DIR)/$(1)/reg_file.sv,$(RTL_FILES)))

endef

# Equivalence of the merge node with the node of release 1.0, by k-induction
MERGE_NODE_EQUIV_DIR = $(BUILD)/merge_node_equiv
MERGE_NODE_EQUIV_MUTANT = $(BUILD)/merge_node_equiv_mutant
MERGE_NODE_EQUIV_FILES := tests/merge_node_equiv.sby tests/merge_node_equiv.sv tests/merge_node_equiv_check.sv \
  tests/merge_node_v10.sv rtl/zurna_pkg.sv rtl/merge_node.sv

.PHONY: check-merge-node-equiv

# The mutant loads slot 1's bound field a cycle late; the proof must fail on it.
check-merge-node-equiv: $(MERGE_NODE_EQUIV_FILES)
	@echo "merge node against the node of release 1.0"
	@sby -f -d $(MERGE_NODE_EQUIV_DIR) tests/merge_node_equiv.sby > /dev/null 2>&1 || true
	@grep -h 'summary: \|DONE' $(MERGE_NODE_EQUIV_DIR)/logfile.txt 2>/dev/null | sed 's/^.*\] //' || true
	@echo "merge node with the bound a cycle late"
	@mkdir -p $(BUILD)
	@sed -e 's/^  logic \[TIME_BITS-1:0\] least_bound;$$/&\n  logic [TIME_BITS-1:0] least_bound_late;\n  always_ff @(posedge clk) least_bound_late <= least_bound;/' \
	  -e 's/slot\[1\]\.time_stamp <= least_bound;/slot[1].time_stamp <= least_bound_late;/' \
	  rtl/merge_node.sv > $(MERGE_NODE_EQUIV_MUTANT).sv
	@if [ $$(grep -c least_bound_late $(MERGE_NODE_EQUIV_MUTANT).sv) != 3 ]; then \
	  echo "FAIL: the mutation did not apply to rtl/merge_node.sv"; exit 1; fi
	@sed 's|^merge_node.sv rtl/merge_node.sv$$|merge_node.sv $(abspath $(MERGE_NODE_EQUIV_MUTANT).sv)|' tests/merge_node_equiv.sby \
	  | sby -f -d $(MERGE_NODE_EQUIV_MUTANT) > /dev/null 2>&1 || true
	@grep -h 'summary: \|DONE' $(MERGE_NODE_EQUIV_MUTANT)/logfile.txt 2>/dev/null | sed 's/^.*\] //' || true
	@proof=FAIL; mutant=survived; \
	if [ "$$(cat $(MERGE_NODE_EQUIV_DIR)/status 2>/dev/null | cut -d' ' -f1)" = PASS ]; then proof=PASS; fi; \
	if [ "$$(cat $(MERGE_NODE_EQUIV_MUTANT)/status 2>/dev/null | cut -d' ' -f1)" = FAIL ]; then mutant=killed; fi; \
	echo "proof: $$proof, mutant with the bound a cycle late: $$mutant"; \
	if [ $$proof = PASS ] && [ $$mutant = killed ]; then echo "check-merge-node-equiv: PASS"; \
	else echo "check-merge-node-equiv: FAIL"; exit 1; fi

# Table macro pins as rst_n asserts during a table write
TABLE_RESET_DIR = $(abspath $(BUILD)/table_reset)
TABLE_RESET_TOP := table_reset_tb
TABLE_RESET_MODELS = $(SATURATION_MODELS)
TABLE_RESET_JOBS ?= 4
TABLE_RESET_DESIGN_TOP = $(filter %/zurna_hag.sv,$(RTL_FILES))
TABLE_RESET_MUTANT = async_table_reset
TABLE_RESET_MUTANT_DIR = $(TABLE_RESET_DIR)/$(TABLE_RESET_MUTANT)
TABLE_RESET_UNITS = $(filter %/chain_decoder.sv %/cal_lane.sv %/reg_file.sv,$(RTL_FILES))
TABLE_RESET_MUTANT_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(TABLE_RESET_DESIGN_TOP) $(TABLE_RESET_UNITS)),\
  $(TABLE_RESET_MUTANT_DIR)/$(notdir $(file)),$(file)))

# The mutant clears the registers behind the table pins asynchronously from
# reset_n again, which falls with rst_n, between edges of clk: the top takes
# the table reset from reset_n, and the decoders, the lanes and the table
# request take it at their clear pins.
TABLE_RESET_SED := s/assign table_reset_n = test_mode ? rst_n : table_reset_stage\[1\];/assign table_reset_n = reset_n;/
TABLE_RESET_PERL := s/always_ff \@\(posedge clk\) begin(\s+if \(!(\w*reset_n)\))/always_ff \@(posedge clk or negedge $$2) begin$$1/g

.PHONY: check-table-reset

# build the testbench on a list of RTL files
# $(call table_reset_build,FOLDER,RTL FILES)
table_reset_build = rm -f $(1)/V$(TABLE_RESET_TOP) $(1)/run.log && \
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module $(TABLE_RESET_TOP) -Mdir $(1) \
  -j $(TABLE_RESET_JOBS) -o V$(TABLE_RESET_TOP) $(abspath $(TABLE_RESET_MODELS) $(2) tests/$(TABLE_RESET_TOP).sv) \
  > $(1)/build.log 2>&1

# The mutant builds and runs in the background while the RTL does, because
# the build takes most of the time. The RTL's run is shown as it goes, the
# mutant's by its first errors and its result.
check-table-reset: $(TABLE_RESET_MODELS) $(RTL_FILES) tests/$(TABLE_RESET_TOP).sv
	@mkdir -p $(TABLE_RESET_DIR)/rtl $(TABLE_RESET_MUTANT_DIR)
	@sed "$(TABLE_RESET_SED)" $(TABLE_RESET_DESIGN_TOP) > $(TABLE_RESET_MUTANT_DIR)/zurna_hag.sv
	@for file in $(TABLE_RESET_UNITS); do \
	  perl -0pe '$(TABLE_RESET_PERL)' $$file > $(TABLE_RESET_MUTANT_DIR)/$$(basename $$file); done
	@applied=yes; \
	for file in $(TABLE_RESET_DESIGN_TOP) $(TABLE_RESET_UNITS); do \
	  if cmp -s $$file $(TABLE_RESET_MUTANT_DIR)/$$(basename $$file); then \
	    applied=no; echo "the mutation $(TABLE_RESET_MUTANT) changed nothing in $$file"; fi; \
	done; \
	if [ $$applied = no ]; then \
	  rm -f $(TABLE_RESET_MUTANT_DIR)/run.log; \
	else \
	  echo "table reset on the mutant $(TABLE_RESET_MUTANT), building in the background"; \
	  ( $(call table_reset_build,$(TABLE_RESET_MUTANT_DIR),$(TABLE_RESET_MUTANT_FILES)) && \
	    { $(TABLE_RESET_MUTANT_DIR)/V$(TABLE_RESET_TOP) > $(TABLE_RESET_MUTANT_DIR)/run.log 2>&1 || true; } ) & \
	fi; \
	echo "table reset on the RTL, building"; \
	if $(call table_reset_build,$(TABLE_RESET_DIR)/rtl,$(RTL_FILES)); then \
	  echo "table reset on the RTL, running"; \
	  $(TABLE_RESET_DIR)/rtl/V$(TABLE_RESET_TOP) 2>&1 | tee $(TABLE_RESET_DIR)/rtl/run.log; \
	else \
	  echo "the RTL did not build"; tail -n 20 $(TABLE_RESET_DIR)/rtl/build.log; \
	fi; \
	wait; \
	if [ $$applied = yes ]; then \
	  echo "table reset on the mutant $(TABLE_RESET_MUTANT)"; \
	  if [ ! -x $(TABLE_RESET_MUTANT_DIR)/V$(TABLE_RESET_TOP) ]; then \
	    echo "the mutant did not build"; tail -n 20 $(TABLE_RESET_MUTANT_DIR)/build.log; fi; \
	  grep -m 5 'ERROR\|%Error' $(TABLE_RESET_MUTANT_DIR)/run.log 2>/dev/null; \
	  grep -h 'writes under rst_n\|in all\|^BENCH' $(TABLE_RESET_MUTANT_DIR)/run.log 2>/dev/null; \
	fi; \
	clean=FAIL; mutant=survived; \
	log=$(TABLE_RESET_DIR)/rtl/run.log; \
	if grep -q '^BENCH PASS' $$log 2>/dev/null && ! grep -q 'BENCH FAIL\|%Error' $$log; then clean=PASS; fi; \
	log=$(TABLE_RESET_MUTANT_DIR)/run.log; \
	if [ $$applied = no ]; then mutant="not applied"; \
	elif grep -q '^BENCH FAIL\|%Error' $$log 2>/dev/null && ! grep -q '^BENCH PASS' $$log; then mutant=killed; fi; \
	echo "RTL: $$clean, mutant $(TABLE_RESET_MUTANT): $$mutant"; \
	if [ $$clean = PASS ] && [ "$$mutant" = killed ]; then echo "check-table-reset: PASS"; \
	else echo "check-table-reset: FAIL"; exit 1; fi

# Out-of-order flag after the tile time has moved far
EXPIRY_DIR = $(abspath $(BUILD)/out_of_order_expiry)
EXPIRY_TOP := out_of_order_expiry_tb
EXPIRY_MODELS = $(SATURATION_MODELS)
EXPIRY_JOBS ?= 4
EXPIRY_DEPTH_UNIT = $(filter %/depth_unit.sv,$(RTL_FILES))
EXPIRY_MUTANT = release_kept
EXPIRY_MUTANT_DIR = $(EXPIRY_DIR)/$(EXPIRY_MUTANT)
EXPIRY_MUTANT_FILES = $(patsubst $(EXPIRY_DEPTH_UNIT),$(EXPIRY_MUTANT_DIR)/depth_unit.sv,$(RTL_FILES))

# The mutant keeps the time of the last released point from expiring.
EXPIRY_SED := s/assign last_released_expired = now_valid & time_expired(now_epoch, last_released);/assign last_released_expired = 1'b0;/

.PHONY: check-out-of-order-expiry

# build the testbench on a list of RTL files
# $(call expiry_build,FOLDER,RTL FILES)
expiry_build = rm -f $(1)/V$(EXPIRY_TOP) $(1)/run.log && \
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module $(EXPIRY_TOP) -Mdir $(1) \
  -j $(EXPIRY_JOBS) -o V$(EXPIRY_TOP) $(abspath $(EXPIRY_MODELS) $(2) tests/$(EXPIRY_TOP).sv) \
  > $(1)/build.log 2>&1

# The mutant builds and runs in the background while the RTL does. A mutant
# counts as killed only when its run ends in BENCH FAIL, so a mutant that
# does not build or stops without a verdict fails the check.
check-out-of-order-expiry: $(EXPIRY_MODELS) $(RTL_FILES) tests/$(EXPIRY_TOP).sv
	@mkdir -p $(EXPIRY_DIR)/rtl $(EXPIRY_MUTANT_DIR)
	@start=$$(date +%s); \
	sed "$(EXPIRY_SED)" $(EXPIRY_DEPTH_UNIT) > $(EXPIRY_MUTANT_DIR)/depth_unit.sv; \
	applied=yes; \
	if cmp -s $(EXPIRY_DEPTH_UNIT) $(EXPIRY_MUTANT_DIR)/depth_unit.sv; then \
	  applied=no; rm -f $(EXPIRY_MUTANT_DIR)/V$(EXPIRY_TOP) $(EXPIRY_MUTANT_DIR)/run.log; \
	  echo "the mutation $(EXPIRY_MUTANT) changed nothing in $(EXPIRY_DEPTH_UNIT)"; \
	else \
	  echo "out-of-order expiry on the mutant $(EXPIRY_MUTANT), building in the background"; \
	  ( $(call expiry_build,$(EXPIRY_MUTANT_DIR),$(EXPIRY_MUTANT_FILES)) && \
	    { $(EXPIRY_MUTANT_DIR)/V$(EXPIRY_TOP) > $(EXPIRY_MUTANT_DIR)/run.log 2>&1 || true; } ) & \
	fi; \
	echo "out-of-order expiry on the RTL, building"; \
	if $(call expiry_build,$(EXPIRY_DIR)/rtl,$(RTL_FILES)); then \
	  echo "out-of-order expiry on the RTL, running"; \
	  $(EXPIRY_DIR)/rtl/V$(EXPIRY_TOP) 2>&1 | grep -v '^- ' | tee $(EXPIRY_DIR)/rtl/run.log; \
	else \
	  echo "the RTL did not build"; tail -n 20 $(EXPIRY_DIR)/rtl/build.log; \
	fi; \
	wait; \
	if [ $$applied = yes ]; then \
	  echo "out-of-order expiry on the mutant $(EXPIRY_MUTANT)"; \
	  if [ ! -x $(EXPIRY_MUTANT_DIR)/V$(EXPIRY_TOP) ]; then \
	    echo "the mutant did not build"; tail -n 20 $(EXPIRY_MUTANT_DIR)/build.log; fi; \
	  grep -m 5 '^ERROR\|%Error' $(EXPIRY_MUTANT_DIR)/run.log 2>/dev/null; \
	  grep -h '^cycle .*: burst .* arrived\|points taken\|^BENCH' $(EXPIRY_MUTANT_DIR)/run.log 2>/dev/null; \
	fi; \
	clean=FAIL; mutant="no verdict"; \
	log=$(EXPIRY_DIR)/rtl/run.log; \
	if grep -q '^BENCH PASS' $$log 2>/dev/null && ! grep -q 'BENCH FAIL\|%Error' $$log; then clean=PASS; fi; \
	log=$(EXPIRY_MUTANT_DIR)/run.log; \
	if [ $$applied = no ]; then mutant="not applied"; \
	elif grep -q '^BENCH PASS' $$log 2>/dev/null; then mutant=survived; \
	elif grep -q '^BENCH FAIL' $$log 2>/dev/null; then mutant=killed; fi; \
	echo "RTL: $$clean, mutant $(EXPIRY_MUTANT): $$mutant, $$(( $$(date +%s) - start )) s"; \
	if [ $$clean = PASS ] && [ "$$mutant" = killed ]; then echo "check-out-of-order-expiry: PASS"; \
	else echo "check-out-of-order-expiry: FAIL"; exit 1; fi
