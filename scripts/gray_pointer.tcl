# ============================================================================
# gray_pointer.tcl : bit skew and delay of every Gray pointer bus
# ============================================================================

source [file dirname [info script]]/flat_session.tcl

# The specification's limits in ps
set skew_limit  120.0
set delay_limit 500.0

sta::find_timing

proc pin_time {pin property} {
    set time [get_property $pin $property]
    if {$time eq ""} {
        error "no $property at [get_full_name $pin]"
    }
    return $time
}

# With ideal clocks the timer launches and captures at the clock edge, while
# the arrival it reports at a clock pin still counts the cells of the
# network. Clock pins are then taken at the edge.
proc clock_time {pin property} {
    if {!$::parasitics} {
        return 0.0
    }
    return [pin_time $pin $property]
}

set partitions [expr {$level eq "flat" ? [lmap port $ports { string cat u_port$port/ }] : [list ""]}]

set report [session_setting CHECK_REPORT]
set channel [open $report w]
puts $channel [format "%-52s %4s %9s %9s %9s" bus bits skew_ps delay_ps worst_bit]

set buses 0
set worst_skew 0.0
set worst_delay 0.0
set misses {}
foreach partition $partitions {
    foreach lane $lanes {
        set bus ${partition}g_lane\[$lane\].u_elastic_buffer.u_wr_gray_sync
        # Every bus has the width of the first, which the buffer depth sets
        set stages [get_cells -quiet $bus.meta*]
        if {![info exists bits]} {
            set bits [llength $stages]
        }
        if {[llength $stages] != $bits || $bits < 2} {
            error "$bus has [llength $stages] first-stage flops, $bits expected"
        }

        # Arrival at each first-stage D against that flop's own clock
        # arrival, because the four flops can sit on different leaves of
        # the tree. The skew is the latest late arrival less the earliest
        # early one, rise or fall, over the bits of the bus. Both are taken
        # against the clock's late arrival: against its early one the derates
        # of a long flat tree (about 55 ps at the top) would be subtracted
        # from the spread and could make it negative.
        set late {}
        set early {}
        set delays {}
        foreach stage $stages {
            set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
            set clock [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]
            lappend late [expr {max([pin_time $data arrival_max_rise], [pin_time $data arrival_max_fall]) \
                                - [clock_time $clock arrival_max_rise]}]
            lappend early [expr {min([pin_time $data arrival_min_rise], [pin_time $data arrival_min_fall]) \
                                 - [clock_time $clock arrival_max_rise]}]

            # Source to synchronizer: the worst path into D, less the
            # clock arrival at the source flop
            set path [find_timing_paths -to $data -path_delay max -group_path_count 1]
            if {![llength $path]} {
                error "no timed path into [get_full_name $data]"
            }
            set start [get_property $path startpoint]
            set source [get_cells -of_objects $start]
            set source_clock [get_pins -quiet -of_objects $source -filter "lib_pin_name == CLK"]
            if {[llength $source_clock] != 1} {
                error "the path into [get_full_name $data] starts at [get_full_name $start], no flop"
            }
            set points [get_property $path points]
            lappend delays [expr {[get_property [lindex $points end] arrival] - [clock_time $source_clock arrival_max_rise]}]
        }
        set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
        if {$skew < 0.0} {
            error "$bus reads a negative skew, $skew ps"
        }
        set delay [tcl::mathfunc::max {*}$delays]
        set worst_bit [lsearch $delays $delay]
        incr buses

        set line [format "%-52s %4d %9.1f %9.1f %9d" $bus [llength $stages] $skew $delay $worst_bit]
        puts $channel $line
        set worst_skew [expr {max($worst_skew, $skew)}]
        set worst_delay [expr {max($worst_delay, $delay)}]
        if {$skew > $skew_limit} {
            lappend misses "$bus:skew"
        }
        if {$delay > $delay_limit} {
            lappend misses "$bus:delay"
        }
    }
}
close $channel

set state [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts [format "SUMMARY %s buses=%d worst_skew_ps=%.1f worst_delay_ps=%.1f skew_misses=%d delay_misses=%d%s" \
          $state $buses $worst_skew $worst_delay [llength [lsearch -all $misses *:skew]] \
          [llength [lsearch -all $misses *:delay]] [expr {[llength $misses] ? " first=[lindex $misses 0]" : ""}]]
