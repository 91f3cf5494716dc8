# Basketry-LLC slice build
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tag_bank llc_stack_slice
SIGNOFF_OUT := build/signoff

include $(wildcard mk/*.mk)

.PHONY: help check early ci

help:
	@echo "make check      lock, design, bench, mutant and coverage checks"
	@echo "make ci         the CI test: check, the bank through global placement, early checks, floorplan checks"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make LEVEL-synth | LEVEL-floorplan | LEVEL-place | LEVEL-repair"

# FUNCTION
CHECK_GROUPS ?= lock,design,bench,mutants,coverage

check:
	signoff run signoff/llc_stack_slice.toml --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/check_llc_stack_slice
	signoff run signoff/tag_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/check_tag_bank

# EARLY CONSTRAINT CHECKS
early: tag_bank-place llc_stack_slice-synth
	signoff run signoff/tag_bank.toml --early $(B)/tag_bank/3_place.odb
	signoff run signoff/llc_stack_slice.toml --early $(B)/llc_stack_slice/1_synth.v

ci: check early check-floorplan check-floorplan-faults
