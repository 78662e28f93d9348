# ----------------------------------------------------------------------------
# floorplan.tcl  Way band, table macros, keep-outs and pins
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
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze, so a netlist change moves only the
# starting utilization, which is measured here: cell area, scan flops
# included, over the core less the macros.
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
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
if {$site eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] { foreach candidate [$lib getSites] { set site $candidate } }
}

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x    $::env(DIE_MARGIN_X)
set margin_y    $::env(DIE_MARGIN_Y)
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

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
# Macros
# ----------------------------------------------------------------------------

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

set way_master [[ord::get_db] findMaster $::env(WAY_MASTER)]
set prt_master [[ord::get_db] findMaster $::env(PRT_MASTER)]
set way_width  [um [$way_master getHeight]]
set way_height [um [$way_master getWidth]]
set prt_width  [um [$prt_master getWidth]]
set prt_height [um [$prt_master getHeight]]
set halo       $::env(MACRO_HALO)

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$margin_x + $core_width}]
set y1 [expr {$margin_y + $core_height}]

# Turned a quarter, a way is tall and narrow with its pins on a long side.
# Four pairs stand along the north edge, back to back one halo apart, and
# the two ways of a pair face the lane channel between them.
set channel [expr {($core_width - 8 * $way_width - 3 * $halo) / 4}]
set band_y0 [expr {$y1 - $way_height}]
set bar_y1  [expr {$band_y0 - $halo}]
puts [format "Way band: channels %.2f um wide, bar %.2f um high" $channel [expr {$bar_y1 - $y0}]]
if {$channel < $::env(MIN_CHANNEL) || $bar_y1 - $y0 < $::env(MIN_BAR_HEIGHT)} {
    error "the outline cannot hold the way band: channel $channel um, bar [expr {$bar_y1 - $y0}] um"
}

# Lower-left corner, whatever the orientation
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# R90 turns the pin edge east and R270 west: the even way of a pair is on
# its west side.
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {$x0 + $pair * (2 * $way_width + $channel + $halo)}]
    place_fixed [dict get $ways [expr {2 * $pair}]]     $west_x $band_y0 R90
    place_fixed [dict get $ways [expr {2 * $pair + 1}]] [expr {$west_x + $way_width + $channel}] $band_y0 R270
}

# The table macros lie side by side on the south edge, under the middle and
# east of the bar, pins north.
set prt_x [expr {$x1 - $prt_width}]
foreach inst [lreverse $prts] {
    place_fixed $inst $prt_x $y0 MX
    set prt_x [expr {$prt_x - $halo - $prt_width}]
}
set prt_y1 [expr {$y0 + $prt_height + $halo}]

# Every macro's pins must face the logic: the ways' the channel, the
# tables' the bar.
foreach inst $macros {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set side_x [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
    set side_y [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
    if {[[$inst getMaster] getName] eq $::env(WAY_MASTER)} {
        regexp $::env(WAY_PATTERN) [$inst getName] -> index
        set facing [expr {$index % 2 ? $side_x < -0.4 : $side_x > 0.4}]
    } else {
        set facing [expr {$side_y > 0.4}]
    }
    if {!$facing} { error "pins of [$inst getName] do not face the logic ([$inst getOrient])" }
}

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

# West: requests in, clock and reset, grants out, within the bar's height.
# East: probes out and replies in, above the table macros. North: the ring
# and scan, centred on the ring channel.
set west  [concat [ports {l2_req_*}] [ports {clk_mem rst_mem_n}] [ports {l2_grant_*}]]
set east  [concat [ports {net_probe_*}] [ports {net_reply_*}]]
set north [concat [ports {ring_in_*}] [ports {clk_ring rst_ring_n}] [ports {ring_out_*}] [ports {scan_*}]]
set all   [ports *]
if {[llength $all] != [llength $west] + [llength $east] + [llength $north]} {
    error "ports on no edge: [lmap name $all { expr {$name in [concat $west $east $north] ? [continue] : $name} }]"
}

# Windows allow a quarter more than the pin pitch for rounding to tracks.
set pitch  $::env(PIN_MIN_DISTANCE)
foreach {side names bottom} [list left $west $y0 right $east $prt_y1] {
    set middle [expr {($bottom + $bar_y1) / 2}]
    set half   [expr {[llength $names] * $pitch * 0.625 + $pitch}]
    if {$middle - $half < $bottom} { error "$side pins need [expr {2 * $half}] um, the bar has [expr {$bar_y1 - $bottom}] um" }
    set_io_pin_constraint -group -order -pin_names $names \
        -region $side:[expr {$middle - $half}]-[expr {$middle + $half}]
}
set ring_x [expr {$x0 + $::env(RING_CHANNEL) * (2 * $way_width + $channel + $halo) + $way_width + $channel / 2}]
set half   [expr {[llength $north] * $pitch * 0.625 + $pitch}]
if {2 * $half > $channel} { error "north pins need [expr {2 * $half}] um, the channel has $channel um" }
set_io_pin_constraint -group -order -pin_names $north \
    -region top:[expr {$ring_x - $half}]-[expr {$ring_x + $half}]

# A revision built in another's outline takes every pin from that one's
# final layout: the same layer, shape and place.
if {$::env(PIN_SOURCE) eq ""} {
    place_pins -hor_layers $::env(PIN_LAYER_SIDES) -ver_layers $::env(PIN_LAYER_TOP) \
        -min_distance $pitch -exclude bottom:*
} else {
    set source_db [odb::dbDatabase_create]
    odb::read_db $source_db $::env(PIN_SOURCE)
    set source [[$source_db getChip] getBlock]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set from [$source findBTerm [$bterm getName]]
        if {$from eq "NULL" || ![llength [$from getBPins]]} { error "port [$bterm getName] has no pin in $::env(PIN_SOURCE)" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        foreach from_pin [$from getBPins] {
            set bpin [odb::dbBPin_create $bterm]
            foreach shape [$from_pin getBoxes] {
                set layer [[ord::get_db_tech] findLayer [[$shape getTechLayer] getName]]
                odb::dbBox_create $bpin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
            $bpin setPlacementStatus [$from_pin getPlacementStatus]
        }
    }
    foreach bterm [$source getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$block findBTerm [$bterm getName]] eq "NULL"} { error "port [$bterm getName] of $::env(PIN_SOURCE) is missing" }
    }
    odb::dbDatabase_destroy $source_db
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set report [open $out/2_floorplan.txt w]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "macro_area_um2       %.1f" $macro_area]
puts $report [format "core_um              %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um               %.2f x %.2f" $die_width $die_height]
puts $report [format "utilization_pct      %.2f" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $report [format "channel_um           %.2f" $channel]
puts $report [format "bar_um               %.2f" [expr {$bar_y1 - $y0}]]
close $report

write_db $out/2_floorplan.odb
