# ============================================================================
# lad_port_func.sdc : port partition, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 853.333 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 2559.7 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 75 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold  10 [get_clocks lane${lane}_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode keeps every reset synchronizer in the path.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds the scan enable at its functional value, and times it in
# the shift mode. The flow leaves it free, so that scan shift paths are
# repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the partition's registers.
# Top path figures are at SS (LVT) with the locked driver and load:
#   port buffer BUFx4 and up to 20 um of wire      50
#   clock to output of the top's register          49
#   setup of a scan flop                           32
#   one select level in the port slice             25
#   buffered register bus, 200 um to lad_csr      150
#   core clock skew between partition and top     100
# No credit is taken for the top's minimum delay, and hold across the core
# clock skew is repaired in the top, which sees both trees.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Lanes: block budget 1000 / 150 plus the south strip's buffer (50)
foreach lane {0 1 2 3} {
    set lane_clock [at_mean_arrival lane${lane}_clk]
    set lane_inputs [get_ports [list lane${lane}_block[*] lane${lane}_valid]]
    set_input_delay {*}$lane_clock -max 1050 $lane_inputs
    set_input_delay {*}$lane_clock -min  150 $lane_inputs
}

# Egress and spill: block budget 400 / 0 plus the north band's buffer (50)
set egress_inputs  [get_ports {eg_ready sp_credit}]
set egress_outputs [get_ports {eg_data[*] eg_valid eg_sop eg_eop eg_empty[*] eg_error
                               eg_decision[*] sp_valid sp_desc[*] sp_restart}]
set_input_delay  {*}$core -max 450 $egress_inputs
set_input_delay  {*}$core -min   0 $egress_inputs
set_output_delay {*}$core -max 450 $egress_outputs
set_output_delay {*}$core -min   0 $egress_outputs

# Lookup and decision, port slice right above the partition
#   in:  49 + 50 + 100      = 199, taken as 200
#   out: 50 + 25 + 32 + 100 = 207, taken as 210
set slice_inputs  [get_ports {lkup_slot lkup_ready dec_valid dec_tag[*] dec_decision[*]}]
set slice_outputs [get_ports {lkup_valid lkup_flow_hash[*] lkup_member_hash[*] lkup_group[*]
                              lkup_tag[*]}]
set_input_delay  {*}$core -max 200 $slice_inputs
set_input_delay  {*}$core -min  25 $slice_inputs
set_output_delay {*}$core -max 210 $slice_outputs
set_output_delay {*}$core -min   0 $slice_outputs

# Register bus, registers in lad_csr up to 200 um away
#   in:  49 + 150 + 100 = 299, taken as 300
#   out: 150 + 32 + 100 = 282, taken as 300
set register_inputs  [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$core -max 300 $register_inputs
set_input_delay  {*}$core -min  25 $register_inputs
set_output_delay {*}$core -max 300 $register_outputs
set_output_delay {*}$core -min   0 $register_outputs

# Test ports, north edge, egress budget on each chain's own clock. The scan
# enable reaches every domain, so it carries every clock.
set_input_delay  {*}$core -max 450 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min   0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 450 [get_ports scan_en]
set_input_delay  {*}$core -min   0 [get_ports scan_en]
foreach lane {0 1 2 3} {
    set lane_clock [at_mean_arrival lane${lane}_clk]
    set_input_delay  {*}$lane_clock -max 450 [get_ports scan_in[$lane]]
    set_input_delay  {*}$lane_clock -min   0 [get_ports scan_in[$lane]]
    set_output_delay {*}$lane_clock -max 450 [get_ports scan_out[$lane]]
    set_output_delay {*}$lane_clock -min   0 [get_ports scan_out[$lane]]
    set_input_delay  {*}$lane_clock -max 450 [get_ports scan_en] -add_delay
    set_input_delay  {*}$lane_clock -min   0 [get_ports scan_en] -add_delay
}

# The flow alone: the scan enable settles several tester cycles before a
# capture, and its setup is timed at the shift period in sign-off. Its half
# cycle budget into the clock gates cannot be met at the core period, so
# only its hold is timed here.
if {![info exists ::SIGNOFF_MODE]} {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asserted asynchronously and released through lad_reset_sync,
# so each is bounded like a crossing and has no hold check.
set reset_ports [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The core reset crosses the top before it arrives here. Of the
# specification's 500 ps, the top takes 320 ps from its port to this pin and
# the partition 180 ps from the pin to its synchronizer.
set_max_delay 180 -ignore_clock_latency -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    # The write pointer, the lane's reset state and the buffer words that the
    # pointer qualifies cross from lane to core through lad_sync. They are
    # bounded by the specification's 500 ps source-to-synchronizer limit, and
    # hold does not apply between unrelated clocks. Nothing crosses from core
    # to lane.
    set_max_delay 500 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
}

# Gray pointer bits are held tighter, so that their arrivals at the first
# synchronizer stage spread by less than the specification's 120 ps. With a
# clock to output of at least 45 ps, a bound of 160 ps leaves at most 115 ps
# between the bits of one pointer.
set gray_stages [get_pins -of_objects [get_cells *_gray_sync.meta*] -filter "lib_pin_name == D"]
set_max_delay 160 -ignore_clock_latency -to $gray_stages
