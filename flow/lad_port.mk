# ============================================================================
# lad_port.mk : port partition flow targets
# ============================================================================

LAD_PORT_BUILD     := build/lad_port
LAD_PORT_FLOW      := flow/lad_port
LAD_PORT_CONFIG    := $(LAD_PORT_FLOW)/config.mk
LAD_PORT_LAYOUT    := $(LAD_PORT_FLOW)/layout.mk
LAD_PORT_VIEWS_SDC := constraints/lad_port_views.sdc
LAD_PORT_SDC       := constraints/lad_port_func.sdc
LAD_PORT_COMMON    := $(sort $(wildcard flow/common/*.tcl))
LAD_PORT_THREADS   := 4

# Detailed routing takes most of the flow's time and scales with threads.
# It needs about 20 GB at this size.
LAD_PORT_ROUTE_THREADS := 12

LAD_PORT_TOP_ONLY  := lad_port_slice lad_lookup_xbar lad_flowlet_table lad_flowlet_engine \
                      lad_rate_check lad_csr lad_clock_divider lad_pass_through lad_timer \
                      lad_member_map
LAD_PORT_RTL       ?= $(filter-out $(LAD_PORT_TOP_ONLY:%=rtl/%.sv) rtl/lad_sram_%.sv, \
                                   $(sort $(wildcard rtl/lad_*.sv)))

# The platform's list, given on the command line because the platform's
# config overwrites it, plus DFFHQx4, which has no scan twin.
LAD_PORT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LAD_PORT_STAGES    := synth floorplan pdn taps scan place detail stitch cts groute
LAD_PORT_LATE      := route eco eco_shift eco_route eco_hold eco_slew eco_setup eco_swap finish views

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
LAD_PORT_KEY_stitch    = $(call lad_port_key,$(LAD_PORT_FLOW)/stitch.tcl,$(LAD_PORT_KEY_detail))
LAD_PORT_KEY_cts       = $(call lad_port_key,$(LAD_PORT_FLOW)/cts.tcl $(LAD_PORT_LAYOUT),$(LAD_PORT_KEY_stitch))
LAD_PORT_KEY_groute    = $(call lad_port_key,$(LAD_PORT_FLOW)/groute.tcl,$(LAD_PORT_KEY_cts))
LAD_PORT_KEY_route     = $(call lad_port_key,$(LAD_PORT_FLOW)/route.tcl,$(LAD_PORT_KEY_groute))
LAD_PORT_KEY_eco       = $(call lad_port_key,$(LAD_PORT_FLOW)/eco.tcl $(LAD_PORT_FLOW)/eco_edit.tcl,$(LAD_PORT_KEY_route))
LAD_PORT_KEY_eco_shift = $(call lad_port_key,$(LAD_PORT_FLOW)/eco_shift.tcl $(LAD_PORT_FLOW)/eco_edit.tcl constraints/lad_port_shift.sdc,$(LAD_PORT_KEY_eco))
LAD_PORT_KEY_eco_route = $(call lad_port_key,$(LAD_PORT_FLOW)/eco_route.tcl,$(LAD_PORT_KEY_eco_shift))
LAD_PORT_KEY_eco_hold  = $(call lad_port_key,$(LAD_PORT_FLOW)/eco_hold.tcl $(LAD_PORT_FLOW)/eco_edit.tcl \
                           constraints/lad_port_shift.sdc,$(LAD_PORT_KEY_eco_route))
LAD_PORT_KEY_eco_slew  = $(call lad_port_key,$(LAD_PORT_FLOW)/eco_slew.tcl,$(LAD_PORT_KEY_eco_hold))
LAD_PORT_KEY_eco_setup = $(call lad_port_key,$(LAD_PORT_FLOW)/eco_setup.tcl,$(LAD_PORT_KEY_eco_slew))
LAD_PORT_KEY_eco_swap  = $(call lad_port_key,$(LAD_PORT_FLOW)/eco_swap.tcl $(LAD_PORT_FLOW)/eco_swap_check.tcl \
                           constraints/lad_port_shift.sdc,$(LAD_PORT_KEY_eco_setup))
LAD_PORT_KEY_finish    = $(call lad_port_key,$(LAD_PORT_FLOW)/finish.tcl scripts/def_path_ends.py,$(LAD_PORT_KEY_eco_swap))
LAD_PORT_KEY_views     = $(call lad_port_key,$(LAD_PORT_FLOW)/views.tcl $(LAD_PORT_VIEWS_SDC) \
                           scripts/merge_timing_views.py,$(LAD_PORT_KEY_finish))

.PHONY: lad_port-always
$(LAD_PORT_STAGES:%=$(LAD_PORT_BUILD)/%.key) $(LAD_PORT_LATE:%=$(LAD_PORT_BUILD)/%.key): $(LAD_PORT_BUILD)/%.key: lad_port-always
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
                 DONT_USE_CELLS="$(LAD_PORT_DONT_USE)" THREADS=$(or $(2),$(LAD_PORT_THREADS)) \
                 openroad -no_init -no_splash -threads $(or $(2),$(LAD_PORT_THREADS)) -exit \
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

$(LAD_PORT_BUILD)/stitch.odb: $(LAD_PORT_BUILD)/stitch.key $(LAD_PORT_BUILD)/detail.odb
	$(call lad_port_stage,stitch)

$(LAD_PORT_BUILD)/cts.odb: $(LAD_PORT_BUILD)/cts.key $(LAD_PORT_BUILD)/stitch.odb
	$(call lad_port_stage,cts)

$(LAD_PORT_BUILD)/groute.odb: $(LAD_PORT_BUILD)/groute.key $(LAD_PORT_BUILD)/cts.odb
	$(call lad_port_stage,groute)

$(LAD_PORT_BUILD)/5_route.odb: $(LAD_PORT_BUILD)/route.key $(LAD_PORT_BUILD)/groute.odb
	$(call lad_port_stage,route,$(LAD_PORT_ROUTE_THREADS))

$(LAD_PORT_BUILD)/eco.odb: $(LAD_PORT_BUILD)/eco.key $(LAD_PORT_BUILD)/5_route.odb
	$(call lad_port_stage,eco,$(LAD_PORT_ROUTE_THREADS))

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs named in its technology file relative to the DEF's
# folder, so the file is made for the build folder. A DEF streamed with LEF
# paths that miss loses its vias with warnings only.
LAD_PORT_PLATFORM  := $(FLOW_HOME)/platforms/asap7
LAD_PORT_FLAVOURS  := L R SL
LAD_PORT_CELL_LEFS := $(LAD_PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                      $(LAD_PORT_FLAVOURS:%=$(LAD_PORT_PLATFORM)/lef/asap7sc7p5t_28_%_1x_220121a.lef)
LAD_PORT_CELL_GDS  := $(LAD_PORT_FLAVOURS:%=$(LAD_PORT_PLATFORM)/gds/asap7sc7p5t_28_%_220121a.gds)

$(LAD_PORT_BUILD)/eco_shift.odb: $(LAD_PORT_BUILD)/eco_shift.key $(LAD_PORT_BUILD)/eco.odb
	$(call lad_port_stage,eco_shift,$(LAD_PORT_ROUTE_THREADS))

$(LAD_PORT_BUILD)/eco_route.odb: $(LAD_PORT_BUILD)/eco_route.key $(LAD_PORT_BUILD)/eco_shift.odb
	$(call lad_port_stage,eco_route,$(LAD_PORT_ROUTE_THREADS))

# Shift-mode hold to the swap stage's margin on the new route's extraction;
# its buffers are routed by the slew stage.
$(LAD_PORT_BUILD)/eco_hold.odb: $(LAD_PORT_BUILD)/eco_hold.key $(LAD_PORT_BUILD)/eco_route.odb
	$(call lad_port_stage,eco_hold)

# Slew and capacitance misses of the new route, by faster thresholds and
# port buffers, and the route of the whole block again when cells were added
# here or by the hold stage; a miss left stops the database.
$(LAD_PORT_BUILD)/eco_slew.odb: $(LAD_PORT_BUILD)/eco_slew.key $(LAD_PORT_BUILD)/eco_hold.odb
	$(call lad_port_stage,eco_slew,$(LAD_PORT_ROUTE_THREADS))

# Threshold swaps for the last setup misses in the functional mode
$(LAD_PORT_BUILD)/eco_setup.odb: $(LAD_PORT_BUILD)/eco_setup.key $(LAD_PORT_BUILD)/eco_slew.odb
	$(call lad_port_stage,eco_setup)

# Threshold swaps for the last hold misses, then their check in the
# functional mode; the check's failure stops the database.
$(LAD_PORT_BUILD)/eco_swap.odb: $(LAD_PORT_BUILD)/eco_swap.key $(LAD_PORT_BUILD)/eco_setup.odb
	$(call lad_port_stage,eco_swap)
	$(call lad_port_stage,eco_swap_check) || { rm -f $@; exit 1; }

# KLayout's DEF reader cuts short the router's wire ends that stop a few nm
# past the point before them, so the GDS is streamed from a copy of the DEF
# with those ends mended (scripts/def_path_ends.py); the DEF stays as written.
$(LAD_PORT_BUILD)/6_final.odb: $(LAD_PORT_BUILD)/finish.key $(LAD_PORT_BUILD)/eco_swap.odb
	$(call lad_port_stage,finish)
	python3 scripts/def_path_ends.py $(LAD_PORT_BUILD)/6_final.def $(LAD_PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(LAD_PORT_BUILD)/6_final_stream.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(LAD_PORT_PLATFORM)/KLayout/asap7.lyt --output $(LAD_PORT_BUILD)/klayout.lyt \
	    --lef-files $(LAD_PORT_CELL_LEFS) --reference-dir $(LAD_PORT_BUILD)
	klayout -zz -rd design_name=lad_port -rd in_def=$(LAD_PORT_BUILD)/6_final_stream.def \
	    -rd in_files="$(LAD_PORT_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$(LAD_PORT_BUILD)/6_final.partial.gds -rd tech_file=$(LAD_PORT_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LAD_PORT_BUILD)/gds.log 2>&1 || { cat $(LAD_PORT_BUILD)/gds.log; exit 1; }
	mv $(LAD_PORT_BUILD)/6_final.partial.gds $(LAD_PORT_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner, each from the views SDC (see its header). A session
# writes a functional and a shift model and merges them into the corner's view.
LAD_PORT_VIEWS     := $(LAD_PORT_BUILD)/lad_port.lef \
                      $(foreach corner,slow typical fast,$(LAD_PORT_BUILD)/lad_port_$(corner).lib)

$(LAD_PORT_BUILD)/views.done: $(LAD_PORT_BUILD)/views.key $(LAD_PORT_BUILD)/6_final.odb
	for corner in slow typical fast; do \
	    export VIEW_CORNER=$$corner VIEWS_SDC=$(LAD_PORT_VIEWS_SDC); \
	    $(call lad_port_stage,views) || exit 1; \
	    mv $(LAD_PORT_BUILD)/views.log $(LAD_PORT_BUILD)/views_$$corner.log; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

.PHONY: $(LAD_PORT_STAGES:%=lad_port-%) $(LAD_PORT_LATE:%=lad_port-%)
$(LAD_PORT_STAGES:%=lad_port-%): lad_port-%: $(LAD_PORT_BUILD)/%.odb
lad_port-route:  $(LAD_PORT_BUILD)/5_route.odb
lad_port-eco:    $(LAD_PORT_BUILD)/eco.odb
lad_port-eco_shift: $(LAD_PORT_BUILD)/eco_shift.odb
lad_port-eco_route: $(LAD_PORT_BUILD)/eco_route.odb
lad_port-eco_hold: $(LAD_PORT_BUILD)/eco_hold.odb
lad_port-eco_slew: $(LAD_PORT_BUILD)/eco_slew.odb
lad_port-eco_setup: $(LAD_PORT_BUILD)/eco_setup.odb
lad_port-eco_swap: $(LAD_PORT_BUILD)/eco_swap.odb
lad_port-finish: $(LAD_PORT_BUILD)/6_final.odb
lad_port-views:  $(LAD_PORT_BUILD)/views.done

# Plain stage names only when this file is run on its own, so that the top's
# fragment can use them too.
ifeq ($(firstword $(MAKEFILE_LIST)),flow/lad_port.mk)
.PHONY: $(LAD_PORT_STAGES) $(LAD_PORT_LATE)
$(LAD_PORT_STAGES) $(LAD_PORT_LATE): %: lad_port-%
endif

# Layout picture of the final partition, from the streamed DEF
.PHONY: lad_port-final-picture
lad_port-final-picture: $(LAD_PORT_BUILD)/6_final.odb
	$(PYTHON_EXE) $(LAD_PORT_FLOW)/picture.py $(LAD_PORT_BUILD)/6_final.def $(LAD_PORT_BUILD)/6_final.png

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
ci-lad_port: $(LAD_PORT_BUILD)/detail.odb
	$(call lad_port_stage,ci)
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LAD_PORT_BUILD)/ci.log; then \
	    echo "ci-lad_port: the SDC names objects that do not exist"; exit 1; fi
	openroad -no_init -no_splash -python -exit scripts/check_floorplan.py lad_port $(LAD_PORT_BUILD)/detail.odb
