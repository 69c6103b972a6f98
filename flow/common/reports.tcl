# ============================================================================
# reports.tcl : placed timing and cell reports
# ============================================================================

# Worst slack and total negative slack of each clock's path group, with the
# worst paths of each group after the summary.
proc report_timing_summary {path} {
    set scratch $path.endpoints
    set channel [open $path w]
    puts $channel [format "%-12s %6s %10s %10s %9s %9s" clock period worst_ps tns_ps failing endpoints]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        report_checks -path_delay max -path_group $name -group_path_count 1000000 \
            -endpoint_path_count 1 -format end > $scratch
        set worst ""
        set tns 0.0
        set failing 0
        set endpoints 0
        foreach line [split [read [set input [open $scratch]]] "\n"] {
            if {[regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
                incr endpoints
                set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
        }
        close $input
        set line [format "%-12s %6.1f %10s %10.1f %9d %9d" $name [get_property $clock period] \
            [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $tns $failing $endpoints]
        puts "Timing: $line"
        puts $channel $line
    }
    file delete $scratch
    close $channel
    foreach clock [all_clocks] {
        report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path
    }
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
}

# Cell counts by kind and threshold flavour, and the utilization of the core.
proc report_cell_summary {path} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    array set count {all 0 logic 0 tap 0 scan 0 plain_flop 0 buffer 0 LVT 0 RVT 0 SLVT 0}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        incr count(all)
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        if {[string match TAPCELL* $name]} {
            incr count(tap)
            continue
        }
        incr count(logic)
        if {[string match SDF* $name]} { incr count(scan) }
        if {[regexp {^(DFF|ASYNC|DHL|DLL)} $name]} { incr count(plain_flop) }
        if {[regexp {^(BUF|HB)} $name]} { incr count(buffer) }
        switch -regexp -matchvar flavour $name {
            {_ASAP7_75t_SL$} { incr count(SLVT) }
            {_ASAP7_75t_L$}  { incr count(LVT) }
            {_ASAP7_75t_R$}  { incr count(RVT) }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
    set channel [open $path w]
    foreach key {all logic tap scan plain_flop buffer LVT RVT SLVT} {
        puts $channel [format "%-12s %8d" $key $count($key)]
    }
    puts $channel [format "%-12s %8.2f" slvt_pct [expr {100.0 * $count(SLVT) / max(1, $count(logic))}]]
    puts $channel [format "%-12s %8.1f" area_um2 $area]
    puts $channel [format "%-12s %8.1f" core_um2 $core_area]
    puts $channel [format "%-12s %8.2f" util_pct [expr {100.0 * $area / $core_area}]]
    close $channel
    puts "Cells: [exec cat $path]"
}
