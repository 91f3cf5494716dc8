# FULL SIGN-OFF
# Rebuilds every level to GDS with its views, then runs signoff on the bank
# and the top and the project's own checks. Every step runs even when an
# earlier one fails, and the target fails if any did.
$(B)/views/bond_box.lef: scripts/bond_box_views.tcl
	@mkdir -p $(@D)
	tclsh scripts/bond_box_views.tcl $(@D)

.PHONY: signoff-inputs signoff
signoff-inputs: tag_bank-final tag_bank-views llc_stack_slice-final llc_stack_slice-views \
  $(B)/views/llc_stack_slice.bumps.toml $(B)/views/bond_box.lef

signoff: signoff-inputs
	status=0; \
	signoff run signoff/tag_bank.toml || status=1; \
	signoff run signoff/llc_stack_slice.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
