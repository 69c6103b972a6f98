# ============================================================================
# checks_reset.mk : four-state reset simulation target
# ============================================================================

RESET_CHECK_OUT  ?= build/verif/reset
RESET_CHECK_SEED ?= 1

.PHONY: reset-check
reset-check:
	scripts/reset_four_state.sh --seed $(RESET_CHECK_SEED) --out $(RESET_CHECK_OUT)
