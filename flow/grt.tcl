# Global route and repair on routed wires
source flow/common.tcl

set ::clock_tree_built 1
open_stage cts both
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use
file mkdir $build_dir/reports

# Layer capacities
# Over the SRAMs M1 to M4 are blocked and M7 runs north-south, so every east-west wire across the band
# runs on M6. The stock reserve of a quarter of the tracks left 80 gcell edges over at the band's channel
# mouths, all on M6, while M2 to M5 and M7 stayed under 35%. A tenth still left 3 at the east edge. M6
# holds no pins, and the straps already come off its capacity, so it keeps no reserve. The other layers
# keep a fifth (settings.tcl).
foreach {layers adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layers $adjustment }

# Route
# Given a count, the router runs all its rounds instead of stopping once they gain little.
global_route -congestion_report_file $build_dir/reports/grt_congestion_first.rpt -congestion_iterations \
    $grt_iterations -verbose

# Repair on routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers go in after the slew repair, and one that drove a long wire ended 9 ps over its limit at
# sign-off. A second repair keeps a margin for the extracted wires.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental
check_placement

# Route again
# The incremental update after repair can leave a few gcell edges over, which a full route clears. The
# Makefile holds the router's last congestion table to no overflow.
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -congestion_iterations $grt_iterations \
    -verbose
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/grt_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/grt_paths.rpt

# M6 over the SRAM band
# Nets whose M6 guides cross the middle of the west and east SRAM columns, against the M6 tracks of the
# core height that the straps leave free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set crossings {}
foreach column {1 6} {
    lassign [sram_column $column] west east
    dict set crossings $column [expr {round(($west + $east) / 2 * $dbu)}]
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} continue
        set box [$guide getBox]
        dict for {column x} $crossings {
            if {[$box xMin] < $x && [$box xMax] > $x} { dict set hits $column [$net getName] 1 }
        }
    }
}
set core [$block getCoreArea]
set tracks [expr {int([$core dy] / double([$m6 getPitch]))}]
set strap_tracks [expr {int($tracks * 2 * ([dict get $m6_strap -width] + [dict get $m6_strap -spacing]) / [dict get $m6_strap -pitch])}]
set lines [list "M6 tracks over the core height: $tracks, of which about $strap_tracks lie under supply straps"]
foreach column {1 6} {
    set wires [expr {[dict exists $hits $column] ? [dict size [dict get $hits $column]] : 0}]
    lappend lines [format "SRAM column %d: %d nets cross on M6, %.0f%% of the free tracks" $column $wires \
        [expr {100.0 * $wires / ($tracks - $strap_tracks)}]]
}
set report [open $build_dir/reports/grt_m6_band.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage grt
