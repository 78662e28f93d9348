# ----------------------------------------------------------------------------
# floorplan.tcl  Cross floorplan, macros, keep-outs and pins
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
source flow/platform.tcl

read_verilog $out/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)

# Synthesis buffers go: repair_design sizes the nets after placement.
remove_buffers

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um  {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {int(round($value * $::dbu))}] }

# ----------------------------------------------------------------------------
# Outline from the starting utilization
# ----------------------------------------------------------------------------

# Utilization is the cell area, scan flops included, over the core less the
# macros. The core is a 3:2 rectangle, long side east-west.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
if {$site eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] { foreach candidate [$lib getSites] { set site $candidate } }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set core_area  [expr {$macro_area + $cell_area / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin_x   [expr {round($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y   [expr {round($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
flow_layers

# ----------------------------------------------------------------------------
# Cross
# ----------------------------------------------------------------------------

set way_master [[ord::get_db] findMaster $::env(WAY_MASTER)]
set prt_master [[ord::get_db] findMaster $::env(PRT_MASTER)]
set way_width  [um [$way_master getWidth]]
set way_height [um [$way_master getHeight]]
set prt_width  [um [$prt_master getWidth]]
set prt_height [um [$prt_master getHeight]]
set channel    $::env(LANE_CHANNEL)
set halo       $::env(MACRO_HALO)

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$margin_x + $core_width}]
set y1 [expr {$margin_y + $core_height}]
set quadrant_height [expr {2 * $way_height + $channel}]
set corridor   [expr {$core_width - 2 * $way_width}]
set bar        [expr {$core_height - 2 * $quadrant_height}]
puts [format "Cross: quadrant %.2f x %.2f um, corridor %.2f um, bar %.2f um" \
    $way_width $quadrant_height $corridor $bar]
if {$corridor < $::env(MIN_CORRIDOR) || $bar < $::env(MIN_BAR_HEIGHT)} {
    error "the outline cannot hold the cross: corridor $corridor um, bar $bar um"
}

# Ways by index from their instance names
set ways [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $::env(WAY_MASTER)} continue
    if {![regexp $::env(WAY_PATTERN) [$inst getName] -> index]} {
        error "way macro [$inst getName] has no index matching $::env(WAY_PATTERN)"
    }
    if {[dict exists $ways $index]} { error "two way macros with index $index" }
    dict set ways $index $inst
}
if {[lsort -integer [dict keys $ways]] ne {0 1 2 3 4 5 6 7}} {
    error "expected ways 0 to 7, found [lsort -integer [dict keys $ways]]"
}
set prts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $macros { expr {[[$inst getMaster] getName] eq $::env(PRT_MASTER) ? $inst : [continue]} }]]
if {[llength $prts] != 2} { error "expected two $::env(PRT_MASTER) macros, found [llength $prts]" }
if {[llength $macros] != 10} { error "expected ten macros, found [llength $macros]" }

# Pins lie on the macro's lower edge in R0, so MX turns them north. Ways 0
# and 1 fill the south-west quadrant, 2 and 3 the south-east, 4 and 5 the
# north-west, 6 and 7 the north-east; the even way of a pair is on the edge.
set west_x [expr {$x0}]
set east_x [expr {$x1 - $way_width}]
set south_edge_y  [expr {$y0}]
set south_inner_y [expr {$y0 + $way_height + $channel}]
set north_edge_y  [expr {$y1 - $way_height}]
set north_inner_y [expr {$y1 - 2 * $way_height - $channel}]
set way_places [dict create \
    0 [list $west_x $south_edge_y  MX] 1 [list $west_x $south_inner_y R0] \
    2 [list $east_x $south_edge_y  MX] 3 [list $east_x $south_inner_y R0] \
    4 [list $west_x $north_edge_y  R0] 5 [list $west_x $north_inner_y MX] \
    6 [list $east_x $north_edge_y  R0] 7 [list $east_x $north_inner_y MX]]

# The table macros line the bar's east half, one halo off the ways, pins in.
set bar_y0 [expr {$y0 + $quadrant_height}]
set bar_y1 [expr {$y1 - $quadrant_height}]
set prt_x  [expr {$x1 - $prt_width}]
set prt_places [list \
    [list $prt_x [expr {$bar_y0 + $halo}] MX] \
    [list $prt_x [expr {$bar_y1 - $halo - $prt_height}] R0]]

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}
dict for {index place} $way_places { place_fixed [dict get $ways $index] {*}$place }
foreach inst $prts place $prt_places { place_fixed $inst {*}$place }

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows end a halo short of every macro, and a hard blockage over the same
# ring keeps repair and legalization out of it too.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [dbu $x0])}] [expr {max([$box yMin] - [dbu $halo], [dbu $y0])}] \
        [expr {min([$box xMax] + [dbu $halo], [dbu $x1])}] [expr {min([$box yMax] + [dbu $halo], [dbu $y1])}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return [lsort -dictionary $names]
}

# West: requests in, clock and reset, grants out, centred on the bar
set west  [concat [ports {l2_req_*}] [ports {clk_mem rst_mem_n}] [ports {l2_grant_*}]]
set east  [concat [ports {net_probe_*}] [ports {net_reply_*}]]
set north [concat [ports {ring_in_*}] [ports {clk_ring rst_ring_n}] [ports {ring_out_*}] [ports {scan_*}]]
set all   [ports *]
if {[llength $all] != [llength $west] + [llength $east] + [llength $north]} {
    error "ports on no edge: [lmap name $all { expr {$name in [concat $west $east $north] ? [continue] : $name} }]"
}

# Windows allow a quarter more than the pin pitch for rounding to tracks.
set pitch  $::env(PIN_MIN_DISTANCE)
set middle [expr {($bar_y0 + $bar_y1) / 2}]
foreach {side names} [list left $west right $east] {
    set half [expr {[llength $names] * $pitch * 0.625 + $pitch}]
    set_io_pin_constraint -group -order -pin_names $names \
        -region $side:[expr {$middle - $half}]-[expr {$middle + $half}]
}
set centre [expr {($x0 + $x1) / 2}]
set half   [expr {[llength $north] * $pitch * 0.625 + $pitch}]
if {2 * $half > $corridor} { error "north pins need [expr {2 * $half}] um, corridor is $corridor um" }
set_io_pin_constraint -group -order -pin_names $north \
    -region top:[expr {$centre - $half}]-[expr {$centre + $half}]

place_pins -hor_layers $::env(PIN_LAYER_SIDES) -ver_layers $::env(PIN_LAYER_TOP) \
    -min_distance $pitch -exclude bottom:*

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set report [open $out/2_floorplan.txt w]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "macro_area_um2       %.1f" $macro_area]
puts $report [format "core_um              %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um               %.2f x %.2f" $die_width $die_height]
puts $report [format "utilization_pct      %.2f" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $report [format "corridor_um          %.2f" $corridor]
puts $report [format "bar_um               %.2f" $bar]
close $report

write_db $out/2_floorplan.odb
