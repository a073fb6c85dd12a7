# bme scan shift mode (times in ps, loads in fF)

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# shifting, with the resets taken from their pins through the synchronizer bypass
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers, loads, derates and port budgets
source constraints/tester.sdc

# Ports
# The tester holds the functional ports during shift. They take the scan ports' budget so that no path is
# left untimed.
tester_port_budgets [expr {0.4 * $shift_period}]

# Resets
# In this mode the reset pins reach the flops through the synchronizer bypass. They stay asynchronous
# inputs, each bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# The clocks stay asynchronous while shifting. The handshake crossings keep a bound of one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
