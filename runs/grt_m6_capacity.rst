M6 capacity over the band
=========================

The first global route after the clock tree used the stock reserve of a quarter of the tracks on every
layer. It ended with 81 tracks of overflow on 79 gcell edges, 80 of them on M6, while the other layers
stayed well below their capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              511048        170532           33.37%             1 /  0 /  1
    M5              602636        134398           22.30%             0 /  0 /  0
    M6              380577        144831           38.06%             2 /  0 / 80
    M7              242839         54735           22.54%             0 /  0 /  0
    Total          2837049        802849           28.30%             3 /  0 / 81

The congestion report put the edges at the mouths of channel 3 (x = 54 to 67 um) and at the east edge of
the band (x = 81 to 83 um), between y = 50 and 75 um. Over the SRAMs M1 to M4 are blocked and M7 runs
north-south, so every east-west wire across the band is on M6. It holds no pins, and its supply straps
already come off its capacity, so the reserve, which stands for pin access and vias on the lower layers,
only takes tracks from the one layer that the band needs.

.. list-table::
   :header-rows: 1

   * - M6 reserve
     - Overflow
     - Note
   * - 25%
     - 81 tracks, 80 on M6
     - stock
   * - 10%
     - 3 tracks on M6
     - the smallest reserve that the router applies above zero
   * - 0
     - none
     - kept

With no reserve on M6 the route was clean before detailed routing. Nets that cross the middle of the
westmost and eastmost SRAM columns on M6, against the 1,683 M6 tracks that the straps leave free over the
core height (design review R9, planned at about 640 and 890):

.. list-table::
   :header-rows: 1

   * - Column
     - Nets on M6
     - Share of the free tracks
   * - 1 (west)
     - 530
     - 31%
   * - 6 (east)
     - 899
     - 53%

Later runs moved between 0 and 3 edges of overflow near the band's east edge from one netlist to the next,
which is covered in *Channel 4*.
