# BUMP FEED POINTS
# signoff's IR check of the top is fed at the flip-chip bumps. The points
# follow the top's M9 straps, so they are generated from its power grid and
# the committed copy is compared with a fresh one by signoff.
$(B)/views/llc_stack_slice.bumps.toml: $(B)/llc_stack_slice/2_pdn.odb $(call content,scripts/bump_sources.tcl)
	@mkdir -p $(@D)
	BUMP_DB=$< BUMP_FILE=$@ openroad -no_init -exit scripts/bump_sources.tcl

.PHONY: bump-sources
bump-sources: $(B)/views/llc_stack_slice.bumps.toml
	cp $< signoff/llc_stack_slice.bumps.toml
