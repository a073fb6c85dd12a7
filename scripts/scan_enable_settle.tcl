# Timing of scan_en's changes between shift and capture, at every scan flop and clock gate
# Run by the layout tool (make scan-enable-settle), with SETTLE_ARGS="-spef FILE [-window_ps PS]
# [-apb_offset_ps PS] LAYOUT" (an .odb). scan_en changes 40% into a 10 ns tester cycle, after that cycle's
# pulses (apb_clk's comes 2 ns after core_clk's in capture), and must settle before the next cycle's.
source flow/common.tcl

proc fail_settle {message} {
    puts "SCAN-EN-SETTLE FAIL: $message"
    error "scan_en settle check failed"
}

# Arguments
set arguments [expr {[info exists ::env(SETTLE_ARGS)] ? $::env(SETTLE_ARGS) : ""}]
set spef ""
set window 6000
set apb_offset 2000
set layout ""
while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
        -spef { set arguments [lassign $arguments spef] }
        -window_ps { set arguments [lassign $arguments window] }
        -apb_offset_ps { set arguments [lassign $arguments apb_offset] }
        default {
            if {[string match -* $word] || $layout ne ""} { fail_settle "unknown argument '$word'" }
            set layout $word
        }
    }
}
if {![string is double -strict $window] || $window <= 0 || $window > 10000} {
    fail_settle "-window_ps takes picoseconds up to the 10 ns cycle, not '$window'"
}
if {![string is double -strict $apb_offset] || $apb_offset < 0 || $apb_offset >= 10000} {
    fail_settle "-apb_offset_ps takes picoseconds within the cycle, not '$apb_offset'"
}
if {$layout eq "" || $spef eq ""} { fail_settle "a layout and its SPEF are needed" }
foreach file [list $layout $spef] {
    if {![file readable $file]} { fail_settle "cannot read $file" }
}
if {[file extension $layout] ne ".odb"} { fail_settle "$layout is not an .odb" }

# Slow corner, with sign-off's extraction
suppress_message STA 1140
suppress_message STA 1111
suppress_message STA 1122
suppress_message STA 1212
foreach file [corner_liberty SS] { read_liberty $file }
foreach name $sram_masters { read_liberty $lib_dir/$name.lib }
read_db $layout
read_spef $spef

# Tester cycle
# scan_en is left free here, unlike in every sign-off mode, so that its own paths are timed. Both clocks pulse
# on one edge, so a setup check asks for settling before the next cycle's first pulse. A hold check then gives
# the margin after this cycle's pulse of each clock, less apb_clk's offset for its registers.
set cycle 10000
create_clock -name core_clk -period $cycle [get_ports core_clk]
create_clock -name apb_clk -period $cycle [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set launch [expr {$cycle - $window}]
set_input_delay $launch -clock core_clk [get_ports scan_en]

# Endpoints
# Every scan flop's SE and every clock gate's SE must see scan_en, and each must have a check. Unused spare
# flops have every input on a tie cell, and are counted apart.
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}
set endpoints {}
set spares 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
        if {[tied $pin]} {
            incr spares
            continue
        }
        lappend endpoints $pin
    }
}
if {![llength $endpoints]} { fail_settle "no scan flop or clock gate found" }
puts "scan flops with SE on a tie cell (unused spares): $spares"

set worst ""
set worst_end ""
set worst_arrival 0
set seen {}
foreach path_end [sta::find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12 - $launch}]
    set end [get_full_name [$path_end pin]]
    dict set seen $end 1
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
    }
    set worst_arrival [expr {max($worst_arrival, $arrival)}]
}

set early ""
set early_end ""
foreach path_end [sta::find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {[get_full_name [get_property $path_end endpoint_clock]] eq "apb_clk"} {
        set slack [expr {$slack - $apb_offset}]
    }
    if {$early eq "" || $slack < $early} {
        set early $slack
        set early_end [get_full_name [$path_end pin]]
    }
}
set missing [lmap pin $endpoints { expr {[dict exists $seen [get_full_name $pin]] ? [continue] : [get_full_name $pin]} }]

puts [format "scan_en endpoints: %d scan flop and clock gate SE pins, %d with a setup check" [llength $endpoints] \
    [expr {[llength $endpoints] - [llength $missing]}]]
puts [format "latest arrival after scan_en changes: %.1f ps at SS" $worst_arrival]
puts [format "worst setup slack before the next pulse, %.0f ps after the change: %.1f ps at %s" $window $worst $worst_end]
puts [format "worst hold slack after this cycle's pulse, apb_clk %.0f ps after core_clk: %.1f ps at %s" $apb_offset \
    $early $early_end]
if {[llength $missing]} { fail_settle "[llength $missing] SE pins without a timed path, such as [lindex $missing 0]" }
if {$worst eq "" || $early eq ""} { fail_settle "no timed path from scan_en" }
if {$worst < 0} { fail_settle [format "scan_en misses the next pulse by %.1f ps" [expr {-$worst}]] }
if {$early < 0} { fail_settle [format "scan_en reaches %s %.1f ps before its pulse" $early_end [expr {-$early}]] }
puts [format "SCAN-EN-SETTLE PASS: %.1f ps of setup and %.1f ps of hold slack" $worst $early]
