1.3 GHz grade: baseline and closure
===================================

The grade bme_fast runs the compact derivative's floorplan at 769 ps (plan, section *1.3 GHz grade*).
We first timed the released compact closed database at the new period, then built the grade with the
flow at 8 layout threads (make route VARIANT=fast) and judged each trial at global route before
detailed routing. Two layout trials were enough: the first met timing at global route and overflowed,
and the second routed clean and passed sign-off's slack check.

Baseline
--------

The routed DEF of bme_compact at commit 80c1329, unchanged, timed by ``signoff run
signoff/bme_fast.toml -D build=build/bme_compact --only slack,clocks,electrical`` (commit 37c1acd) and
by scripts/timing_groups.tcl on that run's extraction::

    fail setup/func/SS: -0.040703 ns (at least 0), g_fit[3].u_fit.low_sp_s7[5]$_DFF_P_/QN to
        g_fit[3].u_fit.offset_s8[2]$_DFF_P_/D; 844 of 23357 endpoints miss, by 11.7 ns in all

    group                          <30 ps  failing   worst ps     TNS ps
    control and compare               213       23      -26.3     -268.8
    fit divider and products          882      473      -40.7    -6328.1
    lane products and sums            517      250      -37.2    -3844.8
    lane sums into the fit            203       85      -28.3     -957.2
    seeder                             15       13      -37.5     -304.7
    Launching cells of failing paths: 136 RVT, 57 LVT, 17 SLVT

Every fit stage from rem_s4 to b_u_s9 missed by 28 to 41 ps. Hold at FF kept +9.7 ps (window SRAM
write data, 77 ps check), and the SRAM reads, ports and crossings had over 30 ps. On the worst path the
launching register's clock arrived 41.5 ps after the capturing one's (late against early), of which
sign-off gave back 29.8 ps of shared path, so 11.8 ps counted. The clock tree therefore held little,
while the launching registers' flavour held up to 43 ps a path.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Trial 1 (37c1acd)
     - Trial 2 (6d3489d)
     - Trial 2, routed
   * - Change
     - synthesis at 769 ps, launching registers of failing paths to SLVT after the tree
     - 15% reserve on M3, M5 and M7 at global route
     -
   * - Synthesized cells
     - 69,779 (11,023 registers)
     - same netlist
     -
   * - Registers swapped after the tree
     - 50 (WNS -37.5 ps before repair)
     - 50
     -
   * - Overflow of the first routes (tracks)
     - 32,809
     - 30,252
     -
   * - Overflow at the end of global route
     - 4 (M3 1, M5 1, M7 2)
     - 0
     - 0 router violations
   * - Router's tightest gcell
     - 120% at (58.1, 59.3)
     - 123% at (58.1, 59.3)
     -
   * - Die above 100%
     - 3.8%
     - 4.0%
     -
   * - Nets over SRAM column 6 on M6
     - 802 (50% of free tracks)
     - 809 (50%)
     -
   * - Setup at SS (ps)
     - +8.2
     - +8.9
     - +12.6 (layout tool), +17.5 (sign-off)
   * - Hold (ps)
     - +9.6
     - +9.5
     - +6.1 (layout tool), +3.8 at FF (sign-off)
   * - Cell area, utilization
     - 16,502 um2, 77%
     - 16,517 um2, 77%
     - 16,517 um2, 77%

Slack is the layout tool's after the global-route stage's repairs unless marked sign-off. Hold includes
the 77 ps check at the SRAM inputs.

Trial 1
-------

Synthesis at 769 ps estimated the netlist 74 ps short, against 11 ps short at 833 ps for the compact
netlist, so it reached about the same period and gained nothing by itself. After the tree, before
repair, 50 registers started failing paths and were swapped to SLVT. The repair after the tree then
ended at +2.9 ps, and the global route's repair at +8.2 ps. The final global route, however, ran one
track over at four gcell edges::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    Total          2627652        778075           29.61%             0 /  3 /  4

All four lay on vertical layers in the band's inner row gaps (x 29, 36 and 55 um, y 60 and 77 um), where
our congestion map gave 103% at (30.2, 56.2) um. The repair had added 401 setup buffers and 3,655 hold
buffers, against 3,235 hold buffers in the compact block, and the makefile stopped before detailed
routing.

Trial 2
-------

The only change was a reserve of 15% instead of 20% on M3, M5 and M7 at global route, which gives the
router 6% more vertical tracks where the overflow stood, at under 30% average use. The floorplan,
placement and tree came out the same, and the global route ended with no overflow::

    M3              636768        219005           34.39%             0 /  0 /  0
    M5              547124        134272           24.54%             0 /  0 /  0
    M7              199546         41665           20.88%             0 /  0 /  0

Detailed routing finished with no violation, and sign-off's slack check on the routed block (``make
signoff_slack VARIANT=fast``) passed all 36 items::

    PASS  electrical   13 of 13 items passed, 256 s
    PASS  slack        36 of 36 items passed, 257 s

By group on sign-off's extraction (``make timing-groups VARIANT=fast TIMING_FROM=...``)::

    Setup at SS, core_clk 769 ps, by path group: endpoints within 30 ps, failing, worst and total
    control and compare                 1        0       28.2        0.0
    fit divider and products           22        0       17.5        0.0
    lane products and sums              4        0       23.5        0.0
    lane sums into the fit              1        0       29.8        0.0

    Hold at FF, core_clk 769 ps, by path group: endpoints within 30 ps, failing, worst and total
    SRAM writes and addresses         496        0        3.8        0.0
    control and compare              2687        0        9.9        0.0
    fit divider and products         2663        0       10.0        0.0
    lane products and sums           2086        0        9.9        0.0

The worst setup path is now the fit's b u product (offset_s8 to b_u_s9, +17.5 ps, 11.8 ps of skew
counting), followed by the block context's read_entry register into every fit unit's sp_sc (+21.7 ps,
19 to 30 ps of skew counting, since it drives four units on other branches). Hold is nearest its limit
on the reference fill's write data into window 0's bank 0, +3.8 ps over the 77 ps check (est.), where
the compact block had +9.7 ps. The closed database has 21.5% SLVT and 51.5% RVT of 81,201 cells
(``make vt-mix VARIANT=fast VT_LAYOUT=build/bme_fast/final.def``).

What was not tried
------------------

The clock tree, the placement of the fit units and RTL changes were left as they are, since the Vt of
the launching registers and the repair at 769 ps closed the grade. A third trial was not needed.
