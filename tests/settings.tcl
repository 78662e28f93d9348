# ----------------------------------------------------------------------------
# settings.tcl  Settings of the project's own checks, read from make files
# ----------------------------------------------------------------------------

# Assignments NAME = value and NAME ?= value of each file in turn (later
# files override earlier ones), then the file named in SETTINGS on top, if
# any. Other lines are skipped.
proc read_settings {files} {
    if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} { lappend files $::env(SETTINGS) }
    set ::settings [dict create]
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*(\w+)\s*\??=\s*([^#]*)} $line -> name value]} { dict set ::settings $name [string trim $value] }
        }
        close $handle
    }
}
proc setting {name} { return [dict get $::settings $name] }
