# Catalina-BME compact derivative limits: the specification's, with a smaller outline
kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the 80,000-cell estimate

[limits]
ir_drop_pct = 3.0                    # static drop on each rail

[routing]
top_layer = "M7"                     # M8 and M9 belong to the top's power grid
top_supply_layer = "M7"

[power.macro_mw]                     # 1.5 mW per SRAM at full rate, for the drop analysis
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Test modes after the scan shift: capture, stuck-at capture at the tester's 100 MHz; atspeed,
# launch-off-capture on the functional clocks with scan_mode high. Optional only because the
# configurations made before these modes existed do not define them.
[[timing.clock]]
name = "*"
modes = ["capture"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["atspeed"]
optional = true
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["atspeed"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# At-speed capture: the core and APB ports keep their functional budgets, since on the chip the
# neighbouring blocks launch and capture them at speed too
[[timing.port]]
name = "ref_*"
modes = ["atspeed"]
optional = true
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cur_*"
modes = ["atspeed"]
optional = true
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "seed_*"
modes = ["atspeed"]
optional = true
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "res_*"
modes = ["atspeed"]
optional = true
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_p*"
modes = ["atspeed"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

# Stuck-at capture: every port is driven or strobed by the tester at 40% of its period
[[timing.port]]
name = "*"
modes = ["capture"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["core_clk", "apb_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: longest interval between results within a row, sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 510

# Compact outline: at most 90% of the 1.0 die (24,731 um2), still 3:2
[[goal]]
figure = "die_area_um2"
max = 22250
