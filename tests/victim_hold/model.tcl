# ----------------------------------------------------------------------------
# model.tcl  Rev B with the victim flag check, written as one AIGER property
# ----------------------------------------------------------------------------

yosys -import

set out      $::env(VICTIM_HOLD_OUT)
set list     $::env(VICTIM_HOLD_LIST)
set check    $::env(VICTIM_HOLD_CHECK)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   slow_1p08V_125C
set srams    {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Entries of the file list are taken from the list's own folder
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

foreach sram $srams { read_liberty -lib $sram_dir/${sram}_$corner.lib }
read_verilog $::env(VICTIM_HOLD_CLOCK_GATE_MODEL)
read_slang --threads 1 -D REVISION_TOP=dir_slice --top revision_frame {*}$sources $check tests/miter/revision_frame.sv
hierarchy -check -top revision_frame
yosys proc
flatten

# Function mode: the scan mode and scan enable inputs are held low, as the
# specification's function mode holds them
foreach port {scan_mode scan_en} {
    delete -port revision_frame/$port
    connect -set $port 1'b0
    log "Held low: $port"
}

# Cut points: each named register output becomes a free input in every
# cycle. That only adds behaviours, so a proof with cut points holds for the
# design without them; a counterexample may need a cut point taken out.
foreach wire [expr {[info exists ::env(VICTIM_HOLD_CUT)] ? $::env(VICTIM_HOLD_CUT) : ""}] {
    tee -q -o $out/cut.txt select -count w:u_revision.$wire
    set handle [open $out/cut.txt]
    set text [read $handle]
    close $handle
    if {![regexp {(\d+) objects} $text -> count] || $count != 1} { error "cut point $wire: $text" }
    cutpoint w:u_revision.$wire
    log "Cut point: $wire"
}

# The check must be there: one pair of assertions for each entry
chformal -lower
tee -q -o $out/asserts.txt select -count t:\$assert
set handle [open $out/asserts.txt]
set text [read $handle]
close $handle
if {![regexp {(\d+) objects} $text -> count] || $count == 0} { error "no assertion of the check reached the model ($text)" }
log "Assertions: $count"

memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_clean

# Every SRAM pin becomes a free input
expose -evert t:RM_IHPSG13_*
opt_clean

async2sync
formalff -clk2ff
dffunmap
setundef -anyseq
opt_clean
check -assert

# The assertions are the only property
miter -assert -flatten revision_frame property
hierarchy -top property
write_rtlil $out/property.il
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -map $out/property.aim -ywmap $out/property.ywmap $out/property.aig
