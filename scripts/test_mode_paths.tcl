# Worst paths by kind in one mode and corner, for the record of the test modes
# Run by the layout tool (make test-mode-paths), with PATHS_ARGS="-mode MODE -corner SS|FF -spef FILE
# LAYOUT" (an .odb). The mode's constraints are read as sign-off reads them, with the variant's additions.
# It reports the worst setup (at SS) or hold (at FF) of the paths between the two clocks, of the paths from
# the reset pins and of the clock gates' enables. It is a report and judges nothing. The worst path of a
# mode over all paths is sign-off's: this session does not count the clock latency at the register pins to
# which the port budgets refer, so its paths from and to budgeted ports read about one clock insertion
# delay worse than sign-off's, and none is reported. The paths from the reset pins ignore clock latency and
# agree with sign-off's.
source flow/common.tcl

set arguments [expr {[info exists ::env(PATHS_ARGS)] ? $::env(PATHS_ARGS) : ""}]
set mode ""
set corner ""
set spef ""
set layout ""
while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
        -mode { set arguments [lassign $arguments mode] }
        -corner { set arguments [lassign $arguments corner] }
        -spef { set arguments [lassign $arguments spef] }
        default {
            if {[string match -* $word] || $layout ne ""} { error "test_mode_paths: unknown argument '$word'" }
            set layout $word
        }
    }
}
if {$corner ni {SS FF}} { error "test_mode_paths: -corner takes SS or FF, not '$corner'" }
foreach file [list $layout $spef constraints/$mode.sdc] {
    if {![file readable $file]} { error "test_mode_paths: cannot read '$file'" }
}

suppress_message STA 1140
suppress_message STA 1111
suppress_message STA 1122
suppress_message STA 1212
foreach file [corner_liberty $corner] { read_liberty $file }
foreach name $sram_masters { read_liberty $lib_dir/$name.lib }
read_db $layout
read_spef $spef
read_mode_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

# One line: the worst path of a selection, or "none" if it holds no timed path
proc worst {label args} {
    global delay check mode corner
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
        {*}$args]
    if {![llength $ends]} {
        puts [format "paths: %s %s %s %s: none" $mode $corner $check $label]
        return
    }
    set path_end [lindex $ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    puts [format "paths: %s %s %s %s: %.1f ps, %s to %s" $mode $corner $check $label [expr {[$path_end slack] * 1e12}] \
        $start [get_full_name [$path_end pin]]]
}

# The clocks as the mode's constraints give them, so that the record shows the period it was timed at
foreach clock_name {core_clk apb_clk} {
    puts [format "clocks: %s %s %s %s ps" $mode $corner $clock_name \
        [sta::format_time [[sta::find_clock $clock_name] period] 0]]
}

set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

worst core_clk_to_apb_clk -from [get_clocks core_clk] -to [get_clocks apb_clk]
worst apb_clk_to_core_clk -from [get_clocks apb_clk] -to [get_clocks core_clk]
worst from_core_rst_n -from [get_ports core_rst_n]
worst from_apb_rst_n -from [get_ports apb_rst_n]
if {[llength $gate_enables]} {
    worst clock_gate_enables -to $gate_enables
} else {
    error "test_mode_paths: no clock gate enable found"
}
