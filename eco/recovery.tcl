# Leakage recovery on the closed routed block: Vt swaps by setup slack
source flow/common.tcl

# Closed block
# A swap keeps the footprint and the wires, so sign-off's own extraction of the closed block times the ECO,
# read for each corner (a folder with SS.spef, FF.spef and TT.spef, or one file for all three). TT is
# loaded for its leakage, and its hold is kept like that of the other corners.
set closed_dir $::env(RECOVERY_FROM)
set parasitics $::env(RECOVERY_PARASITICS)
set eco_corners [concat $repair_corners TT]
set ::clock_tree_built 1
define_corners {*}$eco_corners
foreach corner $eco_corners {
    foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
    foreach name $sram_masters { read_liberty -corner $corner $lib_dir/$name.lib }
}
read_db $closed_dir/route.odb
read_constraints
foreach corner $eco_corners {
    read_spef -corner $corner [expr {[file isdirectory $parasitics] ? "$parasitics/$corner.spef" : $parasitics}]
}
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/reports

# Margins in ps
# With sign-off's parasitics this session read no endpoint near its limit more than 1.4 ps better than
# sign-off did, so a swapped path keeps 2 ps of setup slack. Hold keeps the flow's repair margin, which
# covers the block's hold at the chip's flat timing.
set setup_guard 2.0
set hold_guard $hold_margin
# A swapped driver keeps the flow's slew margin in hand below Liberty's limit of 320 ps.
set slew_limit [expr {320.0 * (1 - $slew_margin / 100.0)}]
set_max_transition $slew_limit [current_design]

# Flavours and their delay at SS, relative to a lower one: the median change of 6,700 logic gates of a
# routed block of this design, all swapped at once. They only choose and rank the swaps, and every swap is
# timed.
set flavour_order {SL L R}
set delay_ratio {SL:L 1.23 SL:R 1.63 L:R 1.34}

# The database escapes the brackets in instance names, and the timer does not.
proc instance_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Frozen clock tree: the drivers of clock nets, clock gates among them
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_cells [instance_name [$iterm getInst]] 1 }
    }
}

# Footprint of a master: size, and each pin's shapes
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]
}

# Timer pins by name
set pin_objects {}
foreach pin [get_pins */*] { dict set pin_objects [get_full_name $pin] $pin }

# Candidates
# Every logic cell of a lower flavour outside the clock tree, flops included, with the higher flavours of
# the same footprint. Each keeps its own pins and the outputs of the cells that it drives.
set candidates {}
set refused_masters {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[dict exists $clock_cells $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base flavour]} continue
    foreach target [lrange $flavour_order [lsearch $flavour_order $flavour]+1 end] {
        set other [$db findMaster $base$target]
        if {![dict exists $refused_masters $base$target]} {
            dict set refused_masters $base$target [expr {$other eq "NULL" || [footprint $other] ne [footprint $master]}]
        }
    }
    set side {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            foreach output [[$load getInst] getITerms] {
                set pin_name [instance_name [$load getInst]]/[[$output getMTerm] getName]
                if {[$output isOutputSignal] && [dict exists $pin_objects $pin_name]} {
                    lappend side [dict get $pin_objects $pin_name]
                }
            }
        }
    }
    dict set candidates $name [list $inst $base $cell [get_pins -of_objects $cell] $side]
}
dict for {master unusable} $refused_masters {
    if {$unusable} { puts "recovery: $master is missing or has another footprint, and is not used" }
}
puts "recovery: [dict size $candidates] candidates, [dict size $clock_cells] clock tree cells kept"

proc flavour_of {inst} {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

proc swap_to {name flavour} {
    global candidates db
    lassign [dict get $candidates $name] inst base
    if {![$inst swapMaster [$db findMaster $base$flavour]]} { error "recovery: $name cannot take $base$flavour" }
}

# Worst setup slack through a cell, or through the cells that it drives, and its delay from the latest input
# to the latest output
proc cell_slack {name {pins 3}} {
    global candidates
    set worst 1e30
    foreach pin [lindex [dict get $candidates $name] $pins] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc cell_delay {name} {
    global candidates
    set input -1e30
    set output -1e30
    foreach pin [lindex [dict get $candidates $name] 3] {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
        if {[get_property $pin direction] eq "output"} {
            set output [expr {max($output, $arrival)}]
        } else {
            set input [expr {max($input, $arrival)}]
        }
    }
    expr {$output > -1e20 && $input > -1e20 ? max(0.0, $output - $input) : 0.0}
}

# Cell count by flavour, without fill and taps
proc vt_counts {} {
    global block
    set counts {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    format "RVT %.2f%%, LVT %.2f%%, SLVT %.2f%% of %d cells" [expr {100.0 * [dict get $counts R] / $total}] \
        [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts SL] / $total}] $total
}

# Cell and SRAM leakage at TT in mW
proc leakage {} {
    with_output_to_variable text { report_power -corner TT -digits 4 }
    if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro] ||
        ![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        error "recovery: no leakage in the power report"
    }
    list [expr {1e3 * ($total - $macro)}] [expr {1e3 * $macro}]
}

# Worst slack of one side at each corner
proc corner_slacks {side} {
    global eco_corners
    set figures {}
    foreach corner $eco_corners {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        lappend figures [format "%s %+.1f" $corner [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "inf"}]]
    }
    join $figures ", "
}

# Endpoints below a slack, with their worst path
proc endpoints_below {side limit} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} { dict set found $pin [list $slack $end] }
    }
    return $found
}

# Pins over the slew limit and drivers over their load limit
proc limit_pins {} {
    set found {}
    foreach kind {-max_slew -max_capacitance} {
        with_output_to_variable text { report_check_types $kind -violators -digits 3 }
        foreach line [split $text \n] {
            if {[llength $line] == 5 && [lindex $line 4] eq "(VIOLATED)"} {
                lassign $line pin limit value
                set key "$kind $pin"
                if {![dict exists $found $key] || $value > [dict get $found $key]} { dict set found $key $value }
            }
        }
    }
    return $found
}

# Slew and late and early arrival of every pin, by edge
set time_properties {slew_max_rise slew_max_fall arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}

proc pin_times {} {
    global pin_objects time_properties
    set times {}
    dict for {name pin} $pin_objects {
        dict set times $name [lmap property $time_properties { get_property $pin $property }]
    }
    return $times
}

# A pin whose slew or arrival moved since the times taken before the round
proc moved {name before} {
    global pin_objects time_properties
    if {![dict exists $pin_objects $name]} { return 0 }
    set pin [dict get $pin_objects $name]
    set now [lmap property $time_properties { get_property $pin $property }]
    foreach old [dict get $before $name] new $now {
        if {$old eq $new} continue
        if {![string is double -strict $old] || ![string is double -strict $new] || abs($old) > 1e20 || abs($new) > 1e20 ||
            abs($new - $old) > 0.05} {
            return 1
        }
    }
    return 0
}

# Swapped cells behind moved pins
# From each source pin back through every pin that moved: a swapped cell is found at its own output, or
# among the loads of a moved output whose inputs did not move, or as the owner of a source pin.
proc trace_swaps {sources swapped before} {
    global block
    set found {}
    set seen {}
    set queue {}
    foreach name $sources {
        set owner [string range $name 0 [string last / $name]-1]
        if {[dict exists $swapped $owner]} { dict set found $owner 1 }
        if {![dict exists $seen $name] && [moved $name $before]} {
            dict set seen $name 1
            lappend queue $name
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set name [lindex $queue $index]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 $slash-1]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name $slash+1 end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set next {}
        if {[$iterm isOutputSignal]} {
            set owner [instance_name $inst]
            if {[dict exists $swapped $owner]} { dict set found $owner 1 }
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    set input $owner/[[$other getMTerm] getName]
                    if {[moved $input $before]} { lappend next $input }
                }
            }
            if {![llength $next]} {
                foreach other [[$iterm getNet] getITerms] {
                    set load [instance_name [$other getInst]]
                    if {[dict exists $swapped $load]} { dict set found $load 1 }
                }
            }
        } else {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { lappend next [instance_name [$other getInst]]/[[$other getMTerm] getName] }
            }
        }
        foreach other $next {
            if {[dict exists $seen $other] || ![moved $other $before]} continue
            dict set seen $other 1
            lappend queue $other
        }
    }
    dict keys $found
}

# Owners of the pins of a path
proc path_cells {end} {
    set found {}
    foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set slash [string last / $pin]
        if {$slash > 0} { dict set found [string range $pin 0 $slash-1] 1 }
    }
    dict keys $found
}

# Worst setup slack through a cell and through the cells that it drives, worst hold slack and worst slew at
# the pins of both
proc local_times {name} {
    global candidates
    lassign [dict get $candidates $name] inst base cell pins side
    set hold 1e30
    set slew 0.0
    foreach pin [concat $pins $side] {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $hold} { set hold $value }
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && $value > $slew} { set slew $value }
        }
    }
    list [cell_slack $name] [cell_slack $name 4] $hold $slew
}

# Rounds
# A round swaps each candidate whose worst path keeps share times the cell's expected delay increase above
# the setup guard, so that early rounds leave room for the other cells of the same path. It then times the
# block at every corner and undoes swaps of that round where a guard broke, until none is broken. A cell
# that was undone keeps its flavour or tries a lower one, never the same one again.
# An endpoint that starts below a guard may lose at most standing_loss in all (ps, and fF for loads), or
# failing_loss if it already fails. A swapped neighbour can slow a path by a few hundredths of a ps through
# the worst slew at a shared cell, and tracing each such loss back to its swap undoes more than it saves.
set standing_loss 0.1
set failing_loss 0.5
set shares {32 16 8 4 2 1.5 1 1 1 1 1 1 1 1}
set least_kept 20
# The least delay increase of a swap is about three quarters of the median.
set single_share 0.5
# A slower driver also slows the cells that it drives through its slew, even on paths that do not pass it,
# since a cell's output carries the worst slew of all its arcs. Their paths must keep a share of its increase.
set side_share 0.25
set paths_per_endpoint 20
set setup_floor {}
proc floor_of {guard slack} {
    global standing_loss failing_loss
    expr {min($guard, $slack - ($slack < 0 ? $failing_loss : $standing_loss))}
}
dict for {pin found} [endpoints_below max $setup_guard] {
    dict set setup_floor $pin [floor_of $setup_guard [lindex $found 0]]
}
set hold_floor {}
dict for {pin found} [endpoints_below min $hold_guard] {
    dict set hold_floor $pin [floor_of $hold_guard [lindex $found 0]]
}
set limit_ceiling {}
dict for {key value} [limit_pins] { dict set limit_ceiling $key [expr {$value + $standing_loss}] }
set refused {}
set kinds {}
set kept_total 0
set start_leakage [leakage]
set start_mix [vt_counts]
set start_setup [corner_slacks max]
set start_hold [corner_slacks min]
puts "recovery: start, $start_mix, setup $start_setup, hold $start_hold"
puts "recovery: [dict size $setup_floor] setup and [dict size $hold_floor] hold endpoints start below their guard,\
    [dict size $limit_ceiling] pins over the slew or load guard"
puts [format "recovery: start leakage at TT %.4f mW in cells, %.4f mW in SRAMs" {*}$start_leakage]
set round 0
set batches_over 0
foreach share [concat $shares single] {
    if {$batches_over && $share ne "single"} continue
    incr round
    set before [pin_times]
    set swapped {}

    # Choose
    # A batch round refuses every swap that a broken path may blame, and its estimate of the increase is a
    # median. The last round therefore tries every cell below RVT alone, the most slack first, if its slack
    # covers single_share of the increase to the next flavour up. It keeps the swap while the paths through
    # the cell and through the cells that it drives keep their guards.
    set batch {}
    if {$share eq "single"} {
        dict for {name entry} $candidates {
            lassign $entry inst base
            set flavour [flavour_of $inst]
            if {$flavour eq "R"} continue
            set target [lindex $flavour_order [lsearch $flavour_order $flavour]+1]
            if {[dict get $refused_masters $base$target]} continue
            set increase [expr {[cell_delay $name] * ([dict get $delay_ratio $flavour:$target] - 1)}]
            set slack [cell_slack $name]
            if {$slack - $setup_guard >= $single_share * $increase} {
                lappend batch [list $name $flavour $target $slack]
            }
        }
        foreach item [lsort -real -decreasing -index 3 $batch] {
            lassign $item name flavour target
            lassign [local_times $name] setup side hold slew
            swap_to $name $target
            lassign [local_times $name] new_setup new_side new_hold new_slew
            if {$new_setup >= $setup_guard && $new_side >= min($setup_guard, $side - $standing_loss) &&
                    $new_hold >= min($hold_guard, $hold - $standing_loss) &&
                    $new_slew <= max($slew_limit, $slew + $standing_loss)} {
                dict set swapped $name [list $flavour $target]
            } else {
                swap_to $name $flavour
                dict set refused $name:$target 1
            }
        }
    } else {
        dict for {name entry} $candidates {
            lassign $entry inst base
            set flavour [flavour_of $inst]
            set slack [cell_slack $name]
            set side_slack [cell_slack $name 4]
            set delay [cell_delay $name]
            foreach target [lreverse [lrange $flavour_order [lsearch $flavour_order $flavour]+1 end]] {
                if {[dict get $refused_masters $base$target] || [dict exists $refused $name:$target]} continue
                set increase [expr {$delay * ([dict get $delay_ratio $flavour:$target] - 1)}]
                if {$slack - $setup_guard >= $share * $increase && $side_slack - $setup_guard >= $share * $side_share * $increase} {
                    lappend batch [list $name $flavour $target $slack]
                    break
                }
            }
        }
        foreach item [lsort -real -decreasing -index 3 $batch] {
            lassign $item name flavour target
            swap_to $name $target
            dict set swapped $name [list $flavour $target]
        }
    }
    if {![llength $batch]} {
        puts "recovery: round $round (share $share) finds no candidate"
        set batches_over 1
        continue
    }

    # Undo until no guard is broken
    set undone 0
    for {set pass 1} {1} {incr pass} {
        set culprits {}
        set sources {}
        set broken {setup 0 hold 0 limit 0}

        # Setup: on each path below the floor, the largest increases until they cover its deficit, and from the
        # tenth pass on every swap of the path. A path without enough swaps of its own is traced back.
        dict for {pin found} [endpoints_below max $setup_guard] {
            lassign $found slack end
            set floor [expr {[dict exists $setup_floor $pin] ? [dict get $setup_floor $pin] : $setup_guard}]
            if {$slack >= $floor} continue
            dict incr broken setup
            set paths [find_timing_paths -to [get_property $end endpoint] -path_delay max -slack_max $floor \
                -group_path_count $paths_per_endpoint -endpoint_path_count $paths_per_endpoint]
            foreach path $paths {
                set need [expr {1.25 * ($floor - [get_property $path slack])}]
                set ranked {}
                set covered 0.0
                foreach owner [path_cells $path] {
                    if {![dict exists $swapped $owner]} continue
                    lassign [dict get $swapped $owner] flavour target
                    set recovered [expr {[cell_delay $owner] * (1 - 1.0 / [dict get $delay_ratio $flavour:$target])}]
                    if {[dict exists $culprits $owner]} {
                        set covered [expr {$covered + $recovered}]
                    } else {
                        lappend ranked [list $owner $recovered]
                    }
                }
                foreach item [lsort -real -decreasing -index 1 $ranked] {
                    if {$covered >= $need && $pass < 10} break
                    dict set culprits [lindex $item 0] 1
                    set covered [expr {$covered + [lindex $item 1]}]
                }
                if {$covered < $need} { lappend sources $pin [get_full_name [get_property $end endpoint_clock_pin]] }
            }
        }

        # Hold: every swapped cell behind the endpoint and its clock pin
        dict for {pin found} [endpoints_below min $hold_guard] {
            lassign $found slack end
            set floor [expr {[dict exists $hold_floor $pin] ? [dict get $hold_floor $pin] : $hold_guard}]
            if {$slack >= $floor} continue
            dict incr broken hold
            lappend sources $pin [get_full_name [get_property $end endpoint_clock_pin]]
        }

        # Slew and load: every swapped cell behind the pin
        dict for {key value} [limit_pins] {
            if {[dict exists $limit_ceiling $key] && $value <= [dict get $limit_ceiling $key]} continue
            dict incr broken limit
            lappend sources [lindex $key 1]
        }
        foreach name [trace_swaps $sources $swapped $before] { dict set culprits $name 1 }

        set count [tcl::mathop::+ {*}[dict values $broken]]
        if {!$count} break

        # A loss too small to trace falls on every swap of the round in the fan-in of its pins.
        if {![dict size $culprits]} {
            set pins {}
            foreach name $sources {
                if {[dict exists $pin_objects $name]} { lappend pins [dict get $pin_objects $name] }
            }
            if {[llength $pins]} {
                foreach cell [get_fanin -to $pins -only_cells] {
                    set name [get_full_name $cell]
                    if {[dict exists $swapped $name]} { dict set culprits $name 1 }
                }
            }
        }
        if {![dict size $culprits] || $pass > 20} {
            if {![dict size $swapped]} { error "recovery: round $round breaks [join $broken { }] with no swap left to undo" }
            puts "recovery: round $round pass $pass finds no swap to blame for [join $broken { }], and undoes the round"
            set culprits $swapped
        }
        foreach name [dict keys $culprits] {
            lassign [dict get $swapped $name] flavour target
            swap_to $name $flavour
            dict set refused $name:$target 1
            dict unset swapped $name
            incr undone
        }
        puts "recovery: round $round pass $pass undoes [dict size $culprits] swaps for broken guards ([join $broken { }])"
    }

    # Round summary
    dict for {name change} $swapped { dict incr kinds [join $change ->] }
    incr kept_total [dict size $swapped]
    puts [format "recovery: round %d (share %s) tried %d, kept %d, undid %d; %s; setup %s; hold %s" $round $share \
        [llength $batch] [dict size $swapped] $undone [vt_counts] [corner_slacks max] [corner_slacks min]]
    if {$share ne "single" && $share <= 1 && [dict size $swapped] < $least_kept} { set batches_over 1 }
}

# Summary
puts "recovery: $kept_total swaps kept over $round rounds: [join [lmap {kind count} $kinds { list $kind $count }] {, }]"
puts "recovery: before, $start_mix, setup $start_setup, hold $start_hold"
puts "recovery: after, [vt_counts], setup [corner_slacks max], hold [corner_slacks min]"
puts [format "recovery: leakage at TT %.4f mW in cells before, %.4f mW after; SRAMs %.4f mW" \
    [lindex $start_leakage 0] [lindex [leakage] 0] [lindex $start_leakage 1]]

# What stops further swaps
# Every logic cell still below RVT, by the register group at the end of its worst setup path at SS.
proc register_group {pin} {
    set name [regsub {(\$_[A-Za-z0-9_]*)?(/[A-Za-z0-9_]+)?$} $pin {}]
    regsub {(\[\*\])+$} [regsub -all {\[[0-9]+\]} $name {[*]}] {}
}

set groups {}
foreach name [dict keys $candidates] {
    lassign [dict get $candidates $name] inst base cell pins
    set flavour [flavour_of $inst]
    if {$flavour eq "R"} continue
    set outputs [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    set ends [find_timing_paths -through $outputs -path_delay max -scenes SS -group_path_count 1 -endpoint_path_count 1]
    set group "unconstrained"
    set slack 1e30
    if {[llength $ends]} {
        set group [register_group [get_full_name [get_property [lindex $ends 0] endpoint]]]
        set slack [get_property [lindex $ends 0] slack]
    }
    set tried [expr {[dict exists $refused $name:R] || [dict exists $refused $name:L]}]
    dict lappend groups $group [list $name $flavour $slack $tried]
}
set ranked [lsort -integer -decreasing -index 1 [lmap {group cells} $groups { list $group [llength $cells] }]]
set report [open $build_dir/reports/recovery_blocking.rpt w]
puts $report [format "%-48s %6s %6s %6s %10s" "register group" cells LVT SLVT "worst ps"]
foreach item $ranked {
    set cells [dict get $groups [lindex $item 0]]
    set counts {L 0 SL 0}
    set worst 1e30
    foreach cell $cells {
        dict incr counts [lindex $cell 1]
        set worst [expr {min($worst, [lindex $cell 2])}]
    }
    puts $report [format "%-48s %6d %6d %6d %10s" [lindex $item 0] [llength $cells] [dict get $counts L] \
        [dict get $counts SL] [expr {$worst < 1e29 ? [format %.1f $worst] : "none"}]]
}
puts $report "\nWorst path through the cells of each of the ten largest groups"
foreach item [lrange $ranked 0 9] {
    set cells [lsort -real -index 2 [dict get $groups [lindex $item 0]]]
    set cell [lindex $cells 0 0]
    puts $report "\n[lindex $item 0]: [llength $cells] cells, worst through $cell"
    close $report
    report_checks -through [lindex [dict get $candidates $cell] 2] -path_delay max -scenes SS \
        -fields {fanout slew} -digits 1 >> $build_dir/reports/recovery_blocking.rpt
    set report [open $build_dir/reports/recovery_blocking.rpt a]
}
close $report
set low_total [tcl::mathop::+ {*}[lmap item $ranked { lindex $item 1 }]]
set low_tried 0
dict for {group cells} $groups { foreach cell $cells { incr low_tried [lindex $cell 3] } }
puts "recovery: $low_total logic cells stay below RVT, $low_tried of them tried and undone; largest groups at the end of\
    their worst paths: [join [lmap item [lrange $ranked 0 5] { join $item { } }] {, }]"

# Recovered database, DEF and netlist
write_db $build_dir/route.odb
write_def $build_dir/final.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $build_dir/final.v

# Timing of the recovered block
# The wires are those of the closed block, so sign-off's parasitics of it still hold. The flow's own
# extraction reads setup up to 19 ps worse than sign-off's on long wires, and would show slack that
# sign-off does not.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/recovery_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build_dir/reports/recovery_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/recovery_paths.rpt
