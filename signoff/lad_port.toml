# ============================================================================
# lad_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/lad_port.limits.toml"
design  = "designs/lad_port.json"

[files]
synth = "build/lad_port/synth.v"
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

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Synthesis merges lane_active with the first bit of lane_reset_delay, so
# either name may carry the lane's active flag.
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_elastic_buffer.write_gray", "g_lane[*].u_elastic_buffer.lane_active",
          "g_lane[*].u_elastic_buffer.lane_reset_delay"]
reason = "Gray-coded elastic buffer write pointers and the lane active flags, each through lad_sync"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_elastic_buffer.g_slot[*].held"]
to     = ["g_lane[*].u_elastic_buffer.word"]
reason = "elastic buffer slots, read by the core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "lane*_rst_n"]
to     = ["u_core_reset_sync.*", "g_lane_reset[*].u_lane_reset_sync.*"]
reason = "asynchronous assertion, release through lad_reset_sync in each domain"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "lane*_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each domain's reset directly"

# ----------------------------------------------------------------------------
# Port budgets, derived from the block's in the partition's constraints
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["lane*_block", "lane*_valid"]
modes    = ["func"]
input_ns = [0.15, 1.05]

[[timing.port]]
name     = ["eg_ready", "sp_credit"]
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["eg_*", "sp_*"]
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = ["lkup_slot", "lkup_ready", "dec_*"]
modes    = ["func"]
input_ns = [0.025, 0.2]

[[timing.port]]
name      = ["lkup_*"]
modes     = ["func"]
output_ns = [0.0, 0.21]

[[timing.port]]
name     = ["reg_valid", "reg_write", "reg_addr", "reg_wdata"]
modes    = ["func"]
input_ns = [0.025, 0.3]

[[timing.port]]
name      = ["reg_ack", "reg_rdata"]
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sp_desc[5]", "sp_desc[6]", "sp_desc[7]"]
reason = "the descriptor's port field is the 5-bit member port zero-extended to 8 bits (interface, section 3.5)"

[[allow]]
what   = "unread_input"
names  = ["dec_decision[11]"]
reason = "the partition sets the drop bit itself from its own spill credit count when the frame is released, so the top's drop bit is not read"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable field of the port registers lies in bits 15:0 of the 32-bit register bus (interface, section 5.2)"
