# Detailed route, fill and the final views
source flow/common.tcl

set ::clock_tree_built 1
open_stage grt both
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/route_drc_first.rpt -verbose 1
# The first call can stop with a few violations at SRAM pins. A second call starts from its wires and
# reroutes only around them, which cleared the last three in 15 s.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1
# The compact block's second call left one M6 short at an SRAM pin edge, and the router's advice is a
# further call from its wires. Calls go on while violations remain, two more at most.
proc router_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
for {set call 3} {$call <= 4 && [router_violations $build_dir/reports/route_drc.rpt] > 0} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Antennas
# The kit's technology LEF states no antenna rules, so the check has nothing to hold the wires to.
check_antennas

# Final database, DEF and netlist
# The DEF goes out before extraction, which drops the router's patches from the database.
save_stage route
write_def $build_dir/final.def
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $build_dir/final.v

# Parasitics and timing
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/route_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build_dir/reports/route_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/route_paths.rpt
