export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = llc_stack_slice
export PLATFORM = asap7
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/llc_stack_pkg.sv $(PROJECT_ROOT)/rtl/tag_ecc_pkg.sv \
                        $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/llc_stack_slice/func_aged.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LIBRARIES
# The bank is a hardened macro here, read from the bank's own run.
export BANK_VIEWS = $(PROJECT_ROOT)/build/tag_bank
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PROJECT_ROOT)/views/bond_box.lef \
                         $(wildcard $(BANK_VIEWS)/tag_bank.lef)
# The black-boxed bank is still elaborated, so its SRAM must be known too.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PROJECT_ROOT)/views/bond_box_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SYNTH_BLACKBOXES = tag_bank
export CORNERS = slow fast
longlife = $(addprefix $(LONGLIFE_DIR)/,$(notdir $(patsubst %.gz,%,$(1))))
export SLOW_LIB_FILES = $(call longlife,$(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib) \
                        $(PROJECT_ROOT)/views/bond_box_slow.lib $(wildcard $(BANK_VIEWS)/tag_bank_slow.lib)
export FAST_LIB_FILES = $(call longlife,$(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib) \
                        $(PROJECT_ROOT)/views/bond_box_fast.lib $(wildcard $(BANK_VIEWS)/tag_bank_fast.lib)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Empty, so that every module is kept: a size threshold needs an area for the
# black-boxed bank, which it does not have.
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/register_arrays.tcl
export ADDER_MAP_FILE =

# FLOORPLAN
export ASPECT_RATIO = 1.6
export CHANNEL_WIDTH = 12.0
# With 11.9 um margins the centre column was 104.7 um wide, and global
# routing overflowed around the box cluster, which leaves it 28 um to pass
# (runs/top_08_routed). 30 um margins give a 391.5 x 244.7 um die and a
# 162.7 um column.
export EDGE_CHANNEL_WIDTH = 30.0
export BOX_GAP = 24.0
# A 6 um gap left the fill SRAM's top 6.044 um below the south box row, and
# run 13's global routes had 89 overflows in that strip, where the boxes'
# down data meets the SRAM's corner. The SRAMs stand 12 um off the cluster.
# With 12 um, run 15's global routes still overflowed in the strip under
# the south-west box's south-east corner (55 of the 242 overflows in its
# last report, x 180 to 200 um, y 60 to 80 um), where horizontal wires pass
# between the boxes' down data and the column between the boxes; none lay
# south of the SRAM. A 20 um gap gives that strip two thirds more tracks,
# and leaves 11 um below the fill SRAM.
export BOX_SRAM_GAP = 20.0
# Run 12's global routes overflowed, and its detailed routing left 206 of
# its 228 markers, in the pinch between the south-west box and the fill
# SRAM's upper west corner, where the SRAM's pins meet the boxes' down data.
# With the fill SRAM mirrored, its pins face east, and the placement's
# overflow fell from 388 to 248 with setup before repair from -295.8 to
# -256.9 ps (runs/top_12_routed).
export FILL_SRAM_ORIENTATION = MY
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.0
# Soft placement blockages beside the box cluster (flow/scripts/top_floorplan.tcl)
# are off: on run 17's settings without them, the global routes had 1,304
# overflows against run 17's 1,299, and setup after the tree's repairs was
# -98.1 ps against -156.9 ps (probe 18, runs/top_17_clean).
export BOX_KEEPOUT = 0.0
# Hard placement blockages at the four corners of the crossing in the middle
# of the box cluster (flow/scripts/top_floorplan.tcl) are off. Run 27 had
# them at 4 um, where run 25 left all of its 90 routing markers: 101 markers
# stayed between the box corners and the keep-outs, and the row pieces that
# they left between them had three n-wells with no tap at x 195.5 um, which
# LVS lists (runs/top_27).
export BOX_CORNER_KEEPOUT = 0
export PIN_SCRIPT = top_pins.tcl

# PLACEMENT
# Mesh flops are drawn into a band on the centre line. In run 9 the middle
# group's band lay on the box cluster, and its nets crossed the boxes
# (runs/top_09_widened). Its cells now keep to the channel between the bank
# rows, which passes between the rows of boxes. In a band as wide as the
# column (run 10) they crowded the gap between the box rows, so the band
# spans most of the die. The south and north groups had a band of 40 um on
# the centre line, which put about 2,000 of u_mesh0's cells beside the fill
# SRAM and the fill port, where 490 of run 23's 589 global-route congestion
# entries lay (M2, M4 and M6 across y 9 to 24 um at x 220 um). With a band
# of 300 um (probe 24) none are left there.
export MESH_BAND_WIDTH = 300.0
export MESH_MIDDLE_GROUP = u_mesh1
export MESH_MIDDLE_BAND_WIDTH = 300.0
# The fabric reset synchroniser, fixed on the centre line in the channel
# between the bank rows during global placement, with the cells its output
# drives where they are at most MESH_RESET_FANOUT (each mesh group's reset
# inverter; global_place.tcl).
export MESH_RESET_CELLS = u_fabric_reset/*
export MESH_RESET_FANOUT = 8
export PLACE_DENSITY = 0.60
# The routability pass diverged in the mesh regions of the first runs and
# stopped (GPL-0307). The regions are gone, and the timing pass pulls the
# miss queue and the router together.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SETUP_MARGIN = 20
# Repairing every failing endpoint of the first runs (3,400, up to 1.9 ns)
# ran for over ten minutes without one pass done, so only the worst quarter
# is repaired until the top's paths are near closure.
export TNS_END_PERCENT = 25

# SCAN
export SCAN_CHAINS = core_clk:16:25 fabric_clk:26:27
export SCAN_MAX_LENGTH = 1200
export SCAN_SYNC_FIRST = */first_stage*
# The fabric_clk flops stand in the three mesh channels, between which the
# banks block every layer: their chains run along the channels and pass
# between them on the centre line (flow/scripts/scan_stitch.tcl).
export SCAN_ROW_CLOCKS = fabric_clk
export SCAN_CHANNEL_GAP = 20

# CLOCK GATES
# Each clock gate drives its registers directly, cloned per cluster of at
# most 16 registers within 25 um. In run 13 the tree put buffers behind the
# gates, which clocked each gate about 100 ps ahead of its registers and
# took that from its enable path (setup -238 ps at a gate enable), and one
# gated leaf net ran 57 um from its buffer (hold -62 ps). The copies are
# made before the placement's setup repair (flow/scripts/repair.tcl): made
# with the tree in run 15, their enables were left 250 to 400 ps short.
export CLOCK_GATE_CLUSTER_SIZE = 16
export CLOCK_GATE_CLUSTER_DIAMETER = 25
# Copies with more than CLOCK_GATE_WEAK_SINKS registers get the strong
# gate. With 6, release run 25's worst clock pin, 85.5 ps at TT against
# 60 ps, sat on an ICGx1 copy driving six registers spread over 11 by 12 um
# (u_miss_queue/g_entry[10].u_request_gate/u_icg_copy5); 128 pins were over.
export CLOCK_GATE_WEAK_SINKS = 3
export CLOCK_GATE_STRONG = ICGx4_ASAP7_75t_R

# CLOCK TREE
# The top's trunk runs on M6 and M7, and its wires are estimated on M7. The
# bond boxes and banks keep their clock pins on the tree, and the sector
# SRAMs are hung on the register tree after it is built.
export CLOCK_WIRE_LAYER = M7
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE = 20
export CLOCK_CLUSTER_DIAMETER = 30
export CLOCK_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# One tap a mesh group on the centre line, so that the fabric_clk trunk
# rises there and each group's tree stays in its band (cts.tcl).
export CLOCK_GROUP_TAPS = fabric_clk:u_mesh0/* fabric_clk:u_mesh2/* fabric_clk:*
export CLOCK_MACRO_LEVELS = 2
export CLOCK_DETACHED_MASTERS = fakeram7_64x256
# The banks' clock pins are tapped from the tree ahead of the registers by
# the banks' own insertion and one buffer (flow/scripts/cts.tcl).
# CLOCK_TAP_LEAD stands for the bank pin's own buffer and the wire to it,
# which the walk up the tree does not see: in release run 25 they took 41
# to 45 ps at SS (clkbuf_macro_* at the four bank pins), against the 25 ps
# allowed, and the banks' latest registers came 106 ps after the top's
# earliest in the flat timing (limit 100 ps).
export CLOCK_TAPPED_MASTERS = tag_bank
export CLOCK_TAP_LEAD = 45
# The tree is balanced after it is built: sinks more than 30 ps ahead of
# the registers' median or 60 ps ahead of the latest get delay buffers, the
# banks counted with the delay inside them (flow/scripts/clock_balance.tcl).
# Port registers must stay within 50 ps of the mean arrival; with 80 ps,
# run 15's first tree left the mesh registers of fabric_clk 98 ps apart. Late clock gates are
# not moved up the tree (CLOCK_BALANCE_LATE unset): with a gate copy per
# cluster, a probe on run 13's placement moved dozens of copies onto one
# leaf net, whose slew rose to 625 ps, and the balance floor then delayed
# the whole tree behind their registers (1,733 delay buffers, skew 277 ps).
export CLOCK_BALANCE = 1
export CLOCK_BALANCE_CLOCKS = core_clk fabric_clk
export CLOCK_BALANCE_WINDOW = 30
export CLOCK_BALANCE_SPREAD = 60
# Registers within CLOCK_PORT_LEVELS cells of an input port may stay up to
# CLOCK_BALANCE_PORT_LEAD ahead of the others' floor, and a delay buffer
# that takes them further past it than they were short is made stronger
# (CLOCK_PORT_DELAY_BUFFERS, in order) or taken out again, unless that left
# them more than CLOCK_PORT_MAX_LEAD ahead of the registers' mean at SS
# (late arrivals on placement parasitics; the port-register skew limit is
# 50 ps on the mean of early and late), see clock_balance.tcl.
export CLOCK_BALANCE_PORT_LEAD = 20
export CLOCK_PORT_MAX_LEAD = 45
export CLOCK_PORT_DELAY_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_PORT_LEVELS = 4
export CLOCK_PORT_EXCLUDE = scan_en core_clk fabric_clk
export CLOCK_BALANCE_ROUNDS = 12
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
# In run 16 a BUFx2 took a whole leaf net of 20 registers. A delay buffer
# for more than six loads is a BUFx4.
export CLOCK_DELAY_BUFFER_STRONG = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_WEAK_LOADS = 6
# Hold repair after the balanced tree found 7,700 endpoints under a 15 ps
# margin, 6,300 of them scan inputs, and stopped at its buffer limit after
# 12,492 buffers. The margin is 5 ps, and the kit's delay cells serve.
export HOLD_MARGIN = 5
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# With the gate copies made at the tree, run 15's tree left the enables of
# the widely spread gates 250 to 400 ps short, behind chains of small
# long-wire buffers that repair_design put on their nets, and register
# paths about 100 ps short (-407 ps, 1,291 endpoints, no hold repair). Its
# setup repair on the worst quarter ran 58 minutes without finishing its
# first pass. Run 16 makes the copies before the placement's repair, and its
# tree left -148.2 ps over 1,194 endpoints; the setup repair, bounded to 300
# iterations, had logged none past the first after 20 minutes and was
# stopped. Run 16 was routed without repairs after the tree. A probe on its
# tree then showed the repair bounded to 20 iterations: 255 s at two
# threads, -146.9 to -108.2 ps, TNS -56.4 to -37.1 ns (runs/top_16_routed).
export CTS_SETUP_REPAIR = 1
export CTS_SETUP_ITERATIONS = 20
# With the boxes 24 um apart, hold repair after the tree (5,733 endpoints,
# setup at -254 ps) had reported no progress after an hour and was stopped
# (runs/top_12_box_gap). Allowed to lower failing setup slacks, it repaired
# run 12's tree in 44 minutes at three threads with 6,416 buffers, hold
# -120.4 to +5.0 ps, setup -257.9 to -296.9 ps (runs/top_12_routed). It
# waits for the setup repair.
export CTS_HOLD_REPAIR = 1
export HOLD_ALLOW_SETUP_VIOLATIONS = 1

# ROUTING
# One round of repair on the global routes: slew and capacitance. The
# placement's estimates miss the detours round the banks and the box
# cluster: on release run 25's global routes, 1,555 pins broke the slew or
# capacitance limit (the worst at 278 ps, 56 ps on the placement's
# estimate) and setup stood at -224.1 ps. Setup is not repaired there. In
# run 27 the round with a setup repair took the global routes from -259.9
# to -224.1 ps on the repair's own estimates, and to -297.7 ps once the
# changed cells were legalised and their nets routed again (553 cells
# resized, 86 buffers); the slew repair alone lost 14.8 ps in the same steps
# on run 25's routes (probe 27b, runs/top_27).
export GRT_SETUP_REPAIR = 0
export GRT_SETUP_ITERATIONS = 20
# Hold waits for the routed database: in run 27's first pass the hold repair
# on the global routes (918 endpoints, -56.0 ps at FF, on scan inputs) had
# not finished after 16 minutes and was stopped. Run 25's global routes read
# -32.0 ps of hold, and its routed database -3.8 ps.
export GRT_HOLD_REPAIR = 0
export ROUTING_LAYER_ADJUSTMENT = 0.25
# About 400 overflows stay beside the fill SRAM after ten congestion
# iterations (runs/top_12_box_gap). They go on to the detailed router. The
# stock 50 iterations ran for over 40 minutes on the tree's database
# without clearing them.
export GRT_ALLOW_CONGESTION = 1
export GRT_CONGESTION_ITERATIONS = 10
# With the tree's double-spaced clock nets, each congestion iteration took
# about three minutes, and the router dropped their rules a few nets at a
# time between rounds. The rules are taken off before routing.
export GRT_DROP_CLOCK_NDR = 1
# The slew repair on the global routes aims 10% under the limit. With 40%,
# on run 25's global routes it took 29 minutes, put 6,555 buffers on 3,382
# nets and took setup from -224.1 to -336.9 ps: it split long routes into
# chains of small buffers (eight BUFx3 in a row, 270 ps, on one u_scheduler
# net of the worst path). With 10% it took 3 minutes, 1,520 buffers on 803
# nets, left setup at -222.3 ps and as few pins over (109). The setup repair
# after it then starts from the routes' own misses.
export GRT_REPAIR_ROUNDS = 1
export REPAIR_SLEW_MARGIN = 10

# DETAILED ROUTE
# Markers that the router leaves stay in the database for sign-off to list.
# With 2,000, runs 20 and 21 kept no routed top (2,946 markers after
# iteration 11 in run 21), so no top sign-off run and no hand-off views came
# from them. The limit only decides whether the database goes on to
# sign-off, whose drc and lvs checks judge the markers; it is 5,000 until the
# fill port's congestion is resolved.
export ROUTE_MAX_VIOLATIONS = 5000
# Fillers of every Vt, each matching the implant of its neighbours.
export FILLER_MASTERS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# In run 12 the markers fell to 228 by iteration 11; iterations 12 and 13
# each took over 20 minutes on one worker and removed none
# (runs/top_12_box_gap). The first routed pass stops after iteration 11
# (the router runs iterations 0 to ROUTE_ITERATIONS), and what is left goes
# to sign-off's list. The fix-up, which routes the marked nets again from
# iteration 0, is off at the top for the same reason.
export ROUTE_ITERATIONS = 11
export ROUTE_FIXUP = 0
# After detailed routing of run 12, 38 of the 1,424 trunk nets of the top
# had a piece of 2 to 7 um below M6, where the global routes had none. The first routed pass keeps the database and lists them; the
# clock-layer report judges them on the final database.
export ROUTE_CLOCK_LAYERS_FATAL = 0

# ECO
export ECO_REPAIR = 0
# The routed top's markers gather in one corner (306 of run 30's 307 at
# u_box0's south-east corner). Their nets, and every net whose guides pass
# within ECO_MARKER_HALO of one, are routed again with that window's
# capacity cut (flow/scripts/eco_markers.tcl).
export ECO_REROUTE_MARKERS = 1
export ECO_MARKER_HALO = 1.0
export ECO_MARKER_ADJUSTMENT = 0.6
export ECO_MARKER_LAYERS = M2 M3 M4 M5 M6 M7
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_PASSES = 4
export ECO_TNS_PERCENT = 25
export ECO_HOLD_MARGIN = 5

# FINISH
export VIEW_MODES = func_aged func_fresh shift_aged shift_fresh
# The banks' layout is merged into the GDS. The SRAMs and the bond boxes
# have no layout here and stay empty cells.
export ADDITIONAL_GDS = $(BANK_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fakeram.*|bond_box

# VIEWS
# The typical corner is read only when the hand-off views are written.
export TYPICAL_LIB_FILES = $(call longlife,$(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib) \
                           $(PROJECT_ROOT)/views/bond_box_typical.lib $(wildcard $(BANK_VIEWS)/tag_bank_typical.lib)
