# Revision 3 at 833 ps: the compact outline, floorplan, grid and pins, laid out fresh from synthesis
source flow/variant_compact.tcl

# Global route
# The gates, address registers and compares of the SRAM ports stand at the macros' pin edges. With the
# compact reserve the first trial ran one M4 track over by column 6, and with the 1.3 GHz grade's
# reserve on M3, M5 and M7 the same tree routed without overflow.
set layer_adjustments {M2-M7 0.20 M3 0.15 M5 0.15 M7 0.15 M6 0.0}
