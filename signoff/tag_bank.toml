include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"

[files]
synth = "build/tag_bank/1_synth.v"
odb = "build/tag_bank/final.odb"
gds = "build/tag_bank/final.gds"

# MODES
[[mode]]
name = "func_aged"
sdc = ["constraints/tag_bank/func_aged.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/tag_bank/func_fresh.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/tag_bank/shift_aged.sdc"]

[[mode]]
name = "shift_fresh"
sdc = ["constraints/tag_bank/shift_fresh.sdc"]

# PORT BUDGETS
# Derived in doc/constraints.rst from the top's wiring and logic on each side.
[[timing.port]]
name = ["op_ready"]
modes = ["func_*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["res_*", "clear_done", "corrected_count", "uncorrectable_count"]
modes = ["func_*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"

# The bench holds the rest of the slice, so its macros need their models here.
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "bond_box"
model = ["views/bond_box_pkg.sv", "views/bond_box.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "mux-D scan flops and their chains are put in after the floorplan, and the RTL ties scan_out low"
