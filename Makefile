# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SIGNOFF_J  ?= 8
export FLOW_HOME PYTHON_EXE

.DEFAULT_GOAL := test

include flow/lad_port.mk
include flow/oyapock_lad.mk

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

UNIT_TESTS := tests/pointer/run.sh tests/csr/run.sh tests/engine/run.sh

.PHONY: test unit model-tests function-port function-top floorplan-test early-port early-top
test: model-tests unit function-port function-top ci-lad_port floorplan-test early-port early-top
	@echo "make test: every step passed"

model-tests:
	python3 -m pytest -q tests

unit:
	@for script in $(UNIT_TESTS); do \
	    echo "== $$script"; bash $$script || exit 1; \
	done

floorplan-test: $(LAD_PORT_BUILD)/place.odb
	bash tests/floorplan/run.sh

function-port:
	signoff run signoff/lad_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_J) \
	    --out build/signoff/lad_port.function

function-top:
	signoff run signoff/oyapock_lad.toml --only lock,design,bench,mutants -j $(SIGNOFF_J) \
	    --out build/signoff/oyapock_lad.function

early-port: $(LAD_PORT_BUILD)/place.odb
	signoff run signoff/lad_port.toml --early $(LAD_PORT_BUILD)/place.odb -j $(SIGNOFF_J)

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/oyapock_lad.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_J)

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/murphi/run_models.sh
