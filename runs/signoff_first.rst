First sign-off of the routed block
==================================

The first layout that routed without a violation was held to sign-off's timing, electrical and clock
checks (``make signoff_slack``), which extract the wires afresh and time every mode at SS and FF with 5%
OCV. Timing and clocks passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.833 setup_slack_ns=0.019476 hold_slack_ns=0.005969

One pin broke its slew limit in both modes::

    fail slew/func/SS: 1 pins over; worst hold15195/Y 0.3287 ns (at most 0.32)

The global-route stage repaired slew before its hold repair, and a hold buffer added afterwards drove a
long wire. The stage now repairs slew and capacitance once more after hold repair, keeping 10% of each
limit in hand for the extracted wires.

With that change, detailed routing stopped with three violations on one net at an SRAM pin of column 5,
where the router gave up (no new start and no exact solve opened the knot). A second detailed_route call
starts from its own wires and reroutes only around what is left. It cleared them in 15 s, and the route
stage now always makes it. That layout passed the electrical check, 13 of 13 items, and slack again; its
clock check was stopped unfinished when the next layout replaced it.

A floorplan check in CI holds each SRAM column within 60 nm of its nominal place, and the pin phase had
moved column 1 west by 139 nm. An R0 column now moves east instead where its MY partner has moved at least
as far, which put every column within 45 nm. With the SRAMs 5 nm and 45 nm from where they had been, the
global route again ended two tracks over on M2 and M4, at the corner of column 4 where the gap between two
SRAM rows meets channel 3, with the lower layers at 22 to 34% on average. The reserve on M2 to M5 and M7
came down from a quarter to a fifth, and the route was clean.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Electrical
     - Router violations
   * - pin phase
     - +19.5 (sign-off)
     - +6.0 (sign-off)
     - 1 slew over
     - 0
   * - slew repair after hold repair
     - +10.0 (layout)
     - +6.5 (layout)
     - 13 of 13 passed
     - 0, after a second routing call
   * - column shifts within 45 nm, reserve a fifth
     - +13.8 (sign-off)
     - +7.4 (sign-off)
     - 13 of 13 passed
     - 0

On the last layout all three groups passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.833 setup_slack_ns=0.013799 hold_slack_ns=0.007383

Its clock latency at SS is 257 ps, skew 15.1 ps, port-register skew 7.4 ps and the worst clock slew at
TT 28.4 ps. The clock check alone took 31 minutes of the 38. The whole sign-off run (every group, with
crossings, DRC, LVS, power and IR drop) was not run on these layouts.
