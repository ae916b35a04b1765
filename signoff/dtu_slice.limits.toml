# Depth slice, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.6              # the slice's share of the 3% per rail; the top holds 2.4

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 101.952 x 71.820 um, sized at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 7323.0

# Area recovery of release 1.1. Release 1.0 placed 23,893 cells with 3,288.5 um2 of standard cells, and the
# slice's workload power was 38.27 mW.
[[goal]]
figure = "placed_cells"
max = 20500

[[goal]]
figure = "cell_area_um2"
max = 3100.0

[[goal]]
figure = "power_mw"
max = 38.3
