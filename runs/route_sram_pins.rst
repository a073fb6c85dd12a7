SRAM pin access in detailed routing
===================================

The first detailed route converged from 1,659 to 387 violations and stopped there, with the router's own
verdict that the count no longer fell::

    Violations left: 156 Metal Spacing on M4, 86 Lef58SpacingEndOfLine on M4, 41 Lef58EolKeepOut on M4,
    32 Corner Spacing on M4, 20 Lef58EolKeepOut on M5, 10 Short on M4, 8 Cut Spacing on V5, 8 Short on M6.

About 300 of them lay on one line, x = 56.09 um, the pin edge of SRAM column 4, between signal wires and
the macro's VDD and VSS nets::

    violation type: Corner Spacing
        srcs: net:_010599_ net:VSS
        bbox = (56.0920, 8.8800) - (56.1010, 8.8800) on Layer M4

Each SRAM pin is a 24 nm square on M4 at the macro edge, and the macro's M4 supply bars stop 48 nm from
that edge. The pins of column 4 lay across an M5 track, so the router reached them with V4 vias from M5,
whose M4 ends came within a few nanometres of the bars. Column 2 is the mirror image of column 4 but has no
M5 track across its pins: it is reached by V3 from M3 and had no violation.

We first moved each column by a few nanometres, away from its back-to-back partner so that no pair
overlaps, until an M3 track and no M5 track crossed its pins. That moved columns 3 to 6 by 9 to 31 nm, and
the next route (on newer RTL) left 6 violations, all at the pin edge of column 1::

    violation type: Metal Spacing
        srcs: net:_011298_ net:VDD
        bbox = (11.9280, 50.2800) - (11.9640, 50.3040) on Layer M4

Column 1 had no M5 track across its pins but one 12 nm from the bars. Keeping M5 tracks 16 nm clear of
the bars moved column 1 by 37 nm, to an M5 track 1 nm past its pins, and that left 358 violations on the
same edge. A rule from the track geometry alone did not predict the router, so the floorplan now puts every
column's pins at the track phase of the columns that had routed clean: R0 columns at 77 nm and MY columns
at 109 nm within the 144 nm common period of the M3 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - Column positions
     - Violations after detailed routing
     - Where
   * - on the site grid
     - 387
     - column 4 pin edge (300), columns 1 and 6
   * - M3 and no M5 track across the pins
     - 6
     - column 1 pin edge
   * - and M5 tracks 16 nm clear of the bars
     - 358
     - column 1 pin edge
   * - at the phase of the clean columns
     - see the run table
     -

The first route also stopped at fill: every gap takes the threshold flavour of its neighbours, and only RVT
fillers were offered (DPL-0050, no fillers for SLVTN). All three flavours are offered now.
