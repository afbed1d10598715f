# cache_bank: one of the four identical bank partitions
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.067

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_32x46 = 2.0 }

# Outline at RTL freeze: 176.472 x 112.860 um die at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 19917
