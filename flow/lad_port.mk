# ============================================================================
# lad_port.mk : port partition flow targets
# ============================================================================

LAD_PORT_BUILD     := build/lad_port
LAD_PORT_FLOW      := flow/lad_port
LAD_PORT_CONFIG    := $(LAD_PORT_FLOW)/config.mk
LAD_PORT_SDC       := constraints/lad_port_func.sdc
LAD_PORT_COMMON    := $(sort $(wildcard flow/common/*.tcl))
LAD_PORT_THREADS   := 4

LAD_PORT_TOP_ONLY  := lad_port_slice lad_lookup_xbar lad_flowlet_table lad_flowlet_engine \
                      lad_rate_check lad_csr lad_clock_divider lad_pass_through lad_timer \
                      lad_member_map
LAD_PORT_RTL       ?= $(filter-out $(LAD_PORT_TOP_ONLY:%=rtl/%.sv) rtl/lad_sram_%.sv, \
                                   $(sort $(wildcard rtl/lad_*.sv)))

# The platform's list, given on the command line because the platform's
# config overwrites it, plus DFFHQx4, which has no scan twin.
LAD_PORT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LAD_PORT_STAGES    := synth floorplan pdn taps scan place detail

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage is rebuilt when the key of its inputs changes, whatever the dates in
# the build folder. Each key holds the previous stage's key, so a change
# reaches every later stage. Synthesis takes its period from the config, so
# the SDC first counts at timing-driven placement.
lad_port_key = $(firstword $(shell { echo '$(2)'; cat $(1); } | sha1sum))

LAD_PORT_KEY_synth     = $(call lad_port_key,$(LAD_PORT_RTL) $(LAD_PORT_CONFIG),$(LAD_PORT_RTL) $(LAD_PORT_DONT_USE))
LAD_PORT_KEY_floorplan = $(call lad_port_key,$(LAD_PORT_FLOW)/floorplan.tcl $(LAD_PORT_COMMON) $(LAD_PORT_CONFIG),$(LAD_PORT_KEY_synth))
LAD_PORT_KEY_pdn       = $(call lad_port_key,$(LAD_PORT_FLOW)/pdn.tcl,$(LAD_PORT_KEY_floorplan))
LAD_PORT_KEY_taps      = $(call lad_port_key,$(LAD_PORT_FLOW)/taps.tcl,$(LAD_PORT_KEY_pdn))
LAD_PORT_KEY_scan      = $(call lad_port_key,$(LAD_PORT_FLOW)/scan.tcl,$(LAD_PORT_KEY_taps))
LAD_PORT_KEY_place     = $(call lad_port_key,$(LAD_PORT_FLOW)/place.tcl $(LAD_PORT_SDC),$(LAD_PORT_KEY_scan))
LAD_PORT_KEY_detail    = $(call lad_port_key,$(LAD_PORT_FLOW)/detail.tcl,$(LAD_PORT_KEY_place))

.PHONY: lad_port-always
$(LAD_PORT_STAGES:%=$(LAD_PORT_BUILD)/%.key): $(LAD_PORT_BUILD)/%.key: lad_port-always
	@mkdir -p $(@D)
	@echo $(LAD_PORT_KEY_$*) | cmp -s - $@ || echo $(LAD_PORT_KEY_$*) > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

LAD_PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath $(LAD_PORT_CONFIG)) \
                WORK_HOME=$(abspath $(LAD_PORT_BUILD)/orfs) \
                VERILOG_FILES="$(abspath $(LAD_PORT_RTL))" \
                SDC_FILE=$(abspath $(LAD_PORT_SDC)) \
                DONT_USE_CELLS="$(LAD_PORT_DONT_USE)" \
                NUM_CORES=$(LAD_PORT_THREADS)

LAD_PORT_RESULTS = $(LAD_PORT_BUILD)/orfs/results/asap7/lad_port/base

$(LAD_PORT_BUILD)/synth.odb: $(LAD_PORT_BUILD)/synth.key
	@test -n "$(LAD_PORT_RTL)" || { echo "lad_port: no RTL found under rtl/"; exit 1; }
	rm -rf $(LAD_PORT_BUILD)/orfs
	$(LAD_PORT_ORFS) synth
	cp $(LAD_PORT_RESULTS)/1_2_yosys.v $(LAD_PORT_BUILD)/synth.v
	cp $(LAD_PORT_BUILD)/orfs/reports/asap7/lad_port/base/synth_stat.txt $(LAD_PORT_BUILD)/synth_stat.txt
	cp $(LAD_PORT_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

# Each stage reads the previous stage's database and writes its own, and
# fails the target on any Tcl error.
lad_port_stage = cd $(CURDIR) && env BUILD_DIR=$(LAD_PORT_BUILD) FLOW_DIR=$(LAD_PORT_FLOW) \
                 SETTINGS=$(LAD_PORT_CONFIG) SDC_FILE=$(LAD_PORT_SDC) \
                 DONT_USE_CELLS="$(LAD_PORT_DONT_USE)" THREADS=$(LAD_PORT_THREADS) \
                 openroad -no_init -no_splash -threads $(LAD_PORT_THREADS) -exit \
                 -log $(LAD_PORT_BUILD)/$(1).log $(LAD_PORT_FLOW)/$(1).tcl

$(LAD_PORT_BUILD)/floorplan.odb: $(LAD_PORT_BUILD)/floorplan.key $(LAD_PORT_BUILD)/synth.odb
	$(call lad_port_stage,floorplan)

$(LAD_PORT_BUILD)/pdn.odb: $(LAD_PORT_BUILD)/pdn.key $(LAD_PORT_BUILD)/floorplan.odb
	$(call lad_port_stage,pdn)

$(LAD_PORT_BUILD)/taps.odb: $(LAD_PORT_BUILD)/taps.key $(LAD_PORT_BUILD)/pdn.odb
	$(call lad_port_stage,taps)

$(LAD_PORT_BUILD)/scan.odb: $(LAD_PORT_BUILD)/scan.key $(LAD_PORT_BUILD)/taps.odb
	$(call lad_port_stage,scan)

$(LAD_PORT_BUILD)/place.odb: $(LAD_PORT_BUILD)/place.key $(LAD_PORT_BUILD)/scan.odb
	$(call lad_port_stage,place)

$(LAD_PORT_BUILD)/detail.odb: $(LAD_PORT_BUILD)/detail.key $(LAD_PORT_BUILD)/place.odb
	$(call lad_port_stage,detail)

.PHONY: $(LAD_PORT_STAGES:%=lad_port-%)
$(LAD_PORT_STAGES:%=lad_port-%): lad_port-%: $(LAD_PORT_BUILD)/%.odb

# Plain stage names only when this file is run on its own, so that the top's
# fragment can use them too.
ifeq ($(firstword $(MAKEFILE_LIST)),flow/lad_port.mk)
.PHONY: $(LAD_PORT_STAGES)
$(LAD_PORT_STAGES): %: lad_port-%
endif

# Layout picture of the placed partition, for the run records
.PHONY: lad_port-picture
lad_port-picture: $(LAD_PORT_BUILD)/detail.odb
	echo 'read_db $(LAD_PORT_BUILD)/detail.odb; write_def $(LAD_PORT_BUILD)/detail.def' > $(LAD_PORT_BUILD)/picture.tcl
	openroad -no_init -no_splash -exit $(LAD_PORT_BUILD)/picture.tcl > $(LAD_PORT_BUILD)/picture.log
	$(PYTHON_EXE) $(LAD_PORT_FLOW)/picture.py $(LAD_PORT_BUILD)/detail.def $(LAD_PORT_BUILD)/detail.png

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: ci-lad_port
# Fails on an unconstrained endpoint, an SDC name that matches nothing (the
# timer only warns), an illegal macro, an unconnected supply or a floorplan
# or scan target missed.
ci-lad_port: $(LAD_PORT_BUILD)/place.odb
	$(call lad_port_stage,ci)
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LAD_PORT_BUILD)/ci.log; then \
	    echo "ci-lad_port: the SDC names objects that do not exist"; exit 1; fi
	openroad -no_init -no_splash -python -exit scripts/check_floorplan.py lad_port $(LAD_PORT_BUILD)/place.odb
