# ============================================================================
# eco_swap.tcl : threshold swaps for the last hold misses on the routed
#                partition, in shift mode
# ============================================================================

# The platform's threshold flavours of a cell share its outline, pins and
# routing obstructions; only the implant layers differ. A cell on a hold
# path that is swapped to a slower flavour therefore leaves every wire and
# every other cell where the route put them. The swaps are judged here in
# shift mode, where the misses are, and checked in the functional mode by
# eco_swap_check.tcl before the database goes on.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1

set_thread_count $::env(THREADS)
read_asap7_corners [setting ASAP7_USE_VT] {slow {} fast {}}
read_db $::env(BUILD_DIR)/eco_setup.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_slew.spef
}
read_sdc constraints/lad_port_shift.sdc

# The extraction is loaded before the SDC, whose port budgets follow the
# registers' mean clock arrival when it is read (eco_setup.tcl). On partition
# run 012 sign-off read -0.6 ps of hold at FF on reg_wdata[12], an input with
# such a budget, where this stage read more than 5 ps; so hold is taken to
# 10 ps. A swap must leave 10 ps of
# setup slack through its cell, the functional ECO's margin for the same
# difference in the other direction.
set hold_margin 10.0
set setup_margin 10.0
set slower {SL L L R R R}

# Slowest flavour step of a cell's master, or "" for the slowest flavour or
# a cell with no twin in the next flavour
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
    set next [dict get $::slower $flavour]
    if {$next eq $flavour} { return "" }
    if {[get_lib_cells -quiet */${stem}${next}] eq ""} { return "" }
    return ${stem}${next}
}

proc endpoint_slack {pin side corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner] 0]
    if {$path eq ""} { return "" }
    return [get_property $path slack]
}

proc through_slack {inst side corner} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $corner] 0]
        if {$path eq ""} { continue }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set swaps {}
set unfixed {}
set misses [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                -group_path_count 1000 -endpoint_path_count 1]
puts "ECO swap: [llength $misses] endpoints under $hold_margin ps of hold at FF"

# A swap updates the timing graph and frees the path objects, so each path's
# endpoint and cells are read as names first.
set targets {}
foreach path $misses {
    set end_pin [get_full_name [get_property $path endpoint]]
    puts [format "ECO swap: %s from %s, hold %.2f ps" $end_pin \
              [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        if {[get_property $pin direction] ne "output"} { continue }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $cell]} { continue }
        lappend cells $cell
    }
    lappend targets [list $end_pin $cells]
}
unset misses

foreach target $targets {
    lassign $target end_pin cells
    # From the endpoint back, so that the swap nearest the capture flop,
    # which shares the least logic with other paths, is tried first.
    foreach cell [lreverse $cells] {
        set slack [endpoint_slack $end_pin min fast]
        if {$slack >= $hold_margin} { break }
        set master [get_property [get_cells $cell] ref_name]
        set next [slower_master $master]
        if {$next eq ""} { continue }
        replace_cell $cell $next
        set setup [through_slack $cell max slow]
        set hold [endpoint_slack $end_pin min fast]
        if {($setup ne "" && $setup < $setup_margin) || $hold <= $slack} {
            replace_cell $cell $master
            puts [format "ECO swap: %s %s -> %s undone (setup %s ps, hold %.2f ps)" \
                      $cell $master $next $setup $hold]
            continue
        }
        puts [format "ECO swap: %s %s -> %s, hold at %s %.2f -> %.2f ps" \
                  $cell $master $next $end_pin $slack $hold]
        lappend swaps [list $cell $master $next]
    }
    set slack [endpoint_slack $end_pin min fast]
    if {$slack < 0} { lappend unfixed [list $end_pin $slack] }
}

set channel [open $::env(BUILD_DIR)/eco_swap.txt w]
foreach swap $swaps { puts $channel [join $swap " "] }
close $channel
puts "ECO swap: [llength $swaps] cells swapped"
foreach miss $unfixed {
    puts [format "ECO swap: %s still misses hold by %.2f ps" {*}$miss]
}

check_placement -verbose
save_stage eco_swap
report_corner_summary $::env(BUILD_DIR)/eco_swap_corners.rpt
