# Floorplan: outline, macros, keep-outs, reserved M7 tracks, pins and taps
source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Flops are counted at the size of their scan twins, which replace them in the next stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $frozen_core_size]} {
    lassign $frozen_core_size core_width core_height
} else {
    set core_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
    set core_width [expr {$core_aspect * $core_height}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ ""} [$inst getName]] $inst }
}
set macro_width [expr {[[$db findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster fakeregfile_128x64] getHeight] / double($dbu)}]
# Gap between SRAM rows. Spread rows also leave it above the north row and below the south row.
set stack_gap [expr {($core_height - 3 * $macro_height) / ($macro_rows eq "flush" ? 2 : 4)}]
if {$stack_gap < $macro_stack_gap_min} {
    error "core height $core_height um leaves $stack_gap um between SRAM rows, less than $macro_stack_gap_min"
}

# Pin access
# The SRAM pins are 24 nm squares on M4 at the macro edge, and the macro's M4 supply bars stop 48 nm from
# that edge. Where the M3 and M5 tracks fall across the pins decides whether the router reaches them without
# crowding the bars: a column with an M5 track across its pins left 300 spacing faults, and one with an M5
# track 1 nm past its pins on the bar side left 358. Each column therefore moves by less than the common
# period of the M3 and M5 tracks, without overlapping its pair partner, until its pins stand at the phase
# of the columns that routed clean (sram_pin_phase, from the die origin, where both track grids start).
set pin_box [[lindex [[[$db findMaster fakeregfile_128x64] findMTerm "wdata_in\[0\]"] getMPins] 0] getBBox]
set pin_width [expr {[$pin_box dx] / double($dbu)}]
foreach {layer origin step} {M3 9 36 M5 12 48} {
    lassign [[[ord::get_db_block] findTrackGrid [[$db getTech] findLayer $layer]] getGridPatternX 0] found count pitch
    if {$found != $origin || $pitch != $step} {
        error "$layer tracks start at $found nm every $pitch nm, where sram_pin_phase assumes $origin and $step"
    }
}
# Eastward shift in dbu, under one period, that brings the pins of a column at x to their phase
proc pin_shift {x orient} {
    global dbu macro_width pin_width sram_pin_phase sram_pin_period
    set pin_west [expr {round(($x + ($orient eq "MY" ? $macro_width - $pin_width : 0)) * $dbu)}]
    expr {([dict get $sram_pin_phase $orient] - $pin_west) % $sram_pin_period}
}

set placed {}
foreach slot $sram_slots {
    lassign $slot column row window bank
    if {$window eq "cur"} {
        set name u_cur_buf.u_sram.u_macro
    } else {
        set name "u_window$window.g_bank\[$bank\].u_sram.u_macro"
    }
    if {![dict exists $macros $name]} { error "no SRAM instance $name in the netlist" }
    set pair [expr {($column - 1) / 2}]
    set x [expr {$core_margin + [channels_west_of $pair] + 2 * $pair * $macro_width}]
    set x [expr {round($x / $site_width) * $site_width + ($column - 1) % 2 * $macro_width}]
    set mirrored [expr {$column % 2 == 0}]
    if {$mirrored} {
        set shift [pin_shift $x MY]
    } else {
        # An R0 column may move east only as far as its MY partner does.
        set shift [pin_shift $x R0]
        if {$shift > [pin_shift [expr {$x + $macro_width}] MY] || $shift > $sram_pin_period / 2} {
            set shift [expr {$shift - $sram_pin_period}]
        }
    }
    set x [expr {(round($x * $dbu) + $shift) / double($dbu)}]
    if {$macro_rows eq "flush"} {
        set y [expr {$core_margin + (2 - $row) * ($stack_gap + $macro_height)}]
    } else {
        set y [expr {$core_margin + $core_height - ($row + 1) * ($stack_gap + $macro_height)}]
    }
    # The SRAM pins sit on the M4 tracks only when the origin is on a multiple of 0.048 um.
    set y [expr {round($y / 0.048) * 0.048}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    set inst [dict get $macros $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $name
}
if {[llength $placed] != [dict size $macros]} {
    error "[expr {[dict size $macros] - [llength $placed]}] SRAMs have no slot"
}

set macro_band_east [expr {$core_margin + [channels_west_of 3] + 6 * $macro_width}]
puts [format "Macro band: west edge to %.2f um, channels %s um wide, rows %.2f um apart (%s)" \
    $macro_band_east [join $channel_widths /] $stack_gap $macro_rows]

# Tie cells
# Each tied pin, such as the SRAM write masks, gets its own tie cell next to it.
repair_tie_fanout

# Reserved M7 tracks
# Routing blockages cover the first third of every period across the full height. The block's own M7
# straps and signals use the other two thirds.
set m7 [[$db getTech] findLayer M7]
set period [expr {$m7_period_tracks * $m7_pitch}]
set reserved [expr {$m7_reserved_tracks * $m7_pitch}]
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $period}]} {
    set x_end [expr {min($x + $reserved, $die_width)}]
    odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 [expr {round($x_end * $dbu)}] \
        [expr {round($die_height * $dbu)}]
}

# Pins
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
