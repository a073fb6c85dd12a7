# bme stuck-at capture mode (times in ps, loads in fF)

# Clocks
# In a capture cycle the tester pulses core_clk at the start and apb_clk 2 ns later, ahead of the 40% point at
# which scan_en and the inputs change. Paths between the domains keep ordinary setup and hold checks, which
# the stagger meets with far more than the difference between the trees.
set tester_period 10000
set apb_offset 2000
create_clock -name core_clk -period $tester_period [get_ports core_clk]
create_clock -name apb_clk -period $tester_period -waveform [list $apb_offset [expr {$apb_offset + $tester_period / 2}]] \
    [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
source constraints/capture_controls.sdc

# Drivers, loads, derates and port budgets
source constraints/tester.sdc

# Ports
# The tester changes each input 40% of a cycle after its own clock's pulse, and strobes each output 40% of a
# cycle before that clock's next pulse.
set budget [expr {0.4 * $tester_period}]
tester_port_budgets $budget

# Resets
# The tester sets the reset pins in shift cycles only, 40% into a cycle, and holds them through capture.
# Through the synchronizer bypass they reach the flops of both domains, bounded to the rest of a cycle.
set_max_delay [expr {$tester_period - $budget}] -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# no hold relation to an asynchronous pin, which never changes in a capture cycle
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
