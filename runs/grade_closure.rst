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
signoff/bme_fast.toml -D build=build/bme_compact --only slack,clocks,electrical`` (with the constraints
and configuration of commit 37c1acd, before it was committed) and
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

The ten worst endpoints, with the launching and capturing clock arrivals and the skew that counts once
the shared path's pessimism is given back (ps)::

    -40.7   263.6   222.1   11.8  g_fit[3].u_fit.low_sp_s7[5] -> g_fit[3].u_fit.offset_s8[2]
    -40.0   265.1   222.9    7.3  g_fit[2].u_fit.offset_s8[3] -> g_fit[2].u_fit.b_u_s9[18]
    -37.8   262.4   220.3   12.4  g_fit[1].u_fit.high_sp_s7[0] -> g_fit[1].u_fit.offset_s8[7]
    -37.5   260.4   226.4    8.9  u_seeder.operand_value[0] -> u_seeder.product[15]
    -37.2   260.6   221.0    7.2  g_lane[3].u_lane.pp[48] -> g_lane[3].u_lane.pp_sum[17]
    -36.7   260.9   217.1    9.2  g_fit[0].u_fit.rem_s3[11] -> g_fit[0].u_fit.rem_s4[32]
    -36.4   265.6   223.3   12.2  g_fit[2].u_fit.low_sp_s7[1] -> g_fit[2].u_fit.offset_s8[7]
    -36.3   263.0   222.1   11.1  g_fit[3].u_fit.offset_s8[0] -> g_fit[3].u_fit.b_u_s9[22]
    -35.7   263.0   222.3   10.9  g_fit[3].u_fit.offset_s8[0] -> g_fit[3].u_fit.b_u_s9[15]
    -35.3   260.6   221.0    7.1  g_lane[3].u_lane.pp[48] -> g_lane[3].u_lane.pp_sum[16]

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
     - Trial 2 (6d3489d, run before it was committed)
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

By group on the global route (make timing-groups, the layout tool's estimate), setup and hold were met::

    Setup at SS, core_clk 769 ps, by path group: endpoints within 30 ps, failing, worst and total
    control and compare                 7        0       14.5        0.0
    fit divider and products           84        0        8.2        0.0
    lane products and sums             48        0        8.9        0.0
    lane sums into the fit             31        0       16.5        0.0
    seeder                              3        0       26.6        0.0

    Hold at FF, core_clk 769 ps, by path group: endpoints within 30 ps, failing, worst and total
    SRAM writes and addresses         424        0       11.1        0.0
    control and compare              2680        0       10.3        0.0
    fit divider and products         2508        0        9.6        0.0
    lane products and sums           1977        0       10.1        0.0

All four overflowing edges lay on vertical layers in the band's inner row gaps (x 29, 36 and 55 um, y 60 and 77 um), where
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

Leakage recovery
----------------

The recovery ECO (eco/recovery.tcl, margin and guards unchanged) ran on the closed grade with sign-off's
extraction of it (``make recovery VARIANT=fast``)::

    recovery: before, RVT 51.54%, LVT 26.94%, SLVT 21.52% of 81201 cells, setup SS +17.2, FF +214.2,
        TT +161.5, hold SS +23.1, FF +4.6, TT +14.6
    recovery: after, RVT 74.19%, LVT 19.77%, SLVT 6.04% of 81201 cells, setup SS +2.0, FF +188.9,
        TT +122.9, hold SS +23.1, FF +9.1, TT +14.6
    recovery: leakage at TT 0.1712 mW in cells before, 0.0737 mW after; SRAMs 2.1913 mW

Its 20,266 cells below RVT lie mostly at the ends of the lanes' bi-average (p, 2,537), the fit's Sp Sc
(2,132), the lanes' p c products (1,942) and the fit's b u product (1,368).

Whole runs
----------

``make -k -j2 signoff-variant VARIANT=fast SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` at commit d1e0d98 gave
SIGNOFF PASS on both databases, and every own check, the Vt reports and the views passed::

    SIGNOFF PASS bme_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bme_fast_recovery: 30 passed; not applicable: antenna, rebuilt, levels, record
    SCAN-SHIFT PASS: 16 chains, 11019 scan flops (lengths 137 to 726), 1516 bits each shifted through
    ABSTRACT-M7 PASS

=================================  ==================  ==================
Figure                             bme_fast            bme_fast_recovery
=================================  ==================  ==================
Setup at SS                        +17.5 ps            +2.01 ps
Hold, worst (FF)                   +3.8 ps (SRAM)      +9.2 ps
Hold at SS                         +23.1 ps            +23.1 ps
Drop, worst rail (est.)            1.42%               1.42%
Leakage at TT                      2.36 mW             2.27 mW
Power on the workload at TT        152.8 mW            152.1 mW
Port register skew                 7.2 ps              7.2 ps
Clock slew at TT                   31.6 ps             31.6 ps
Block rate                         498 cycles          498 cycles
=================================  ==================  ==================

On the recovered block (``make timing-groups VARIANT=fast TIMING_FROM=build/signoff/bme_fast_recovery``)
every logic group ends at the recovery's 2 ps margin, the ports at +16.3 ps, and hold at FF rises to
+9.2 ps at the SRAM write data, since the swaps slowed those paths::

    Setup at SS, core_clk 769 ps, by path group: endpoints within 30 ps, failing, worst and total
    control and compare               476        0        2.2        0.0
    fit divider and products          936        0        2.1        0.0
    lane products and sums            515        0        2.0        0.0
    lane sums into the fit            259        0        2.1        0.0
    ports                              94        0       16.3        0.0
    seeder                             37        0        2.6        0.0

The drop came out at the plan's estimate of 1.42%, 8.3% above the compact block's 1.31%. The tree's skew
at SS on placement wires is 26.0 ps (make clock-report), 1 ps over the plan's target of 25 ps, which no
check of sign-off binds.

The ``--release`` runs followed at commit a8f7652 in the working folder, one variant at a time (``make -k
-j2 signoff-closed signoff-recovery VARIANT=... SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``), and repeated
every recorded figure::

    SIGNOFF PASS bme_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bme_fast_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bme_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bme_compact_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       18 of 18 items passed, 0 s   (each of the six)

Before them, the four layouts of 1.2 were rebuilt with the grade's changes to the shared scripts in place
(make recovery for base and compact), and their routed DEFs equal those of 80c1329 byte for byte.

The routed and recovered grade, by unit (``make placement_image VARIANT=fast``) and as laid out:

.. image:: ../doc/placement_bme_fast.png
   :width: 420

.. image:: ../doc/layout_fast.png
   :width: 420

What was not tried
------------------

The clock tree, the placement of the fit units and RTL changes were left as they are, since the Vt of
the launching registers and the repair at 769 ps closed the grade. A third trial was not needed.
