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
    if {$inner_channel_density >= 100} break
    set west [lindex [sram_column $column] 1]
    set east [lindex [sram_column [expr {$column + 1}]] 0]
    lappend caps [create_blockage -region [list $west $core_bottom $east $core_top] -max_density $inner_channel_density]
}

# Channel 4
# Channel 4, east of the last SRAM column, holds that column's window logic and the current-block buffer,
# and every wire between the band and the lanes changes layer in it. Without a cap the global route ran a
# track or two over on M3 and M4 there, so it takes the same cap over a channel's width.
set band_east [lindex [sram_column 6] 1]
lappend caps [create_blockage -region [list $band_east $core_bottom [expr {$band_east + $channel4_width}] $core_top] \
    -max_density $channel4_density]

# Seed port region
# The seeder writes its pairs into the block context, which lies with pass control and the APB registers in the
# south. It has more nets to the context than to the seed pins, so the placer took the seed port's register, its
# queue and the seeder south, up to 123 um from their pins. A region on the north edge of the field now holds
# the unit that takes the seed pins. The placer keeps every other cell out of a region, so it is sized to the
# unit's own cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seed_units {}
foreach port [get_ports seed_*] {
    if {[get_property $port direction] ne "input"} continue
    set nets [list [[$block findBTerm [get_name $port]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                dict set seed_units [lindex [split [$inst getName] .] 0] 1
            }
        }
    }
}
if {[dict size $seed_units] != 1} { error "the seed pins feed registers of [dict size $seed_units] units: [dict keys $seed_units]" }
set seed_unit [lindex [dict keys $seed_units] 0]
set seed_members {}
foreach inst [$block getInsts] {
    if {[string match $seed_unit.* [$inst getName]]} { dict set seed_members $inst 1 }
}
set seed_registers [dict size $seed_members]

# The unit's logic
# A gate joins when everything that its outputs drive is already in the unit.
set grown 1
while {$grown} {
    set grown 0
    foreach inst [dict keys $seed_members] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE} || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set gate [$driver getInst]
            if {[dict exists $seed_members $gate] || [$gate findITerm CLK] ne "NULL"} continue
            set own 1
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]]} { set own 0 }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $seed_members [$load getInst]]} { set own 0 }
                }
            }
            if {$own} {
                dict set seed_members $gate 1
                set grown 1
            }
        }
    }
}

# Box on the north edge, centred on the field east of channel 4
set seed_area 0.0
foreach inst [dict keys $seed_members] {
    set master [$inst getMaster]
    set seed_area [expr {$seed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set field_west [expr {$band_east + $channel4_width}]
set field_east [expr {[$core xMax] / double($dbu)}]
set seed_width [expr {round($seed_area / $seed_region_density / $seed_region_depth / $site_width) * $site_width}]
set seed_west [expr {round(($field_west + $field_east - $seed_width) / 2 / $site_width) * $site_width}]
set seed_east [expr {$seed_west + $seed_width}]
set seed_south [expr {$core_top - round($seed_region_depth / $row_height) * $row_height}]
set seed_region [odb::dbRegion_create $block seed_port]
odb::dbBox_create $seed_region [expr {round($seed_west * $dbu)}] [expr {round($seed_south * $dbu)}] \
    [expr {round($seed_east * $dbu)}] [expr {round($core_top * $dbu)}]
foreach inst [dict keys $seed_members] { $seed_region addInst $inst }
puts [format "Seed port region: %s with %d registers and %d gates, %.1f um2, from %.2f to %.2f um east, %.2f um deep" \
    $seed_unit $seed_registers [expr {[dict size $seed_members] - $seed_registers}] $seed_area $seed_west $seed_east \
    [expr {$core_top - $seed_south}]]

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
