# ============================================================================
# lad_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/lad_port.limits.toml"
design  = "designs/lad_port.json"

[files]
synth = "build/lad_port/1_synth.v"
odb   = "build/lad_port/6_final.odb"
gds   = "build/lad_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lad_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lad_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"
