# ============================================================================
# scan.tcl : scan flop replacement by odb
# ============================================================================

# Swaps every rising-edge flop for the scan flop of its own threshold
# flavour, keeping its name, clock, data and output nets. scan_replace fails
# on asap7, so the swap is done here. SE goes to the enable port's net and SI
# to the flop's own D net until the chains are stitched, which keeps the
# function and leaves no input floating. Flops whose names match a keep
# pattern (the reset synchronizers, which need their asynchronous reset) are
# left alone. Returns the counts of swapped and kept flops.
proc replace_scan_flops {scan_cell keep_patterns enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan enable port $enable_port has no net"
    }
    set scan_stem [regsub {_[A-Z]+$} $scan_cell ""]

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|ASYNC_DFF)} $master]} continue
        set name [$inst getName]
        set keep 0
        foreach pattern $keep_patterns {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {$keep} {
            incr kept
            continue
        }
        if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            error "$name is a $master, which has no scan twin"
        }

        set scan_master [$db findMaster ${scan_stem}_$flavour]
        if {$scan_master eq "NULL"} {
            error "no scan master for $master"
        }
        set replacement [odb::dbInst_create $block $scan_master ${name}__scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$replacement findITerm $pin] connect $net
            }
        }
        [$replacement findITerm SE] connect $enable_net
        [$replacement findITerm SI] connect [[$inst findITerm D] getNet]
        odb::dbInst_destroy $inst
        $replacement rename $name
        incr swapped
    }
    return [list $swapped $kept]
}
