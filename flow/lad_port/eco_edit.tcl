# ============================================================================
# eco_edit.tcl : procedures for the placement edits of a timing ECO
# ============================================================================

# Worst slack over every path group at one corner and side, or "" when no
# path is constrained. One path comes back for each group, so all are read.
proc worst_group_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Master of every placed cell before the edits
proc eco_snapshot {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set before $inst [[$inst getMaster] getName]
        }
    }
    return $before
}

# Legalizes the cells that the edits added or resized, with every other
# placed cell locked so that it stays where it was routed. Returns the
# changed cells. Fixed cells (taps) and firm ones are neither.
proc eco_legalize {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED" && $status ne "NONE" && $status ne "UNPLACED"} {
            continue
        }
        if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    dict for {inst master} $before {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    return $changed
}
