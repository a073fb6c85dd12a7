# Holds the placed design and the layout settings to the floorplan and scan targets.
# Run from the repository root: openroad -no_init -exit scripts/check_floorplan.tcl (DEF from PLACED_DEF or the build).
source flow/settings.tcl
source flow/scan_stitch.tcl

set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/placed.def"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
foreach vt $vt_names {
    foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] }
}
foreach name $sram_masters { read_liberty $lib_dir/$name.lib }
read_def $placed_def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0
proc verdict {ok name detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}
proc um {value} { expr {$value / $::dbu} }

# Settings against the specification
lassign $floorplan_utilization start placed_min placed_max
verdict [expr {$core_utilization == $start && $core_aspect == 1.5}] settings/outline \
    "starting utilization $core_utilization, width over height $core_aspect"
verdict [expr {3 * $m7_reserved_tracks == $m7_period_tracks}] settings/m7 \
    "$m7_reserved_tracks of every $m7_period_tracks M7 tracks reserved"
verdict [expr {$signal_layers eq "M2-M7" && [lindex [split $clock_layers -] 1] eq "M7"}] settings/layers \
    "signals $signal_layers, clocks $clock_layers"
verdict [expr {[dict get $scan_domains core_clk] eq {0 14} && [dict get $scan_domains apb_clk] eq {15 15}}] \
    settings/chains "chains by clock: $scan_domains"

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $core_aspect) < 0.01}] outline/aspect [format "core %.2f x %.2f um, %.3f" \
    $core_width $core_height $aspect]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
verdict [expr {$utilization >= $placed_min && $utilization <= $placed_max}] outline/utilization \
    [format "%.1f%% of the core (%g to %g%% after placement)" $utilization $placed_min $placed_max]
if {[llength $frozen_core_size]} {
    lassign $frozen_core_size frozen_width frozen_height
    verdict [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
        outline/frozen [format "core %.3f x %.3f um, die %.1f um2" $core_width $core_height \
        [expr {[um [$die dx]] * [um [$die dy]]}]]
}

# SRAM slots and orientation
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set channels_west {0.0}
foreach width $channel_widths { lappend channels_west [expr {[lindex $channels_west end] + $width}] }
set band_east [expr {[um [$core xMin]] + [lindex $channels_west end] + 6 * $macro_width + 0.2}]
set slot_faults {}
foreach slot $sram_slots {
    lassign $slot column row window bank
    set name [expr {$window eq "cur" ? "u_cur_buf.u_sram.u_macro" : "u_window$window.g_bank\\\[$bank\\\].u_sram.u_macro"}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend slot_faults "$name missing"; continue }
    set box [$inst getBBox]
    set pair [expr {($column - 1) / 2}]
    set west [expr {[um [$core xMin]] + [lindex $channels_west [expr {$pair + 1}]] + ($column - 1) * $macro_width}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    if {abs([um [$box xMin]] - $west) > 0.06} { lappend slot_faults "$name not in column $column" }
    if {[$inst getOrient] ne $orient} { lappend slot_faults "$name is [$inst getOrient], not $orient" }
    set rows_above [expr {int(([um [$core yMax]] - [um [$box yMax]]) / ($core_height / 3))}]
    if {$rows_above != $row} { lappend slot_faults "$name not in row $row" }
    if {[um [$box xMax]] > $band_east} { lappend slot_faults "$name east of the macro band" }
}
verdict [expr {[llength $macros] == [llength $sram_slots] && ![llength $slot_faults]}] macros/slots \
    "[llength $macros] SRAMs, each in its slot with its pins facing its channel [lrange $slot_faults 0 4]"

# Keep-outs around the SRAMs
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {![llength $intruders]}] macros/keepout \
    "[llength $intruders] cells within $macro_halo um of an SRAM [lrange $intruders 0 2]"

# Pins by interface and edge
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        ref_* - cur_* { set edge left }
        seed_* { set edge top }
        res_* { set edge right }
        default { set edge bottom }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $edge {
                left { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal}] }
                right { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal}] }
                top { set ok [expr {[$box yMax] == [$die yMax] && $layer eq $pin_layer_vertical}] }
                bottom { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $pin_layer_vertical}] }
            }
            if {!$ok} { lappend misplaced "$name ($layer)" }
        }
    }
}
verdict [expr {![llength $misplaced]}] pins/sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Port registers by their pins
# A port's first registers belong between its pins and the first channel behind the macros along its edge
# (port_register_distance in the settings), measured along x and y. The seeder's registers once lay 123 um from
# theirs.
proc port_registers {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set next [expr {$direction eq "INPUT" ? [$inst findITerm Y] : [$inst findITerm A]}]
            lappend found {*}[port_registers [$next getNet] $direction]
        }
    }
    return $found
}
foreach {port pattern} {reference ref_* current cur_* seed seed_* result res_*} {
    set count 0
    set far {}
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            incr count
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $port_register_distance} { lappend far [format "%s %.1f um" [$bterm getName] $distance] }
        }
    }
    verdict [expr {$count && ![llength $far]}] ports/$port [format "%d registers on the pins, farthest %.1f um, %d over %.1f um %s" \
        $count $farthest [llength $far] $port_register_distance [lrange $far 0 2]]
}

# Supply pins and the reserved M7 tracks
set m7 [[[ord::get_db] getTech] findLayer M7]
set period [expr {round($m7_period_tracks * $m7_pitch * $dbu)}]
set reserved [expr {round($m7_reserved_tracks * $m7_pitch * $dbu)}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} { lappend bands [list [$box xMin] [$box xMax]] }
}
set band_faults 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $period} {
    set end [expr {min($x + $reserved, [$die xMax])}]
    if {[list $x $end] ni $bands} { incr band_faults }
}
verdict [expr {!$band_faults && [llength $bands] == [expr {([$die dx] + $period - 1) / $period}]}] m7/reserved \
    "[llength $bands] full-height M7 blockages of [um $reserved] um every [um $period] um, $band_faults periods missing one"
set supply_faults {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > 7} { lappend supply_faults "$net_name on [$layer getName]" }
            if {$layer ne $m7} continue
            set offset [expr {([$box xMin] - [$die xMin]) % $period}]
            if {$offset < $reserved} { lappend supply_faults "$net_name strap in reserved tracks at [um [$box xMin]]" }
            lappend straps [expr {([$box xMin] - [$die xMin]) / $period}]
        }
    }
    set periods [expr {[$die dx] / $period}]
    set covered [llength [lsort -unique $straps]]
    if {$covered < $periods} { lappend supply_faults "$net_name has M7 straps in $covered of $periods periods" }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M7"} { lappend supply_faults "$net_name pin on $layer" }
            }
        }
    }
}
verdict [expr {![llength $supply_faults]}] m7/supply \
    "M7 supply straps outside the reserved tracks, as pins [lrange $supply_faults 0 3]"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_pins [$bterm getName] }
        }
    }
}
verdict [expr {![llength $high_pins]}] layers/pins "no signal pin above M7 [lrange $high_pins 0 3]"

# Scan chains
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set found [next_scan_flop [[$inst findITerm Y] getNet]]
            if {[llength $found]} { return $found }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    return {}
}
set domain_of [scan_flop_domains $scan_domains]
set second_of [synchronizer_pairs $domain_of]
set on_chain {}
set chain_faults {}
set lengths {}
dict for {clock range} $scan_domains {
    lassign $range first last
    for {set c $first} {$c <= $last} {incr c} {
        set net [[$block findBTerm "scan_in\[$c\]"] getNet]
        set length 0
        set previous ""
        while 1 {
            set found [expr {$net eq "NULL" ? {} : [next_scan_flop $net]}]
            if {![llength $found]} { lappend chain_faults "chain $c broken after $length flops"; break }
            lassign $found kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$c\]"} { lappend chain_faults "chain $c ends at $item" }
                break
            }
            if {[dict exists $on_chain $item]} { lappend chain_faults "chain $c loops at [$item getName]"; break }
            dict set on_chain $item $c
            if {[dict get $domain_of $item] ne $clock} { lappend chain_faults "chain $c holds [$item getName] of another clock" }
            if {$previous ne "" && [dict exists $second_of $previous] && [dict get $second_of $previous] ne $item} {
                lappend chain_faults "chain $c goes on from synchronizer stage [$previous getName]"
            }
            set previous $item
            incr length
            set net [[$item findITerm QN] getNet]
        }
        if {$previous ne "" && [dict exists $second_of $previous]} {
            lappend chain_faults "chain $c ends on a synchronizer's first stage"
        }
        dict lappend lengths $clock $length
    }
}
set unchained [expr {[dict size $domain_of] - [dict size $on_chain]}]
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        lappend chain_faults "$clock chains unbalanced: $counts"
    }
}
verdict [expr {!$unchained && ![llength $chain_faults]}] scan/chains \
    "[dict size $on_chain] of [dict size $domain_of] scan flops on chains of lengths $lengths,\
    [dict size $second_of] synchronizers [lrange $chain_faults 0 3]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
