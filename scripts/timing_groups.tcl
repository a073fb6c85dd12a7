# Setup at SS or hold at FF by path group, the worst paths and their clock skew: TIMING_DB (an .odb),
# TIMING_SPEF (sign-off's extraction of a routed block, or empty for the global route's estimate),
# TIMING_CORNER, TIMING_REPORT. The report names the core period of the constraints that it read.
source flow/common.tcl

set corner $::env(TIMING_CORNER)
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set ::clock_tree_built 1
foreach file [corner_liberty $corner] { read_liberty $file }
foreach name $sram_masters { read_liberty $lib_dir/$name.lib }
read_db $::env(TIMING_DB)
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -global_routing
}
set report [open $::env(TIMING_REPORT) w]

# Groups by start and end, first match wins
proc path_group {start end start_clock end_clock} {
    if {$start_clock ne $end_clock} { return "APB crossings" }
    if {[string match fakeregfile* $start]} { return "SRAM reads" }
    if {[string first / $start] < 0 || [string first / $end] < 0} { return "ports" }
    if {[string match g_lane* $start] && [string match g_fit* $end]} { return "lane sums into the fit" }
    if {[string match g_lane* $end]} { return "lane products and sums" }
    if {[string match g_fit* $end]} { return "fit divider and products" }
    if {[string match u_seeder* $end]} { return "seeder" }
    if {[string match u_window* $end] || [string match *u_sram* $end]} { return "SRAM writes and addresses" }
    return "control and compare"
}

proc master_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_property [get_cells -of_objects $pin] ref_name
}

# Clock arrival at the launching register's clock pin in ps, late for setup and early for hold
proc launch_clock_arrival {start_pin check} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "lib_pin_name == CLK"]
    sta::redirect_string_begin
    report_arrival $clock_pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $clock_pin]"
    }
    expr {$check eq "setup" ? $late : $early}
}

set uncertainty [expr {$check eq "setup" ? 25e-12 : 8e-12}]
set groups {}
set worst {}
set launchers {}
# Every endpoint within 30 ps of its limit; the failing ones are counted
foreach path_end [sta::find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 30 -sort_by_slack] {
    set start_pin [get_property $path_end startpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name [$path_end pin]]
    set start_master [master_of $start_pin]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [$path_end target_clk]]
    set group [path_group [expr {[string match fakeregfile* $start_master] ? "fakeregfile" : $start}] $end \
        $start_clock $end_clock]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $groups $group]} { dict set groups $group {0 0.0 1e9 0} }
    lassign [dict get $groups $group] count total least near
    if {$slack < 0} {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $start_master -> flavour]} { dict set launchers $start $flavour }
        incr count
        set total [expr {$total + $slack}]
    }
    dict set groups $group [list $count $total [expr {min($least, $slack)}] [incr near]]
    if {[llength $worst] < 10} {
        # Pessimism of the common clock path, from the required time
        set capture [$path_end target_clk_delay]
        set required [$path_end data_required_time]
        set margin [$path_end margin]
        if {$check eq "setup"} {
            set common [expr {($required - [[$path_end target_clk] period] - $capture + $uncertainty + $margin) * 1e12}]
        } else {
            set common [expr {($capture + $uncertainty + $margin - $required) * 1e12}]
        }
        lappend worst [list $slack $start_pin [expr {[$path_end target_clk_delay] * 1e12}] $common $group $start $end]
    }
}

puts $report [format "%s at %s, core_clk %s ps, by path group: endpoints within 30 ps, failing, worst and total" \
    [string totitle $check] $corner [sta::format_time [[sta::find_clock core_clk] period] 0]]
puts $report [format "%-28s %8s %8s %10s %10s" group "<30 ps" failing "worst ps" "TNS ps"]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count total least near
    puts $report [format "%-28s %8d %8d %10.1f %10.1f" $group $near $count $least $total]
}
set flavours {R 0 L 0 SL 0}
foreach flavour [dict values $launchers] { dict incr flavours $flavour }
puts $report [format "Launching cells of failing paths: %d RVT, %d LVT, %d SLVT" {*}[dict values $flavours]]
puts $report ""
puts $report "Ten worst endpoints (ps): slack, launch and capture clock arrival, the skew that counts against the"
puts $report "check once the common path's pessimism is given back, group, path"
# Launch against capture, with the pessimism of the common clock path given back. The arrivals are read
# once the path search is done with.
foreach path $worst {
    lassign $path slack start_pin capture common group start end
    if {[$start_pin is_top_level_port]} {
        # an input port has a delay against the mean arrival, and no clock pin
        puts $report [format "%7.1f %7s %7.1f %6s  %-24s %s -> %s" $slack port $capture - $group $start $end]
        continue
    }
    set launch [launch_clock_arrival $start_pin $check]
    set skew [expr {$check eq "setup" ? $launch - $capture - $common : $capture - $launch - $common}]
    puts $report [format "%7.1f %7.1f %7.1f %6.1f  %-24s %s -> %s" $slack $launch $capture $skew $group $start $end]
}
close $report
