# ============================================================================
# oyapock_lad.toml : sign-off configuration of the block top
# ============================================================================

include  = ["signoff/oyapock_lad.limits.toml", "signoff/oyapock_lad.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/oyapock_lad/1_synth.v"
odb   = "build/oyapock_lad/final.odb"
gds   = "build/oyapock_lad/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "lad_port"
lef  = "build/lad_port/lad_port.lef"
gds  = "build/lad_port/6_final.gds"
lib  = { slow = "build/lad_port/lad_port_slow.lib", typical = "build/lad_port/lad_port_typical.lib", fast = "build/lad_port/lad_port_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oyapock_lad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oyapock_lad_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"

# ----------------------------------------------------------------------------
# Test ports in the functional mode, timed as the north ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
