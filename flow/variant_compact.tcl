# Compact derivative: the same netlist in at most 90% of the 1.0 die. Sizes are derived in the plan,
# section Compact derivative.

# Floorplan
# Die 181.980 x 122.040 um (22,209 um2), 3:2 core
set frozen_core_size {179.820 119.880}
set core_utilization 0.712
set floorplan_utilization {0.712 71 80}
set channel_widths {10.8 6.48 6.48}
set channel4_width 10.8
# Port registers within this distance of their pins: where the first channel behind the macros ends
set port_register_distance 36.0
set macro_rows flush

# Placement
# The inner channels are capped as in 1.0; at 65% the first trial ran 3 tracks over at a pin edge.
set place_density 0.72
set inner_channel_density 50
set channel4_density 50

# SRAM hold margin, in the constraints of every mode
set variant_sdc {constraints/sram_hold.sdc}
