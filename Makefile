# Basketry-LLC slice build
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tag_bank llc_stack_slice
SIGNOFF_OUT := build/signoff
PYTHON_EXE ?= python3

include $(wildcard mk/*.mk)

.PHONY: help check early ci

help:
	@echo "make check      lock, design, bench, mutant and coverage checks (the test command)"
	@echo "make ci         what CI runs: check, bond-box views, the bank through global placement, early, floorplan and spacing checks"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make model-broken every broken variant of the models, each of which must fail"
	@echo "make LEVEL-synth | -floorplan | -place | -repair | -cts | -grt | -route | -final | -views | -handoff"
	@echo "make LEVEL-eco-faults the ECO stage on a routed copy with one net unrouted, which it must refuse"
	@echo "make signoff    every level to GDS with its views, then signoff and the own checks"
	@echo "make own-checks scan shift, reset, Vt mix, clock layers, metal spacing and flat timing (CHECK_STAGE=final)"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF, SDC and clock-layer report of both levels, box views and long-life scripts in build/handoff/"
	@echo "make check-handoff, check-handoff-faults  the hand-off views' own checks, and each failing on its bad input"

# FUNCTION
CHECK_GROUPS ?= lock,design,bench,mutants,coverage

check:
	signoff run signoff/llc_stack_slice.toml --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/check_llc_stack_slice
	signoff run signoff/tag_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/check_tag_bank

# EARLY CONSTRAINT CHECKS
early: tag_bank-place llc_stack_slice-synth
	signoff run signoff/tag_bank.toml --early $(B)/tag_bank/3_place.odb
	signoff run signoff/llc_stack_slice.toml --early $(B)/llc_stack_slice/1_synth.v

ci: check check-box-views check-box-views-faults early check-floorplan check-floorplan-faults check-spacing-faults
