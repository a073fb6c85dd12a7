# Tightest areas of the global route and what stands in them. Reads the grt stage of BUILD_DIR and writes
# reports/congestion_map.rpt. Run from the repository root with the layout tool.
source flow/common.tcl
open_stage grt
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Tiles of 4.32 um (16 rows)
set tile [expr {round(4.32 * $dbu)}]
set columns [expr {([$die dx] + $tile - 1) / $tile}]
set rows [expr {([$die dy] + $tile - 1) / $tile}]
proc tile_range {low high count} {
    global tile
    list [expr {max(0, $low / $tile)}] [expr {min($count - 1, ($high - 1) / $tile)}]
}

# Demand: for each layer, the guide length that each net leaves in a tile, in tracks
set layers {}
for {set level 2} {$level <= 7} {incr level} { lappend layers [$tech findLayer M$level] }
array set demand {}
array set capacity {}
foreach layer $layers {
    set name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [$layer getPitch]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} continue
            set box [$guide getBox]
            lassign [tile_range [$box xMin] [$box xMax] $columns] x0 x1
            lassign [tile_range [$box yMin] [$box yMax] $rows] y0 y1
            for {set x $x0} {$x <= $x1} {incr x} {
                for {set y $y0} {$y <= $y1} {incr y} {
                    # one track over the part of the tile that the guide spans along the layer
                    set along_low [expr {$horizontal ? max([$box xMin], $x * $tile) : max([$box yMin], $y * $tile)}]
                    set along_high [expr {$horizontal ? min([$box xMax], ($x + 1) * $tile) : min([$box yMax], ($y + 1) * $tile)}]
                    set key $x,$y
                    if {![info exists demand($key)]} { set demand($key) 0.0 }
                    set demand($key) [expr {$demand($key) + max(0, $along_high - $along_low) / double($tile)}]
                }
            }
        }
    }
    # Capacity: tracks across the tile, less those under SRAMs on M2 to M4 and under the M7 reservation
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set key $x,$y
            if {![info exists capacity($key)]} { set capacity($key) 0.0 }
            set capacity($key) [expr {$capacity($key) + $tile / double($pitch)}]
        }
    }
}
foreach obstruction [concat [$block getObstructions] [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    if {[string match *dbInst* $obstruction]} {
        set box [$obstruction getBBox]
        set blocked {M2 M3 M4}
    } else {
        set box [$obstruction getBBox]
        set blocked [list [[$box getTechLayer] getName]]
    }
    foreach name $blocked {
        set pitch [[$tech findLayer $name] getPitch]
        lassign [tile_range [$box xMin] [$box xMax] $columns] x0 x1
        lassign [tile_range [$box yMin] [$box yMax] $rows] y0 y1
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                set covered [expr {(min([$box xMax], ($x + 1) * $tile) - max([$box xMin], $x * $tile)) *
                    double(min([$box yMax], ($y + 1) * $tile) - max([$box yMin], $y * $tile)) / $tile / $tile}]
                set capacity($x,$y) [expr {$capacity($x,$y) - $covered * $tile / double($pitch)}]
            }
        }
    }
}

# What stands in a tile: SRAMs, and cells by the unit in their name
array set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        lassign [tile_range [$box xMin] [$box xMax] $columns] x0 x1
        lassign [tile_range [$box yMin] [$box yMax] $rows] y0 y1
        for {set tx $x0} {$tx <= $x1} {incr tx} {
            for {set ty $y0} {$ty <= $y1} {incr ty} { lappend units($tx,$ty,sram) [lindex [split $name .] 0].[lindex [split $name .] 1] }
        }
        continue
    }
    if {![regexp {^(g_[a-z]+\[\d+\]\.u_[a-z]+|u_[a-z_0-9]+)\.} $name -> unit]} continue
    set key $x,$y,$unit
    if {![info exists units($key)]} { set units($key) 0 }
    incr units($key)
}

# Worst tiles
set usage {}
foreach key [array names demand] {
    if {$capacity($key) > 0} { lappend usage [list $key [expr {100.0 * $demand($key) / $capacity($key)}]] }
}
set usage [lsort -real -decreasing -index 1 $usage]
set total [llength $usage]
set over 0
foreach entry $usage { if {[lindex $entry 1] > 60} { incr over } }
set lines [list "Guide usage of M2 to M7 per 4.32 um tile (tracks that the guides cross against tracks free of SRAMs" \
    "and the M7 reservation); $over of $total tiles above 60%" "" \
    [format "%-22s %6s  %s" "Tile (um)" "Usage" "What stands there"]]
foreach entry [lrange $usage 0 11] {
    lassign $entry key percent
    lassign [split $key ,] x y
    set content {}
    if {[info exists units($x,$y,sram)]} { lappend content "SRAM [join [lsort -unique $units($x,$y,sram)] {, }]" }
    set counts {}
    foreach name [array names units $x,$y,*] {
        if {[string match *,sram $name]} continue
        lappend counts [list [lindex [split $name ,] 2] $units($name)]
    }
    foreach count [lrange [lsort -integer -decreasing -index 1 $counts] 0 2] { lappend content "[lindex $count 0] [lindex $count 1]" }
    lappend lines [format "%-22s %5.0f%%  %s" [format "(%.1f, %.1f)" [expr {$x * $tile / double($dbu)}] \
        [expr {$y * $tile / double($dbu)}]] $percent [join $content {; }]]
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/congestion_map.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
