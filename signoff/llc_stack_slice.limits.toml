kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.100
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func_*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func_*"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift_*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift_*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = ["req_*", "fill_*", "hit_*", "rsp_*"]
modes = ["func_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["victim_*"]
modes = ["func_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["mesh_*"]
modes = ["func_*"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.bond_box = 5.0

[[goal]]
figure = "bench_lookup_rate_pct"
min = 95

[[goal]]
figure = "bench_hit_sector_rate_pct"
min = 95

# Outline at RTL freeze: four banks, the 11.904 um channel between the bank
# rows, the mesh channels in the margins, 391.296 x 244.608 um at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 95715

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616
