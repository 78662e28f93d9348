# ----------------------------------------------------------------------------
# control_outputs.tcl  Top ports and control outputs for the X check
# ----------------------------------------------------------------------------

# Control outputs are every output of the top except
#   the payload NAME_data of a link with an output NAME_valid and an input
#   NAME_ready, which the receiver reads only with valid, and
#   the scan outputs scan_*, which show a chain's last flop and are defined
#   only in scan shift.
# Each is checked on the clock that the port table of the interface document
# gives it, which must be a clock input of the top.

lassign $argv top_file doc_file include_file forced_port wrapper_file
if {$include_file eq "" || ($forced_port ne "" && $wrapper_file eq "")} {
    puts stderr "usage: tclsh control_outputs.tcl TOP.sv INTERFACE.rst INCLUDE.svh \[PORT WRAPPER.sv\]"
    exit 1
}

proc fail {message} {
    puts stderr "error: $message"
    exit 1
}

proc read_file {name} {
    if {[catch {open $name} handle]} { fail "cannot read $name" }
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# Port list of the top module
# ----------------------------------------------------------------------------

set module  ""
set ports   {}
set inside  0
set number  0
foreach line [split [read_file $top_file] "\n"] {
    incr number
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {!$inside} {
        if {[regexp {^module\s+(\w+)} $line -> module]} { set inside 1 }
        continue
    }
    if {$line eq "" || [regexp {^(import\s+[\w:*]+;|#\(|parameter\s.*|\)\s*\(|\()$} $line]} continue
    if {$line eq ");"} break
    if {[regexp {^(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?$} $line -> direction msb name]} {
        set width [expr {$msb eq "" ? 1 : $msb + 1}]
        dict set ports $name [dict create direction $direction width $width]
        continue
    }
    fail "$top_file:$number: port list line not understood: $line"
}
if {$module eq "" || ![dict size $ports]} { fail "no port list in $top_file" }

# ----------------------------------------------------------------------------
# Port table of the interface document, section 1
# ----------------------------------------------------------------------------

# Rows lie between the second and third rule of the table's borders.
set table   [dict create]
set section ""
set rules   0
foreach line [split [read_file $doc_file] "\n"] {
    if {[regexp {^(\d+)\s+\w} $line -> section]} continue
    if {$section ne "1"} continue
    if {[regexp {^=+(\s+=+)+\s*$} $line]} { incr rules; continue }
    if {$rules != 2 || [string trim $line] eq ""} continue
    if {![regexp {^``(\w+)``\s+(in|out)\s+(\d+)\s+(\S+)\s+(.*)$} $line -> name direction width clock function]} {
        fail "$doc_file: port table row not understood: $line"
    }
    dict set table $name [dict create direction ${direction}put width $width clock $clock function $function]
}

foreach name [lsort -unique [concat [dict keys $ports] [dict keys $table]]] {
    if {![dict exists $table $name]} { fail "$name is a port of $module but not in the port table of $doc_file" }
    if {![dict exists $ports $name]} { fail "$name is in the port table of $doc_file but not a port of $module" }
    foreach key {direction width} {
        if {[dict get $ports $name $key] ne [dict get $table $name $key]} {
            fail "$name: $key [dict get $ports $name $key] in $top_file, [dict get $table $name $key] in $doc_file"
        }
    }
}

# ----------------------------------------------------------------------------
# Clocks, resets and control outputs
# ----------------------------------------------------------------------------

# A clock input has a period "(N ns)" in its row; reset rst_NAME_n belongs to
# clock clk_NAME.
set clocks [dict create]
set resets [dict create]
dict for {name port} $table {
    if {[dict get $port direction] ne "input"} continue
    if {[regexp {^clk_\w+$} $name]} {
        if {![regexp {\(([0-9.]+) ns\)} [dict get $port function] -> period]} { fail "clock $name has no period in $doc_file" }
        dict set clocks $name [dict create period $period reset "" outputs {}]
    }
}
dict for {name port} $table {
    if {[dict get $port direction] ne "input" || ![regexp {^rst_(\w+)_n$} $name -> domain]} continue
    if {![dict exists $clocks clk_$domain]} { fail "reset $name has no clock clk_$domain" }
    dict set clocks clk_$domain reset $name
}
dict for {clock settings} $clocks {
    if {[dict get $settings reset] eq ""} { fail "clock $clock has no reset" }
}

set control  {}
set excluded {}
dict for {name port} $table {
    if {[dict get $port direction] ne "output"} continue
    if {[regexp {^(\w+)_data$} $name -> link] && [dict exists $table ${link}_valid] && [dict exists $table ${link}_ready]
        && [dict get $table ${link}_valid direction] eq "output" && [dict get $table ${link}_ready direction] eq "input"} {
        lappend excluded "$name (payload)"
        continue
    }
    if {[string match scan_* $name]} {
        lappend excluded "$name (scan)"
        continue
    }
    set clock [dict get $port clock]
    if {![dict exists $clocks $clock]} { fail "control output $name is on '$clock', which is no clock input" }
    dict with clocks $clock { lappend outputs $name }
    lappend control $name
}
if {![llength $control]} { fail "no control output in $module" }
if {$forced_port ne "" && $forced_port ni $control} { fail "$forced_port is not a control output" }

# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------

proc packed_range {width} {
    return [expr {$width > 1 ? "\[[expr {$width - 1}]:0\]" : ""}]
}

set bits 0
foreach name $control { incr bits [dict get $table $name width] }
set domains [dict keys $clocks]

set out {}
lappend out "// Written by control_outputs.tcl from $top_file and $doc_file"
lappend out ""
lappend out "// Ports"
dict for {name port} $table {
    lappend out [format "logic %-7s %s;" [packed_range [dict get $port width]] $name]
}
lappend out ""
lappend out "localparam int    CONTROL_OUTPUTS = [llength $control];"
lappend out "localparam int    CONTROL_BITS    = $bits;"
lappend out "localparam string CONTROL_NAMES   = \"[join $control {, }]\";"
lappend out "localparam string EXCLUDED_NAMES  = \"[join $excluded {, }]\";"
lappend out ""

lappend out "// Clocks"
dict for {clock settings} $clocks {
    lappend out "initial begin"
    lappend out "  $clock = 1'b0;"
    lappend out "  forever #([dict get $settings period] / 2.0) $clock = ~$clock;"
    lappend out "end"
}
lappend out ""

lappend out "// Ready inputs high, every other input low"
lappend out "task automatic drive_idle;"
dict for {name port} $table {
    if {[dict get $port direction] ne "input" || [dict exists $clocks $name] || [regexp {^rst_\w+_n$} $name]} continue
    lappend out "  $name = [expr {[string match *_ready $name] ? {'1} : {'0}}];"
}
lappend out "endtask"
lappend out ""

lappend out "// One process a clock domain: reset, release, then a check every cycle"
set index 0
foreach clock $domains {
    set reset [dict get $clocks $clock reset]
    lappend out "int checked_$clock;"
    lappend out "task automatic run_$clock;"
    lappend out "  $reset = 1'b0;"
    lappend out "  #(RESET_HOLD + $index * RELEASE_STEP);"
    lappend out "  $reset = 1'b1;"
    lappend out "  repeat (SETTLE_CYCLES) @(negedge $clock);"
    lappend out "  while (!all_checked()) begin"
    lappend out "    @(negedge $clock);"
    lappend out "    checked_$clock++;"
    foreach name [dict get $clocks $clock outputs] {
        lappend out "    if ((^$name) === 1'bx) unknown(\"$name\", \$sformatf(\"%b\", $name), \"$clock\", checked_$clock);"
    }
    lappend out "  end"
    lappend out "endtask"
    lappend out ""
    incr index
}

lappend out "function automatic bit all_checked;"
lappend out "  return [join [lmap clock $domains { string cat "checked_$clock >= cycles" }] { && }];"
lappend out "endfunction"
lappend out ""
lappend out "task automatic run_domains;"
lappend out "  fork"
foreach clock $domains { lappend out "    run_${clock}();" }
lappend out "  join"
lappend out "endtask"
lappend out ""
lappend out "function automatic string cycle_summary;"
lappend out "  return \$sformatf(\"[join [lmap clock $domains { string cat "%0d $clock" }] { and }] cycles\", [join [lmap clock $domains { string cat checked_$clock }] {, }]);"
lappend out "endfunction"

set handle [open $include_file w]
puts $handle [join $out "\n"]
close $handle
puts "control outputs: [join $control {, }]; excluded: [join $excluded {, }]"

# ----------------------------------------------------------------------------
# Wrapper with one control output unknown, for the bad case
# ----------------------------------------------------------------------------

if {$forced_port ne ""} {
    set out {}
    lappend out "// Written by control_outputs.tcl: $module with $forced_port unknown"
    lappend out "module ${module}_forced_x ("
    set declarations [lmap {name port} $table {
        format "  %-6s logic %-7s %s" [dict get $port direction] [packed_range [dict get $port width]] $name
    }]
    lappend out "[join $declarations ",\n"]"
    lappend out ");"
    lappend out ""
    lappend out "  logic [packed_range [dict get $table $forced_port width]] ${forced_port}_unused;"
    lappend out ""
    lappend out "  $module u_slice (.*, .${forced_port}(${forced_port}_unused));"
    lappend out ""
    lappend out "  assign $forced_port = 'x;"
    lappend out ""
    lappend out "endmodule"
    set handle [open $wrapper_file w]
    puts $handle [join $out "\n"]
    close $handle
    puts "$wrapper_file: $module with $forced_port unknown"
}
