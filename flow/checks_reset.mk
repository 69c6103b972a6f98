# ============================================================================
# checks_reset.mk : four-state reset simulation targets
# ============================================================================

RESET_CHECK_SEED ?= 1

.PHONY: reset-check reset-check-netlist
reset-check:
	scripts/reset_four_state.sh --level block --seed $(RESET_CHECK_SEED)
	scripts/reset_four_state.sh --level port --seed $(RESET_CHECK_SEED)

# The partition's synthesized netlist, with the kit's cells modelled from
# their Liberty
reset-check-netlist: $(LAD_PORT_BUILD)/synth.v
	scripts/reset_four_state.sh --level port --netlist $(LAD_PORT_BUILD)/synth.v --seed $(RESET_CHECK_SEED)
