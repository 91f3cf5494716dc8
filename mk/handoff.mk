# HAND-OFF
# What chip integration takes of each level, in build/handoff/LEVEL/: layout,
# abstract, timing views, netlist, parasitics, constraints and the
# clock-layer report, all from the level's final database. The bond-box
# views and the long-life scripts go beside them, in build/handoff/bond_box/
# and build/handoff/longlife/.

HANDOFF := $(B)/handoff
HANDOFF_MODES := func_aged func_fresh shift_aged shift_fresh

# TIMING VIEWS
# A view is NAME:CORNER:MODE, each written in an openroad session of its own.
# write_timing_model takes no derate from the constraints, so the aged view
# is written on copies of the slow Liberty whose cell delays carry the
# end-of-life factor, and the parent adds only its 5% OCV on top of it.
HANDOFF_VIEWS := slow_aged:slow:func_aged slow_fresh:slow:func_fresh typical:typical:func_fresh fast:fast:func_fresh
AGING_FACTOR := 1.06

$(B)/aged/.done: $(B)/longlife/.done $(call content,scripts/aged_liberty.tcl views/bond_box_slow.lib)
	rm -rf $(@D)
	tclsh scripts/aged_liberty.tcl $(AGING_FACTOR) $(@D) $(B)/longlife/*_SS_*.lib \
	  $(B)/longlife/fakeram_256x128.lib $(B)/longlife/fakeram7_64x256.lib views/bond_box_slow.lib
	touch $@

handoff_session = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl \
  HANDOFF_DIR=$(abspath $(HANDOFF))/$(1)

# At the top, each bank is timed by the bank's hand-off view of the same name.
define handoff_views
$(HANDOFF)/$(1)/.views: $(B)/$(1)/final.odb $(call content,flow/scripts/handoff_views.tcl) $(B)/aged/.done $(2)
	@mkdir -p $$(@D)
	for view in $(HANDOFF_VIEWS); do \
	  set -- $$$$(echo $$$$view | tr : ' '); \
	  $$(call handoff_session,$(1)) RUN_LOG_NAME_STEM=handoff_$$$$1 HANDOFF_ITEM=view HANDOFF_VIEW=$$$$1 \
	    HANDOFF_CORNER=$$$$2 HANDOFF_MODE=$$$$3 $$$$(test $$$$1 = slow_aged && echo HANDOFF_AGED_DIR=$(abspath $(B))/aged) \
	    $$$$(test $$$$1 = slow_fresh && echo HANDOFF_LEF=1) \
	    $(if $(2),HANDOFF_BANK_LIB=$(abspath $(HANDOFF))/tag_bank/tag_bank_$$$$1.lib) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $$(call handoff_session,$(1)) RUN_LOG_NAME_STEM=handoff_$$$$mode HANDOFF_ITEM=sdc \
	    HANDOFF_CORNER=slow HANDOFF_MODE=$$$$mode $(if $(2),HANDOFF_BANK_LIB=$(abspath $(HANDOFF))/tag_bank/tag_bank_slow_fresh.lib) \
	    || exit 1; \
	done
	touch $$@
endef
$(eval $(call handoff_views,tag_bank,))
$(eval $(call handoff_views,llc_stack_slice,$(HANDOFF)/tag_bank/.views))

# LAYOUT
# The bank's GDS as streamed. The top's must hold the bank's layout, merged
# in where the flow left the bank's cell empty, and is written again without
# the repeated shapes that the flow's stream leaves in the kit's cells.
$(HANDOFF)/tag_bank/.gds: $(B)/tag_bank/final.gds
	@mkdir -p $(@D)
	cp $< $(@D)/tag_bank.gds
	touch $@

$(HANDOFF)/llc_stack_slice/.gds: $(B)/llc_stack_slice/final.gds $(B)/tag_bank/final.gds $(call content,scripts/handoff_gds.py)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_gds.py $(B)/llc_stack_slice/final.gds $(B)/tag_bank/final.gds $(@D)/llc_stack_slice.gds
	touch $@

# NETLIST, PARASITICS AND CLOCK-LAYER REPORT
# The report lists every clock net above the leaf level with its length on
# each layer, and ends on its verdict. A report that fails keeps its place
# in the hand-off; only a report without a verdict stops the build.
# LEVEL, DATABASE, REPORT
clock_layer_report = CHECK_DB=$(2) CHECK_LEVEL=$(1) $(openroad_check) scripts/clock_layer_report.tcl > $(3).log 2>&1; \
  grep -v "^\[INFO\|^OpenROAD\|^Features\|license" $(3).log > $(3); \
  tail -n 1 $(3) | grep "^clock_layer_report: \($(1) passes\|[0-9]* faults in $(1)\)" \
  || { echo "the clock-layer report of $(1) has no verdict"; tail -n 3 $(3).log; exit 1; }

$(HANDOFF)/%/.done: $(HANDOFF)/%/.views $(HANDOFF)/%/.gds $(B)/%/final.odb $(call content,scripts/clock_layer_report.tcl)
	cp $(B)/$*/final.v $(@D)/$*.v
	for corner in slow typical fast; do cp $(B)/$*/final_$$corner.spef $(@D)/$*_$$corner.spef; done
	$(call clock_layer_report,$*,$(B)/$*/final.odb,$(B)/$*/logs/handoff_clock_layers.rpt)
	cp $(B)/$*/logs/handoff_clock_layers.rpt $(@D)/$*_clock_layers.rpt
	touch $@

# BOND BOXES
# The committed views and the behavioural model, with the package it reads.
$(HANDOFF)/bond_box/.done: views/bond_box.lef $(wildcard views/bond_box_*.lib) views/bond_box.sv views/bond_box_pkg.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

# LONG-LIFE SCRIPTS
# Each is used alone: the Liberty copies with tclsh, the SDC part sourced
# after the parent's clocks, and the aged copies behind the SS aged view.
$(HANDOFF)/longlife/.done: scripts/longlife_liberty.tcl constraints/longlife.sdc scripts/aged_liberty.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

.PHONY: handoff $(foreach level,$(LEVELS),$(level)-handoff)
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/.done) $(HANDOFF)/bond_box/.done $(HANDOFF)/longlife/.done
$(foreach level,$(LEVELS),$(eval $(level)-handoff: $(HANDOFF)/$(level)/.done))

.PRECIOUS: $(HANDOFF)/%/.views $(HANDOFF)/%/.gds $(HANDOFF)/%/.done

# HAND-OFF CONSTRAINTS IN PLAIN OPENSTA
# Each mode's file is read with the level's hand-off netlist and views, at
# the slow and the fast corner, in sta without the sign-off helpers. Like the
# own checks, these judge the hand-off that exists and build nothing.
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_LEVELS ?= $(LEVELS)
HANDOFF_CHECKS := $(CHECKS)/handoff
kit_corner = $(if $(filter fast,$(1)),FF,SS)
bank_view = $(if $(filter fast,$(2)),fast,slow_$(if $(findstring aged,$(1)),aged,fresh))
# kit and macro views of a level: LEVEL, MODE, CORNER
handoff_libs = $(sort $(wildcard $(B)/longlife/asap7sc7p5t_*_$(call kit_corner,$(3))_*.lib)) \
  $(if $(filter tag_bank,$(1)),$(B)/longlife/fakeram_256x128.lib, \
  $(B)/longlife/fakeram7_64x256.lib views/bond_box_$(if $(filter fast,$(3)),fast,slow).lib \
  $(HANDOFF)/tag_bank/tag_bank_$(call bank_view,$(2),$(3)).lib)
# LEVEL, MODE, CORNER, SDC, LOG
handoff_sdc_check = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(5) 2>&1

.PHONY: check-handoff check-handoff-faults check-handoff-sdc check-handoff-sdc-faults
check-handoff: check-handoff-sdc check-bank-abstract
check-handoff-faults: check-handoff-sdc-faults check-handoff-gds-faults check-handoff-report-faults check-bank-abstract-faults

check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	  $(call handoff_sdc_check,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level)_$(mode).sdc,$(HANDOFF_CHECKS)/sdc_$(level)_$(mode)_$(corner).log) \
	  || status=1; grep "^FAIL\|^check_handoff_sdc\|port delays" $(HANDOFF_CHECKS)/sdc_$(level)_$(mode)_$(corner).log;))) \
	exit $$status

# Bad input: the bank's func_aged file with an output delay stripped of its
# reference pin, an input delay on a port that does not exist, and a call of
# the sign-off helper.
check-handoff-sdc-faults:
	@mkdir -p $(CHECKS)/faults
	tclsh tests/cases/handoff_sdc_faults.tcl $(HANDOFF)/tag_bank/tag_bank_func_aged.sdc $(CHECKS)/faults/handoff.sdc
	! $(call handoff_sdc_check,tag_bank,func_aged,slow,$(CHECKS)/faults/handoff.sdc,$(CHECKS)/faults/handoff_sdc.log)
	grep "^FAIL\|^check_handoff_sdc" $(CHECKS)/faults/handoff_sdc.log
	grep -q "^FAIL .*port 'no_such_port' not found" $(CHECKS)/faults/handoff_sdc.log || { echo "missed: unknown port"; exit 1; }
	grep -q "^FAIL .*invalid command name \"at_mean_arrival\"" $(CHECKS)/faults/handoff_sdc.log || { echo "missed: helper call"; exit 1; }
	grep -q "^FAIL .*output delay on .* has no reference pin" $(CHECKS)/faults/handoff_sdc.log || { echo "missed: reference pin"; exit 1; }

# Bad input for the clock-layer report: a database that does not exist,
# whose report has no verdict.
.PHONY: check-handoff-report-faults
check-handoff-report-faults:
	@mkdir -p $(CHECKS)/faults
	! ( $(call clock_layer_report,tag_bank,$(CHECKS)/faults/missing.odb,$(CHECKS)/faults/clock_layers.rpt) ) \
	  > $(CHECKS)/faults/clock_layers.judged
	cat $(CHECKS)/faults/clock_layers.judged
	grep -q "^the clock-layer report of tag_bank has no verdict" $(CHECKS)/faults/clock_layers.judged || { echo "missed: no verdict"; exit 1; }

# Bad input for the GDS merge: stand-in tops that place the bank four times.
# One leaves the bank's cell empty and one is streamed as the flow does, with
# the kit's cells read twice, and both must pass. One holds a single box in
# the bank's cell, and must be refused.
.PHONY: check-handoff-gds-faults
check-handoff-gds-faults:
	@mkdir -p $(CHECKS)/faults
	$(PYTHON_EXE) tests/cases/handoff_gds_tops.py $(B)/tag_bank/final.gds $(FLOW_HOME)/platforms/asap7/gds \
	  $(CHECKS)/faults/empty_top.gds $(CHECKS)/faults/streamed_top.gds $(CHECKS)/faults/stale_top.gds
	for top in empty streamed; do \
	  $(PYTHON_EXE) scripts/handoff_gds.py $(CHECKS)/faults/$${top}_top.gds $(B)/tag_bank/final.gds $(CHECKS)/faults/$${top}_merged.gds \
	    || exit 1; \
	done
	! $(PYTHON_EXE) scripts/handoff_gds.py $(CHECKS)/faults/stale_top.gds $(B)/tag_bank/final.gds $(CHECKS)/faults/stale_merged.gds \
	  > $(CHECKS)/faults/handoff_gds.log
	cat $(CHECKS)/faults/handoff_gds.log
	grep -q "^FAIL tag_bank in the top has .* shapes on layer" $(CHECKS)/faults/handoff_gds.log || { echo "missed: stale bank"; exit 1; }

# BANK VIEWS AGAINST THE ROUTED BANK
# The top is timed twice in each functional mode, flat with the bank's
# netlist and parasitics and again on the bank's hand-off views, setup at the
# slow corner and hold at the fast one. Every path group's worst slack
# outside the banks and every bank pin's worst slack must agree within
# BANK_ABSTRACT_LIMIT ps (doc/integration.rst). The alone case does the same
# for one bank whose pins are wired to ports of the same name, under the
# bank's own constraints with the port delays counted from the clock port,
# and needs no top.
BANK_ABSTRACT_LIMIT := 40
BANK_ABSTRACT_MODES := func_aged func_fresh
# KIND, MODE, CORNER, CASE, TOP, TOP_NETLIST, TOP_SPEF, SDC, BANK_LIB, OUT
bank_abstract_session = PROJECT_ROOT=$(CURDIR) COMPARE_KIND=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) \
  COMPARE_TOP=$(5) COMPARE_TOP_NETLIST=$(6) COMPARE_TOP_SPEF=$(7) COMPARE_SDC=$(8) COMPARE_BANK_LIB=$(9) \
  COMPARE_BANK_NETLIST=$(HANDOFF)/tag_bank/tag_bank.v COMPARE_BANK_SPEF=$(HANDOFF)/tag_bank/tag_bank_$(3).spef \
  COMPARE_FIGURES=$(10).figures COMPARE_LIBS="$(call compare_libs,$(1),$(2),$(3),$(4),$(9))" \
  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/bank_abstract_timing.tcl > $(10).log 2>&1
# KIND, MODE, CORNER, CASE, BANK_LIB
compare_libs = $(filter-out %/tag_bank_$(call bank_view,$(2),$(3)).lib,$(call handoff_libs,$(if $(filter top,$(4)),llc_stack_slice,tag_bank),$(2),$(3))) \
  $(if $(filter top,$(4)),$(B)/longlife/fakeram_256x128.lib) $(if $(filter abstract,$(1)),$(5))

# CASE, TOP, TOP_NETLIST, TOP_SPEF (CORNER given as %), SDC (MODE given as %), MODE, CORNER, BANK_LIB
define bank_abstract_compare
$(foreach kind,flat abstract,$(call bank_abstract_session,$(kind),$(6),$(7),$(1),$(2),$(3),$(subst %,$(7),$(4)),$(subst %,$(6),$(5)),$(8),$(HANDOFF_CHECKS)/$(1)_$(6)_$(7)_$(kind)) \
  || { status=1; echo "FAIL $(1) $(6) $(7): the $(kind) session stopped"; grep "^FAIL" $(HANDOFF_CHECKS)/$(1)_$(6)_$(7)_$(kind).log; };) \
tclsh scripts/check_bank_abstract.tcl "$(1) $(6) $(7)" $(BANK_ABSTRACT_LIMIT) \
  $(HANDOFF_CHECKS)/$(1)_$(6)_$(7)_flat.figures $(HANDOFF_CHECKS)/$(1)_$(6)_$(7)_abstract.figures || status=1;
endef
bank_abstract_cases = $(foreach mode,$(BANK_ABSTRACT_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(call bank_abstract_compare,$(1),$(2),$(3),$(4),$(5),$(mode),$(corner),$(HANDOFF)/tag_bank/tag_bank_$(call bank_view,$(mode),$(corner)).lib)))

.PHONY: check-bank-abstract check-bank-abstract-alone check-bank-abstract-faults
TOP_HANDOFF = $(HANDOFF)/llc_stack_slice/llc_stack_slice
check-bank-abstract:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(call bank_abstract_cases,top,llc_stack_slice,$(TOP_HANDOFF).v,$(TOP_HANDOFF)_%.spef,$(TOP_HANDOFF)_%.sdc) exit $$status

# The bank's own constraints name registers of the bank as reference pins,
# which the abstract session does not have, so the alone case drops them.
define bank_alone_inputs
	@mkdir -p $(HANDOFF_CHECKS)
	tclsh tests/cases/bank_alone.tcl $(HANDOFF)/tag_bank/tag_bank.v $(HANDOFF_CHECKS)/alone.v
	for mode in $(BANK_ABSTRACT_MODES); do \
	  sed -e '/^current_design /d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/tag_bank/tag_bank_$$mode.sdc \
	    > $(HANDOFF_CHECKS)/alone_$$mode.sdc || exit 1; \
	done
endef

check-bank-abstract-alone:
	$(bank_alone_inputs)
	@status=0; $(call bank_abstract_cases,alone,bank_alone,$(HANDOFF_CHECKS)/alone.v,,$(HANDOFF_CHECKS)/alone_%.sdc) exit $$status

# Bad input: the bank alone on a copy of its SS fresh view with 100 ps more
# on the setup arc of op_valid and on the clock-to-output arc of res_valid.
ALONE_NETLIST = $(HANDOFF_CHECKS)/alone.v
ALONE_FRESH_SDC = $(HANDOFF_CHECKS)/alone_func_fresh.sdc
FAULTY_VIEW = $(CHECKS)/faults/tag_bank_slow_fresh.lib
check-bank-abstract-faults:
	$(bank_alone_inputs)
	@mkdir -p $(CHECKS)/faults
	tclsh tests/cases/bank_view_faults.tcl $(HANDOFF)/tag_bank/tag_bank_slow_fresh.lib $(FAULTY_VIEW)
	$(foreach kind,flat abstract,$(call bank_abstract_session,$(kind),func_fresh,slow,faults,bank_alone,$(ALONE_NETLIST),,$(ALONE_FRESH_SDC),$(FAULTY_VIEW),$(CHECKS)/faults/bank_abstract_$(kind)) \
	  || { tail -n 3 $(CHECKS)/faults/bank_abstract_$(kind).log; exit 1; };)
	! tclsh scripts/check_bank_abstract.tcl "faults func_fresh slow" $(BANK_ABSTRACT_LIMIT) $(CHECKS)/faults/bank_abstract_flat.figures \
	  $(CHECKS)/faults/bank_abstract_abstract.figures > $(CHECKS)/faults/bank_abstract.judged
	grep "^FAIL\|^check_bank_abstract" $(CHECKS)/faults/bank_abstract.judged
	for pin in op_valid res_valid; do \
	  grep -q "^FAIL faults func_fresh slow: pin u_bank0/$$pin: abstract slack" $(CHECKS)/faults/bank_abstract.judged \
	    || { echo "missed: changed arc at $$pin"; exit 1; }; \
	done
