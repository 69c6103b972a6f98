# ============================================================================
# checks.mk : the project's own measurements beyond sign-off
# ============================================================================

SHELL             := /bin/bash
CHECKS_BUILD      := build/checks
CHECKS_OPENROAD   := openroad -no_init -no_splash -exit -threads 4
CHECKS_JOBS       := 2

# Routed views of each level, which the measurements need
CHECKS_PORT_NETLIST ?= build/lad_port/6_final.v
CHECKS_PORT_SPEF    ?= build/lad_port/6_final.spef
# The top's finished database: final, or route_final for the detailed
# route's before its ECO
CHECKS_TOP_STAGE    ?= final
CHECKS_TOP_NETLIST  ?= build/oyapock_lad/$(CHECKS_TOP_STAGE).v
CHECKS_TOP_SPEF     ?= build/oyapock_lad/$(CHECKS_TOP_STAGE).spef

# The final databases once they exist, else the placed ones
CHECKS_PORT_DB    ?= $(firstword $(wildcard build/lad_port/6_final.odb) build/lad_port/detail.odb)
CHECKS_TOP_DB     ?= $(firstword $(wildcard build/oyapock_lad/$(CHECKS_TOP_STAGE).odb) build/oyapock_lad/detail.odb)

# The latest database of each level, for estimates before routing
CHECKS_LATEST_PORT_DB ?= $(firstword $(wildcard $(addprefix build/lad_port/,6_final.odb eco_swap.odb eco_route.odb 5_route.odb \
                           groute.odb cts.odb stitch.odb)) build/lad_port/detail.odb)
CHECKS_LATEST_TOP_DB  ?= $(firstword $(wildcard build/oyapock_lad/final.odb build/oyapock_lad/cts.odb) \
                           build/oyapock_lad/detail.odb)

# Scan chains of the stitched partition
CHECKS_SCAN_PORT_DB   ?= $(firstword $(wildcard build/lad_port/6_final.odb) build/lad_port/stitch.odb)
CHECKS_PORT_CHAINS    ?= build/lad_port/scan_chains.txt
CHECKS_TOP_CHAINS     ?= $(CHECKS_BUILD)/oyapock_lad_chains.txt
CHECKS_SRAM_MODELS    := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv

CHECKS_STA        := python3 scripts/sta_check.py
CHECKS_STA_FILES  := scripts/sta_check.py scripts/flat_session.tcl
CHECKS_FLAT       := --top-netlist $(CHECKS_TOP_NETLIST) --port-netlist $(CHECKS_PORT_NETLIST) \
                     --top-spef $(CHECKS_TOP_SPEF) --port-spef $(CHECKS_PORT_SPEF)
CHECKS_FLAT_FILES := $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_PORT_SPEF) \
                     constraints/oyapock_lad_func.sdc constraints/oyapock_lad_shift.sdc
CHECKS_PORT       := --level lad_port --port-netlist $(CHECKS_PORT_NETLIST) --port-spef $(CHECKS_PORT_SPEF)
CHECKS_PORT_FILES := $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_SPEF) constraints/lad_port_func.sdc

# Each target keeps the tool's output and its result line, and fails when
# the script fails.
checks_record = mkdir -p $(CHECKS_BUILD) && $(2) | tee $(CHECKS_BUILD)/$(1).txt; exit $${PIPESTATUS[0]}

.PHONY: checks check-utilization check-utilization-port check-utilization-top \
        check-flat-timing check-flat-timing-estimate check-clock-tree check-clock-tree-port \
        check-gray-pointer check-gray-pointer-port check-scan-shift check-scan-shift-top

checks: check-utilization check-flat-timing check-clock-tree check-gray-pointer check-scan-shift check-scan-shift-top

# ----------------------------------------------------------------------------
# Netlists of the databases
# ----------------------------------------------------------------------------

# The final stage of each level writes its netlist and SPEF beside its
# database.
$(CHECKS_PORT_NETLIST) $(CHECKS_PORT_SPEF): build/lad_port/6_final.odb ;
$(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF): build/oyapock_lad/$(CHECKS_TOP_STAGE).odb ;
build/oyapock_lad/$(CHECKS_TOP_STAGE).odb: build/oyapock_lad/$(CHECKS_TOP_STAGE).gds ;

$(CHECKS_BUILD)/lad_port_latest.v: $(CHECKS_LATEST_PORT_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $@.log

$(CHECKS_BUILD)/oyapock_lad_latest.v: $(CHECKS_LATEST_TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $@.log

$(CHECKS_BUILD)/lad_port_scan.v: $(CHECKS_SCAN_PORT_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $@.log

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

check-utilization: check-utilization-port check-utilization-top

check-utilization-port: $(CHECKS_PORT_DB) scripts/check_utilization.py
	$(call checks_record,utilization_lad_port,$(CHECKS_OPENROAD) -python scripts/check_utilization.py lad_port $<)

check-utilization-top: $(CHECKS_TOP_DB) scripts/check_utilization.py
	$(call checks_record,utilization_oyapock_lad,$(CHECKS_OPENROAD) -python scripts/check_utilization.py oyapock_lad $<)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

check-flat-timing: $(CHECKS_FLAT_FILES) $(CHECKS_STA_FILES) scripts/flat_timing.tcl
	$(call checks_record,flat_timing,$(CHECKS_STA) flat_timing $(CHECKS_FLAT) --jobs $(CHECKS_JOBS) \
	    --out $(CHECKS_BUILD)/flat_timing)

# Before routing: the latest netlists with ideal clocks and no wires, so
# every figure is an estimate.
check-flat-timing-estimate: $(CHECKS_BUILD)/oyapock_lad_latest.v $(CHECKS_BUILD)/lad_port_latest.v \
                            $(CHECKS_STA_FILES) scripts/flat_timing.tcl
	$(call checks_record,flat_timing_estimate,$(CHECKS_STA) flat_timing --no-parasitics \
	    --top-netlist $(CHECKS_BUILD)/oyapock_lad_latest.v --port-netlist $(CHECKS_BUILD)/lad_port_latest.v \
	    --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/flat_timing_estimate)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

check-clock-tree: $(CHECKS_FLAT_FILES) $(CHECKS_STA_FILES) scripts/clock_tree.tcl
	$(call checks_record,clock_tree,$(CHECKS_STA) clock_tree $(CHECKS_FLAT) --out $(CHECKS_BUILD)/clock_tree)

check-clock-tree-port: $(CHECKS_PORT_FILES) $(CHECKS_STA_FILES) scripts/clock_tree.tcl
	$(call checks_record,clock_tree_lad_port,$(CHECKS_STA) clock_tree $(CHECKS_PORT) \
	    --out $(CHECKS_BUILD)/clock_tree_lad_port)

# ----------------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------------

check-gray-pointer: $(CHECKS_FLAT_FILES) $(CHECKS_STA_FILES) scripts/gray_pointer.tcl
	$(call checks_record,gray_pointer,$(CHECKS_STA) gray_pointer $(CHECKS_FLAT) --out $(CHECKS_BUILD)/gray_pointer)

# The crossings lie inside the partition, so the routed partition alone
# gives the figures before the top is routed.
check-gray-pointer-port: $(CHECKS_PORT_FILES) $(CHECKS_STA_FILES) scripts/gray_pointer.tcl
	$(call checks_record,gray_pointer_lad_port,$(CHECKS_STA) gray_pointer $(CHECKS_PORT) \
	    --out $(CHECKS_BUILD)/gray_pointer_lad_port)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan-shift: $(CHECKS_BUILD)/lad_port_scan.v $(CHECKS_PORT_CHAINS) scripts/scan_shift.py
	$(call checks_record,scan_shift_lad_port,python3 scripts/scan_shift.py --top lad_port \
	    --netlist $(CHECKS_BUILD)/lad_port_scan.v --chains $(CHECKS_PORT_CHAINS) --out $(CHECKS_BUILD)/scan_lad_port)

# The top's list is traced in its database, with the partition's own list
# for the partitions' chains.
$(CHECKS_BUILD)/oyapock_lad_chains.txt: $(CHECKS_TOP_DB) $(CHECKS_PORT_CHAINS) flow/oyapock_lad/chain_list.tcl
	mkdir -p $(CHECKS_BUILD)
	TOP_DB=$(CHECKS_TOP_DB) PORT_CHAINS=$(CHECKS_PORT_CHAINS) OUT=$@.partial \
	    $(CHECKS_OPENROAD) flow/oyapock_lad/chain_list.tcl > $(CHECKS_BUILD)/oyapock_lad_chains.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/oyapock_lad_chains.log; exit 1; }
	mv $@.partial $@

check-scan-shift-top: $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_NETLIST) $(CHECKS_TOP_CHAINS) $(CHECKS_SRAM_MODELS) \
                      scripts/scan_shift.py
	$(call checks_record,scan_shift_oyapock_lad,python3 scripts/scan_shift.py --top oyapock_lad \
	    --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_NETLIST) --models $(CHECKS_SRAM_MODELS) \
	    --chains $(CHECKS_TOP_CHAINS) --out $(CHECKS_BUILD)/scan_oyapock_lad)
