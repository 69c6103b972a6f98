# ============================================================================
# lad_port_shift.sdc : port partition, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 5000 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 75 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold  10 [get_clocks lane${lane}_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input, and each reset port drives its
# domain directly around the reset synchronizer.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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

# Every port: the block's shift budget of 1500 plus up to 100 for the top's
# own path, taken as 1600 / 0 on the clock of the logic behind the port.
# Resets are timed as ordinary inputs here, since the tester drives them.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n eg_ready sp_credit lkup_slot lkup_ready dec_valid dec_tag[*]
                            dec_decision[*] reg_valid reg_write reg_addr[*] reg_wdata[*]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {eg_data[*] eg_valid eg_sop eg_eop eg_empty[*] eg_error eg_decision[*]
                             sp_valid sp_desc[*] sp_restart lkup_valid lkup_flow_hash[*]
                             lkup_member_hash[*] lkup_group[*] lkup_tag[*] reg_ack reg_rdata[*]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 1600 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 1600 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

foreach lane {0 1 2 3} {
    set lane_clock [at_mean_arrival lane${lane}_clk]
    set lane_inputs [get_ports [list lane${lane}_block[*] lane${lane}_valid lane${lane}_rst_n scan_in[$lane]]]
    set_input_delay  {*}$lane_clock -max 1600 $lane_inputs
    set_input_delay  {*}$lane_clock -min    0 $lane_inputs
    set_output_delay {*}$lane_clock -max 1600 [get_ports scan_out[$lane]]
    set_output_delay {*}$lane_clock -min    0 [get_ports scan_out[$lane]]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    # The lane and core clocks stay unrelated in shift, so the functional
    # crossings keep their 500 ps bound and have no hold check.
    set_max_delay 500 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
}
