# ============================================================================
# checks.tcl : CI checks on a placed database
# ============================================================================

# Every register endpoint and port timed, no clock or loop problem.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
    report_checks -unconstrained -format end -group_path_count 20
}

# Every supply pin on its net, and each supply net in one piece.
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
    foreach net $nets {
        check_power_grid -net $net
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
