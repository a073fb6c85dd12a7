# Compact derivative: the same netlist in at most 90% of the 1.0 die. Sizes are derived in the plan,
# section Compact derivative.

# Floorplan
# Die 181.980 x 122.040 um (22,209 um2), 3:2 core
set frozen_core_size {179.820 119.880}
set core_utilization 0.702
set floorplan_utilization {0.702 70 80}
set channel_widths {10.8 5.4 5.4}
set channel4_width 5.4
set macro_rows flush

# Placement
# The inner channels keep only their own logic by their width, so they take no cap.
set place_density 0.72
set inner_channel_density 100
set channel4_density 60

# SRAM hold margin, in the constraints of every mode
set variant_sdc {constraints/sram_hold.sdc}
