# Spare-cell groups on the recovered routed block, in free sites, with their tie nets routed alone
source flow/common.tcl

set from_dir $::env(SPARE_FROM)
set ::clock_tree_built 1
file mkdir $build_dir/reports

read_corner_liberty
read_db $from_dir/route.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Margin for metal changes
# The recovery left 2 ps of setup on every path. A metal change cannot give a cell another flavour, and its
# new wires and loads took up to 5 ps from paths beside them, so the base keeps a larger guard: along each
# path below it, from its end back, a logic cell goes to the next faster flavour of its footprint where the
# path gains and the cell's hold slack stays at the flow's margin (or where it was, if lower). Sign-off's
# extraction of the closed block (SPARE_PARASITICS) times it, since a swap keeps every wire.
set setup_guard 8.0
set flavour_after {R L L SL}
foreach corner $repair_corners { read_spef -corner $corner $::env(SPARE_PARASITICS)/$corner.spef }

proc odb_instance {pin} {
    $::block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
}

proc end_slack {endpoint} {
    get_property [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0] slack
}

set swaps {}
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    set gained 0
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set slack [end_slack $endpoint]
        foreach point [lreverse [get_property $end points]] {
            if {$slack >= $setup_guard} break
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [odb_instance $pin]
            if {$inst eq "NULL"} continue
            set output [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] || ![dict exists $flavour_after $flavour]} continue
            set faster $base[dict get $flavour_after $flavour]
            if {[$db findMaster $faster] eq "NULL"} continue
            set hold [get_property $pin slack_min]
            $inst swapMaster [$db findMaster $faster]
            set new_slack [end_slack $endpoint]
            if {$new_slack > $slack + 0.1 && [get_property $pin slack_min] >= min($hold, $hold_margin)} {
                lappend swaps [list [get_full_name [get_cells -of_objects $pin]] $master $faster]
                set slack $new_slack
                set gained 1
            } else {
                $inst swapMaster [$db findMaster $master]
            }
        }
    }
    set left [llength [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 100000 -endpoint_path_count 1]]
    puts "spare: guard round $round, [llength $swaps] swaps in all, $left endpoints below $setup_guard ps"
    if {!$gained} break
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set file [open $build_dir/reports/guard_swaps.txt w]
foreach swap $swaps { puts $file $swap }
close $file

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -start_incremental

# Mix of one group: kind, kit cell, count
set spare_mix {
    sdfh    SDFHx1    2
    buf     BUFx2     6
    inv     INVx1     2
    nand2   NAND2x1   1
    nand3   NAND3x1   1
    nand4   NAND4xp75 1
    nor2    NOR2x1    1
    nor3    NOR3x1    1
    nor4    NOR4xp75  1
    and2    AND2x2    1
    and3    AND3x1    1
    and4    AND4x1    1
    or2     OR2x2     2
    or3     OR3x1     1
    or4     OR4x1     1
    ao21    AO21x1    1
    ao22    AO22x1    1
    ao32    AO32x1    1
    oa21    OA21x2    1
    oa22    OA22x2    1
    xor2    XOR2x1    1
    xnor2   XNOR2x1   1
}
set ties_per_group 2

# Group points
# A grid over the core, and one group at each control unit, at the median position of the unit's control
# registers (names that start as given)
set grid_x {18 54 90 126 162}
set grid_y {20 60 100}
set unit_groups {
    apb     {u_apb_regs.status[}
    status  {u_block_ctx.status_hold[ u_block_ctx.status_dirty}
    context {u_block_ctx.opened[ u_block_ctx.handshake[}
    pass    {u_pass_ctrl.}
    seeder  {u_seeder.u_stream_in.count[ u_seeder.u_stream_in.port_valid u_seeder.u_stream_in.port_ready}
    ref     {u_ref_fill.u_stream_in.count[ u_ref_fill.u_stream_in.port_valid u_ref_fill.u_stream_in.port_ready
             u_ref_fill.wr_en[}
    cur     {u_cur_buf.u_stream_in.count[ u_cur_buf.u_stream_in.port_valid u_cur_buf.u_stream_in.port_ready}
    rows    {u_cur_buf.row[ u_cur_buf.half_full[}
    result  {u_result.res_valid u_result.tail_valid}
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set groups {}
set row 1
foreach y $grid_y {
    set column 1
    foreach x $grid_x {
        dict set groups r${row}c${column} [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        incr column
    }
    incr row
}
# A tap must sit beside the register it reads, or its wire loads that register's paths. So the buffers and
# inverters of a unit's group stand beside the unit's registers, spread over them: each next one beside the
# register farthest from those already taken.
set tap_kinds {buf inv}
set beside {}
proc spread_over {points count} {
    set taken {}
    while {[llength $taken] < $count} {
        set best ""
        set best_distance -1
        foreach point $points {
            lassign $point x y
            set nearest [expr {2 ** 62}]
            foreach other $taken {
                lassign $other other_x other_y
                set nearest [expr {min($nearest, abs($x - $other_x) + abs($y - $other_y))}]
            }
            if {$nearest > $best_distance} {
                set best $point
                set best_distance $nearest
            }
        }
        lappend taken $best
    }
    return $taken
}

foreach {group patterns} $unit_groups {
    set xs {}
    set ys {}
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $patterns {
            if {[string first $prefix $name] == 0} {
                lassign [centre $inst] x y
                lappend xs $x
                lappend ys $y
                lappend points [list $x $y]
                break
            }
        }
    }
    if {[llength $xs] == 0} { error "spare: no registers for group $group" }
    dict set groups $group [list [median $xs] [median $ys]]
    set taps 0
    foreach {kind cell count} $spare_mix { if {$kind in $tap_kinds} { incr taps $count } }
    dict set beside $group [spread_over [lsort -unique $points] $taps]
    puts [format "spare: group %-7s at %7.2f %7.2f, median of %d registers" $group \
        [expr {[median $xs] / double($dbu)}] [expr {[median $ys] / double($dbu)}] [llength $xs]]
}

# Cells and ties
# Each group's inputs are dealt out to its tie cells in turn, cell by cell, so each tie net stays within
# its half of the group.
set spares {}
dict for {group point} $groups {
    set ties {}
    for {set index 0} {$index < $ties_per_group} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie_$index]
        set net [odb::dbNet_create $block spare_${group}_lo_$index]
        [$tie findITerm L] connect $net
        lappend ties $net
        lappend spares $tie
        dict set position $tie $point
    }
    set cells {}
    set tap_points [expr {[dict exists $beside $group] ? [dict get $beside $group] : {}}]
    foreach {kind cell count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            if {$master eq "NULL"} { error "spare: no master $cell" }
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            lappend cells $inst
            lappend spares $inst
            if {$kind in $tap_kinds && [llength $tap_points]} {
                set tap_points [lassign $tap_points tap_point]
                dict set position $inst $tap_point
            } else {
                dict set position $inst $point
            }
        }
    }
    set half [expr {([llength $cells] + 1) / 2}]
    set count 0
    foreach inst $cells {
        set net [lindex $ties [expr {$count < $half ? 0 : 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} { $iterm connect $net }
        }
        incr count
    }
}
puts "spare: [dict size $groups] groups, [llength $spares] cells"

# Placement
# The fill comes out and every start cell is locked, so the detailed placer moves only the spares, from their
# group's point onto the nearest free sites. The fill goes back after routing.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        dict set locked $inst $status
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $spares {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $locked { $inst setPlacementStatus $status }
check_placement
global_connect

# Spread of each group, and how far the placer moved its cells from their points
set file [open $build_dir/reports/spares.txt w]
puts $file [format "%-8s %9s %9s %6s %10s %10s" group x y cells spread_um moved_um]
dict for {group point} $groups {
    lassign $point px py
    set xs {}
    set ys {}
    set moved 0
    foreach inst $spares {
        if {![string match spare_${group}_* [$inst getName]]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        lassign [dict get $position $inst] target_x target_y
        set moved [expr {max($moved, abs($x - $target_x) + abs($y - $target_y))}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    puts $file [format "%-8s %9.2f %9.2f %6d %10.2f %10.2f" $group [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
        [llength $xs] $spread [expr {$moved / double($dbu)}]]
}
close $file

# Routing
# The tie nets are the only new nets and the only ones without wires. The global router routes them, and the
# detailed router then routes them alone. Its layer range must be the flow's: a narrower one takes every
# existing wire above it for a violation.
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

# Database, DEF, netlist
write_db $build_dir/route.odb
write_def $build_dir/final.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $build_dir/final.v
