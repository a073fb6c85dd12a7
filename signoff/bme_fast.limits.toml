# Catalina-BME 1.3 GHz speed grade: the compact derivative's limits with a 769 ps core clock.
# Each core port keeps its share of the period (375, 333 and 417 ps of 833), and the SRAM power
# for the drop analysis grows with the clock (1.5 mW at 1.2 GHz).
kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the 80,000-cell estimate

[limits]
ir_drop_pct = 3.0                    # static drop on each rail

[routing]
top_layer = "M7"                     # M8 and M9 belong to the top's power grid
top_supply_layer = "M7"

[power.macro_mw]                     # per SRAM at full rate, for the drop analysis
fakeregfile_128x64 = 1.625
fakeregfile_64x64 = 1.625

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.769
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

# Port budgets by interface
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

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

# The compact outline that the chip takes
[[goal]]
figure = "die_area_um2"
max = 22250
