# Testbench runs in Verilator and Poppy

BENCH_TOP ?= zurna_hag_tb
BENCH_RUNS ?= workload latency contention ordering references errors stalls registers resets mixed \
  limits counters
BENCH_PERIOD_NS ?= 7.8125
BENCH_JOBS ?= 4
BENCH_DIR := $(abspath $(BUILD)/bench)
BENCH_CASES := $(CURDIR)/tests/cases

# kit models for local runs; sign-off brings its own
SRAM_MODEL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/cell_models.sv \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_SOURCES = $(abspath $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES))

# a run passes when it ends in BENCH PASS and reports no failure
define bench_verdict
failed=0; for log in $(1); do \
  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|Error:\|ERROR:' $$log; then \
    echo "pass  $$(basename $$log .log)  $$(cat $${log%.log}.time 2>/dev/null)"; \
  else echo "FAIL  $$(basename $$log .log)  see $$log"; failed=1; fi; \
done; exit $$failed
endef

.PHONY: bench-verilator bench-fourstate bench-random

# Verilator, two-state, as sign-off runs it
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_BINARY): $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module $(BENCH_TOP) \
	  -Mdir $(@D) -j $(BENCH_JOBS) -o V$(BENCH_TOP) $(BENCH_SOURCES) > $(@D)/build.log 2>&1

# a run's log is kept whatever its verdict
$(BENCH_DIR)/verilator/%.log: $(BENCH_BINARY) FORCE
	cd $(BENCH_DIR) && /usr/bin/time -f '%e s' -o $(abspath $(@:.log=.time)) $(BENCH_BINARY) +test=$* \
	  +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(abspath $@) 2>&1 || true

bench-verilator: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).log)
	@$(call bench_verdict,$^)

# Poppy, four-state, registers start unknown
$(BENCH_DIR)/fourstate/%.log: $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) FORCE
	@mkdir -p $(@D)
	cd $(BENCH_DIR) && /usr/bin/time -f '%e s' -o $(abspath $(@:.log=.time)) poppy sim -DFUNCTIONAL \
	  --top $(BENCH_TOP) --cache $(BENCH_DIR)/fourstate/cache $(BENCH_SOURCES) +test=$* \
	  +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(abspath $@) 2>&1 || true

bench-fourstate: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/fourstate/$(run).log)
	@$(call bench_verdict,$^)

# Poppy from random start states of the design, as sign-off also runs it
BENCH_SEEDS ?= 1 2 3

$(BENCH_DIR)/random/%.log: $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) FORCE
	@mkdir -p $(@D)
	cd $(BENCH_DIR) && /usr/bin/time -f '%e s' -o $(abspath $(@:.log=.time)) poppy sim -DFUNCTIONAL \
	  --top $(BENCH_TOP) --cache $(BENCH_DIR)/fourstate/cache \
	  --two-state=random:$(lastword $(subst -, ,$*)) --two-state-module $(DESIGN) $(BENCH_SOURCES) \
	  +test=$(firstword $(subst -, ,$*)) +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(abspath $@) 2>&1 || true

bench-random: $(foreach run,$(BENCH_RUNS),$(foreach seed,$(BENCH_SEEDS),$(BENCH_DIR)/random/$(run)-$(seed).log))
	@$(call bench_verdict,$^)
