# Revision 3 at 769 ps: the grade's outline, floorplan, grid and pins, laid out fresh from synthesis
source flow/variant_fast.tcl

# Clock tree and repair
# The first trial ended the tree stage at +1.0 ps and lost 7 ps to the global route's wires, so repair
# keeps 10 ps in hand at both stages.
set setup_margin 10
