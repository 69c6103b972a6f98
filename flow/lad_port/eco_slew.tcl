# ============================================================================
# eco_slew.tcl : slew and capacitance misses left by the ECO's route
# ============================================================================

# eco_route routes the whole block again, and the design repair of eco.tcl
# judged the route before it, so a net that the new route lengthens can end
# over a limit. Two edits mend such a net:
#  - its driving cell goes to the next faster threshold flavour, which has
#    the same outline, pins and obstructions, so no wire changes;
#  - an input port that drives it gets a buffer beside its pin. The design
#    repair skips a net that case analysis holds constant, so such a net
#    keeps the slew of the port's driving cell over the whole wire.
# A buffer needs new wires, as do the hold stage's buffers, and the block is
# then routed again as a whole, as eco_route does: on partition run 014 an
# incremental route of the buffer's two nets stopped with DRT-1231 on the pin of an untouched net
# beside the new wire, and each retry after taking that net's wires off
# started from the partial route before it (547, then 461 violations, and a
# new DRT-1231 on another pin). Threshold swaps are made again on the new
# route's extraction. A miss that neither edit mends fails the stage.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1
open_stage_corners $::env(BUILD_DIR)/eco_hold.odb
# The hold stage's new nets have no wires yet and carry pin loads only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_slew_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_slew_before.spef
}

# A faster flavour must leave this much hold slack at FF through its cell,
# the margin of the hold swaps in eco_swap.tcl.
set hold_margin 10.0
set faster {R L L SL SL SL}
set port_buffer BUFx4f_ASAP7_75t_R

# Pins over a slew or capacitance limit, from the timer's own report. Every
# line of the report must be understood.
proc limit_violators {} {
    set path $::env(BUILD_DIR)/eco_slew_check.rpt
    report_check_types -max_slew -max_capacitance -violators > $path
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line in {"max slew" "max capacitance"}
            || [string match "Pin *Limit*Slack" $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "ECO slew: unparsed report line: $line"
        }
        if {$pin ni $pins} { lappend pins $pin }
    }
    return $pins
}

# Net of a reported pin or port, and its driver: {kind name}, kind cell or port
proc driver_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
    } else {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    if {$net eq ""} { error "ECO slew: no net on $name" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        return [list [get_full_name $net] cell [get_full_name [get_cells -of_objects $drivers]]]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$drivers eq "" && [llength $ports] == 1} {
        return [list [get_full_name $net] port [get_full_name $ports]]
    }
    error "ECO slew: net [get_full_name $net] has no single driver"
}

proc faster_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
    set next [dict get $::faster $flavour]
    if {$next eq $flavour} { return "" }
    if {[get_lib_cells -quiet */${stem}${next}] eq ""} { return "" }
    return ${stem}${next}
}

proc hold_through {cell} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        set path [lindex [find_timing_paths -through $pin -path_delay min -scenes fast] 0]
        if {$path eq ""} { continue }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc net_pins {net} {
    set names {}
    foreach pin [get_pins -of_objects [get_nets $net]] { lappend names [get_full_name $pin] }
    return $names
}

proc net_misses {net} {
    set misses 0
    set pins [net_pins $net]
    foreach pin [limit_violators] {
        if {$pin in $pins} { incr misses }
    }
    return $misses
}

# Faster flavours for the cell-driven nets of a dict from net to
# {kind driver}; returns the nets still over a limit.
proc swap_faster {nets} {
    set unfixed {}
    dict for {net source} $nets {
        lassign $source kind driver
        if {$kind ne "cell"} { continue }
        set master [get_property [get_cells $driver] ref_name]
        while {[net_misses $net] > 0} {
            set next [faster_master $master]
            if {$next eq ""} { break }
            replace_cell $driver $next
            set hold [hold_through $driver]
            if {$hold ne "" && $hold < $::hold_margin} {
                replace_cell $driver $master
                puts [format "ECO slew: %s %s -> %s undone (hold %.2f ps at FF)" $driver $master $next $hold]
                break
            }
            puts "ECO slew: $driver $master -> $next, [net_misses $net] pins of $net still over"
            lappend ::swaps [list $driver $master $next]
            set master $next
        }
        if {[net_misses $net] > 0} { lappend unfixed $net }
    }
    return $unfixed
}

proc nets_over {} {
    set nets {}
    foreach pin [limit_violators] {
        lassign [driver_of $pin] net kind driver
        dict set nets $net [list $kind $driver]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Misses by net
# ----------------------------------------------------------------------------

set nets [nets_over]
puts "ECO slew: [dict size $nets] nets over a limit"

set swaps {}
swap_faster $nets

# The snapshot follows the swaps, so that a swapped cell counts as unchanged
# and stays locked where the route put it.
set before [eco_snapshot]
set buffered {}
dict for {net source} $nets {
    lassign $source kind driver
    if {$kind ne "port"} { continue }
    set location [[[[ord::get_db_block] findBTerm $driver] getBPins] getBBox]
    set x [ord::dbu_to_microns [expr {([$location xMin] + [$location xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$location yMin] + [$location yMax]) / 2}]]
    set name eco_slew_[regsub -all {[^A-Za-z0-9_]} $driver _]
    insert_buffer -net $net -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    puts "ECO slew: $driver buffered by $name ($port_buffer) at $x $y"
    lappend buffered $name
}
puts "ECO slew: [llength $swaps] threshold swaps, [llength $buffered] port buffers"

# The new buffers are legalized with every other cell locked, and the block
# is routed again along a new global route.
set changed [eco_legalize $before]
set bare 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr bare
    }
}
puts "ECO slew: [llength $changed] cells placed, $bare nets without wires"
if {[llength $changed] || $bare} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO slew: $destroyed nets unrouted"
    set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set_routing_layers -signal $layers -clock $layers
    set_global_routing_layer_adjustment $layers [setting ROUTING_ADJUSTMENT]
    pin_access
    global_route -congestion_report_file $::env(BUILD_DIR)/eco_slew_congestion.rpt -verbose
    detailed_route -output_drc $::env(BUILD_DIR)/eco_slew_drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_placement -verbose
global_connect
check_antennas -report_file $::env(BUILD_DIR)/eco_slew_antennas.rpt
save_stage eco_slew

# ----------------------------------------------------------------------------
# Extraction and the check
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_slew.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_slew.spef
}
# Swaps on the new extraction change no wire. extract_parasitics drops the
# router's patches from this session's database, so the swaps are written
# into the database saved before it, read in a database of its own.
set routed_nets [nets_over]
puts "ECO slew: [dict size $routed_nets] nets over a limit on the new extraction"
set first [llength $swaps]
swap_faster $routed_nets
puts "ECO slew: [llength $swaps] threshold swaps in all"
if {[llength $swaps] > $first} {
    set saved [odb::dbDatabase_create]
    odb::read_db $saved $::env(BUILD_DIR)/eco_slew.odb
    set saved_block [[$saved getChip] getBlock]
    foreach swap [lrange $swaps $first end] {
        lassign $swap cell master next
        set inst [$saved_block findInst $cell]
        set new_master [$saved findMaster $next]
        if {$inst eq "NULL" || $new_master eq "NULL"} { error "ECO slew: cannot swap $cell to $next" }
        $inst swapMaster $new_master
    }
    odb::write_db $saved $::env(BUILD_DIR)/eco_slew.odb.partial
    file rename -force $::env(BUILD_DIR)/eco_slew.odb.partial $::env(BUILD_DIR)/eco_slew.odb
}
report_corner_summary $::env(BUILD_DIR)/eco_slew_corners.rpt
set left [limit_violators]
if {[llength $left]} {
    file delete $::env(BUILD_DIR)/eco_slew.odb
    error "ECO slew: [llength $left] pins still over a limit: [join $left { }]"
}
puts "ECO slew: no slew or capacitance miss on the new extraction"
