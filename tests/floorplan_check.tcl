# ----------------------------------------------------------------------------
# floorplan_check.tcl  Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)
source flow/regions.tcl

# ----------------------------------------------------------------------------
# Settings: the flow's own, then any file named in SETTINGS on top
# ----------------------------------------------------------------------------

source tests/settings.tcl
read_settings [list flow/config.mk]

# Items are judged by their keys against signoff/pending (tests/pending.tcl)
source tests/pending.tcl
pending::load
proc check {condition message {key ""}} {
    set met [uplevel 1 [list expr $condition]]
    pending::judge $met $message $key
}

# ----------------------------------------------------------------------------
# Starting utilization and outline, from the floorplan checkpoint
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
proc um2 {area} { return [expr {double($area) / $::dbu / $::dbu}] }

set cell_area  0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core   [$floorplan getCoreArea]
set width  [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100 * $cell_area / ($width * $height - $macro_area)}]
# A revision built in another's outline sets its own plan on make's command
# line, which reaches the check through the environment.
set planned [expr {100 * ([info exists ::env(PLAN_UTILIZATION)] ? $::env(PLAN_UTILIZATION) : [setting PLAN_UTILIZATION])}]
# The tolerance is the measurement's (tests/measure/targets.mk), so that the
# project states one figure.
set tolerance ""
set handle [open tests/measure/targets.mk]
foreach line [split [read $handle] "\n"] {
    regexp {^\s*UTILIZATION_TOLERANCE\s*\??=\s*([0-9.]+)} $line -> tolerance
}
close $handle
if {$tolerance eq ""} { error "no UTILIZATION_TOLERANCE in tests/measure/targets.mk" }
puts [format "starting utilization %.2f%%, core %.2f x %.2f um" $utilization $width $height]
check {abs($utilization - $planned) <= $tolerance} \
    [format "starting utilization %.2f%% is not %.0f%% +-%s" $utilization $planned $tolerance] \
    [expr {$::env(PIN_SOURCE) eq "" ? "floorplan-utilization" : "revb-floorplan-utilization"}]
check {abs($width - [setting CORE_WIDTH]) < 0.01 && abs($height - [setting CORE_HEIGHT]) < 0.01} \
    [format "core %.2f x %.2f um is not the fixed outline" $width $height]
check {abs($width / $height / 1.5 - 1.0) <= 0.05} [format "aspect %.3f is not 3:2 +-5%%" [expr {$width / $height}]]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_db $out/4_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  [expr {int(round([setting MACRO_HALO] * $dbu))}]
check {$halo > 0} "MACRO_HALO is not positive"

# Keep-outs: no row and no cell within a halo of a macro, and a blockage over it
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
check {[llength $macros] == 10} "expected ten macros, found [llength $macros]"
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
set blockages [lmap blockage [$block getBlockages] { box [$blockage getBBox] }]
foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set keepout [list [expr {max($x0 - $halo, [$core xMin])}] [expr {max($y0 - $halo, [$core yMin])}] \
                      [expr {min($x1 + $halo, [$core xMax])}] [expr {min($y1 + $halo, [$core yMax])}]]
    set inner [list [expr {[lindex $keepout 0] + 1}] [expr {[lindex $keepout 1] + 1}] \
                    [expr {[lindex $keepout 2] - 1}] [expr {[lindex $keepout 3] - 1}]]
    foreach row [$block getRows] {
        if {[overlaps [box [$row getBBox]] $inner]} { lappend pending::failures "row [$row getName] enters the keep-out of [$macro getName]"; break }
    }
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= [lindex $keepout 0] && $by0 <= [lindex $keepout 1] &&
            $bx1 >= [lindex $keepout 2] && $by1 >= [lindex $keepout 3]} { set covered 1 }
    }
    check $covered "no placement blockage covers the keep-out of [$macro getName]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box [$inst getBBox]]
    foreach macro $macros {
        lassign [box [$macro getBBox]] x0 y0 x1 y1
        if {[overlaps $cell [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]]} {
            lappend pending::failures "cell [$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# Orientation: the ways stand turned in a band along the north edge, each
# with its pins facing its pair across a lane channel that opens into the
# bar; the table macros lie on the south edge with their pins north.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
    set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
    if {$dx > 0.4} { return east }
    if {$dx < -0.4} { return west }
    if {$dy > 0.4} { return north }
    if {$dy < -0.4} { return south }
    return none
}
set channel_min [expr {[setting MIN_CHANNEL] * $dbu}]
set ways [lmap macro $macros { expr {[[$macro getMaster] getName] eq [setting WAY_MASTER] ? $macro : [continue]} }]
check {[llength $ways] == 8} "expected eight ways, found [llength $ways]"
set band_y0 [tcl::mathfunc::min {*}[lmap way $ways { [$way getBBox] yMin }]]
foreach macro $macros {
    set box  [$macro getBBox]
    set edge [pin_edge $macro]
    if {$macro in $ways} {
        check {[$macro getOrient] in {R90 R270}} "way [$macro getName] is not turned ([$macro getOrient])"
        check {[$box yMax] == [$core yMax] && [$box yMin] == $band_y0} "way [$macro getName] is not in the band along the north edge"
        set facing {}
        foreach other $ways {
            if {$other eq $macro} continue
            set obox [$other getBBox]
            if {$edge eq "east" && [$obox xMin] >= [$box xMax]} { lappend facing $other [expr {[$obox xMin] - [$box xMax]}] }
            if {$edge eq "west" && [$obox xMax] <= [$box xMin]} { lappend facing $other [expr {[$box xMin] - [$obox xMax]}] }
        }
        set nearest {}
        set gap -1
        foreach {other distance} $facing {
            if {$gap < 0 || $distance < $gap} { set gap $distance; set nearest $other }
        }
        check {$gap >= $channel_min && $nearest ne "" && [pin_edge $nearest] eq [expr {$edge eq "east" ? "west" : "east"}]} \
            "way [$macro getName] ($edge pins) does not face its pair across a lane channel"
    } else {
        check {$edge eq "north" && [$box yMin] == [$core yMin]} "table macro [$macro getName] is not on the south edge with its pins north"
        check {[$box yMax] + 2 * $halo < $band_y0} "table macro [$macro getName] closes the bar"
    }
}

# No cell region is enclosed: every lane channel reaches the bar at its
# south end, and the bar is one rectangle above the table macros.
set regions [plan_regions $block [setting WAY_MASTER]]
foreach {name boxes} $regions {
    if {![string match channel_* $name]} continue
    lassign [lindex $boxes 0] cx0 cy0 cx1 cy1
    check {$cy0 == $band_y0 && $cx1 - $cx0 >= $channel_min} "lane channel $name does not open into the bar"
}

# Region densities at placement are printed here; make measure holds them
# to their budget.
foreach {name figures} [region_density $block $regions] {
    lassign $figures used free
    puts [format "region %-10s density %.1f%%" $name [expr {$free > 0 ? 100 * $used / $free : 0.0}]]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set ring_channel [lindex [dict get $regions channel_[setting RING_CHANNEL]] 0]
lassign $ring_channel channel_x0 - channel_x1 -
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
proc level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { return 99 }
    return [$layer getRoutingLevel]
}
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split [setting $name] -] low high
    check {[level $low] >= 1 && [level $high] <= $top_level} "$name [setting $name] leaves Metal1 to Metal5"
}
foreach name {PIN_LAYER_SIDES PIN_LAYER_TOP} {
    check {[level [setting $name]] <= $top_level} "$name [setting $name] is above Metal5"
}

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend pending::failures "port $name has no pin"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set side [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" :
                    [$shape yMax] >= [$die yMax] ? "north" : [$shape yMin] <= [$die yMin] ? "south" : "inside"}]
    switch -glob -- $name {
        l2_* - clk_mem - rst_mem_n { set want west }
        net_*                      { set want east }
        default                    { set want north }
    }
    check {$side eq $want} "port $name is on the $side edge, not $want"
    check {[level $layer] <= $top_level} "port $name is on $layer"
    if {$want ne "north"} {
        check {$cy < $band_y0} "port $name lies outside the bar's height"
        check {$layer eq [setting PIN_LAYER_SIDES]} "port $name is on $layer"
    } else {
        check {$cx >= $channel_x0 && $cx <= $channel_x1} "port $name lies outside the ring channel"
        check {$layer eq [setting PIN_LAYER_TOP]} "port $name is on $layer"
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop, stitched, except the stages of a synchronizer: a
# plain flop whose output feeds only the next plain flop on the same clock
# net, or whose input comes only from such a first stage.
proc flop_kind {inst} {
    set name [[$inst getMaster] getName]
    if {$name eq [setting SCAN_FLOP] || [string match sg13g2_sdf* $name]} { return scan }
    if {[string match sg13g2_df* $name]} { return plain }
    return other
}
proc first_stage {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [llength [$q getBTerms]]} { return 0 }
    set loads [lmap iterm [$q getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} { return 0 }
    set next [[lindex $loads 0] getInst]
    return [expr {[flop_kind $next] eq "plain" && [[[lindex $loads 0] getMTerm] getName] eq "D" &&
                  [[$next findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
}
set scan 0
set stages 0
foreach inst [$block getInsts] {
    switch [flop_kind $inst] {
        scan {
            incr scan
            check {[[$inst findITerm SCD] getNet] ne "NULL"} "scan flop [$inst getName] has no scan input"
            check {[[$inst findITerm SCE] getNet] ne "NULL"} "scan flop [$inst getName] has no scan enable"
        }
        plain {
            incr stages
            set ok [first_stage $inst]
            if {!$ok} {
                set d [[$inst findITerm D] getNet]
                foreach iterm [$d getITerms] {
                    if {[$iterm isOutputSignal] && [flop_kind [$iterm getInst]] eq "plain" && [first_stage [$iterm getInst]]} { set ok 1 }
                }
            }
            check $ok "plain flop [$inst getName] is no synchronizer stage"
        }
    }
}
puts "scan flops $scan, synchronizer stages $stages"
check {$scan > 0} "no scan flop in the design"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

pending::close_check floorplan-
foreach miss $pending::misses { puts "MISS (listed in signoff/pending) $miss" }
foreach failure [lrange $pending::failures 0 49] { puts "FAIL $failure" }
if {[llength $pending::failures]} { error "floorplan check: [llength $pending::failures] failure(s)" }
puts "floorplan check passed[expr {[llength $pending::misses] ? " but for [llength $pending::misses] miss(es) listed in signoff/pending" : ""}]"
