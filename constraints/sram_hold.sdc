# SRAM hold margin of the compact derivative, read after the mode's own constraints

# The SRAM view is typical only and gives one hold time, 50 ps, for every corner. It does not say which way
# the macro's hold time moves with the corner, so we take the widest spread of the kit's cells from typical,
# 1.42 times at SS, and add 6 ps by which chip-level flat timing can read hold inside a block worse than the
# block alone: 50 x 1.42 + 6 = 77 ps at every SRAM input and corner, in place of 55 ps. Early only, so setup
# keeps the 10% derate.
set_timing_derate -early -cell_check 1.54 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
