# ============================================================================
# settings.tcl : read a level's flow settings
# ============================================================================

# Reads the plain assignments of a config.mk into ::settings, so that the
# stages see exactly what synthesis saw. A line of any other form is an error.
proc read_settings {path} {
    global settings
    set text [read [set channel [open $path]]]
    close $channel
    set text [string map [list "\\\n" " "] $text]

    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?)=\s*(.*)$} $line -> name kind value]} {
            error "$path: cannot read '$line'"
        }
        if {$kind eq "+" && [info exists settings($name)]} {
            set settings($name) [concat $settings($name) $value]
        } elseif {$kind ne "?" || ![info exists settings($name)]} {
            set settings($name) $value
        }
    }
}

proc setting {name} {
    global settings
    if {![info exists settings($name)]} {
        error "setting $name is missing"
    }
    return $settings($name)
}
