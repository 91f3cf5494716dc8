# PHYSICAL FLOW
# Each level is built stage by stage into build/LEVEL/, one database a stage.
# A stage reruns when the content of its own inputs changes, or when the
# stage before it wrote a new database.

FLOW_THREADS ?= 8
FLOW_BUILD ?= build
B := $(FLOW_BUILD)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile LONGLIFE_DIR=$(abspath $(B))/longlife \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  RESULTS_DIR=$(B)/$(1) LOG_DIR=$(B)/$(1)/logs REPORTS_DIR=$(B)/$(1)/reports OBJECTS_DIR=$(B)/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_SCRIPTS=$(CURDIR)/flow/scripts

# One stage: run its script in the flow's environment, then fail on any
# constraint that matched nothing.
run_stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $@)) \
  && ! grep -E "\[WARNING STA-[0-9]+\] .*(port|pin|cell|net|clock|instance)s? '.*' not found" $(B)/$(1)/logs/$(basename $(notdir $@)).log

# Write the hash of a stage's inputs, touching the file only when it changes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Lines of a config.mk section, so that synthesis ignores the later stages' settings.
config_section = sed -n '/^\# $(2)$$/,/^$$/p' flow/$(1)/config.mk

# As hash_inputs, with the named sections of a level's config.mk. Section
# names are joined by underscores here (CLOCK_TREE for "# CLOCK TREE").
PLACE_SECTIONS := DESIGN LIBRARIES FLOORPLAN PLACEMENT SCAN
define hash_settings
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach section,$(3),$(call config_section,$(2),$(subst _, ,$(section)));) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Content stamp of one committed file, rewritten only when its content
# changes, so that a fresh checkout's newer file dates rebuild nothing.
$(B)/.content/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $*"; fi
content = $(patsubst %,$(B)/.content/%.sha,$(1))
.PRECIOUS: $(B)/.content/%.sha

# LONG-LIFE LIBERTY
# The stages time against the long-life copy of the kit's views.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_VIEWS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib)) \
  $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_64x256.lib

$(B)/longlife/.inputs: FORCE
	@mkdir -p $(@D)
	@echo $(KIT_VIEWS) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/longlife/.done: $(call content,scripts/longlife_liberty.tcl) $(B)/longlife/.inputs
	tclsh scripts/longlife_liberty.tcl $(B)/longlife $(KIT_VIEWS)
	touch $@

# INPUTS
BANK_RTL = rtl/llc_stack_pkg.sv $(wildcard rtl/tag_*.sv) rtl/sram_256x128.sv $(wildcard rtl/clock_gate.sv)
TOP_RTL = $(wildcard rtl/*.sv)
BANK_SDC = $(wildcard constraints/tag_bank/*.sdc)
TOP_SDC = $(wildcard constraints/llc_stack_slice/*.sdc)
COMMON_TCL = flow/scripts/libraries.tcl flow/scripts/check_macros.tcl flow/scripts/check_supplies.tcl flow/scripts/check_timing_setup.tcl

$(B)/%/.synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(if $(filter tag_bank,$*),$(BANK_RTL) $(BANK_SDC),$(TOP_RTL) $(TOP_SDC)) flow/scripts/register_arrays.tcl; \
	   $(call config_section,$*,DESIGN); $(call config_section,$*,LIBRARIES); $(call config_section,$*,SYNTHESIS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# The floorplan takes the settings up to placement, so that a later stage's
# own section reruns only that stage and the ones after it.
$(B)/tag_bank/.floorplan.inputs: FORCE
	$(call hash_settings,flow/scripts/bank_floorplan.tcl flow/scripts/bank_pins.tcl $(COMMON_TCL) $(BANK_SDC),tag_bank,$(PLACE_SECTIONS))
$(B)/llc_stack_slice/.floorplan.inputs: FORCE
	$(call hash_settings,flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl $(COMMON_TCL) $(TOP_SDC) $(wildcard views/*.lef views/*.lib),llc_stack_slice,$(PLACE_SECTIONS))
$(B)/%/.scan.inputs: FORCE
	$(call hash_inputs,flow/scripts/scan_swap.tcl)
$(B)/tag_bank/.pdn.inputs: FORCE
	$(call hash_inputs,flow/scripts/bank_pdn.tcl flow/scripts/check_supplies.tcl)
$(B)/llc_stack_slice/.pdn.inputs: FORCE
	$(call hash_inputs,flow/scripts/top_pdn.tcl flow/scripts/check_supplies.tcl)
$(B)/%/.place.inputs: FORCE
	$(call hash_inputs,flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/$(if $(findstring tag_bank,$@),bank,top)_pins.tcl)
# A level that clones its clock gates does so in the repair stage, from its
# CLOCK GATES settings.
REPAIR_SCRIPTS_tag_bank := flow/scripts/repair.tcl
REPAIR_SCRIPTS_llc_stack_slice := $(REPAIR_SCRIPTS_tag_bank) flow/scripts/clock_gates.tcl
$(B)/%/.repair.inputs: FORCE
	$(call hash_settings,$(REPAIR_SCRIPTS_$*),$*,CLOCK_GATES)

# SYNTHESIS
# ORFS keeps its own time stamps, so its results are cleared whenever the
# inputs' hash changes. Only its netlist is used: the stages below read the
# committed SDC in place, since it sources its neighbours by relative path.
# Synthesis leaves the parameters of a black-boxed module on its instances,
# which OpenSTA's netlist reader rejects, so they are dropped from the copy.
$(B)/%/1_synth.v: $(B)/%/.synth.inputs
	$(call orfs,$*) clean_synth
	$(call orfs,$*) $(B)/$*/1_2_yosys.v
	perl -0pe 's/^(\s*tag_bank) #\(\n.*?\n\s*\) (\S+ \()/$$1 $$2/gms' $(B)/$*/1_2_yosys.v > $@

# FLOORPLAN, SCAN SWAP, POWER GRID
$(B)/tag_bank/2_floorplan.odb: $(B)/tag_bank/1_synth.v $(B)/tag_bank/.floorplan.inputs $(B)/longlife/.done
	$(call run_stage,tag_bank,bank_floorplan.tcl)
$(B)/llc_stack_slice/2_floorplan.odb: $(B)/llc_stack_slice/1_synth.v $(B)/llc_stack_slice/.floorplan.inputs $(B)/longlife/.done $(B)/tag_bank/.views.done
	$(call run_stage,llc_stack_slice,top_floorplan.tcl)
$(B)/%/2_scan.odb: $(B)/%/2_floorplan.odb $(B)/%/.scan.inputs
	$(call run_stage,$*,scan_swap.tcl)
$(B)/tag_bank/2_pdn.odb: $(B)/tag_bank/2_scan.odb $(B)/tag_bank/.pdn.inputs
	$(call run_stage,tag_bank,bank_pdn.tcl)
$(B)/llc_stack_slice/2_pdn.odb: $(B)/llc_stack_slice/2_scan.odb $(B)/llc_stack_slice/.pdn.inputs
	$(call run_stage,llc_stack_slice,top_pdn.tcl)

# GLOBAL PLACEMENT AND REPAIR
$(B)/%/3_place.odb: $(B)/%/2_pdn.odb $(B)/%/.place.inputs
	$(call run_stage,$*,global_place.tcl)
$(B)/%/3_repair.odb: $(B)/%/3_place.odb $(B)/%/.repair.inputs
	$(call run_stage,$*,repair.tcl)

# VIEWS
# The top reads the bank as a macro, with views from the routed bank and
# its extracted parasitics. Each corner is written in a session of its own,
# and so are the constraints of each mode. VIEW_SOURCE=4_cts.odb gives early
# views, on estimated wires.
VIEW_SOURCE ?= final.odb
VIEW_CORNERS := slow typical fast
config_value = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)
$(B)/%/.views.done: $(B)/%/$(VIEW_SOURCE) $(call content,flow/scripts/views.tcl) $(B)/longlife/.done
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) || exit 1; \
	done
	for mode in $(call config_value,$*,VIEW_MODES); do \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SOURCE=$(VIEW_SOURCE) || exit 1; \
	done
	touch $@

# FLOORPLAN CHECK
# The placed design and the flow settings against the floorplan and scan
# targets. The check must also fail on a damaged copy of each level, with the
# signal layers set one too high.
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_LEVEL=$(1) CHECK_DB=$(2)

FAULT_LAYER_tag_bank := M7
FAULT_LAYER_llc_stack_slice := M8
FAULTS_tag_bank := "u_sram0/u_macro is placed R0, not MY" "pin op_valid is on the north edge" \
  "chain 2 breaks after 0 flops" "signal layers end at M7"
FAULTS_llc_stack_slice := "u_bank1 is placed R0, not MY" "channel between the bank rows is 12.864 um" \
  "u_fill_buffer/u_fill_sram/u_macro is placed R0, not MY" \
  "pin mesh_in\[0\] is on the north edge" "chain 16 breaks after 0 flops" "signal layers end at M8"

define floorplan_checks
.PHONY: $(1)-check-floorplan $(1)-check-floorplan-faults
$(1)-check-floorplan: $(B)/$(1)/3_place.odb
	$$(call check_floorplan,$(1),$(B)/$(1)/3_place.odb) RUN_LOG_NAME_STEM=check_floorplan

$(1)-check-floorplan-faults: $(B)/$(1)/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults \
	  CHECK_SOURCE=$(B)/$(1)/3_place.odb CHECK_DB=$(B)/$(1)/floorplan_faults.odb
	! $$(call check_floorplan,$(1),$(B)/$(1)/floorplan_faults.odb) RUN_LOG_NAME_STEM=check_floorplan_faults \
	  MAX_ROUTING_LAYER=$(FAULT_LAYER_$(1))
	for fault in $(FAULTS_$(1)); do \
	  grep -q "FAIL $$$$fault" $(B)/$(1)/logs/check_floorplan_faults.log || { echo "missed: $$$$fault"; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_checks,$(level))))

# CI checks the bank, the main partition.
.PHONY: check-floorplan check-floorplan-faults
check-floorplan: tag_bank-check-floorplan
check-floorplan-faults: tag_bank-check-floorplan-faults

# LAYOUT PICTURES
runs/%_placed.png: $(B)/%/3_repair.odb flow/scripts/layout_picture.tcl
	PICTURE_DB=$< PICTURE_FILE=$@ PICTURE_SCALE=$(if $(filter tag_bank,$*),0.2,0.5) openroad -no_init -exit flow/scripts/layout_picture.tcl

runs/%_routed.png: $(B)/%/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd png=$@ \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=$(if $(filter tag_bank,$*),400,640)

# TARGETS BY LEVEL
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-repair)
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(B)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(B)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(B)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-repair: $(B)/$(level)/3_repair.odb))

# Stage databases and input hashes are kept, though pattern rules make them.
.PRECIOUS: $(B)/%/.synth.inputs $(B)/%/.floorplan.inputs $(B)/%/.scan.inputs $(B)/%/.pdn.inputs \
  $(B)/%/.place.inputs $(B)/%/.repair.inputs $(B)/%/1_synth.v $(B)/%/2_floorplan.odb $(B)/%/2_scan.odb \
  $(B)/%/2_pdn.odb $(B)/%/3_place.odb $(B)/%/3_repair.odb

# CLOCK TREE, ROUTING AND FINISH
# Each stage hashes its script and its own section of the level's settings.
# The bank neither clusters its clock gates nor balances its tree, so the
# scripts for those are inputs of the top's tree alone.
CTS_SCRIPTS_tag_bank := flow/scripts/cts.tcl flow/scripts/hold_repair.tcl
CTS_SCRIPTS_llc_stack_slice := $(CTS_SCRIPTS_tag_bank) flow/scripts/clock_balance.tcl flow/scripts/clock_gates.tcl
$(B)/%/.cts.inputs: FORCE
	$(call hash_settings,$(CTS_SCRIPTS_$*),$*,CLOCK_TREE)
$(B)/%/.grt.inputs: FORCE
	$(call hash_settings,flow/scripts/global_route.tcl flow/scripts/hold_repair.tcl flow/scripts/clock_trunk_nets.tcl flow/scripts/check_clock_layers.tcl,$*,ROUTING)
$(B)/%/.route.inputs: FORCE
	$(call hash_settings,flow/scripts/detail_route.tcl flow/scripts/clock_trunk_nets.tcl flow/scripts/check_clock_layers.tcl,$*,DETAILED_ROUTE)
$(B)/%/.eco.inputs: FORCE
	$(call hash_settings,flow/scripts/eco.tcl flow/scripts/eco_markers.tcl flow/scripts/clock_trunk_nets.tcl flow/scripts/check_clock_layers.tcl,$*,ECO)
$(B)/%/.finish.inputs: FORCE
	$(call hash_settings,flow/scripts/finish.tcl,$*,FINISH)

$(B)/%/4_cts.odb: $(B)/%/3_repair.odb $(B)/%/.cts.inputs
	$(call run_stage,$*,cts.tcl)
$(B)/%/5_grt.odb: $(B)/%/4_cts.odb $(B)/%/.grt.inputs
	$(call run_stage,$*,global_route.tcl)
$(B)/%/5_route.odb: $(B)/%/5_grt.odb $(B)/%/.route.inputs
	$(call run_stage,$*,detail_route.tcl)
$(B)/%/5_eco.odb: $(B)/%/5_route.odb $(B)/%/.eco.inputs
	$(call run_stage,$*,eco.tcl)
$(B)/%/final.odb: $(B)/%/5_eco.odb $(B)/%/.finish.inputs
	$(call run_stage,$*,finish.tcl)

# ECO FAULTS
# Bad input: a copy of the routed database with one net left without wires.
# The eco stage, run on the copy in a folder of its own, must refuse it as
# not routed, naming that net.
define eco_faults
.PHONY: $(1)-eco-faults
$(1)-eco-faults: $(B)/$(1)/5_route.odb
	@mkdir -p $(B)/$(1)/eco_faults
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_faults.tcl RUN_LOG_NAME_STEM=eco_faults_copy \
	  CHECK_SOURCE=$(B)/$(1)/5_route.odb CHECK_DB=$(B)/$(1)/eco_faults/5_route.odb
	! $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_faults \
	  RESULTS_DIR=$(B)/$(1)/eco_faults ECO_REPAIR=1
	grep -q "unrouted nets in 5_route.odb" $(B)/$(1)/logs/eco_faults.log || { echo "missed: unrouted net"; exit 1; }
	net=$$$$(sed -n 's/^eco fault: net \(.*\) has no wires$$$$/\1/p' $(B)/$(1)/logs/eco_faults_copy.log); \
	grep -F "Net $$$$net is not routed" $(B)/$(1)/logs/eco_faults.log || { echo "missed: $$$$net not named"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call eco_faults,$(level))))

# GDS
# Streamed by the flow's own KLayout setup, run inside the flow's make so
# that its cell libraries and layer map apply. Its technology file finds the
# LEFs relative to the results folder, which is why finish.tcl writes the
# DEF there.
stream_rule = final-gds: do-klayout_tech do-klayout ; \
  $$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$$(DESIGN_NAME) -rd in_def=$$(RESULTS_DIR)/final.def \
  -rd in_files="$$(GDSOAS_FILES)" -rd seal_file="" -rd out_file=$$(RESULTS_DIR)/final.gds \
  -rd tech_file=$$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$$(GDS_LAYER_MAP) -r $$(UTILS_DIR)/def2stream.py
$(B)/%/final.gds: $(B)/%/final.odb
	set -o pipefail; $(call orfs,$*) --eval='$(stream_rule)' final-gds 2>&1 | tee $(B)/$*/logs/final_gds.log

# LATER TARGETS BY LEVEL
LATER_TARGETS := cts grt route final views
.PHONY: $(foreach level,$(LEVELS),$(foreach target,$(LATER_TARGETS),$(level)-$(target)))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(B)/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: $(B)/$(level)/5_grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(B)/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(B)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-views: $(B)/$(level)/.views.done))

.PRECIOUS: $(B)/%/.cts.inputs $(B)/%/.grt.inputs $(B)/%/.route.inputs $(B)/%/.eco.inputs $(B)/%/.finish.inputs \
  $(B)/%/4_cts.odb $(B)/%/5_grt.odb $(B)/%/5_route.odb $(B)/%/5_eco.odb $(B)/%/final.odb $(B)/%/final.gds \
  $(B)/%/.views.done
