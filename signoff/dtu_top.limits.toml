# Depth unit top: four slices, page translation, residency and page depth bounds.
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.4              # the top's share of the 3% per rail; each slice holds 0.6

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings between reg_clk and core_clk, and the asynchronous resets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["frag*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["pass*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_clock"
min = 32.0

# Outline at RTL freeze: 379.836 x 195.210 um, from the slice outline, the 12 um channel, the hub band and the east column
[[goal]]
figure = "die_area_um2"
max = 74148.0

# Area recovery of release 1.1. Release 1.0 placed 28,964 cells of the top's own with 3,855.9 um2 of standard cells,
# and the workload power of the top with its four slices was 215.13 mW.
[[goal]]
figure = "placed_cells"
max = 26000

[[goal]]
figure = "cell_area_um2"
max = 3650.0

[[goal]]
figure = "power_mw"
max = 215.2
