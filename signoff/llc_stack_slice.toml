include = ["signoff/llc_stack_slice.limits.toml", "signoff/llc_stack_slice.bumps.toml"]
design = "designs/llc_stack_slice.json"
# The top holds about 130,000 placed cells with its banks, so every tool gets
# three times its time-out.
patience = 3

[files]
synth = "build/llc_stack_slice/1_synth.v"
odb = "build/llc_stack_slice/final.odb"
gds = "build/llc_stack_slice/final.gds"

# MODES
[[mode]]
name = "func_aged"
sdc = ["constraints/llc_stack_slice/func_aged.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/llc_stack_slice/func_fresh.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/llc_stack_slice/shift_aged.sdc"]

[[mode]]
name = "shift_fresh"
sdc = ["constraints/llc_stack_slice/shift_fresh.sdc"]

# MACROS
[[macro]]
name = "tag_bank"
lef = "build/tag_bank/tag_bank.lef"
gds = "build/tag_bank/final.gds"
lib = { slow = "build/tag_bank/tag_bank_slow.lib", typical = "build/tag_bank/tag_bank_typical.lib", fast = "build/tag_bank/tag_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "bond_box"
lef = "views/bond_box.lef"
lib = { slow = "views/bond_box_slow.lib", typical = "views/bond_box_typical.lib", fast = "views/bond_box_fast.lib" }
model = ["views/bond_box_pkg.sv", "views/bond_box.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func_aged", "func_fresh"]
reason = "asynchronous reset pins, each sampled by a two-flop reset_sync in its own clock domain"

# The shift modes have no entry: signoff searches no crossing in a mode that
# only shifts the chains, and an entry for them matched nothing
# (runs/top_12_routed).

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "mux-D scan flops and their chains are put in after the floorplan, and the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]"]
reason = "payload bits 20 to 26 of a configuration request (req_data[78:72]) carry no field in either configuration request, so no logic reads them (doc/interface.rst, configuration payload)"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/llc_stack_slice.bumps.toml"
built = "build/views/llc_stack_slice.bumps.toml"

[[rebuilt]]
committed = "views/bond_box.lef"
built = "build/views/bond_box.lef"

[[rebuilt]]
committed = "views/bond_box_*.lib"
built = "build/views/bond_box_*.lib"
