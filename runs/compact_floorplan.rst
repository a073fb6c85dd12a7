Compact floorplan
=================

The compact derivative puts the netlist of release 1.0 into a 181.98 by 122.04 um die (22,209 um2). Its
floorplan (plan, section *Compact derivative*) keeps the slot map of 1.0, stands the outer SRAM rows on
the core's north and south edges so that the two inner gaps are 9.5 um high, narrows the inner
channels to 6.48 um and keeps channel 4 at 10.8 um with its 50% cap. We judged each trial at global
route, and routed the one that ended without overflow. All runs used the flow at 8 layout threads on
the working tree of commit bd6c66b with the variant file of the trial (make grt VARIANT=compact).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.0 (release build)
     - Trial 1, inner cap 65%
     - Trial 2, inner cap 50%
     - Trial 2, routed
   * - Overflow of the first routes (tracks)
     - 37,372
     - 30,398
     - 30,741
     -
   * - Overflow at the end of global route
     - 0
     - 3 (M2, M3, M4)
     - 0
     - 0 router violations
   * - Router's tightest gcell
     - 121% at (80.9, 104.9)
     - 122% at (58.1, 18.2)
     - 117% at (25.1, 96.9)
     -
   * - Die above 100%
     - 4.0%
     - 3.2%
     - 3.3%
     -
   * - Track usage, M2 to M7
     - 28.0%
     - 30.1%
     - 29.6%
     -
   * - Nets over column 6 on M6
     - 901 (53% of free tracks)
     -
     - 771 (48%)
     -
   * - Setup at SS (ps)
     - +0.9
     - +8.3
     - +10.6
     - +16.9
   * - Hold (ps)
     - +0.2
     - +10.9
     - +10.3
     - +9.8
   * - Cell area, utilization
     - 16,320 um2, 68%
     - 16,359 um2, 76%
     - 16,350 um2, 76%
     - 16,350 um2, 76%

Slack is the layout tool's, after the repairs of the global-route stage (SS for setup, SS and FF for
hold) and, for the routed column, after extraction. Hold includes the derivative's 77 ps check at the
SRAM inputs.

Trial 1
-------

Global route ended with three gcell edges one track over their adjusted capacity::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    Total          2628435        790742           30.08%             2 /  1 /  3

Two edges lie at (57.6, 34.8) and (57.6, 35.9) um, where channel 3 meets the lower row gap beside
column 5's pins, and one at (54.2, 65.6) um, in channel 3 beside the middle row. The router's tightest
gcell is also at channel 3's pin edge. The placer had filled the inner channels up to their cap of 65%,
so their own cells took the M2 and M3 tracks that the pins' escapes need. Trial 2 lowers the cap to
the 50% of 1.0.

.. image:: compact_trial1.png

Trial 2
-------

Global route ends without overflow. The nets that cross column 6 on M6 fall from 901 in 1.0 to 771,
because the wider row gaps carry part of the traffic between the band and the lanes. The busiest
4.32 um tiles of our map of the guides (make congestion, scripts/congestion_map.tcl) lie along the east
edge of channel 4 and at the south row's top, where that traffic leaves the band, and in one column
of the field at 125 um::

    Tile (um)               Usage  What stands there
    (86.4, 34.6)             117%  g_lane[4].u_lane 1
    (51.8, 77.8)             102%  g_lane[1].u_lane 1; g_lane[0].u_lane 1
    (125.3, 86.4)            101%
    (86.4, 56.2)             101%
    (125.3, 56.2)             99%

The map names only cells that carry their unit in their name (registers and a few gates), so mostly
unnamed logic and repair buffers stand in the tiles with nothing listed. The router's own tightest
gcell, (25.1, 96.9) um, lies over column 2's north SRAM, by the channel 1 side where the reference
port's queues are. In 1.0 the same map put the busiest tiles in the inner row gaps (104% at
(25.9, 43.2) um, 99% at (51.8, 43.2) and (51.8, 82.1) um), so the wider gaps moved the peak out of the
band.

The worst setup paths at global route were the seeder's product (u_seeder.product[15], +10.6 ps) and a
lane's p.c sum (g_lane[4].u_lane.pc[30], +13.8 ps). After routing they are the fit's offset and b.u
stages (g_fit[3].u_fit.offset_s8[2], +16.9 ps; g_fit[2].u_fit.b_u_s9[18], +19.8 ps) and the seeder's
product (+21.5 ps). The worst hold ends are scan inputs of lane and fit registers at +9.8 to +11.0 ps,
which is the flow's hold margin of 10 ps.

Detailed routing left one M6 short at (11.83, 103.81) um, at column 1's pins in the north row, after
its two calls::

    [WARNING DRT-9910] 1 violations are left after 53 rounds; this call does not close the route.

The router's advice was a further call from its wires, so the route stage now calls it again while
violations remain, twice at most. The third call ended with 0 violations in under a second. The base
variant needs no third call, and its routed DEF stays byte for byte that of the 1.0 release build.

.. image:: compact_trial2.png

The pictures come from scripts/placement_image.py on the placed DEF of trial 1 and the routed DEF of
trial 2, and each cell is coloured by its unit.

Not checked here
----------------

Both trials ran the layout tool's timing only. Sign-off of the routed trial is in *Compact derivative
sign-off*. Trial 1 was not routed.
