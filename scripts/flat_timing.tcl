# ============================================================================
# flat_timing.tcl : setup and hold slack per path group
# ============================================================================

source [file dirname [info script]]/flat_session.tcl

# Slack is in the Liberty's unit (ps). A group with no endpoint of a check
# prints a dash.
proc group_slack {group side} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        return [list - 0.0 0 -]
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
    set total 0.0
    set failing 0
    if {$worst_slack < 0} {
        foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 \
                         -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $end slack]}]
            incr failing
        }
    }
    return [list [format %.1f $worst_slack] [format %.1f $total] $failing $endpoint]
}

set report [session_setting CHECK_REPORT]
set channel [open $report w]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set name [string map {" " _} $group]
    lassign [group_slack $group max] setup_wns setup_tns setup_failing setup_end
    lassign [group_slack $group min] hold_wns hold_tns hold_failing hold_end
    if {$setup_wns eq "-" && $hold_wns eq "-"} continue
    set line [format "GROUP %-14s setup %9s %12s %7d  hold %9s %12s %7d" $name \
                  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    puts $line
    puts $channel $line
    puts $channel "  worst setup endpoint $setup_end"
    puts $channel "  worst hold endpoint  $hold_end"
}

close $channel

# Worst paths of each check for the record
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "DONE"
