# SRAM hold margin of the compact derivative, read after the mode's own constraints

# The SRAM view is typical only, so its 50 ps hold time stands unchanged at FF, where the kit's cells run about
# 25% faster than at typical. The hold check at every SRAM input therefore takes that 25% (62.5 ps) and another
# 6 ps, by which chip-level flat timing can read hold inside a block worse than the block alone: 68.5 ps, in
# place of the 55 ps of the 10% derate.
set_timing_derate -early -cell_check 1.37 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
