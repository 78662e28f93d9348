# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis for the slow corner
# ----------------------------------------------------------------------------

yosys -import

set out      $::env(FLOW_DIR)
set top      $::env(DESIGN_NAME)
set lib      $::env(STDCELL_SLOW_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

proc selected {pattern} {
    set file $::out/selection.txt
    tee -q -o $file select -list {*}$pattern
    set handle [open $file]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    file delete $file
    return $names
}

# splitnets numbers the new bit names in memory order, and later passes sort
# names by that number, so the netlist changed between checkouts and runs.
# The design is read back into an emptied name table to number the names in
# file order.
proc split_nets {} {
    set file $::out/split_nets.il
    splitnets
    write_rtlil -sort $file
    design -reset
    # Cleaning the empty design makes Yosys free the unused names now
    opt_clean
    read_rtlil $file
    file delete $file
}

# ----------------------------------------------------------------------------
# Kit cells and macros as black boxes
# ----------------------------------------------------------------------------

read_liberty -lib $lib
foreach sram $::env(SRAM_SLOW_LIBS) { read_liberty -lib $sram }

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set overrides {}
if {$::env(BLT_ENTRIES) ne ""} { lappend overrides -G BLT_ENTRIES=$::env(BLT_ENTRIES) }
# Parsed on one thread: parallel parsing changes the order of names and so
# the netlist from run to run.
# Units named in SYNTH_UNITS are mapped on their own and flattened after
# mapping, so that their cells carry the unit's instance name and placement
# can put each unit on its side of the floorplan. Synthesis also cannot
# merge equal registers of two lanes then.
set units $::env(SYNTH_UNITS)
if {[llength $units]} {
    read_slang --threads 1 --keep-hierarchy --top $top {*}$overrides -f $::env(RTL_FILE_LIST)
    hierarchy -check -top $top
    foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit* }
    set scope ""
} else {
    read_slang --threads 1 --top $top {*}$overrides -f $::env(RTL_FILE_LIST)
    hierarchy -check -top $top
    set scope $top/
}

# ----------------------------------------------------------------------------
# Synchronizer stages: plain flops, mapped before flattening
# ----------------------------------------------------------------------------

# A stage is found by the source file of its module (one module per file).
foreach module $::env(SYNC_MODULES) {
    setattr -set sync_stage 1 "${scope}a:src=*$module.sv:*"
}
opt_dff a:sync_stage
simplemap a:sync_stage
split_nets
yosys rename -wire a:sync_stage t:\$_*DFF* %i
dfflegalize -cell {$_DFF_PN0_} 01 a:sync_stage
techmap -map flow/flop_map.v a:sync_stage
set sync_flops [selected "${scope}a:sync_stage ${scope}t:$::env(PLAIN_FLOP) %i"]
if {![llength $sync_flops]} { error "no flop from a synchronizer module ($::env(SYNC_MODULES))" }
log "Synchronizer stages: [llength $sync_flops]"

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten
opt_clean -purge

# ----------------------------------------------------------------------------
# Clock gates for registers with an enable
# ----------------------------------------------------------------------------

# Each set of at least CLOCK_GATE_MIN flops that share a clock and an enable
# gets one gate and loses its hold multiplexer, so that its flops are
# clocked only in the cycles that load them. The gates' test enable is
# scan_en, as in the RTL's own gates, so that every chain shifts and the
# enables are seen in capture. The lanes have no scan_en port and keep their
# enables, which are high in most cycles of the workload.
set gate_minimum $::env(CLOCK_GATE_MIN)
if {$gate_minimum > 0} {
    set rtl_gates [selected $top/t:sg13g2_slgcp_1]
    clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $gate_minimum $top
    set test_enable scan_en
    if {![llength [selected $top/w:$test_enable]]} { error "no $test_enable port in $top" }
    set added 0
    set gates [selected $top/t:sg13g2_slgcp_1]
    yosys cd $top
    foreach gate $gates {
        if {$gate in $rtl_gates} continue
        connect -port [lindex [split $gate /] 1] SCE $test_enable
        incr added
    }
    yosys cd
    log "Clock gates added: $added, beside [llength $rtl_gates] of the RTL"
}

# ----------------------------------------------------------------------------
# Register names and flops
# ----------------------------------------------------------------------------

# Every kit flop has an asynchronous reset, so flops without one get a tied
# reset, and set flops an inverted reset flop.
split_nets
yosys rename -wire t:\$_*DFF*
dfflegalize -cell {$_DFF_PN0_} 01
techmap -D SCAN -map flow/flop_map.v
opt_clean -purge

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
setundef -zero
abc -liberty $lib {*}$dont_use -D $::env(ABC_DELAY_PS) -constr $out/abc.constr
split_nets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

if {[llength $units]} {
    yosys rename -enumerate -pattern _%_ t:*
    setattr -mod -unset keep_hierarchy
    flatten
    opt_clean -purge
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable $::env(SCAN_ENABLE_PORT)
if {![llength [selected $top/w:$enable]]} { error "no $enable port in $top" }
foreach flop [selected $top/t:$::env(SCAN_FLOP)] {
    connect -port [lindex [split $flop /] 1] SCE $enable
}

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -q -o $out/1_synth_stat.txt stat -liberty $lib {*}[concat {*}[lmap sram $::env(SRAM_SLOW_LIBS) {list -liberty $sram}]]


# Cell counts: synthesis buffers and tie cells are set apart from logic
set counts [dict create all 0 buffers 0 ties 0 macros 0 scan_flops 0 plain_flops 0 clock_gates 0]
set handle [open $out/1_synth_stat.txt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+((?:sg13g2|RM)_\w+)$} $line -> count type]} continue
    dict incr counts all $count
    switch -glob -- $type {
        sg13g2_buf_*     { dict incr counts buffers $count }
        sg13g2_tie*      { dict incr counts ties $count }
        RM_*             { dict incr counts macros $count }
        sg13g2_sdf*      { dict incr counts scan_flops $count }
        sg13g2_df*       { dict incr counts plain_flops $count }
        sg13g2_*lgcp*    { dict incr counts clock_gates $count }
    }
}
close $handle
dict set counts logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set report [open $out/1_synth_cells.txt w]
dict for {name count} $counts { puts $report [format "%-12s %8d" $name $count] }
close $report
