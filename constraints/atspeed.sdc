# bme at-speed capture mode, launch-off-capture (times in ps, loads in fF)

# Clocks, ports, resets and crossings as in functional operation
# The clock controller gives core_clk its launch and capture pulses at the grade's period, and apb_clk runs at
# its own 10 ns with no fixed phase to core_clk. The neighbouring blocks launch and capture the ports at speed
# too. The resets do not change between launch and capture, and keep the functional bound.
source constraints/func.sdc

# Test controls
source constraints/capture_controls.sdc
