# Placement: global placement, scan stitch, port buffers, repair and legal placement
source flow/common.tcl
source flow/scan_stitch.tcl

open_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform prices clock wires at 51 ohm/um, where the M5 that the tree will use has 19.
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use
file mkdir $build_dir/reports

# Inner channels
# A density cap keeps the placer from filling the two channels between SRAM pairs with other logic, whose
# wires would then crowd the horizontal layers at the channel mouths. It guides global placement only and
# goes before legalization, which refuses taps under a blockage.
set core [[ord::get_db_block] getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set caps {}
foreach column {2 4} {
    set west [lindex [sram_column $column] 1]
    set east [lindex [sram_column [expr {$column + 1}]] 0]
    lappend caps [create_blockage -region [list $west $core_bottom $east $core_top] -max_density $inner_channel_density]
}

# Channel 4
# Channel 4, east of the last SRAM column, holds that column's window logic and the current-block buffer,
# and every wire between the band and the lanes changes layer in it. Without a cap the global route ran a
# track or two over on M3 and M4 there, so it takes the same cap over a channel's width.
set band_east [lindex [sram_column 6] 1]
lappend caps [create_blockage -region [list $band_east $core_bottom [expr {$band_east + $channel_width}] $core_top] \
    -max_density $inner_channel_density]

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
stitch_scan_chains $scan_domains $build_dir/scan_chains.txt

# Pins follow the placed logic
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
global_placement -timing_driven -incremental -density $place_density
foreach cap $caps { odb::dbBlockage_destroy $cap }

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement

save_stage place
write_def $build_dir/placed.def

# Timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/place_paths.rpt
