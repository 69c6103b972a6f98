# ============================================================================
# write_netlist.tcl : logic netlist of a database
# ============================================================================

# Run as: NETLIST_DB=... NETLIST_OUT=... openroad -exit write_netlist.tcl
# Taps, fill and decaps have no Liberty view, so they are left out.
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT).partial
file rename -force $::env(NETLIST_OUT).partial $::env(NETLIST_OUT)
