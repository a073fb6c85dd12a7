Seed port placement
===================

In the routed block of 99fbd09 the seeder's registers, the seed port's input register and its queue lay
along the south edge, up to 123 um from the seed pins on the north edge, although timing was met. The
seeder writes its pairs into the block context, which lies with pass control and the APB registers in the
south, and it has more nets to the context than to its 66 pins, so the timing-driven placer pulled the
whole unit south. The seed pins followed only as far as the north edge allows.

The placement stage now gives the unit behind the seed pins a region on the north edge. The stage finds
that unit by query: it follows every seed input through buffers and inverters to the scan flops it
reaches, which must all lie in one unit (u_seeder), and adds the gates whose outputs only feed that unit.
The region is sized to those cells at 50% density, 10.8 um deep (one channel width), and centred on the
field east of channel 4. The pins are placed again within the north edge after global placement and
follow the unit.

The floorplan check (make check_floorplan) now holds every port's input registers, and the result port's
output registers, within 40 um of their pins along x and y. That is where the first channel behind the
macros ends on the west edge. The check failed as it should on a copy of the placed DEF with the seeder's
355 cells moved 100 um south (farthest 104.9 um, 40 registers over).

Run on the working tree of commit 97b5a7d (the bypass fix and the synthesis cut of the reset bound), 8
layout threads::

    Seed port region: u_seeder with 355 registers and 1199 gates, 259.1 um2, from 118.69 to 166.70 um east, 10.80 um deep
    PASS ports/reference: 262 registers on the pins, farthest 32.4 um, 0 over 40.0 um
    PASS ports/current: 134 registers on the pins, farthest 5.0 um, 0 over 40.0 um
    PASS ports/seed: 40 registers on the pins, farthest 4.9 um, 0 over 40.0 um
    PASS ports/result: 133 registers on the pins, farthest 8.7 um, 0 over 40.0 um

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed registers from their pins
     - Setup WNS at sign-off
     - Hold WNS at sign-off
   * - 99fbd09, no region
     - up to 123 um
     - +13.8 ps
     - +7.4 ps
   * - 97b5a7d and the region
     - at most 4.9 um
     - +17.9 ps (--only slack)
     - +6.2 ps (--only slack)

The two layouts also differ in their netlists (the reset bypass and the synthesis settings), so the slack
columns do not isolate the region's effect. Only the registers' distance was measured against the region
alone.
