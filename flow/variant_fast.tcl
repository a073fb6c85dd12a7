# 1.3 GHz grade: the compact outline and floorplan, with core_clk at 769 ps. The Makefile gives the
# constraints the period (CORE_PERIOD_PS). Sizes and choices are derived in the plan, section 1.3 GHz grade.
source flow/variant_compact.tcl

# Clock tree and repair
# An SLVT register reaches its output 43 ps sooner than an RVT one at SS.
set launch_register_flavour SL
