IR drop against the block's share
=================================

The whole sign-off run on 99fbd09 passed the drop check at 2.25% on VDD and 2.13% on VSS against the
specification's 3%, but the plan gives the block only 1.5% per rail and leaves the rest to the chip's
grid, which sits in series above ours. We rebuilt the layout and ran the power and ir checks alone to
see where the drop is taken. Both layouts below come from commit 678bb67 with the layout, RTL and check
changes that stood uncommitted that day (678bb67*), at 4 layout threads, and differ only in the grid.

Cause
-----

The worst node on both rails is the current-block SRAM, and every SRAM lies above the share. Sign-off
counts each SRAM at its Liberty power on the workload plus the 1.5 mW of the limits, 6.6 mW on average
and 8.1 mW for the current-block SRAM, so 112 of the 141 mW are drawn in the 17 macros. The grid fed
each macro through one or two M5 straps at the 5.4 um pitch, and the M6 straps then carried that current
up to 8 um sideways to the single M7 strap of its net in the period. We found each layer's part by
repeating the analysis with that layer's resistance set to nearly zero (a one-off analysis of our own with
sign-off's resistances, not kept in the repository, which gave the same 15.8 and 15.0 mV as sign-off on this layout):

.. list-table:: Worst drop (mV) with one layer made ideal, first grid
   :header-rows: 1

   * - Layer made ideal
     - none
     - M1 and M2
     - M4
     - V4
     - M5
     - M6
     - M7
   * - SRAM, VDD / VSS
     - 15.8 / 15.0
     - 15.2 / 14.4
     - 12.0 / 10.8
     - 13.8 / 13.1
     - 11.5 / 10.9
     - 10.2 / 9.8
     - 12.9 / 12.1
   * - Cell, VDD / VSS
     - 9.8 / 9.9
     - 5.2 / 4.5
     - 9.8 / 9.9
     - 9.2 / 9.4
     - 9.1 / 9.1
     - 8.0 / 8.9
     - 7.7 / 7.9

The cells come next, at the row ends beside the SRAMs, where up to 4 um of 0.018 um rail lay between a
cell and the nearest M5 strap. The east field stayed under 7.6 mV.

The feed points were also 12.0 um apart in y, where the plan gives the chip's M8 straps a 12.288 um
pitch. Fed at 12.288 um with VDD at 3.072 um and VSS at 9.216 um, the first grid reaches 2.54% on VSS
(est., the same one-off analysis), so the whole run's figure rested on a pattern that the chip does not have.

Fix
---

The layout settings now give the chip's M8 straps as one stated pattern, VDD and VSS each every
12.288 um with VDD a quarter period above the die's south edge and VSS halfway between, and the feed
point script reads it from there. The grid halves the M5 pitch to 2.7 um and puts three VDD and VSS
pairs of 0.288 um M7 straps in every period, spread over the open two thirds. Both nets then have M7 over
every SRAM column and three M5 straps over every macro. The reserved third of M7 stays clear, and the M6
to M7 vias keep the 0.078 um cut pitch. Two M7 pairs of 0.544 um with the same M5 pitch left 1.44% on
VSS (est.), too little margin, and a dense M5 grid over the macros alone left 2.2% on VSS (est.).

Sign-off on the new layout (checks ir and power, new-grid run)::

    PASS  ir           2 of 2 items passed, 567 s
    drop/VDD: 1.0976 % (at most 3), 7.68 mV at u_cur_buf.u_sram.u_macro (79.473, 21.456)
    drop/VSS: 1.1209 % (at most 3), 7.85 mV at u_cur_buf.u_sram.u_macro (79.473, 21.456)
    figures: power_mw=140.91

and the layout checks on the same layout (new-grid run)::

    PASS  grid         7 of 7 items passed, 45 s
    PASS  macros       11 of 11 items passed, 317 s
    PASS  routing      6 of 6 items passed, 505 s
    PASS  drc          3 of 3 items passed, 1083 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others

The abstract check passed on the new layout's abstract (0 of 1024 reserved tracks blocked, 0 of 1976
own tracks open), as did the floorplan check's M7 items (m7/reserved, m7/supply).

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - New grid
   * - Drop VDD, at the current-block SRAM
     - 2.26% (15.83 mV)
     - 1.10% (7.68 mV)
   * - Drop VSS, at the current-block SRAM
     - 2.14% (14.99 mV)
     - 1.12% (7.85 mV)
   * - Worst cell drop VDD / VSS
     - 9.8 / 9.9 mV
     - 3.3 / 3.5 mV
   * - Feed points VDD / VSS
     - 176 / 150 (12.0 um)
     - 506 / 460 (12.288 um)
   * - Power on the workload
     - 140.90 mW
     - 140.91 mW
   * - Global-route overflow
     - 0
     - 0
   * - M5 / M7 resource and use at global route
     - 612,673 / 277,141, 21.9% / 24.2%
     - 553,355 / 211,802, 24.5% / 20.0%
   * - Setup WNS / TNS after detailed route (router's timing)
     - -92.0 ps / -62.1 ns
     - -69.3 ps / -45.2 ns
   * - Hold WNS after detailed route
     - +1.9 ps
     - +1.6 ps
   * - Router violations
     - 0
     - 0
   * - Placed instances without fill and taps, cell area
     - 79,052, 16,220 um2
     - 78,999, 16,221 um2

What failed or went unchecked
-----------------------------

Setup was missed in both layouts of this tree, so neither is a candidate database. The grid did not
make it worse, and sign-off's slack check was not run on either. The floorplan check failed its port
register items on both layouts alike, under the check's older 21.6 um rule. An unrouted layout cannot
stand in for a trial, since the power check stops on a DEF from global routing ("extraction found no
routed net"). DRC ran on a fifth of the die's windows, and LVS, antenna and the timing checks were not
run. The drop figures count 6.6 mW per SRAM against the 1.5 mW that the specification assumes, and rest
on the kit's typical SRAM models, so they are estimates.

The closing layout
------------------

The grid then went into the layout of commit 6571c2d (the bypass fix, the synthesis cut of the reset
bound and the seed port region), 8 layout threads. Global routing ended without overflow, the router
with no violations, and ``signoff run --only slack,electrical,ir,power,grid,goals`` gave::

    PASS  grid         7 of 7 items passed, 158 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  ir           2 of 2 items passed, 541 s
    figures: power_mw=140.94 setup_slack_ns=0.018292 hold_slack_ns=0.002928 ir_drop_pct=1.1226

The configuration now holds ir_drop_pct to 1.5 as a goal of its own, so sign-off judges the block's share
as well as the specification's 3%. That goal passed in this run.
