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

# The mutant wraps the counters at the top instead of holding them there.
check-counter-saturation: $(SATURATION_MODELS) $(RTL_FILES) tests/$(SATURATION_TOP).sv
	@echo "counter saturation on the RTL"
	$(call saturation_run,$(SATURATION_DIR)/rtl,$(RTL_FILES))
	@echo "counter saturation on the RTL without saturation"
	@mkdir -p $(SATURATION_DIR)/mutant
	@sed "s/count != '1/1'b1/" rtl/reg_file.sv > $(SATURATION_DIR)/mutant/reg_file.sv
	@if cmp -s rtl/reg_file.sv $(SATURATION_DIR)/mutant/reg_file.sv; then \
	  echo "FAIL: the mutation changed nothing in rtl/reg_file.sv"; exit 1; fi
	$(call saturation_run,$(SATURATION_DIR)/mutant,$(patsubst rtl/reg_file.sv,$(SATURATION_DIR)/mutant/reg_file.sv,$(RTL_FILES)))
	@clean=FAIL; mutant=survived; \
	if grep -q '^BENCH PASS' $(SATURATION_DIR)/rtl/run.log && ! grep -q 'BENCH FAIL\|%Error' $(SATURATION_DIR)/rtl/run.log; then \
	  clean=PASS; fi; \
	if grep -q '^BENCH FAIL' $(SATURATION_DIR)/mutant/run.log && ! grep -q '^BENCH PASS' $(SATURATION_DIR)/mutant/run.log; then \
	  mutant=killed; fi; \
	echo "RTL: $$clean, mutant without saturation: $$mutant"; \
	if [ $$clean = PASS ] && [ $$mutant = killed ]; then echo "check-counter-saturation: PASS"; \
	else echo "check-counter-saturation: FAIL"; exit 1; fi
