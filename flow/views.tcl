# Hand-off views of the routed block: abstract, netlist, constraints, parasitics and timing models
source flow/common.tcl

set ::clock_tree_built 1
set views_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir
set view_step $::env(VIEW_STEP)

proc read_layout {} {
    global tech_lef cell_lefs sram_lefs build_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
    read_db $build_dir/route.odb
}

# Extraction with the kit's rules, handed to the timer
proc extract_to {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

switch $view_step {
    abstract {
        # Abstract and netlist
        # Every layer in use is blocked over the whole die. The M7 obstructions are redrawn afterwards, so
        # that the top keeps its reserved tracks.
        read_layout
        write_abstract_lef -bloat_occupied_layers $work_dir/bme_tool.lef
        set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
        }]]
        write_verilog -remove_cells $physical $views_dir/bme.v
    }
    sdc {
        # Constraints as shipped
        # The port budgets refer to registers near the mean clock arrival, which the sign-off procedure picks
        # on the extracted tree. write_sdc then gives the choice as plain -reference_pin options.
        set view_mode $::env(VIEW_MODE)
        set ::scan_enable_free 0
        read_slow_liberty
        read_layout
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        read_mode_sdc constraints/$view_mode.sdc
        write_sdc -digits 3 $views_dir/bme_$view_mode.sdc
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
    }
    timing {
        # Parasitics and timing model of one corner
        # Each corner has a session of its own, since a model written with several corners loaded takes the
        # slow clock-to-output at every one. The constraints come without their driving cells, which the
        # model would otherwise count into every arc.
        set view_corner [string toupper $::env(VIEW_CORNER)]
        set name bme_[string tolower $view_corner]
        foreach file [corner_liberty $view_corner] { read_liberty $file }
        foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
        read_layout
        # Sign-off's own extraction where a run has written it (VIEW_SPEF_DIR), since the layout tool's reads
        # long wires up to 19 ps worse. A Vt swap changes no wire, so the closed block's serves the recovered.
        if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
            file copy -force $::env(VIEW_SPEF_DIR)/$view_corner.spef $views_dir/$name.spef
            read_spef $views_dir/$name.spef
        } else {
            extract_to $views_dir/$name.spef
        }
        read_mode_sdc $work_dir/func_views.sdc
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        write_timing_model -library_name $name -cell_name $design_top $views_dir/$name.lib
    }
    default {
        error "VIEW_STEP is $view_step, where abstract, sdc or timing was expected"
    }
}
