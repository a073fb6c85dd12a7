# Shared set-up for every layout stage
source flow/settings.tcl
set_thread_count $thread_count

proc read_libraries {} {
    global tech_lef cell_lefs sram_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
    read_slow_liberty
}

proc read_slow_liberty {} {
    global lib_dir sram_masters
    foreach file [corner_liberty SS] { read_liberty $file }
    foreach name $sram_masters { read_liberty $lib_dir/$name.lib }
}

# Cell Liberty of one corner, every flavour
proc corner_liberty {corner} {
    global lib_dir vt_names lib_releases
    set files {}
    foreach vt $vt_names {
        dict for {group release} $lib_releases {
            lappend files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        }
    }
    return $files
}

# Slow and fast corners together, for repair after the clock tree
# The SRAMs have a typical view only, which serves both corners under the constraints' 10% derate.
proc read_corner_liberty {} {
    global lib_dir sram_masters repair_corners
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
        foreach name $sram_masters { read_liberty -corner $corner $lib_dir/$name.lib }
    }
}

proc read_constraints {} {
    global func_sdc platform_dir
    read_mode_sdc $func_sdc
    source $platform_dir/setRC.tcl
}

# A mode's constraints, and the variant's additions to every mode
proc read_mode_sdc {file} {
    global variant_sdc
    read_sdc $file
    foreach extra $variant_sdc { read_sdc $extra }
}

# Resume from the database of an earlier stage, at the slow corner or at both
proc open_stage {name {corners slow}} {
    global build_dir
    if {$corners eq "both"} { read_corner_liberty } else { read_slow_liberty }
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Pins by interface and edge
proc constrain_pins {} {
    foreach {edge patterns} {
        left {ref_* cur_*}
        top {seed_*}
        right {res_*}
        bottom {apb_* scan_* core_clk apb_clk core_rst_n apb_rst_n}
    } {
        set names {}
        foreach pattern $patterns { lappend names {*}[lmap port [get_ports $pattern] { get_name $port }] }
        set_io_pin_constraint -region $edge:* -pin_names $names
    }
}

# Width in um of the channels west of SRAM pair PAIR (0 to 2), or of all three
proc channels_west_of {pair} {
    global channel_widths
    set width 0.0
    foreach channel [lrange $channel_widths 0 [expr {min($pair, 2)}]] { set width [expr {$width + $channel}] }
    return $width
}

# West and east edges, in um, of the SRAM column that holds a slot of the map
proc sram_column {column} {
    global sram_slots
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach slot $sram_slots {
        lassign $slot slot_column row window bank
        if {$slot_column != $column} continue
        set name [expr {$window eq "cur" ? "u_cur_buf.u_sram.u_macro" : "u_window$window.g_bank\\\[$bank\\\].u_sram.u_macro"}]
        set box [[$block findInst $name] getBBox]
        return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}

# Registers that start a path with negative setup slack take the faster flavour, same footprint and pins
proc swap_launching_registers {flavour} {
    set db [ord::get_db]
    set swapped {}
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        if {[$start is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$start instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
        dict set swapped $inst [$db findMaster $stem$flavour]
    }
    dict for {inst master} $swapped { $inst swapMaster $master }
    puts "launching registers of failing paths: [dict size $swapped] swapped to $flavour"
}
