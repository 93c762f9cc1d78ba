# ule_slice: one channel slice of the Lumby-ULE undo-log engine, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000 cells, as a ceiling

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0                 # longest bound on an asynchronous input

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

# DRAM-controller ports on the slice's outer edge
[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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

# sustained workload at the slice's ports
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

# outline frozen with the RTL: 148.608 x 149.04 um, from the planned 53% utilization
[[goal]]
figure = "die_area_um2"
min = 22148.0
max = 22149.0

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeram_256x128 = 4.0
