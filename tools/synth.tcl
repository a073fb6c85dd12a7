# Synthesis of bme for gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
# OUT_DIR receives bme.v, cells.rpt, results.rpt, estimate.rpt and the stages for the equivalence check.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top $::env(DESIGN_TOP)
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Slow-corner libraries: RVT first for the units, the SRAM views last
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : {RVT LVT SLVT}}]
foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Cells kept out
# Weak xp cells crowd the pins, and only DFFHQN has a scan twin (SDFH), so every other flop kind is barred.
# Scan flops and clock gates are placed by the layout and the RTL alone.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
if {[info exists ::env(SYNTH_DONT_USE)]} { lappend barred {*}$::env(SYNTH_DONT_USE) }
set_dont_use -quiet $barred

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Lanes and fit units keep their borders, so that their cells carry the unit's path. Everything else is flat.
if {[info exists ::env(SYNTH_KEEP)] && [llength $::env(SYNTH_KEEP)]} { set_keep_hierarchy $::env(SYNTH_KEEP) }

read_rtl -top $top -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Reset pins
# The reset pins' one-cycle bound also reaches every flop through the synchronizers' scan bypass. Synthesis
# cuts a case-analysis path only at the pin that it names, so scan_mode = 0 doesn't close the bypass inside the
# kept multiplexer cells, and the whole clock was aimed at that reach (226 ps short against 38 without it). The
# pins drive only the first synchronizer stage and the bypass, so the bound is left to layout and sign-off,
# whose timing carries the constant through the cells.
set_false_path -setup -from [get_ports {core_rst_n apb_rst_n}]

synthesize -effort high -stages $out_dir/stages

# Vt mix
# The leakage budget allows at most 28% SLVT cells, and layout repair adds more, so synthesis stops at 25%.
set counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} { dict incr counts $flavour }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set mix [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts L] / $total}] $slvt_share $total]
puts "Vt mix: $mix"
if {$slvt_share > 25.0} { error "SLVT share too high: $mix" }

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/$top.v
