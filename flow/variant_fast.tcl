# 1.3 GHz grade: the compact outline and floorplan, with core_clk at 769 ps. The Makefile gives the
# constraints the period (CORE_PERIOD_PS). Sizes and choices are derived in the plan, section 1.3 GHz grade.
source flow/variant_compact.tcl

# Clock tree and repair
# An SLVT register reaches its output 43 ps sooner than an RVT one at SS.
set launch_register_flavour SL

# Global route
# The grade's repair adds about 10% more hold buffers than the compact block's. With the compact
# reserve, its final global route ran one track over at four gcell edges in the band's inner row gaps,
# all on the vertical layers M3, M5 and M7, at under 30% average use. Those layers keep 15% back.
set layer_adjustments {M2-M7 0.20 M3 0.15 M5 0.15 M7 0.15 M6 0.0}
