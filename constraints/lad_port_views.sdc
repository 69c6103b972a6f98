# ============================================================================
# lad_port_views.sdc : port partition, timing model generation
# ============================================================================

# Times in ps, capacitances in fF.

# write_timing_model counts an input's driving cell into every arc of the
# model, clock ports included, and the top then adds its own driver again.
# This file therefore sets no driving cell, no derate and no uncertainty,
# all of which the top applies to the model itself, and no port budget,
# which the model does not use.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 853.333 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 2559.7 [get_ports lane${lane}_clk]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode, with the scan enable left free as in the flow, so that
# the model keeps the scan ports' arcs for the top's shift mode.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The core reset pin gets no check arc. Its bound ignores clock latency,
# while a model arc would be taken against the partition's clock insertion,
# so the top bounds its own share of the reset to the pin instead.
set_false_path -from [get_ports core_rst_n]
