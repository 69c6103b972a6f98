# ============================================================================
# checks.mk : the project's own measurements beyond sign-off
# ============================================================================

SHELL            := /bin/bash
CHECKS_BUILD     := build/checks
CHECKS_OPENROAD  := openroad -no_init -no_splash -exit -threads 4

# The final databases once they exist, else the placed ones
CHECKS_PORT_DB   ?= $(firstword $(wildcard build/lad_port/6_final.odb) build/lad_port/detail.odb)
CHECKS_TOP_DB    ?= $(firstword $(wildcard build/oyapock_lad/6_final.odb) build/oyapock_lad/detail.odb)

.PHONY: check-utilization check-utilization-port check-utilization-top

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

check-utilization: check-utilization-port check-utilization-top

check-utilization-port: $(CHECKS_PORT_DB) scripts/check_utilization.py
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) -python scripts/check_utilization.py lad_port $(CHECKS_PORT_DB) \
	    | tee $(CHECKS_BUILD)/utilization_lad_port.txt; exit $${PIPESTATUS[0]}

check-utilization-top: $(CHECKS_TOP_DB) scripts/check_utilization.py
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) -python scripts/check_utilization.py oyapock_lad $(CHECKS_TOP_DB) \
	    | tee $(CHECKS_BUILD)/utilization_oyapock_lad.txt; exit $${PIPESTATUS[0]}
