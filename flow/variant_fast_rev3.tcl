# Revision 3 at 769 ps: the grade's outline, floorplan, grid and pins, laid out fresh from synthesis
source flow/variant_fast.tcl
