# ============================================================================
# corners.tcl : slow and fast corners from the clock tree on
# ============================================================================

# Liberty of every threshold flavour in use at SS (corner slow) and FF
# (corner fast), plus any extra views of the level at each corner. Where the
# kit ships two releases of one file, the older one is read, as the
# platform's own lists do.
proc read_asap7_corners {flavours {extra {}}} {
    suppress_message STA 1212
    define_corners slow fast
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach {corner process} {slow SS fast FF} {
        foreach flavour $flavours {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set files [lsort [glob $directory/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]]
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        foreach file [dict get $extra $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# As open_stage, with both corners. The SDC is read once the global
# ::clock_tree_built is set, so that port budgets follow a built tree.
proc open_stage_corners {database {extra_libraries {slow {} fast {}}}} {
    set_thread_count $::env(THREADS)
    read_asap7_corners [setting ASAP7_USE_VT] $extra_libraries
    read_db $database
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Worst slack, total negative slack and failing endpoints of each clock, for
# setup and hold, at each corner.
proc report_corner_summary {path} {
    set channel [open $path w]
    puts $channel [format "%-10s %-5s %9s %10s %6s %9s %10s %6s" clock corner \
        setup_ps tns_ps fail hold_ps hold_tns fail]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set figures {}
            foreach side {max min} {
                lappend figures {*}[clock_slack $side $name $corner]
            }
            set line [format "%-10s %-5s %9s %10.1f %6d %9s %10.1f %6d" $name $corner {*}$figures]
            puts "Corner: $line"
            puts $channel $line
        }
    }
    close $channel
}

# Worst slack, total negative slack and count of failing endpoints.
proc clock_slack {side clock corner} {
    set paths [find_timing_paths -path_delay $side -path_group $clock -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list - 0.0 0]
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list [format %.1f $worst] $total $failing]
}

# Insertion delay (latest register arrival) and skew of each clock's rising
# edge at each corner, with the timer's full latency reports after them. The
# timer's early and late latencies differ by the OCV derates, which would
# count as skew, so the derates are removed first. Call it last.
proc report_clock_tree_summary {path} {
    unset_timing_derate
    set scratch $path.latency
    set channel [open $path w]
    puts $channel [format "%-10s %-5s %8s %8s %8s" clock corner min_ps max_ps skew_ps]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            report_clock_latency -clocks $clock -scenes $corner -digits 1 > $scratch
            set text [read [set input [open $scratch]]]
            close $input
            if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $text -> low high skew]} {
                error "no latency of $name at $corner in the timer's report"
            }
            set line [format "%-10s %-5s %8.1f %8.1f %8.1f" $name $corner $low $high $skew]
            puts "Clock tree: $line"
            puts $channel $line
        }
    }
    close $channel
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 1 >> $path
    }
    file delete $scratch
}
