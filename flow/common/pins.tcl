# ============================================================================
# pins.tcl : pin placement by edge and interface
# ============================================================================

# The port names, one per bit, that a glob pattern matches.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[sta::port_direction $port] ni {power ground}} {
            lappend names $name
        }
    }
    return $names
}

# Lays groups of ports along one edge (top, bottom, left or right), in the
# order given, each over a stretch in proportion to its bit count. Start and
# end are in um along the edge. Returns the names placed.
proc constrain_edge {edge groups start end} {
    set counts {}
    set total 0
    foreach pattern $groups {
        set count [llength [port_names $pattern]]
        if {$count == 0} {
            error "pin group '$pattern' matches no port"
        }
        lappend counts $count
        incr total $count
    }

    set placed {}
    set position $start
    foreach pattern $groups count $counts {
        set length [expr {($end - $start) * $count / double($total)}]
        set names [port_names $pattern]
        set_io_pin_constraint -region $edge:[format %.3f $position]-[format %.3f [expr {$position + $length}]] \
            -pin_names $names
        set position [expr {$position + $length}]
        lappend placed {*}$names
    }
    return $placed
}

# Every signal port must belong to some group.
proc check_all_pins_constrained {placed} {
    set missing {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[sta::port_direction $port] in {power ground}} continue
        if {$name ni $placed} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "ports in no pin group: [lrange $missing 0 9]"
    }
}
