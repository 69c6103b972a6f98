# ============================================================================
# checks.tcl : CI checks on a placed database
# ============================================================================

# Every endpoint timed and clocked, with no loop, and every input with an
# input delay except the asynchronous ones, which set_max_delay bounds.
proc check_constraints {asynchronous} {
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
              -generated_clocks -no_output_delay]} {
        error "check_setup found unconstrained, unclocked or looped logic"
    }
    close [file tempfile scratch]
    check_setup -verbose -no_input_delay > $scratch
    set undelayed {}
    foreach line [split [read [set channel [open $scratch]]] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $asynchronous} {
            lappend undelayed $name
        }
    }
    close $channel
    file delete $scratch
    if {[llength $undelayed]} {
        error "inputs without input delay: $undelayed"
    }
}

# Every supply pin on a net, and each supply grid in one piece.
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are unconnected"
    }
    # Cells are not on their rows yet after global placement, so only the
    # grid's own shapes are judged here.
    foreach net $nets {
        check_power_grid -net $net -floorplanning
    }
}

# Macros placed and fixed inside the die, in an allowed orientation, and
# overlapping no other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        puts "Macros: none, not applicable"
        return
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            puts "Macro $name is not placed"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts "Macro $name is [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "Macro $name lies outside the die"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                puts "Macro $name overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults macro faults"
    }
    puts "Macros: [llength $macros] legal"
}
