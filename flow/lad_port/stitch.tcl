# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/detail.odb

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        switch -glob [[$source getMaster] getName] {
            ICG*    { set net [[$source findITerm CLK] getNet] }
            BUF*    { set net [[$source findITerm A] getNet] }
            default { error "clock of [$inst getName] passes [$source getName]" }
        }
    }
}

array set domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend domain([clock_port $inst]) $inst
}
foreach clock [lsort [array names domain]] {
    puts [format "Scan: %-10s %6d flops" $clock [llength $domain($clock)]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A domain's flops are cut into equal stripes, one a chain, by x. Each
# stripe is walked in columns about 8 um wide, down the first and up the
# next. The column count is even, so every chain starts and ends at the
# north edge, where the scan pins are.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts column_width} {
    set placed {}
    foreach inst $insts {
        lappend placed [list {*}[center $inst] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set span [expr {[lindex $placed end 0] - [lindex $placed 0 0]}]
    set columns [expr {max(2, 2 * round($span / (2.0 * $column_width)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $placed] / $columns}]
        set last [expr {($column + 1) * [llength $placed] / $columns - 1}]
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach item [lsort -integer $direction -index 1 [lrange $placed $first $last]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# The second stage of a synchronizer: the flop behind the first stage's
# output, directly or through one inverter or buffer.
proc next_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDF* [[$load getMaster] getName]]} {
            lappend loads $load
            continue
        }
        set output [$load getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach second [[$output getNet] getITerms] {
            if {[$second isInputSignal] && [[$second getMTerm] getName] eq "D"} {
                lappend loads [$second getInst]
            }
        }
    }
    return [lindex $loads 0]
}

# A synchronizer's first stage is followed by its own second stage, so that
# no chain ends on it and its output reaches no other flop.
proc keep_stages_together {order first_stage} {
    set result {}
    set moved {}
    foreach inst $order {
        if {$inst in $moved} continue
        lappend result $inst
        if {![string match $first_stage [$inst getName]]} continue
        set second [next_stage $inst]
        if {$second eq "" || $second ni $order} {
            error "no second stage found for [$inst getName]"
        }
        set position [lsearch -exact $result $second]
        if {$position >= 0} {
            set result [lreplace $result $position $position]
            lappend result $second
        } else {
            lappend result $second
            lappend moved $second
        }
    }
    return $result
}

set chains {}
foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] clock count
    set flops $domain($clock)
    set sorted {}
    foreach inst $flops {
        lappend sorted [list [lindex [center $inst] 0] $inst]
    }
    set sorted [lsort -integer -index 0 $sorted]
    array unset stripe_of
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * [llength $sorted] / $count}]
        set last [expr {($stripe + 1) * [llength $sorted] / $count - 1}]
        foreach item [lrange $sorted $first $last] {
            set stripe_of([lindex $item 1]) $stripe
        }
    }

    # A second stage that fell into the next stripe joins its first stage.
    foreach inst $flops {
        if {[string match [setting SYNC_FIRST_STAGE] [$inst getName]]} {
            set second [next_stage $inst]
            if {$second ne ""} {
                set stripe_of($second) $stripe_of($inst)
            }
        }
    }

    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set members {}
        foreach item $sorted {
            if {$stripe_of([lindex $item 1]) == $stripe} {
                lappend members [lindex $item 1]
            }
        }
        set order [serpentine $members [expr {8 * $micron}]]
        lappend chains [list $clock [keep_stages_together $order [setting SYNC_FIRST_STAGE]]]
    }
    unset domain($clock)
}
if {[array size domain]} {
    error "scan flops on clocks with no chain: [array names domain]"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain i runs from scan_in[i] to scan_out[i], in the order of SCAN_CHAINS.
# Each scan input gets a buffer at its pin. The synthesized buffer of each
# scan output, which the RTL ties low, is moved onto the chain's last QN.
set in_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
set list_file [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $list_file "# chain clock position flop"
puts $list_file "# Chain i shifts from scan_in\[i\] to scan_out\[i\]. Every flop takes SI and drives QN, so"
puts $list_file "# each stage inverts."
foreach chain $chains {
    lassign $chain clock order

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $in_master scan_in${index}_buffer]
    set shift_net [odb::dbNet_create $block scan_in${index}_buffered]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm Y] connect $shift_net
    lassign [$in_port getFirstPinLocation] status pin_x pin_y
    $buffer setLocation $pin_x [expr {$pin_y - 2 * [$in_master getHeight]}]
    $buffer setPlacementStatus PLACED

    set position 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $shift_net
        }
        puts $list_file "$index $clock $position [$inst getName]"
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set out_driver [[$out_net getFirstOutput] getInst]
    if {![string match BUF* [[$out_driver getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$out_driver getName], not by a buffer"
    }
    [$out_driver findITerm A] disconnect
    [$out_driver findITerm A] connect $shift_net

    set last [lindex $order end]
    if {[string match [setting SYNC_FIRST_STAGE] [$last getName]]} {
        error "chain $index ends on a synchronizer's first stage"
    }
    puts [format "Scan: chain %d on %-10s %6d flops, last %s" $index $clock [llength $order] [$last getName]]
    incr index
}
close $list_file

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
detailed_placement
check_placement -verbose
global_connect
save_stage stitch

estimate_parasitics -placement
report_timing_summary $::env(BUILD_DIR)/stitch_timing.rpt
