# ------------------------------------------------------------------
# invar_emb.limits.toml   Invar-EMB sign-off limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000              # twice the estimate of 50,000 placed instances

[limits]
ir_drop_pct = 2             # per rail

[routing]
top_layer        = "M7"     # signals on M1 to M7
top_supply_layer = "M9"     # M8 and M9 for power

# macro power assumed for static IR drop, mW per instance
[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeram7_256x32    = 2.0
macro_mw.fakeram7_64x256    = 5.0
macro_mw.fakeregfile_128x64 = 3.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift drives both clock ports at 100 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# memory network, two tiles away
[[timing.port]]
name      = "west_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# tensor core, abutted
[[timing.port]]
name      = "east_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# tester, a quarter of the shift period
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------
# Throughput and drain latency, from the testbench workload
# ------------------------------------------------------------------

# 3,500 cycles a batch at 8 sort lanes, 4,000 at 4
[[goal]]
figure = "batch_budget_ratio"
value  = "bench_batch_cycles / (4500 - 125 * bench_sort_lanes)"
max    = 1.0

[[goal]]
figure = "bench_drain_latency_max"
max    = 7

# the same latency for every batch
[[goal]]
figure = "drain_latency_spread"
value  = "bench_drain_latency_max - bench_drain_latency_min"
max    = 0

# outline fixed at RTL freeze: die 291.60 x 145.80 um, 2:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 42515
max    = 42516
