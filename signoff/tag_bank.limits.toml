kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "core_clk"
modes = ["func_*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift_*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5

# Outline at RTL freeze: 54% standard-cell utilisation of the core less the
# four SRAMs, 112.266 x 86.400 um.
[[goal]]
figure = "die_area_um2"
max = 9700
