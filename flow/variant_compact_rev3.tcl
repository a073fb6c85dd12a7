# Revision 3 at 833 ps: the compact outline, floorplan, grid and pins, laid out fresh from synthesis
source flow/variant_compact.tcl
