# OWN CHECKS
# The targets that signoff does not measure: scan shift through every chain,
# the four-state reset simulation, the Vt mix, the clock-layer report and flat
# timing across the hierarchy. They judge the databases that exist and never
# rebuild the flow. CHECK_STAGE names the database of each level
# (build/LEVEL/CHECK_STAGE.odb), so CHECK_STAGE=3_repair checks the placed
# design. The netlists of the scan and timing checks are written from that
# database.

CHECK_STAGE ?= final
CHECK_THREADS ?= 4
FLOW_BUILD ?= build
B ?= $(FLOW_BUILD)
CHECKS := $(B)/checks
C := $(CHECKS)/$(CHECK_STAGE)
check_db = $(B)/$(1)/$(CHECK_STAGE).odb
openroad_check = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
SIM_MODELS := $(CHECKS)/models/asap7_cells.v $(CHECKS)/models/fakeram_256x128.v

.PHONY: own-checks own-checks-faults check-scan check-scan-faults check-reset check-reset-faults \
  check-vt check-vt-faults check-clock-layers check-clock-layers-faults check-spacing check-spacing-faults \
  check-flat-timing check-flat-timing-faults

# SIMULATION MODELS
# Generated from the kit's Verilog at build time, never committed.
$(SIM_MODELS) &: scripts/sim_models.tcl
	tclsh scripts/sim_models.tcl $(CHECKS)/models $(KIT_VERILOG)

# SCAN SHIFT
# The database's netlist and chains are rewritten on every run, and the
# files are replaced only when their content changes, so the simulation
# reruns only for a new netlist. The top's chains 0 to 15 run through the
# banks, so the top links the bank's netlist and counts its chains.
define replace_if_changed
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define scan_checks
.PHONY: $(1)-scan-netlist $(1)-check-scan
$(1)-scan-netlist: $(if $(filter llc_stack_slice,$(1)),tag_bank-scan-netlist)
	@mkdir -p $(C)/$(1)
	CHECK_DB=$(call check_db,$(1)) CHECK_NETLIST=$(C)/$(1)/netlist.v.new CHECK_CHAINS=$(C)/$(1)/chains.txt.new \
	  CHECK_ARGS=$(C)/$(1)/shift.args.new $(if $(filter llc_stack_slice,$(1)),SCAN_BANK_CHAINS=$(C)/tag_bank/chains.txt) \
	  $(openroad_check) scripts/scan_chains.tcl > $(C)/$(1)/scan_chains.log 2>&1 || { cat $(C)/$(1)/scan_chains.log; exit 1; }
	grep "^database chain" $(C)/$(1)/scan_chains.log
	for file in netlist.v chains.txt shift.args; do $(call replace_if_changed,$(C)/$(1)/$$$$file); done

$(C)/$(1)/netlist.v $(C)/$(1)/chains.txt $(C)/$(1)/shift.args: $(1)-scan-netlist ;

$(C)/$(1)/scan_shift.log: $(C)/$(1)/netlist.v $(C)/$(1)/shift.args $(SIM_MODELS) scripts/scan_shift_tb.v \
  $(if $(filter llc_stack_slice,$(1)),$(C)/tag_bank/netlist.v)
	iverilog -g2012 -o $(C)/$(1)/scan_shift.vvp -s scan_shift_tb $(SCAN_SIM_$(1)) $(SIM_MODELS) \
	  $(if $(filter llc_stack_slice,$(1)),$(C)/tag_bank/netlist.v) $(C)/$(1)/netlist.v scripts/scan_shift_tb.v
	vvp -n $(C)/$(1)/scan_shift.vvp $$$$(cat $(C)/$(1)/shift.args) > $$@.new
	mv $$@.new $$@

$(1)-check-scan: $(C)/$(1)/scan_shift.log
	tclsh scripts/check_scan_shift.tcl $(1) $(C)/$(1)/chains.txt $$<
endef

SCAN_SIM_tag_bank := -Pscan_shift_tb.CHAINS=4
SCAN_SIM_llc_stack_slice := -DLEVEL_TOP -Pscan_shift_tb.CHAINS=28 views/fakeram7_64x256.v rtl/bond_box.sv
$(foreach level,$(LEVELS),$(eval $(call scan_checks,$(level))))

check-scan: tag_bank-check-scan llc_stack_slice-check-scan

# Bad input: a copy of each level with the second flop of one chain taken
# off the chain and an inverter put in front of the first flop of another.
# The simulation must disagree with the database on both.
SCAN_FAULTS_tag_bank := 1 3
SCAN_FAULTS_llc_stack_slice := 17 26

define scan_faults
.PHONY: $(1)-check-scan-faults
$(1)-check-scan-faults: $(1)-scan-netlist $(SIM_MODELS)
	@mkdir -p $(C)/faults
	CHECK_SOURCE=$(call check_db,$(1)) CHECK_NETLIST=$(C)/faults/$(1)_scan.v SCAN_FAULT_CHAINS="$(SCAN_FAULTS_$(1))" \
	  $(openroad_check) tests/cases/scan_faults.tcl
	iverilog -g2012 -o $(C)/faults/$(1)_scan.vvp -s scan_shift_tb $(SCAN_SIM_$(1)) $(SIM_MODELS) \
	  $(if $(filter llc_stack_slice,$(1)),$(C)/tag_bank/netlist.v) $(C)/faults/$(1)_scan.v scripts/scan_shift_tb.v
	vvp -n $(C)/faults/$(1)_scan.vvp $$$$(cat $(C)/$(1)/shift.args) > $(C)/faults/$(1)_scan.log
	! tclsh scripts/check_scan_shift.tcl $(1) $(C)/$(1)/chains.txt $(C)/faults/$(1)_scan.log > $(C)/faults/$(1)_scan.judged
	cat $(C)/faults/$(1)_scan.judged
	set -- $(SCAN_FAULTS_$(1)); \
	grep -q "^FAIL chain $$$$1 shifts .* flops, the database holds" $(C)/faults/$(1)_scan.judged || { echo "missed: chain $$$$1 shortened"; exit 1; }; \
	grep -q "^FAIL chain $$$$2 is .* at scan_out\[$$$$2\], the database gives" $(C)/faults/$(1)_scan.judged || { echo "missed: chain $$$$2 inverted"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_faults,$(level))))

check-scan-faults: tag_bank-check-scan-faults llc_stack_slice-check-scan-faults

# RESET SIMULATION
# Icarus on the RTL, and on the synthesised netlists of both levels. The bond
# box model of the testbench replaces the RTL's black box.
RESET_RTL = rtl/llc_stack_pkg.sv rtl/tag_ecc_pkg.sv $(filter-out %_pkg.sv rtl/bond_box.sv,$(wildcard rtl/*.sv))
RESET_TOP_NETLIST ?= $(B)/llc_stack_slice/1_synth.v
RESET_BANK_NETLIST ?= $(B)/tag_bank/1_synth.v
RESET_SIM_FILES = scripts/reset_x_tb.sv views/fakeram7_64x256.v $(SIM_MODELS)
reset_sim = mkdir -p $(@D) && iverilog -g2012 -o $(basename $@).vvp -s reset_x_tb $(1) \
  > $(basename $@).compile.log 2>&1 || { cat $(basename $@).compile.log; exit 1; }; \
  vvp -n $(basename $@).vvp > $@.new && mv $@.new $@

$(CHECKS)/reset/rtl.log: $(RESET_SIM_FILES) $(RESET_RTL)
	$(call reset_sim,$(RESET_SIM_FILES) $(RESET_RTL))

# The netlists are read as they stand, without a rule of the flow behind
# them, so the simulation runs on every call.
$(CHECKS)/reset/netlist.log: $(RESET_SIM_FILES) FORCE
	@for netlist in $(RESET_BANK_NETLIST) $(RESET_TOP_NETLIST); do \
	  test -f $$netlist || { echo "FAIL missing netlist $$netlist"; exit 1; }; \
	done
	$(call reset_sim,$(RESET_SIM_FILES) $(RESET_BANK_NETLIST) $(RESET_TOP_NETLIST))

.PHONY: check-reset-rtl check-reset-netlist
check-reset-rtl: $(CHECKS)/reset/rtl.log
	tclsh scripts/check_reset_x.tcl rtl $<
check-reset-netlist: $(CHECKS)/reset/netlist.log
	tclsh scripts/check_reset_x.tcl netlist $<
check-reset: check-reset-rtl check-reset-netlist

# Bad input: the RTL with the reset of the bank's clear counter left out.
check-reset-faults: $(RESET_SIM_FILES) $(RESET_RTL)
	@mkdir -p $(CHECKS)/faults
	tclsh tests/cases/reset_x_faults.tcl rtl/tag_bank.sv $(CHECKS)/faults/tag_bank.sv
	iverilog -g2012 -o $(CHECKS)/faults/reset.vvp -s reset_x_tb $(RESET_SIM_FILES) \
	  $(filter-out rtl/tag_bank.sv,$(RESET_RTL)) $(CHECKS)/faults/tag_bank.sv > $(CHECKS)/faults/reset.compile.log 2>&1
	vvp -n $(CHECKS)/faults/reset.vvp > $(CHECKS)/faults/reset.log
	! tclsh scripts/check_reset_x.tcl fault $(CHECKS)/faults/reset.log > $(CHECKS)/faults/reset.judged
	cat $(CHECKS)/faults/reset.judged
	for signal in u_bank0.clear_done req_ready; do \
	  grep -q "^FAIL $$signal is unknown" $(CHECKS)/faults/reset.judged || { echo "missed: $$signal"; exit 1; }; \
	done

# VT MIX
define vt_checks
.PHONY: $(1)-check-vt $(1)-check-vt-faults
$(1)-check-vt:
	@mkdir -p $(C)/$(1)
	CHECK_DB=$(call check_db,$(1)) $(openroad_check) scripts/check_vt_mix.tcl \
	  > $(C)/$(1)/vt_mix.log 2>&1; status=$$$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|license" $(C)/$(1)/vt_mix.log; exit $$$$status

# Bad input: a copy with cells turned SLVT up to 30%, and one cell unplaced.
$(1)-check-vt-faults:
	@mkdir -p $(C)/faults
	CHECK_SOURCE=$(call check_db,$(1)) CHECK_DB=$(C)/faults/$(1)_vt.odb $(openroad_check) tests/cases/vt_mix_faults.tcl
	! CHECK_DB=$(C)/faults/$(1)_vt.odb $(openroad_check) scripts/check_vt_mix.tcl \
	  > $(C)/faults/$(1)_vt.log 2>&1
	grep "^FAIL\|check_vt_mix" $(C)/faults/$(1)_vt.log
	grep -q "^FAIL SLVT is 30" $(C)/faults/$(1)_vt.log || { echo "missed: SLVT share"; exit 1; }
	grep -q "^FAIL .* is not placed" $(C)/faults/$(1)_vt.log || { echo "missed: unplaced cell"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call vt_checks,$(level))))

check-vt: tag_bank-check-vt llc_stack_slice-check-vt
check-vt-faults: tag_bank-check-vt-faults llc_stack_slice-check-vt-faults

# CLOCK-LAYER REPORT
# Needs a routed database.
define clock_layer_checks
.PHONY: $(1)-check-clock-layers $(1)-check-clock-layers-faults
$(1)-check-clock-layers:
	@mkdir -p $(C)/$(1)
	CHECK_DB=$(call check_db,$(1)) CHECK_LEVEL=$(1) \
	  $(openroad_check) scripts/clock_layer_report.tcl > $(C)/$(1)/clock_layers.log 2>&1; status=$$$$?; \
	  grep -v "^\[INFO\|^OpenROAD\|^Features\|license" $(C)/$(1)/clock_layers.log; exit $$$$status

# Bad input: a copy whose core_clk root net is wired again with one segment
# on M3, and whose other clock nets are wired on the trunk layers where the
# copy has no wires of its own.
$(1)-check-clock-layers-faults:
	@mkdir -p $(C)/faults
	CHECK_SOURCE=$(call check_db,$(1)) CHECK_DB=$(C)/faults/$(1)_clock_layers.odb CHECK_LEVEL=$(1) \
	  $(openroad_check) tests/cases/clock_layer_faults.tcl
	! CHECK_DB=$(C)/faults/$(1)_clock_layers.odb CHECK_LEVEL=$(1) \
	  $(openroad_check) scripts/clock_layer_report.tcl > $(C)/faults/$(1)_clock_layers.log 2>&1
	grep "^FAIL\|clock_layer_report" $(C)/faults/$(1)_clock_layers.log
	grep -q "^FAIL net core_clk has 10.00 um on M3 away from its pins" $(C)/faults/$(1)_clock_layers.log \
	  || { echo "missed: core_clk on M3"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call clock_layer_checks,$(level))))

check-clock-layers: tag_bank-check-clock-layers llc_stack_slice-check-clock-layers
check-clock-layers-faults: tag_bank-check-clock-layers-faults llc_stack_slice-check-clock-layers-faults

# METAL SPACING
# The whole die's GDS, flat, against the kit's smallest spacing of each
# routed metal. The sign-off deck samples windows of a large die and skips a gap
# whose edges are short on one side and long on the other.
SPACING_METAL_tag_bank := M6
SPACING_METAL_llc_stack_slice := M7
define spacing_checks
.PHONY: $(1)-check-spacing
$(1)-check-spacing:
	@mkdir -p $(CHECKS)/spacing
	$(PYTHON_EXE) scripts/check_spacing.py $(B)/$(1)/final.gds $(1) $(SPACING_METAL_$(1)) $(CHECK_THREADS) > $(CHECKS)/spacing/$(1).log 2>&1; \
	  status=$$$$?; cat $(CHECKS)/spacing/$(1).log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call spacing_checks,$(level))))

check-spacing: tag_bank-check-spacing llc_stack_slice-check-spacing

# Bad input: wires end to end 10 nm apart on M2 and M3.
check-spacing-faults:
	@mkdir -p $(CHECKS)/faults
	$(PYTHON_EXE) tests/cases/spacing_faults.py $(CHECKS)/faults/spacing.gds
	! $(PYTHON_EXE) scripts/check_spacing.py $(CHECKS)/faults/spacing.gds spacing_faults M7 1 \
	  > $(CHECKS)/faults/spacing.log 2>&1
	cat $(CHECKS)/faults/spacing.log
	grep -q "^FAIL M2: 1 gaps under 18 nm, at (2.505, 0.009) um" $(CHECKS)/faults/spacing.log || { echo "missed: M2 ends"; exit 1; }
	grep -q "^FAIL M3: 1 gaps under 18 nm, at (3.505, 0.009) um" $(CHECKS)/faults/spacing.log || { echo "missed: M3 ends"; exit 1; }

# FLAT TIMING
# One OpenSTA session for each mode and corner: setup at slow, hold at
# fast. Each level's parasitics come from its CHECK_STAGE_CORNER.spef.
# FLAT_ESTIMATE=1 runs without parasitics and marks every figure as an
# estimate.
FLAT_MODES := func_aged func_fresh shift_aged shift_fresh
FLAT_CORNERS := slow fast
FLAT_ESTIMATE ?= 0
FLAT_SPEF_STAGE ?= $(CHECK_STAGE)
flat_timing = PROJECT_ROOT=$(CURDIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ESTIMATE=$(3) \
  FLAT_LIB_DIR=$(B)/longlife \
  FLAT_BANK_NETLIST=$(C)/tag_bank/netlist.v FLAT_TOP_NETLIST=$(4) \
  FLAT_TOP_SPEF=$(5) FLAT_BANK_SPEF=$(B)/tag_bank/$(FLAT_SPEF_STAGE)_$(2).spef FLAT_REPORT=$(6).rpt \
  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(6).log 2>&1
flat_lines = grep -E "^(FAIL|flat_timing|ESTIMATE |func_|shift_)" $(1).log

check-flat-timing: llc_stack_slice-scan-netlist
	@mkdir -p $(C)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_timing,$$mode,$$corner,$(FLAT_ESTIMATE),$(C)/llc_stack_slice/netlist.v,$(B)/llc_stack_slice/$(FLAT_SPEF_STAGE)_$$corner.spef,$(C)/flat/$${mode}_$$corner) \
	      || status=1; \
	    $(call flat_lines,$(C)/flat/$${mode}_$$corner); \
	  done; \
	done; \
	exit $$status

# Bad inputs: the top's parasitics missing, and a copy of the top with 40
# delay cells in front of u_bank3's clock pin, the last one loaded by six
# clock buffers, timed as an estimate.
check-flat-timing-faults: llc_stack_slice-scan-netlist
	@mkdir -p $(C)/faults
	! $(call flat_timing,func_aged,slow,0,$(C)/llc_stack_slice/netlist.v,$(C)/faults/missing.spef,$(C)/faults/flat_no_spef)
	$(call flat_lines,$(C)/faults/flat_no_spef)
	grep -q "^FAIL func_aged slow: missing file .*missing.spef" $(C)/faults/flat_no_spef.log || { echo "missed: missing SPEF"; exit 1; }
	CHECK_SOURCE=$(call check_db,llc_stack_slice) CHECK_NETLIST=$(C)/faults/llc_stack_slice_flat.v \
	  $(openroad_check) tests/cases/flat_timing_faults.tcl
	! $(call flat_timing,func_aged,slow,1,$(C)/faults/llc_stack_slice_flat.v,,$(C)/faults/flat_late_bank)
	$(call flat_lines,$(C)/faults/flat_late_bank)
	grep -q "^FAIL ESTIMATE func_aged slow: core_clk insertion .* at u_bank3/.* is above" $(C)/faults/flat_late_bank.log \
	  || { echo "missed: insertion through u_bank3"; exit 1; }
	grep -q "^FAIL ESTIMATE func_aged slow: core_clk skew .* to u_bank3/.* is above" $(C)/faults/flat_late_bank.log \
	  || { echo "missed: skew through u_bank3"; exit 1; }
	grep -q "^FAIL ESTIMATE func_aged slow: clock slew .* at bank3_clock_load_[0-5]/A is above 60.0 ps" $(C)/faults/flat_late_bank.log \
	  || { echo "missed: clock slew on the loaded delay cell"; exit 1; }

# BOND-BOX ABSTRACT
# The committed views against the stub, the tracks and the timing sheet, and
# the detailed router's pin access on four boxes, one an orientation. These
# read only committed files, so CI runs them.
.PHONY: check-box-views check-box-views-faults
check-box-views:
	tclsh scripts/check_bond_box_views.tcl views
	@mkdir -p $(CHECKS)/box_access
	BOX_LEF=views/bond_box.lef CHECK_DIR=$(CHECKS)/box_access $(openroad_check) scripts/check_box_access.tcl \
	  > $(CHECKS)/box_access/check.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|ERROR" $(CHECKS)/box_access/check.log; exit $$status

# Bad input: the abstract generated with the earlier 48 nm clearance between
# a pin and the obstruction bars beside it, which the router cannot reach.
check-box-views-faults:
	@mkdir -p $(CHECKS)/faults/box_views
	sed 's/^set keep 0.072 /set keep 0.048 /' scripts/bond_box_views.tcl > $(CHECKS)/faults/box_views/generator.tcl
	grep -q "^set keep 0.048 " $(CHECKS)/faults/box_views/generator.tcl || { echo "fault not made"; exit 1; }
	tclsh $(CHECKS)/faults/box_views/generator.tcl $(CHECKS)/faults/box_views
	! BOX_LEF=$(CHECKS)/faults/box_views/bond_box.lef CHECK_DIR=$(CHECKS)/faults/box_views $(openroad_check) \
	  scripts/check_box_access.tcl > $(CHECKS)/faults/box_views/check.log 2>&1
	grep "^FAIL" $(CHECKS)/faults/box_views/check.log
	grep -q "^FAIL pin access on the bond boxes: DRT-0073" $(CHECKS)/faults/box_views/check.log \
	  || { echo "missed: pin access at 48 nm clearance"; exit 1; }

# ALL OWN CHECKS
# Every check runs, whatever an earlier one gave, and the summary names the
# ones that failed.
OWN_CHECKS := check-scan check-reset check-vt check-clock-layers check-spacing check-flat-timing
run_all = failed=""; \
  for target in $(1); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all $(words $(1)) pass"

own-checks:
	@$(call run_all,$(OWN_CHECKS))

own-checks-faults:
	@$(call run_all,$(addsuffix -faults,$(OWN_CHECKS)))
