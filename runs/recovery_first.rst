Leakage recovery
================

The leakage recovery is an ECO on the closed routed block. eco/recovery.tcl swaps cells to a higher
threshold by their setup slack at SS and writes the result as a database of its own, and
``make recovery recovery_gds`` runs it. These are its first runs, on two routed databases of the
working tree, since the final closed database is not built yet. The stage is meant to be run again on
that database.


Databases
---------

Both were built in folders of their own with ``LAYOUT_THREADS=4``.

- Development: commit 678bb67 with the flow changes that were then
  uncommitted, built with ``make route`` and ``make -o .../grt.odb gds``. Sign-off (``--only
  slack,electrical``) read -88.2 ps of setup slack at SS, with
  1,366 of 23,357 endpoints failing, and +1.6 ps of hold at FF.
- Closed: a copy of a routed database of the working tree at 97b5a7d*,
  which met timing. Sign-off passed slack and electrical, with
  +17.9 ps of setup and +6.2 ps of hold.


Timing against sign-off
-----------------------

The ECO swaps until a path keeps a margin, so its timing must agree with sign-off's. We timed the
development database in the ECO's session (SS, FF and TT loaded together, each with read_spef -corner),
once with the flow's own SPEF and once with sign-off's, and compared every endpoint with a session of
one corner at a time on sign-off's database and SPEF. That session gave sign-off's worst figures
exactly (-88.18 ps setup at SS and +1.56 ps hold at FF). The table gives how much better than sign-off
the ECO's session read an endpoint near its limit (setup below 100 ps, hold below 30 ps). A negative
figure means it read worse.

===========  ===========  ====================  ====================
Check        Endpoints    Sign-off's SPEF       Flow's SPEF
===========  ===========  ====================  ====================
Setup, SS    2,655        -13.9 to +0.14 ps     -19.0 to +3.8 ps
Hold, SS     102          -0.09 to +0.11 ps     -1.7 to +2.3 ps
Hold, FF     8,533        -7.1 to +1.34 ps      -6.8 to +5.1 ps
Hold, TT     893          -3.3 to +0.64 ps      -3.2 to +2.8 ps
===========  ===========  ====================  ====================

The flow's extraction gives the cuts other resistances and differs in places by up to 19 ps. The stage
therefore reads sign-off's extraction of the closed block: make runs ``signoff run signoff/bme.toml
--only parasitics`` on it (six minutes, since the check also times every mode and corner) and hands the
folder to the script. We take 1.4 ps as the session's error and keep a setup margin of 2 ps. The
derivation is in *BME design plan*, section Vt strategy. Sign-off extracts the recovered database to the
same parasitics: its SS file equals the closed block's in every line but the cell names.


First trial, development database
---------------------------------

The first run kept 11,006 swaps, and then stalled. In round 7 one
endpoint lost a few hundredths of a ps through slews that the script could not trace back to a swap, so
it undid the whole round. The next seven rounds chose the same 545 cells and undid them again::

    recovery: round 7 pass 3 finds no swap to blame for setup 1 hold 0 limit 0, and undoes the round
    recovery: round 8 (share 1) tried 545, kept 0, undid 545; RVT 64.54%, LVT 16.85%, SLVT 18.61% ...

A loss that cannot be traced now falls on every swap of the round in the fan-in of the endpoint, and
those swaps are refused. The same database then kept 11,539 swaps in eight rounds
(through make): RVT went from 55.1% to 65.1% and the cells' leakage at TT
from 0.176 to 0.147 mW. Most of its LVT and SLVT cells lie on the failing paths, which may lose at most 0.5 ps.


Closed database
---------------

The batch rounds kept 22,597 swaps, and sign-off passed slack,
electrical and frozen on the result, with +2.0 ps of setup. A last round now tries every cell still
below RVT alone, the most slack first, wherever its slack covers half of the usual increase. It kept
1,799 more swaps out of 8,994 tries. The final run is ``make recovery recovery_gds`` with RECOVERY_FROM and
RECOVERY_DIR naming the closed copy and a folder of its own. It took 10 minutes,
6 of them for sign-off's parasitics of the closed block and 3.5 for the swaps, and it printed::

    recovery: 24396 swaps kept over 9 rounds: L->R 16571, SL->R 176, SL->L 7649
    recovery: before, RVT 58.20%, LVT 28.82%, SLVT 12.98% of 79409 cells, setup SS +17.6, FF +222.8, TT +157.9, hold SS +18.8, FF +6.2, TT +14.2
    recovery: after, RVT 79.29%, LVT 17.59%, SLVT 3.12% of 79409 cells, setup SS +2.0, FF +211.9, TT +141.5, hold SS +22.5, FF +6.2, TT +16.2
    recovery: leakage at TT 0.1000 mW in cells before, 0.0418 mW after; SRAMs 2.1913 mW

Sign-off passed on the result (``--only slack,electrical,frozen``)::

    PASS  frozen       20 of 20 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        36 of 36 items passed, 326 s
    figures: period_ns=0.833 setup_slack_ns=0.001996 hold_slack_ns=0.006202

Sign-off reads setup 0.004 ps below the session, well inside the 1.4 ps allowed for. A second run of
the script on the same inputs wrote the same DEF and netlist, byte for byte.

.. list-table:: Closed and recovered database
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Closed
     - Batch rounds only
     - Recovered
   * - RVT / LVT / SLVT, share of cells (%)
     - 58.20 / 28.82 / 12.98
     - 77.26 / 19.39 / 3.36
     - 79.29 / 17.59 / 3.12
   * - RVT / LVT / SLVT, share of cell area (%)
     - 65.3 / 26.2 / 8.5
     - 77.5 / 19.6 / 3.0
     - 79.2 / 18.0 / 2.8
   * - Setup slack at SS, sign-off (ps)
     - +17.9
     - +2.0
     - +2.0
   * - Hold slack, sign-off (ps)
     - +6.2
     - +6.2
     - +6.2
   * - Leakage at TT, sign-off power (mW)
     - 2.293
     - 2.236
     - 2.234
   * - of which cells, ECO session (mW)
     - 0.100
     - 0.044
     - 0.042
   * - Total power at TT, workload (mW)
     - 141.05
     - 140.62
     - 140.59

The Vt shares come from ``make vt-report``, and the leakage from ``signoff run ... --only power`` (5
minutes each). The 17 SRAMs leak 2.19 mW of the total, which the ECO cannot change, so the cells' own
leakage falls by 58% and the block's by 2.6%. The SLVT share ends far below the
specification's 28% and RVT far above its 35%.


What stops further swaps
------------------------

15,817 logic cells stay LVT or SLVT. The stage counts each by the register group at the end of its
worst setup path at SS (reports/recovery_blocking.rpt in the run folder). All but 65 of them lie on
paths that keep between 2.0 and 10 ps, and 7,954 were tried and undone.

.. list-table:: Cells below RVT after recovery, by register group
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Register group
     - Cells
     - LVT
     - SLVT
     - Worst slack (ps)
   * - g_lane[*].u_lane.pc (p c products)
     - 1,731
     - 1,298
     - 433
     - 2.0
   * - g_lane[*].u_lane.p (bi-average behind the alignment network)
     - 1,676
     - 1,431
     - 245
     - 2.1
   * - g_fit[*].u_fit.sp_sc (Sp Sc, cycle 6)
     - 1,630
     - 1,158
     - 472
     - 2.0
   * - g_fit[*].u_fit.b_u_s9 (b u, cycle 14)
     - 1,067
     - 906
     - 161
     - 2.1
   * - g_lane[*].u_lane.lam_r
     - 975
     - 877
     - 98
     - 2.1
   * - g_fit[*].u_fit.sp_sp (Sp^2, cycle 6)
     - 737
     - 613
     - 124
     - 2.0
   * - g_lane[*].u_lane.pp (p^2 products)
     - 718
     - 636
     - 82
     - 2.1
   * - g_fit[*].u_fit.a_a_spp_s9 (a (a Spp), cycle 14)
     - 693
     - 585
     - 108
     - 2.1
   * - g_fit[*].u_fit.rem_s4 and rem_s5 (division)
     - 1,199
     - 1,013
     - 186
     - 2.0
   * - g_lane[*].u_lane.pc_sum and pp_sum (accumulators)
     - 452
     - 443
     - 9
     - 2.0

By unit, 8,835 of the cells feed the fit units and 5,854 the lanes, and fewer than 350 each feed the
compare, the current buffer and the seeder. So the pass loop's deepest stages (the fit's Sp Sc, Sp^2,
division and cycle-14 products), the lanes' products behind the alignment network and the broadcast
current samples, and the lane accumulators hold the remaining LVT and SLVT cells. The worst paths show
why. Each has 16 to 27 cells, and the launching registers get their clock 37 to 48 ps after the
capturing ones::

    g_lane[7].u_lane.pc[30]: from u_pass_ctrl.cur4[11], clock 269.6 ps, captured at 232.6 ps, 27 cells
      12   76.8   58.8  498.4 ^ _109894_/Y (XOR2x2_ASAP7_75t_SL)
       7   37.1   35.9  534.3 ^ rebuffer10129/Y (BUFx3_ASAP7_75t_SL)
       ... eight full adders and five majority gates, most of them SLVT ...
                            2.1   slack (MET)
    g_lane[1].u_lane.p[14]: from u_window1.row[99], clock 280.3 ps, captured at 232.1 ps, 16 cells, +2.1 ps
    g_fit[2].u_fit.sp_sc[30]: from u_block_ctx.read_entry, clock 268.8 ps, captured at 230.8 ps, 27 cells, +2.0 ps
    g_fit[0].u_fit.rem_s4[21]: from g_fit[0].u_fit.divisor_s3[2], clock 274.3 ps, captured at 229.2 ps, 25 cells, +2.0 ps

Of the 65 cells with more slack, 46 end at the SRAMs' write data. Those that we looked at are LVT hold
buffers whose outputs reach 245 to 283 ps of slew at SS, and as RVT they would pass the 288 ps guard (10%
below Liberty's 320 ps).


Not run
-------

Only slack, electrical, frozen and power were run on the recovered databases. Equivalence, rtl, gate
simulation, DRC, LVS, routing, clocks and the drop were not, and neither was a whole sign-off run. The
hand-off views were not built from the recovered database. The flow's own extraction reads the recovered
block at -14.3 ps (TNS -1,872 ps), against sign-off's +2.0 ps, because the swaps use up slack that only
sign-off's extraction shows. The final closed database, with its own sign-off parasitics, will give other
figures.
