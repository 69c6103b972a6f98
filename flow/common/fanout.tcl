# ============================================================================
# fanout.tcl : location-based buffer tree for a static high-fanout net
# ============================================================================

# Splits the loads of a net by tile after global placement: one leaf buffer
# in each tile that holds loads, fed by one trunk buffer a column, fed by the
# net's own driver. repair_design alone strings such a net (the scan enable,
# some 12,000 loads) into a chain of twenty buffers. Returns the count of
# buffers added.
proc buffer_by_tile {net_name leaf_master trunk_master columns rows} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name not found"
    }
    # Start behind the port buffer, if there is one.
    while {1} {
        set inputs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} break
        set buffer [[lindex $inputs 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm Y] getNet]
    }

    set leaf [$db findMaster $leaf_master]
    set trunk [$db findMaster $trunk_master]
    set core [$block getCoreArea]
    set tile_width [expr {[$core dx] / double($columns)}]
    set tile_height [expr {[$core dy] / double($rows)}]

    # Loads by tile
    array set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
        set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
        lappend loads($column,$row) $iterm
    }

    set added 0
    for {set column 0} {$column < $columns} {incr column} {
        set column_tiles [lsort -dictionary [array names loads $column,*]]
        if {![llength $column_tiles]} continue
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
        set column_net [odb::dbNet_create $block ${net_name}_column$column]
        set driver [odb::dbInst_create $block $trunk ${net_name}_trunk$column]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $column_net
        $driver setLocation $x [expr {round([$core yMin] + [$core dy] / 2.0)}]
        $driver setPlacementStatus PLACED
        incr added

        foreach tile $column_tiles {
            set members $loads($tile)
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
            }
            set tile_name [string map {, _} $tile]
            set tile_net [odb::dbNet_create $block ${net_name}_tile$tile_name]
            set buffer [odb::dbInst_create $block $leaf ${net_name}_leaf$tile_name]
            [$buffer findITerm A] connect $column_net
            [$buffer findITerm Y] connect $tile_net
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $tile_net
            }
            incr added
        }
    }
    return $added
}
