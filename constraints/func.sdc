# bme functional mode (times in ps, loads in fF)

# Clocks
# The core period comes from the configuration: 833 ps for 1.2 GHz, 769 ps for the 1.3 GHz grade.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 833}]
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# no reset bypass in functional operation
set_case_analysis 0 [get_ports scan_mode]
# The layout flow sets scan_enable_free, so that the shift paths through the scan inputs of the flops are
# also timed at core_clk and get hold repair. scan_en itself then has no delay and stays untimed there.
# Sign-off holds it off here.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # no shift in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their delays take 10%, and their setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Port budgets, counted from the mean clock arrival at the registers
# Each core port has its share of the period, rounded to the picosecond.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

# Reference port, west
port_budget core_clk [expr {round(0.45 * $core_period)}] {ref_valid ref_data* ref_row_start ref_row_id*} {ref_ready}

# Current-block port, west
port_budget core_clk [expr {round(0.40 * $core_period)}] {cur_valid cur_data* cur_row_start cur_row_id*} {cur_ready}

# Seed port, north
port_budget core_clk [expr {round(0.50 * $core_period)}] {seed_valid seed_data*} {seed_ready}

# Result port, east
port_budget core_clk [expr {round(0.45 * $core_period)}] {res_ready} {res_valid res_data* res_row_start res_row_id*}

# APB, south
port_budget apb_clk [expr {0.4 * $apb_period}] {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
    {apb_prdata* apb_pready apb_pslverr}

# Scan ports, south
# Chains 0 to 14 shift on core_clk and chain 15 on apb_clk. Here scan_in feeds the first flop of a chain and
# scan_out leaves its last one, so both keep the shift budget of 40% of their clock's period.
port_budget core_clk [expr {0.4 * $core_period}] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] \
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
port_budget apb_clk [expr {0.4 * $apb_period}] {scan_in[15]} {scan_out[15]}

# Resets
# core_rst_n and apb_rst_n are asynchronous and enter through their reset synchronizers. Each is bounded to
# one period of its own clock so that assertion and release reach the first stage within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# Every path between the clocks is one of the handshake crossings: the request, acknowledge and APB-reset
# synchronizers and the two holding registers that they qualify. A holding register is read two synchronizer
# stages after its qualifier changes, so each path is held to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
