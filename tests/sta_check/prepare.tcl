# ============================================================================
# prepare.tcl : netlist and estimated SPEF of a partition database
# ============================================================================

# The SPEF comes from placement, so it stands in for the routed one only to
# exercise the checks.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
    }
}
read_db $::env(PREPARE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(PREPARE_OUT).spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PREPARE_OUT).v
