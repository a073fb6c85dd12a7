# Drivers, loads, derates and the port budget procedure of the tester-clocked modes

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

# Every port at the tester's budget, on the clock of its chain or interface
# Chains 0 to 14 shift on core_clk and chain 15 on apb_clk.
proc tester_port_budgets {budget} {
    port_budget core_clk $budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} \
        {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] \
        scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
    port_budget apb_clk $budget {scan_in[15]} {scan_out[15]}

    port_budget core_clk $budget {ref_valid ref_data* ref_row_start ref_row_id* cur_valid cur_data* cur_row_start \
        cur_row_id* seed_valid seed_data* res_ready} {ref_ready cur_ready seed_ready res_valid res_data* res_row_start \
        res_row_id*}
    port_budget apb_clk $budget {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
        {apb_prdata* apb_pready apb_pslverr}
}
