# ============================================================================
# eco_setup.tcl : threshold swaps for the last setup misses, functional mode
# ============================================================================

# The SDC sets the port budgets from the registers' mean clock arrival when it
# is read, so the extraction is loaded first, as sign-off times it. Read the
# other way round, the budgets came out 8 ps later than sign-off's on partition
# run 015, and sign-off read -2.0 ps of setup at eg_ready where the flow read
# +8.2 ps. A swap to a faster flavour keeps the cell's outline, pins and
# wires, and must leave the hold margin through its cell at FF.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1

set_thread_count $::env(THREADS)
read_asap7_corners [setting ASAP7_USE_VT] {slow {} fast {}}
read_db $::env(BUILD_DIR)/eco_slew.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_slew.spef
}
read_sdc constraints/lad_port_func.sdc

set setup_margin 10.0
set hold_margin 10.0
set faster {R L L SL SL SL}

# Next faster flavour of a cell's master, or "" for SLVT or a cell with no
# twin in that flavour
proc faster_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
    set next [dict get $::faster $flavour]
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
set misses [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                -group_path_count 1000 -endpoint_path_count 1]
puts "ECO setup: [llength $misses] endpoints under $setup_margin ps of setup at SS"

# A swap frees the path objects, so each path's endpoint and cells are read
# as names first.
set targets {}
foreach path $misses {
    set end_pin [get_full_name [get_property $path endpoint]]
    puts [format "ECO setup: %s from %s, setup %.2f ps" $end_pin \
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

set swaps {}
set unfixed {}
foreach target $targets {
    lassign $target end_pin cells
    foreach cell [lreverse $cells] {
        set slack [endpoint_slack $end_pin max slow]
        if {$slack >= $setup_margin} { break }
        set master [get_property [get_cells $cell] ref_name]
        set next [faster_master $master]
        if {$next eq ""} { continue }
        replace_cell $cell $next
        set setup [endpoint_slack $end_pin max slow]
        set hold [through_slack $cell min fast]
        if {($hold ne "" && $hold < $hold_margin) || $setup <= $slack} {
            replace_cell $cell $master
            puts [format "ECO setup: %s %s -> %s undone (hold %s ps, setup %.2f ps)" \
                      $cell $master $next $hold $setup]
            continue
        }
        puts [format "ECO setup: %s %s -> %s, setup at %s %.2f -> %.2f ps" \
                  $cell $master $next $end_pin $slack $setup]
        lappend swaps [list $cell $master $next]
    }
    set slack [endpoint_slack $end_pin max slow]
    if {$slack < 0} { lappend unfixed [list $end_pin $slack] }
}

puts "ECO setup: [llength $swaps] cells swapped"
foreach miss $unfixed {
    puts [format "ECO setup: %s still misses setup by %.2f ps" {*}$miss]
}

check_placement -verbose
save_stage eco_setup
report_corner_summary $::env(BUILD_DIR)/eco_setup_corners.rpt
