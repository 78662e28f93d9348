# ----------------------------------------------------------------------------
# miter.tcl  Rev A and Rev B copies joined into one miter
# ----------------------------------------------------------------------------

yosys -import

set out      $::env(MITER_OUT)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   slow_1p08V_125C
set srams    {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Entries of a file list are taken from the list's own folder, so that a
# patched copy is read and never the files it was copied from.
proc list_sources {list} {
    set handle [open $list]
    set sources {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} { continue }
        set path [file join [file dirname $list] [file tail $line]]
        if {![file exists $path]} { error "$list names $line, but $path does not exist" }
        lappend sources $path
    }
    close $handle
    return $sources
}

proc selected {pattern} {
    set file $::out/selection.txt
    tee -q -o $file select -list {*}$pattern
    set handle [open $file]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    file delete $file
    return $names
}

# ----------------------------------------------------------------------------
# One copy: frame, flattening, clock gates, SRAMs cut out
# ----------------------------------------------------------------------------

proc read_copy {name top list tie} {
    design -reset
    foreach sram $::srams { read_liberty -lib $::sram_dir/${sram}_$::corner.lib }
    read_verilog $::env(MITER_CLOCK_GATE_MODEL)
    read_slang --threads 1 -D REVISION_TOP=$top --top revision_frame {*}[list_sources $list] tests/miter/revision_frame.sv
    hierarchy -check -top revision_frame
    yosys proc
    flatten

    # Scrubber registers out of reach of the ring
    if {$tie ne ""} {
        set wires [selected "revision_frame/w:*.$tie"]
        if {![llength $wires]} { error "$name: no wire named $tie in $top" }
        foreach wire $wires {
            log "Tied to 0: $wire"
            connect -set [lindex [split $wire /] 1] 1'b0
        }
    }

    memory -nomap
    memory_map
    opt_clean

    # Gated clocks become enables of flops on clk_mem, clk_ring included
    formalff -declockgate
    opt_clean
    set clocks [selected {t:$*dff* %x:+[CLK] w:* %i}]
    if {$clocks ne "revision_frame/clk_mem"} { error "$name: flops clocked by [join $clocks {, }]" }
    set others [selected {t:$*latch* t:$sr t:$dffsr* t:$ff t:$_*FF* t:$_*LATCH* t:$_SR_* %u %u %u %u %u %u}]
    if {[llength $others]} { error "$name: [llength $others] latches, set-reset or fine flops, first [lindex $others 0]" }

    # Every SRAM pin becomes a port of the copy
    set macros [selected "t:[join $::srams { t:}] %u"]
    if {[llength $macros] != 10} { error "$name: [llength $macros] SRAM macros, 10 expected" }
    expose -evert t:RM_IHPSG13_*
    opt_clean

    yosys rename revision_frame $name
    stat
    design -stash $name
}

read_copy gold $::env(MITER_GOLD_TOP) $::env(MITER_GOLD_LIST) ""
read_copy gate $::env(MITER_GATE_TOP) $::env(MITER_GATE_LIST) $::env(MITER_TIE)

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter

# Enables and synchronous resets go into the logic, so that the start value
# given to a flop's output also reaches its hold path
dffunmap
stat
write_rtlil $out/miter.il
