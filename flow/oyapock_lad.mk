# ============================================================================
# oyapock_lad.mk : top implementation stages
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_BUILD     := build/oyapock_lad
TOP_FLOW      := flow/oyapock_lad
TOP_SDC       := constraints/oyapock_lad_func.sdc
TOP_RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PORT_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lad_port.json"))["files"]))')
TOP_ORFS      := $(TOP_BUILD)/orfs/results/asap7/oyapock_lad/base
TOP_ABSTRACT  := $(TOP_BUILD)/abstract

# The placed partition gives the views once it exists, else its planned size.
PARTITION_DB  ?= $(firstword $(wildcard build/lad_port/6_final.odb build/lad_port/5_route.odb \
                   build/lad_port/4_cts.odb build/lad_port/detail.odb build/lad_port/place.odb))
PARTITION_SDC ?= constraints/lad_port_func.sdc

TOP_ENV       := BUILD_DIR=$(abspath $(TOP_BUILD)) FLOW_DIR=$(abspath $(TOP_FLOW)) \
                 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=$(abspath $(TOP_SDC))
TOP_OPENROAD  := $(TOP_ENV) openroad -no_init -no_splash -exit -threads 4
TOP_COMMON    := $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_ABSTRACT)/lad_port.lef $(TOP_ABSTRACT)/lad_port.lib

# Yosys maps flops to DFFHQx4, which has no scan twin; the platform resets
# DONT_USE_CELLS, so it is given on the command line.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_STAGES    := synth abstract floorplan pdn taps scan place detail cts csr_hold groute route eco finish

oyapock_lad-synth:     $(TOP_BUILD)/1_synth.v
oyapock_lad-abstract:  $(TOP_ABSTRACT)/lad_port.lef
oyapock_lad-floorplan: $(TOP_BUILD)/floorplan.odb
oyapock_lad-pdn:       $(TOP_BUILD)/pdn.odb
oyapock_lad-taps:      $(TOP_BUILD)/taps.odb
oyapock_lad-scan:      $(TOP_BUILD)/scan.odb
oyapock_lad-place:     $(TOP_BUILD)/place.odb
oyapock_lad-detail:    $(TOP_BUILD)/detail.odb
oyapock_lad-cts:       $(TOP_BUILD)/cts.odb
oyapock_lad-csr_hold:  $(TOP_BUILD)/csr_hold.odb
oyapock_lad-groute:    $(TOP_BUILD)/groute.odb
oyapock_lad-route:     $(TOP_BUILD)/route.odb
oyapock_lad-eco:       $(TOP_BUILD)/eco_vt.odb
oyapock_lad-finish:    $(TOP_BUILD)/final.gds
.PHONY: $(TOP_STAGES:%=oyapock_lad-%)

# The partition's fragment uses the same stage names, so the short names are
# only given when this file is run on its own.
ifeq ($(firstword $(MAKEFILE_LIST)),flow/oyapock_lad.mk)
$(TOP_STAGES): %: oyapock_lad-%
.PHONY: $(TOP_STAGES)
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_ORFS)/1_*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=4 \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(abspath $(TOP_ORFS))/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1
	# The partition is hardened with its default parameters, and OpenSTA reads
	# no parameters, so the black box's parameter list is dropped.
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"lad_port #\(.*?\)\s*(u_port\d+)", r"lad_port \1", text, flags=re.S))' \
	  $(TOP_ORFS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/oyapock_lad/base/synth_stat.txt $(TOP_BUILD)/logs/synth_stat.txt

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The routed partition's own hand-off views, once written, else views made
# here from its latest database, else its planned size.
PARTITION_VIEWS ?= $(wildcard build/lad_port/views.done)

ifneq ($(PARTITION_VIEWS),)
$(TOP_ABSTRACT)/lad_port.lef $(TOP_ABSTRACT)/lad_port.lib: $(PARTITION_VIEWS) $(TOP_FLOW)/corridor_obstructions.py \
                                                        $(TOP_FLOW)/corridor_shapes.py
	mkdir -p $(TOP_ABSTRACT)
	python3 $(TOP_FLOW)/corridor_obstructions.py build/lad_port/lad_port.lef $(TOP_ABSTRACT)/lad_port.lef \
	  $(TOP_ABSTRACT)/corridor_obstructions.txt 24
	$(PYTHON_EXE) $(TOP_FLOW)/corridor_shapes.py $(TOP_ABSTRACT)/lad_port.lef build/lad_port/6_final.gds \
	  $(TOP_ABSTRACT)/corridor_obstructions.txt 24
	cp build/lad_port/lad_port_slow.lib $(TOP_ABSTRACT)/lad_port.lib
	cp build/lad_port/lad_port_fast.lib $(TOP_ABSTRACT)/lad_port_fast.lib
	echo "routed build/lad_port" > $(TOP_ABSTRACT)/source.txt
else ifneq ($(PARTITION_DB),)
$(TOP_ABSTRACT)/lad_port.lef $(TOP_ABSTRACT)/lad_port.lib: $(PARTITION_DB) $(TOP_FLOW)/partition_views.tcl
	mkdir -p $(TOP_ABSTRACT) $(TOP_BUILD)/logs
	$(TOP_ENV) PARTITION_DB=$(abspath $(PARTITION_DB)) PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
	  openroad -no_init -no_splash -exit -threads 4 $(TOP_FLOW)/partition_views.tcl > $(TOP_BUILD)/logs/abstract.log 2>&1
	echo "placed $(PARTITION_DB)" > $(TOP_ABSTRACT)/source.txt
else
$(TOP_ABSTRACT)/lad_port.lef $(TOP_ABSTRACT)/lad_port.lib: $(PORT_RTL) $(TOP_FLOW)/planned_partition.py
	mkdir -p $(TOP_ABSTRACT)
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang --top lad_port --compat=vcs $(PORT_RTL); blackbox lad_port; \
	  hierarchy -top lad_port; write_json $(TOP_ABSTRACT)/lad_port_ports.json"
	python3 $(TOP_FLOW)/planned_partition.py $(TOP_ABSTRACT)/lad_port_ports.json \
	  $(TOP_ABSTRACT)/lad_port.lef $(TOP_ABSTRACT)/lad_port.lib
	echo "planned" > $(TOP_ABSTRACT)/source.txt
endif

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log 2>&1

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/partition_shapes.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/logs/pdn.log 2>&1

$(TOP_BUILD)/taps.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/taps.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/taps.tcl > $(TOP_BUILD)/logs/taps.log 2>&1

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/taps.odb $(TOP_FLOW)/scan.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_BUILD)/logs/scan.log 2>&1

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/place.log 2>&1

# The chains stitched in placement are held to the scan targets before the
# flow goes on.
$(TOP_BUILD)/scan_order.txt: $(TOP_BUILD)/place.odb scripts/check_floorplan.py
	openroad -no_init -no_splash -python -exit scripts/check_floorplan.py oyapock_lad $< scan > $@.part 2>&1 \
	  || { cat $@.part; exit 1; }
	mv $@.part $@

$(TOP_BUILD)/detail.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/scan_order.txt $(TOP_FLOW)/detail.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/detail.tcl > $(TOP_BUILD)/logs/detail.log 2>&1

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/detail.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/logs/cts.log 2>&1

# The routed partition's wires of other nets beside its pins, where the top's
# abstract clears its obstructions; none before the partition is routed.
$(TOP_ABSTRACT)/pin_ring_obstructions.txt: $(TOP_ABSTRACT)/lad_port.lef $(TOP_FLOW)/pin_ring_obstructions.py \
                                           $(wildcard build/lad_port/6_final.gds)
	if [ -f build/lad_port/6_final.gds ]; then \
	  $(PYTHON_EXE) $(TOP_FLOW)/pin_ring_obstructions.py $(TOP_ABSTRACT)/lad_port.lef build/lad_port/6_final.gds $@; \
	else echo "# no routed partition: no shapes" > $@; fi

$(TOP_BUILD)/csr_hold.odb: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/csr_hold.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/csr_hold.tcl > $(TOP_BUILD)/logs/csr_hold.log 2>&1

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/csr_hold.odb $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/partition_shapes.tcl \
                         $(TOP_ABSTRACT)/pin_ring_obstructions.txt $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/groute.tcl > $(TOP_BUILD)/logs/groute.log 2>&1

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/groute.odb $(TOP_FLOW)/route.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/logs/route.log 2>&1

$(TOP_BUILD)/eco_repair.odb: $(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl flow/lad_port/eco_edit.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/eco.log 2>&1

# Hold of the CSR clock's paths at FF alone, in the functional mode
# (eco_csr.tcl)
$(TOP_BUILD)/eco_csr_func.odb: $(TOP_BUILD)/eco_repair.odb $(TOP_FLOW)/eco_csr.tcl $(TOP_COMMON)
	ECO_FROM=eco_repair ECO_TO=eco_csr_func ECO_SDC=$(abspath constraints/oyapock_lad_func.sdc) \
	  ECO_NETS_IN=eco_nets.txt ECO_NETS_OUT=eco_csr_func_nets.txt \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_csr.tcl > $(TOP_BUILD)/logs/eco_csr_func.log 2>&1

# The same in the shift mode, on the paths from csr_clk to csr_clk only
# (eco_csr.tcl)
$(TOP_BUILD)/eco_csr_shift.odb: $(TOP_BUILD)/eco_csr_func.odb $(TOP_FLOW)/eco_csr.tcl constraints/oyapock_lad_shift.sdc
	ECO_FROM=eco_csr_func ECO_TO=eco_csr_shift ECO_SDC=$(abspath constraints/oyapock_lad_shift.sdc) ECO_CSR_WITHIN=1 \
	  ECO_NETS_IN=eco_csr_func_nets.txt ECO_NETS_OUT=eco_csr_shift_nets.txt \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_csr.tcl > $(TOP_BUILD)/logs/eco_csr_shift.log 2>&1

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_csr_shift.odb $(TOP_FLOW)/eco_shift.tcl constraints/oyapock_lad_shift.sdc
	SHIFT_SDC=$(abspath constraints/oyapock_lad_shift.sdc) $(TOP_OPENROAD) $(TOP_FLOW)/eco_shift.tcl \
	  > $(TOP_BUILD)/logs/eco_shift.log 2>&1

# Functional setup on the rerouted block by threshold swaps, at SS alone,
# then the swaps that broke hold put back at FF alone (eco_vt.tcl)
$(TOP_BUILD)/eco_vt_setup.odb: $(TOP_BUILD)/eco.odb $(TOP_FLOW)/eco_vt.tcl $(TOP_COMMON)
	ECO_VT_PASS=setup ECO_VT_FROM=eco ECO_VT_TO=eco_vt_setup ECO_VT_SPEF=eco \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_vt.tcl > $(TOP_BUILD)/logs/eco_vt_setup.log 2>&1

$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/eco_vt_setup.odb
	ECO_VT_PASS=hold ECO_VT_FROM=eco_vt_setup ECO_VT_TO=eco_vt ECO_VT_SPEF=eco \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_vt.tcl > $(TOP_BUILD)/logs/eco_vt_hold.log 2>&1

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs named in its technology file relative to the DEF's
# folder, so the file is made for the build folder. The SRAMs have no GDS in
# the platform, and the partition's GDS is merged once it exists. The GDS is
# streamed from a copy of the DEF whose short wire ends are mended for
# KLayout's reader (scripts/def_path_ends.py).
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_FLAVOURS  := L R SL
TOP_CELL_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(TOP_FLAVOURS:%=$(TOP_PLATFORM)/lef/asap7sc7p5t_28_%_1x_220121a.lef) \
                 $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PLATFORM)/lef/fakeram7_128x64.lef \
                 $(abspath $(TOP_ABSTRACT))/lad_port.lef
TOP_CELL_GDS  := $(TOP_FLAVOURS:%=$(TOP_PLATFORM)/gds/asap7sc7p5t_28_%_220121a.gds)
PARTITION_GDS ?= $(wildcard build/lad_port/6_final.gds)
TOP_EMPTY     := fakeram.*$(if $(PARTITION_GDS),,|lad_port)

# top_finish,FROM,TO: fill and hand-off files of the routed database FROM.odb
# as TO.odb, .def, .v and .spef, and its GDS as TO.gds.
define top_finish
	FINISH_FROM=$(1) FINISH_TO=$(2) $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl > $(TOP_BUILD)/logs/$(2).log 2>&1
	python3 scripts/def_path_ends.py $(TOP_BUILD)/$(2).def $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(TOP_BUILD)/$(2)_stream.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	    --lef-files $(TOP_CELL_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY="$(TOP_EMPTY)" klayout -zz -rd design_name=oyapock_lad -rd in_def=$(TOP_BUILD)/$(2)_stream.def \
	    -rd in_files="$(TOP_CELL_GDS) $(abspath $(PARTITION_GDS))" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$(TOP_BUILD)/$(2).partial.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/$(2)_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(2)_gds.log; exit 1; }
	mv $(TOP_BUILD)/$(2).partial.gds $(TOP_BUILD)/$(2).gds
endef

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/eco_vt.odb $(TOP_FLOW)/finish.tcl $(TOP_COMMON)
	$(call top_finish,eco_vt,final)

# The detailed route's database finished as it is, before the ECO, so that
# sign-off can judge the route while the ECO runs:
#   signoff run signoff/oyapock_lad.toml -D stage=route_final
.PHONY: oyapock_lad-route-final
oyapock_lad-route-final: $(TOP_BUILD)/route_final.gds
$(TOP_BUILD)/route_final.gds: $(TOP_BUILD)/route.odb $(TOP_FLOW)/finish.tcl $(TOP_COMMON)
	$(call top_finish,route,route_final)

# ----------------------------------------------------------------------------
# Layout picture for the run records
# ----------------------------------------------------------------------------

TOP_PICTURE_DB ?= $(TOP_BUILD)/final.odb
.PHONY: oyapock_lad-picture
oyapock_lad-picture:
	PICTURE_DB=$(TOP_PICTURE_DB) PICTURE_PNG=$(TOP_BUILD)/picture.png \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
