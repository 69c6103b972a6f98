# ============================================================================
# eco_swap_check.tcl : the threshold swaps in the functional mode
# ============================================================================

# eco_swap.tcl judged its swaps in shift mode. Here every swapped cell must
# keep the same setup margin in the functional mode at the slow corner, and
# no slew or capacitance limit may be broken; else the stage fails and the
# database does not go on.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
set ::clock_tree_built 1

set_thread_count $::env(THREADS)
read_asap7_corners [setting ASAP7_USE_VT] {slow {} fast {}}
read_db $::env(BUILD_DIR)/eco_swap.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_slew.spef
}
read_sdc constraints/lad_port_func.sdc

set setup_margin 10.0
set failures 0
set checked 0
set channel [open $::env(BUILD_DIR)/eco_swap.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} { continue }
    lassign $line cell before after
    if {[llength $line] != 3 || [get_cells -quiet $cell] eq ""} {
        puts "ECO swap check: unreadable line or unknown cell: $line"
        incr failures
        continue
    }
    if {[get_property [get_cells $cell] ref_name] ne $after} {
        puts "ECO swap check: $cell is [get_property [get_cells $cell] ref_name], not $after"
        incr failures
        continue
    }
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0]
        if {$path eq ""} { continue }
        set slack [get_property $path slack]
        puts [format "ECO swap check: %s setup %.2f ps in the functional mode" $cell $slack]
        if {$slack < $setup_margin} { incr failures }
    }
    incr checked
}
close $channel

set report $::env(BUILD_DIR)/eco_swap_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set channel [open $report]
set violators [string trim [read $channel]]
close $channel
if {$violators ne ""} {
    puts $violators
    incr failures
}
if {$failures} {
    error "ECO swap check: $failures failures over $checked swapped cells"
}
puts "ECO swap check: $checked swapped cells keep $setup_margin ps of setup in the functional mode"
