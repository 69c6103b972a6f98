# ============================================================================
# config.mk : port partition settings, synthesis to placement
# ============================================================================

# Read by ORFS for synthesis and by the partition's own stages. Values are
# plain words, so that the stages and the floorplan checker can read them.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME              = lad_port
export DESIGN_NICKNAME          = lad_port
export PLATFORM                 = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND       = slang
export CORNER                   = WC
export ASAP7_USE_VT             = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS   = 853.333
export SYNTH_ARGS               = -noabc
export SYNTH_HIERARCHICAL       = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE           =

# The hold pipeline holds 32 beats of about 135 bits in flip-flops.
export SYNTH_MEMORY_MAX_BITS    = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core height over width, for about 40 x 130 um.
export CORE_UTILIZATION         = 58
export CORE_ASPECT_RATIO        = 3.25

# Feed-over corridor along the north edge, left to the top on these layers.
export CORRIDOR_HEIGHT          = 24
export CORRIDOR_LAYERS          = M4 M6

# Pins by edge and layer, each group over its own stretch of the edge. Lane
# ports go south, below their own buffer, and every other port north.
export SOUTH_GROUPS             = lane0_* lane1_* lane2_* lane3_*
export PIN_LAYERS               = M3 M5
export SUPPLY_PIN_LAYER         = M6

# North edge, west to east. The lookup and decision pins take the west
# corner, which faces the central block once the partition is placed R0, or
# mirrored MY west of the central block.
export NORTH_GROUPS             = lkup_* dec_* reg_* core_* scan_* test_mode eg_* sp_*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Reset synchronizer flops keep their asynchronous reset, so they stay plain.
export SCAN_FLOP                = SDFHx1_ASAP7_75t_L
export SCAN_EXCLUDE             = *reset_sync*

# Chains once stitched: one on each lane clock, four on the core clock, and
# none ending on the first stage of a synchronizer.
export SCAN_CHAINS              = lane0_clk:1 lane1_clk:1 lane2_clk:1 lane3_clk:1 core_clk:4
export SYNC_FIRST_STAGE         = *_sync.meta*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY            = 0.66
