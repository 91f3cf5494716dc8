# FULL SIGN-OFF
# Rebuilds every level to GDS with its views, then runs signoff on the bank
# and the top and the project's own checks. Every step runs even when an
# earlier one fails, and the target fails if any did.
$(B)/views/bond_box.lef: $(call content,scripts/bond_box_views.tcl)
	@mkdir -p $(@D)
	tclsh scripts/bond_box_views.tcl $(@D)

# The bank's run needs only the bank's layout and views, so it runs in the
# background while the top is built; the top's run waits for it, since its
# levels check and its IR read the bank's report. The stages themselves run
# one at a time, each with FLOW_THREADS.
SIGNOFF_CORES_tag_bank ?= 4
SIGNOFF_CORES_llc_stack_slice ?= 14
# A release run writes its figures to runs/signoff.csv (SIGNOFF_RECORD=1),
# which is then committed; a later run's record check compares against them.
SIGNOFF_RECORD ?=
SIGNOFF_FLAGS := $(if $(SIGNOFF_RECORD),--record)

.PHONY: signoff-inputs signoff
signoff-inputs: tag_bank-final tag_bank-views llc_stack_slice-final llc_stack_slice-views \
  $(B)/views/llc_stack_slice.bumps.toml $(B)/views/bond_box.lef

signoff:
	$(MAKE) --no-print-directory tag_bank-final tag_bank-views
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run -j $(SIGNOFF_CORES_tag_bank) $(SIGNOFF_FLAGS) signoff/tag_bank.toml > $(SIGNOFF_OUT)/tag_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory signoff-inputs || status=1; \
	wait $$bank || status=1; \
	cat $(SIGNOFF_OUT)/tag_bank.log; \
	signoff run -j $(SIGNOFF_CORES_llc_stack_slice) $(SIGNOFF_FLAGS) signoff/llc_stack_slice.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
