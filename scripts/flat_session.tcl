# ============================================================================
# flat_session.tcl : one-corner OpenSTA session of a level
# ============================================================================

# Sourced by the checks that sta_check.py runs, which passes the level (flat
# or lad_port), corner, mode, netlists and SPEF in CHECK_* variables.

proc session_setting {name} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    return $::env($name)
}

set level   [session_setting CHECK_LEVEL]
set corner  [session_setting CHECK_CORNER]
set mode    [session_setting CHECK_MODE]
set ports   {0 1 2 3 4 5 6 7}
set lanes   {0 1 2 3}

if {$level ni {flat lad_port}} { error "unknown level $level" }
if {$corner ni {SS FF}}        { error "unknown corner $corner" }
if {$mode ni {func shift}}     { error "unknown mode $mode" }

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins, which the timer
# reports line by line and ignores.
sta::suppress_msg 1212

# The releases are those that the platform's flow reads. The kit also holds
# a later SIMPLE RVT FF view, which the flow leaves out.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
}

# The SRAMs have a typical view only, which serves both corners under the
# SDC's wider derate.
if {$level eq "flat"} {
    read_liberty $library/fakeram_256x64.lib
    read_liberty $library/fakeram7_128x64.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The partition is linked as a module from its own netlist, not as its
# Liberty view, so that every path inside each copy is timed.
foreach name {CHECK_TOP_NETLIST CHECK_PORT_NETLIST} {
    if {$level eq "lad_port" && $name eq "CHECK_TOP_NETLIST"} continue
    set path [session_setting $name]
    if {![file readable $path]} {
        error "netlist $path is missing"
    }
    read_verilog $path
}
if {$level eq "flat"} {
    link_design oyapock_lad
    set instances {}
    foreach port $ports {
        set instance [get_cells -quiet u_port$port]
        if {[llength $instance] != 1 || [get_property $instance ref_name] ne "lad_port"} {
            error "u_port$port is not an instance of lad_port"
        }
        lappend instances u_port$port
    }
    if {[llength [get_cells -quiet -hierarchical *]] < 100000} {
        error "the flat design holds only [llength [get_cells -hierarchical *]] cells; is the partition a black box?"
    }
} else {
    link_design lad_port
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# With parasitics the layout is routed, so its clock tree is built and the
# clocks are propagated. The SDC then refers its port budgets to the mean
# clock arrival, so the parasitics are read first. Without them the clocks
# stay ideal and every figure is an estimate.
set top_spef  [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : ""}]
set port_spef [expr {[info exists ::env(CHECK_PORT_SPEF)] ? $::env(CHECK_PORT_SPEF) : ""}]
set parasitics [expr {$port_spef ne ""}]
if {$parasitics} {
    foreach path [list $port_spef {*}[expr {$level eq "flat" ? [list $top_spef] : {}}]] {
        if {![file readable $path]} {
            error "parasitics $path are missing"
        }
    }
    if {$level eq "flat"} {
        foreach instance $instances {
            read_spef -path $instance $port_spef
        }
        read_spef $top_spef
    } else {
        read_spef $port_spef
    }
    set ::clock_tree_built 1
} elseif {$top_spef ne ""} {
    error "top parasitics given without the partition's"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_level [expr {$level eq "flat" ? "oyapock_lad" : "lad_port"}]
read_sdc constraints/${sdc_level}_${mode}.sdc

# Crossings inside the partitions. The top's constraints see each partition
# as its timing model, so the bounds of the partition's own constraints are
# given here for every copy. Gray pointers, reset states and the buffer words
# that the pointers qualify cross between each lane clock and the core clock
# through lad_sync. They are bounded by the specification's 500 ps
# source-to-synchronizer limit and have no hold relation, because the clocks
# are asynchronous. In func the Gray pointer bits are held to 160 ps into the
# first synchronizer stage, as in the partition, so that their arrivals spread
# by less than the specification's 120 ps.
if {$level eq "flat"} {
    foreach port $ports {
        foreach lane $lanes {
            set lane_clock [get_clocks p${port}_lane${lane}_clk]
            set_max_delay 500 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
            set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
            set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
            set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
        }
        # Only the write pointers cross, four bits in each of four lanes
        if {$mode eq "func"} {
            set first_stages [get_pins -of_objects [get_cells u_port$port/*_gray_sync.meta*] -filter "lib_pin_name == D"]
            if {[llength $first_stages] != 16} {
                error "u_port$port has [llength $first_stages] Gray synchronizer inputs, 16 expected"
            }
            set_max_delay 160 -ignore_clock_latency -to $first_stages
        }
    }
}

if {$parasitics} {
    set_propagated_clock [all_clocks]
}
puts "SESSION level=$level corner=$corner mode=$mode parasitics=$parasitics"
