# ============================================================================
# session.tcl : open and save a stage's database
# ============================================================================

# Slow-corner Liberty of every threshold flavour in use, plus any extra views
# (macros) that the level names.
proc read_asap7_libraries {flavours {extra {}}} {
    # The kit's Liberty has timing groups on output pins, which the timer
    # reports line by line and ignores.
    suppress_message STA 1212
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $directory/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach file $extra {
        read_liberty $file
    }
}

proc open_stage {database {extra_libraries {}}} {
    set_thread_count $::env(THREADS)
    read_asap7_libraries [setting ASAP7_USE_VT] $extra_libraries
    read_db $database
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Written under a temporary name first, so that a failed stage never leaves a
# database that make would take as current.
proc save_stage {name} {
    set path $::env(BUILD_DIR)/$name.odb
    write_db $path.partial
    file rename -force $path.partial $path
}
