# ule_top: the Lumby-ULE top level with its four ule_slice instances
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 cells of the top's own logic, as a ceiling

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # longest bound on a crossing or an asynchronous input

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host interface on the west edge
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# DRAM-controller ports beyond each slice's outer edge
[[timing.port]]
name = ["dram*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB on the east edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload, end to end
[[goal]]
figure = "bench_repeat_store_cycles"
max = 2.0

[[goal]]
figure = "first_store_cycles_scaled"
value = "bench_first_store_cycles * min(bench_scoreboard_entries, 24) / 24"
max = 6.0

[[goal]]
figure = "bench_repeat_store_latency_cycles"
max = 10

# outline frozen with the RTL: 301.536 x 414.72 um, two slices and a 4.32 um channel across, two slices and the spine down
[[goal]]
figure = "die_area_um2"
max = 125054.0

[power.macro_mw]                   # the slices' macros count in their own runs
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0
