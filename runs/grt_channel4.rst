Channel 4
=========

After the RTL of the pass loop changed (66,985 synthesized cells, 189.9 x 126.6 um core), the global route
ended one or two tracks over capacity from one netlist to the next, always within a few micrometres east
of the last SRAM column::

    M3              689238        214328           31.10%             0 /  1 /  1
    M4              519537        172575           33.22%             1 /  0 /  1
    Total          3055002        815987           26.71%             1 /  1 /  2

        comment: capacity:21 usage:22 congestion:1
        bbox = (83.7900, 46.7400) - (84.3600, 47.3100) on Layer -

That strip is channel 4 of the floorplan. It holds the window logic of column 6 and the current-block
buffer, and every wire between the band and the lanes changes layer in it, while the lane logic from the
east packed into it at the full placement density. The two inner channels already had a 50% cap.

We first capped a strip of 5.4 um east of the band. That netlist routed clean, but the next one, with SRAM
column 1 moved by 37 nm, ran one track over on M3 at x = 88 um, inside the strip. Channel 4 now takes the same 50% cap as the inner channels over a full channel width of
10.8 um, and the last global route of the stage ended with no overflow on any layer. The Makefile holds the
stage to that: it reads the router's last congestion table and removes the database if the total is not
zero. The router's congestion report can still list one or two gcell edges where the sum over the layers of
one direction exceeds its capacity while no layer does, and those do not count.

.. list-table::
   :header-rows: 1

   * - Channel 4
     - Overflow after the stage
     - Setup WNS at global route
   * - no cap
     - 2 tracks (M3, M4)
     - +2.6 ps
   * - 5.4 um strip at 50%
     - none, then 1 track (M3)
     - +8.8 ps
   * - 10.8 um at 50%
     - none
     - +8.5 ps
