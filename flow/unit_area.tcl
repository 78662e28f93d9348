# ----------------------------------------------------------------------------
# unit_area.tcl  Standard-cell area by unit, hierarchical synthesis
# ----------------------------------------------------------------------------

yosys -import
package require json

set out  $::env(FLOW_DIR)
set top  $::env(DESIGN_NAME)
set lib  $::env(STDCELL_SLOW_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# ----------------------------------------------------------------------------
# Kit cells, macros and RTL
# ----------------------------------------------------------------------------

read_liberty -lib $lib
foreach sram $::env(SRAM_SLOW_LIBS) { read_liberty -lib $sram }

set overrides {}
if {$::env(BLT_ENTRIES) ne ""} { lappend overrides -G BLT_ENTRIES=$::env(BLT_ENTRIES) }
# Every instance becomes a module of its own, named after its path
# (dir_lane$dir_slice.g_lane[3].u_lane), so a unit is found by its name.
read_slang --threads 1 --keep-hierarchy --top $top {*}$overrides -f $::env(RTL_FILE_LIST)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Mapping as in the flat synthesis, without flattening
# ----------------------------------------------------------------------------

synth -top $top
opt_clean -purge

dfflegalize -cell {$_DFF_PN0_} 01
foreach module $::env(SYNC_MODULES) {
    techmap -map flow/flop_map.v "$module\$*"
}
techmap -D SCAN -map flow/flop_map.v
opt_clean -purge

set constraints [open $out/unit_area_abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
setundef -zero
abc -liberty $lib {*}$dont_use -D $::env(ABC_DELAY_PS) -constr $out/unit_area_abc.constr
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# ----------------------------------------------------------------------------
# Area by module
# ----------------------------------------------------------------------------

# The floorplan removes the synthesis buffers, and the macros are not
# standard cells, so both are deleted before the count. The netlist is not
# used after this.
delete t:sg13g2_buf_*
delete t:RM_*
tee -q -o $out/unit_area_stat.json stat -json -liberty $lib

set handle [open $out/unit_area_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set modules [dict get $stat modules]
set total   [dict get $stat design area]

# ----------------------------------------------------------------------------
# Units: the instances of the top module, lanes summed
# ----------------------------------------------------------------------------

set units [dict create]
set inside 0.0
dict for {type count} [dict get $modules "\\$top" num_cells_by_type] {
    if {![regexp "^(\\w+)\\\$$top\\.(.+)\$" $type -> module path]} continue
    set area [dict get $modules "\\$type" area]
    regsub {\[[0-9]+\]} $path {[*]} unit
    if {![dict exists $units $unit]} { dict set units $unit [list $module 0 0.0] }
    lassign [dict get $units $unit] module instances sum
    dict set units $unit [list $module [incr instances] [expr {$sum + $area}]]
    set inside [expr {$inside + $area}]
}
if {![dict exists $units {g_lane[*].u_lane}] || [lindex [dict get $units {g_lane[*].u_lane}] 1] != 8} {
    error "expected eight lane instances in $top"
}
dict set units "(top level)" [list $top 1 [expr {$total - $inside}]]

set floorplan $::env(FLAT_FLOW_DIR)/2_floorplan.txt
set handle [open $floorplan]
if {![regexp {cell_area_um2\s+([0-9.]+)} [read $handle] -> flat]} { error "no cell area in $floorplan" }
close $handle
set scale [expr {$flat / $total}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out/unit_area.txt w]
puts $report [format "hierarchical_um2     %.0f" $total]
puts $report [format "flat_um2             %.0f  %s" $flat $floorplan]
puts $report [format "scale                %.4f" $scale]
puts $report ""
puts $report [format "%-22s %-16s %5s %12s %7s %12s" unit module count hier_um2 share scaled_um2]
set rows [lmap {unit figures} $units { list $unit {*}$figures }]
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row unit module instances area
    puts $report [format "%-22s %-16s %5d %12.0f %6.1f%% %12.0f" $unit $module $instances $area \
        [expr {100 * $area / $total}] [expr {$area * $scale}]]
}
close $report
