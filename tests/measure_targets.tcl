# ----------------------------------------------------------------------------
# measure_targets.tcl  Physical and clock targets outside sign-off
# ----------------------------------------------------------------------------

set out $::env(MEASURE_DIR)
file mkdir $out
source flow/regions.tcl
source tests/pending.tcl
pending::load

# ----------------------------------------------------------------------------
# Settings: the flow's, the specification's limits, then SETTINGS on top
# ----------------------------------------------------------------------------

source tests/settings.tcl
read_settings [list flow/config.mk tests/measure/targets.mk]

# Each row: figure, value, limit and verdict, judged by its key against
# signoff/pending (tests/pending.tcl); the key is the level's MEASURE_KEY and
# the figure's name. A part that cannot run fails and cannot be listed.
set rows {}
proc row {figure value limit pass} {
    set key [pending::key [setting MEASURE_KEY] $figure]
    set verdict [pending::judge $pass "$figure $value, limit $limit" $key]
    lappend ::rows [list $key $figure $value $limit $verdict]
}
proc part {name body} {
    if {[catch { uplevel 1 $body } message]} {
        set verdict [pending::judge 0 "$name: cannot measure: $message"]
        lappend ::rows [list - $name "cannot measure: $message" - $verdict]
    }
}
proc within {value target tolerance} { return [expr {abs($value - $target) <= $tolerance}] }

# ----------------------------------------------------------------------------
# Starting utilization and cells, from the floorplan checkpoint
# ----------------------------------------------------------------------------

part "starting utilization" {
    if {![file exists $::env(FLOORPLAN_DB)]} { error "no floorplan database $::env(FLOORPLAN_DB)" }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
    set floorplan [[$floorplan_db getChip] getBlock]
    set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]

    set ties [list [lindex [setting TIE_HIGH] 0] [lindex [setting TIE_LOW] 0]]
    set cell_area  0.0
    set macro_area 0.0
    set macros     0
    set logic      0
    foreach inst [$floorplan getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] ni $ties && ![string match sg13g2_buf_* [$master getName]]} { incr logic }
    }
    set core [$floorplan getCoreArea]
    set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
    set utilization [expr {100 * $cell_area / $free}]
    row "starting utilization" [format "%.2f%% (%.0f / %.0f um2)" $utilization $cell_area $free] \
        "[setting UTILIZATION_PCT]% +-[setting UTILIZATION_TOLERANCE]" \
        [within $utilization [setting UTILIZATION_PCT] [setting UTILIZATION_TOLERANCE]]

    set deviation [expr {100.0 * ($logic - [setting LOGIC_CELLS]) / [setting LOGIC_CELLS]}]
    row "logic cells at floorplan" [format "%d (%+.1f%%)" $logic $deviation] \
        "[setting LOGIC_CELLS] +-[setting LOGIC_CELLS_TOLERANCE_PCT]%" \
        [expr {abs($deviation) <= [setting LOGIC_CELLS_TOLERANCE_PCT]}]
    row "SRAM macros" $macros [setting MACROS] [expr {$macros == [setting MACROS]}]
}

# ----------------------------------------------------------------------------
# Outline, kept from the floorplan
# ----------------------------------------------------------------------------

proc outline {rect} {
    return [format "%.2f x %.2f um" [expr {double([$rect dx]) / $::dbu}] [expr {double([$rect dy]) / $::dbu}]]
}
proc corners {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

part "outline" {
    if {![file exists $::env(FINAL_DB)]} { error "no final database $::env(FINAL_DB)" }
    read_db $::env(FINAL_DB)
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    foreach {name final plan} [list die $die [$floorplan getDieArea] core [$block getCoreArea] [$floorplan getCoreArea]] {
        set area [expr {double([$final dx]) * [$final dy] / $dbu / $dbu}]
        row "$name outline" [format "%s, %.0f um2" [outline $final] $area] "floorplan's [outline $plan]" \
            [expr {[corners $final] eq [corners $plan]}]
    }

    # Long side east-west
    foreach {name rect} [list die $die core [$block getCoreArea]] {
        set aspect [expr {double([$rect dx]) / [$rect dy]}]
        set limit  [setting ASPECT_RATIO]
        row "$name aspect ratio" [format "%.3f" $aspect] "$limit +-[setting ASPECT_TOLERANCE_PCT]%" \
            [within [expr {$aspect / $limit}] 1.0 [expr {[setting ASPECT_TOLERANCE_PCT] / 100.0}]]
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

part "pin sides" {
    set sides {west east north south}
    set found [dict create]
    set stray {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set want ""
        foreach side $sides {
            foreach pattern [setting PINS_[string toupper $side]] {
                if {$want eq "" && [string match $pattern $name]} { set want $side }
            }
        }
        set edges {}
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend edges [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" :
                                     [$shape yMax] >= [$die yMax] ? "north" : [$shape yMin] <= [$die yMin] ? "south" : "inside"}]
            }
        }
        set edges [lsort -unique $edges]
        if {$want eq "" || $edges ne [list $want]} { lappend stray "$name ([join $edges /], plan [expr {$want eq "" ? "none" : $want}])" }
        if {[llength $edges] == 1} { dict incr found $edges }
    }
    foreach side $sides {
        set count [expr {[dict exists $found $side] ? [dict get $found $side] : 0}]
        set groups [setting PINS_[string toupper $side]]
        set want   [setting PIN_COUNT_[string toupper $side]]
        row "$side edge pins" $count "$want[expr {[llength $groups] ? ": $groups" : ""}]" [expr {$count == $want}]
    }
    row "ports off their planned edge" [llength $stray] 0 [expr {![llength $stray]}]
    foreach port [lrange $stray 0 9] { puts "off plan: $port" }

    # The clock enters within the bar's height: below the lowest way
    set bar_top [$die yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [setting WAY_MASTER]} { set bar_top [expr {min($bar_top, [[$inst getBBox] yMin])}] }
    }
    foreach name [setting CLOCK_PINS] {
        set clock_pin [$block findBTerm $name]
        if {$clock_pin eq "NULL"} { error "no port $name" }
        set shape [lindex [[lindex [$clock_pin getBPins] 0] getBoxes] 0]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        row "$name height on the west edge" [format "%.1f um" [expr {double($y) / $units}]] \
            [format "below %.1f um" [expr {double($bar_top) / $units}]] [expr {$y < $bar_top && [$shape xMin] <= [$die xMin]}]
    }
}

# ----------------------------------------------------------------------------
# Power grid layers
# ----------------------------------------------------------------------------

part "power grid" {
    set grid_layers {}
    set pin_layers  {}
    set supplies    {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        lappend supplies [$net getName]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} { lappend grid_layers [[$box getTechLayer] getName] }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] { lappend pin_layers "[$net getName]:[[$shape getTechLayer] getName]" }
            }
        }
    }
    set grid_layers [lsort -unique $grid_layers]
    set pin_layers  [lsort -unique $pin_layers]
    row "grid layers" [expr {[llength $grid_layers] ? $grid_layers : "none"}] [setting GRID_LAYERS] \
        [expr {$grid_layers eq [lsort [setting GRID_LAYERS]]}]
    set want [lmap supply [lsort $supplies] { string cat $supply : [setting SUPPLY_PIN_LAYER] }]
    row "supply pins" [expr {[llength $pin_layers] ? $pin_layers : "none"}] "every supply on [setting SUPPLY_PIN_LAYER]" \
        [expr {[llength $supplies] && $pin_layers eq $want}]
}

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------

# The budget holds at placement, before the tree and repair add their
# cells, so the placed database is measured. Filler and decap cells are no
# logic and stay out of the density.
part "region density" {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $::env(PLACE_DB)
    set placed [[$placed_db getChip] getBlock]
    foreach {name figures} [region_density $placed [plan_regions $placed [setting WAY_MASTER]]] {
        lassign $figures used free
        set density [expr {$free > 0 ? 100 * $used / $free : 100.0}]
        row "density $name" [format "%.1f%%" $density] "[setting REGION_DENSITY_PCT]%" \
            [expr {$density <= [setting REGION_DENSITY_PCT]}]
    }
}

# ----------------------------------------------------------------------------
# Clock tree, one session a corner
# ----------------------------------------------------------------------------

set clock    [setting CLOCK]
set ::env(MEASURE_CLOCK) $clock
set ::env(MEASURE_SDC)   [setting CLOCK_SDC]
set openroad [auto_execok openroad]
set threads  [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set sources  {}
if {![llength [setting CORNERS]]} { row "$clock corners" none "every corner" 0 }
foreach corner [setting CORNERS] {
    part "$clock at $corner" {
        set result $out/clock_$corner.txt
        file delete $result
        set ::env(MEASURE_CORNER) $corner
        if {[catch {
            exec timeout [setting CORNER_TIMEOUT_S] {*}$openroad -no_init -no_splash -exit -threads $threads \
                tests/measure/clock_corner.tcl > $out/clock_$corner.log 2>@1
        } message]} {
            error "session failed ([lindex [split $message \n] end]), see $out/clock_$corner.log"
        }

        set figures [dict create]
        set handle [open $result]
        foreach line [split [string trim [read $handle]] "\n"] {
            if {![regexp {^(\w+)\s+(.+)$} $line -> key value]} { close $handle; error "unparsed line '$line' in $result" }
            dict set figures $key $value
        }
        close $handle
        foreach key {parasitics registers sram_pins sram_sinks unclocked insertion_ns earliest_ns skew_ns sram_lead_ns} {
            if {![dict exists $figures $key]} { error "no $key in $result" }
        }
        dict with figures {}
        lappend sources $corner $parasitics

        row "$clock sinks $corner" "$registers registers, $sram_pins of $sram_sinks SRAM pins, $unclocked unclocked" \
            "every SRAM pin, none unclocked" [expr {$sram_pins == $sram_sinks && $unclocked == 0 && $registers > 0}]
        row "$clock insertion $corner" [format "%.3f ns" $insertion_ns] "[setting INSERTION_DELAY_NS] ns" \
            [expr {$insertion_ns <= [setting INSERTION_DELAY_NS]}]
        row "$clock skew $corner" [format "%.3f ns" $skew_ns] "[setting CLOCK_SKEW_NS] ns" \
            [expr {$skew_ns <= [setting CLOCK_SKEW_NS]}]
        row "$clock SRAM lead $corner" [format "%.3f ns" $sram_lead_ns] "[setting SRAM_CLOCK_LEAD_NS] ns early" \
            [expr {$sram_lead_ns <= [setting SRAM_CLOCK_LEAD_NS]}]
    }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

set report [open $out/measure_targets.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "%-20s %s" "floorplan database" $::env(FLOORPLAN_DB)]
    puts $channel [format "%-20s %s" "final database" $::env(FINAL_DB)]
    foreach {corner source} $sources { puts $channel [format "%-20s %s: %s" "parasitics" $corner $source] }
    puts $channel [format "%-20s %s" "clock latency" "midway between the SDC's early and late arrival at each sink"]
    puts $channel ""
    puts $channel [format "%-36s %-48s %-44s %-7s %s" figure value limit verdict key]
    foreach entry $rows {
        lassign $entry key figure value limit verdict
        puts $channel [format "%-36s %-48s %-44s %-7s %s" $figure $value $limit $verdict $key]
    }
    puts $channel ""
    puts $channel "pass: met; FAIL: missed and not listed; MISS: missed and listed in signoff/pending;"
    puts $channel "LISTED: met but listed, which fails the measurement until the row is removed"
}
close $report

pending::close_check [setting MEASURE_KEY]-
foreach miss $pending::misses { puts "MISS (listed in signoff/pending) $miss" }
foreach failure $pending::failures { puts "FAIL $failure" }
set failed [llength $pending::failures]
if {$failed} { error "target measurement: $failed failure(s) beside [llength $pending::misses] listed miss(es), see $out/measure_targets.txt" }
puts "target measurement passed[expr {[llength $pending::misses] ? " but for [llength $pending::misses] miss(es) listed in signoff/pending" : ""}]"
