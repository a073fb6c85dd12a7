First placement and the M6 band
===============================

The first full-size run took the RTL through synthesis, floorplan, power grid, scan swap and placement.
Synthesis gave 66,603 cells (RVT 56.6%, LVT 25.6%, SLVT 17.8%), and placement ended at 72,561 cells and
15,456 um2, 65% of the core, with a worst setup slack of +7.8 ps at SS on ideal clocks and no negative
slack. Hold was not repaired, and only the slow corner was loaded.

A global-route probe on a placement without any density cap overflowed by 332 tracks. The placer had
filled the two channels between SRAM pairs with logic from outside the band, whose wires then crossed the
band on M6, the only east-west layer over the macros, and crowded the channel mouths. This is the case of
design review finding R9.

We put a density cap of 50% over the two inner channels during global placement. The window logic and hold
buffers that belong there still fit, and other logic is kept out. The probe then overflowed by 92 tracks,
90 of them on M6. A cap of 40% cost 66 ps of setup slack and was not kept.

.. list-table::
   :header-rows: 1

   * - Density cap over the inner channels
     - Global-route overflow
     - Setup WNS at placement
   * - none
     - 332 tracks
     - not recorded
   * - 40%
     - not recorded
     - 66 ps below the 50% run
   * - 50%
     - 92 tracks, 90 on M6
     - +7.8 ps

The remaining M6 overflow was left to the global-route stage, whose layer capacities were not yet set
(see *M6 capacity over the band*).
