# ============================================================================
# layout.mk : port partition settings, stitching to views
# ============================================================================

# Read by the stages after detailed placement only, so that a change here
# does not reach synthesis. Same plain form as config.mk.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One strong buffer throughout, estimated on M5, keeps the core tree's
# insertion low, since the top adds its own trunk within the 595 ps budget.
CLOCK_BUFFER             = BUFx12_ASAP7_75t_SL
CLOCK_WIRE_LAYER         = M5

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in ps, over the SDC's uncertainty
SETUP_MARGIN             = 0
HOLD_MARGIN              = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global route capacity taken off every layer, as the platform does
ROUTING_ADJUSTMENT       = 0.25

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

FILL_CELLS               = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
