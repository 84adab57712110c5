# Zurna-HAG hit concentrator: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 105,000 instances; this ceiling is twice that
cells = 210000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 128 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

# register clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# scan shift, 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# chain packets from the chain receiver
[[timing.port]]
name = ["chain_valid*", "chain_data*"]
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# space points to the uplink framer
[[timing.port]]
name = ["sp_valid", "sp_data*", "sp_ready"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# trigger unit and sync
[[timing.port]]
name = ["trig_valid", "trig_time*", "sync_valid", "sync_chains*", "sync_local*", "sync_time*"]
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

# register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan data, on the shift clocks
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload: every chain at one packet per 16 cycles, sp_ready high
[[goal]]
figure = "bench_sp_per_cycle"
min = 0.99

[[goal]]
figure = "bench_lost_hits"
max = 0

# packet to space point, unstalled and with no chain holding the merge
[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline of release 1.1, frozen with its RTL: 2131.68 x 3167.64 um, 62% utilization of the core
[[goal]]
figure = "die_area_um2"
max = 6752395
