# Clock tree and repair at both corners
source flow/common.tcl

open_stage place both
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform prices clock wires at 51 ohm/um, where the M5 that the tree will use has 19.
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/reports
file delete $build_dir/reports/cts_latency.rpt

# scan_en tree
# Placement repair left scan_en as a chain of buffers and inverter pairs more than 20 deep. We take them out
# and build a tree by position: the loads are cut into clusters of at most scan_enable_fanout, each cluster
# gets a buffer at its centre, and the buffers are clustered again until one remains at the root.
proc scan_enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[scan_enable_loads $output [expr {$inverted ^ [string match *INV* $master]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "[$inst getName] takes scan_en inverted; the tree cannot be rebuilt by buffers"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Positions {x y object} cut into clusters of at most limit, halving along the wider side
proc cut_clusters {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set clusters [expr {([llength $points] + $limit - 1) / $limit}]
    set cut [expr {$limit * (($clusters + 1) / 2)}]
    concat [cut_clusters [lrange $points 0 $cut-1] $limit] [cut_clusters [lrange $points $cut end] $limit]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set points {}
foreach iterm [scan_enable_loads $scan_enable] {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
}
set scan_enable_sinks [llength $points]
set level 0
while {[llength $points] > 1} {
    set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_trunk_buffer}]]
    set next {}
    set index 0
    foreach cluster [cut_clusters $points $scan_enable_fanout] {
        set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        odb::dbITerm_connect [$buffer findITerm Y] $net
        foreach point $cluster { odb::dbITerm_connect [lindex $point 2] $net }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    set points $next
    incr level
}
foreach point $points { odb::dbITerm_connect [lindex $point 2] $scan_enable }
global_connect
puts "scan_en: $scan_enable_sinks loads under $level levels of buffers"

# Clock gates
# Each gate moves to the centre of the registers that it drives, so that its branch of the tree starts
# among its own registers. Placement put all eight lane gates in one corner, 50 to 100 um from them.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$sinks getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
detailed_placement

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# Port budgets follow the tree
set ::clock_tree_built 1
read_mode_sdc $func_sdc
estimate_parasitics -placement
foreach corner $repair_corners {
    report_clock_latency -scenes $corner -digits 1 >> $build_dir/reports/cts_latency.rpt
    report_clock_skew -scenes $corner -digits 1 >> $build_dir/reports/cts_latency.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM clocks
# The tree builder gives each SRAM clock pin (25 fF) a leaf buffer of its own and balances it with the
# registers, so the SRAMs stay on the tree. Each pin must arrive within sram_clock_window of the mean
# register arrival at both corners: an early SRAM eats the read path, a late one adds hold buffers.
set report [open $build_dir/reports/cts_sram.rpt w]
puts $report "SRAM clock pin arrivals against the mean register arrival, ps"
set misses {}
foreach corner $repair_corners {
    set mean [mean_clock_arrival core_clk $corner]
    foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fakeregfile*"] -filter "name =~ *clk"] {
        with_output_to_variable text { report_arrival -scene $corner $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
        set offset [expr {($early + $late) / 2 - $mean}]
        puts $report [format "%-4s %-50s %7.1f %+6.1f" $corner [get_full_name $pin] [expr {($early + $late) / 2}] $offset]
        if {abs($offset) > $sram_clock_window} { lappend misses "[get_full_name $pin] at $corner [format %+.1f $offset]" }
    }
}
close $report
if {[llength $misses]} { error "SRAM clocks off the register mean by more than $sram_clock_window ps: $misses" }

# Launching registers
# Where the grade sets a flavour, the registers that start failing paths take it before the repair, since
# their clock to output is a fixed part of every such path (plan, section 1.3 GHz grade).
if {$launch_register_flavour ne ""} { swap_launching_registers $launch_register_flavour }

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage cts
