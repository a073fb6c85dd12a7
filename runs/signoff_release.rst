Release sign-off
================

Release 1.0 was signed off from a clean checkout of commit 18e50ac, with build/ linked to an empty
folder. ``make signoff SIGNOFF_FLAGS="--record --release"`` built the closed block (synthesis to GDS at
8 layout threads), the recovered database and the views, and ran the project's own checks. Sign-off
refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so its two sign-off steps failed at once, and the rest of the call went on (make -k). The checkout was
then brought to the commits below, which changed only documents, records and sign-off settings, and
each database had two whole runs through the same make targets: first with ``--record``, then with
``--release`` against the committed record. The runs on bme took 4 jobs and those on bme_recovery 3, two
runs side by side at a time, and the memory in use peaked at 30 GB.

The routed DEF of this build is byte for byte the one of the working build at the same commit, and the
ECO repeated its swaps exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 12 40

   * - Run
     - Configuration
     - Commit
     - Time
     - Verdict
   * - record
     - bme
     - 56d0bea
     - 34 min
     - SIGNOFF PASS bme: 28 passed
   * - record
     - bme_recovery
     - 05644c5
     - 43 min
     - SIGNOFF PASS bme_recovery: 29 passed
   * - release
     - bme
     - f30b1b4
     - 37 min
     - SIGNOFF PASS bme: 29 passed, record 18 of 18
   * - release
     - bme_recovery
     - f30b1b4
     - 43 min
     - SIGNOFF PASS bme_recovery: 30 passed, record 18 of 18

The release run on bme ended::

    PASS  slack        36 of 36 items passed, 983 s
    PASS  ir           2 of 2 items passed, 952 s
    PASS  clocks       16 of 16 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 1882 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_block_cycles=498 synth_cells=69207 die_area_um2=24731 power_mw=140.94
             setup_slack_ns=0.018292 hold_slack_ns=0.002928
    SIGNOFF PASS bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run on bme_recovery::

    PASS  frozen       20 of 20 items passed, 255 s
    PASS  slack        36 of 36 items passed, 1087 s
    PASS  ir           2 of 2 items passed, 1663 s
    PASS  gatesim      24 of 24 items passed, 2194 s
    PASS  clocks       16 of 16 items passed, 2559 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_block_cycles=498 synth_cells=79208 die_area_um2=24731 power_mw=140.54
             setup_slack_ns=0.00205 hold_slack_ns=0.002928
    SIGNOFF PASS bme_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its gate-level runs include the sustained workload on the recovered netlist, which gave the same block
rate from every start state::

    24 results checked in 12966 core cycles, 0 core resets after the first
    FIGURE block_cycles 498
    BENCH PASS

Worst paths
-----------

Setup at SS and hold at FF in the functional mode, from the release runs' timing reports. The cycle is
the pass loop's, as the plan's Pass turnaround section counts it (cycle 0 is a pass's last read).

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 30 18

   * - Database
     - Slack
     - Start
     - End
     - Unit, cycle
   * - bme, setup
     - +18.3 ps
     - g_fit[0].u_fit.offset_s8[3]
     - g_fit[0].u_fit.b_u_s9[30]
     - fit, b to b u, 13 to 14
   * - bme, setup
     - +19.3 ps
     - g_fit[2].u_fit.rem_s3[16]
     - g_fit[2].u_fit.rem_s4[32]
     - fit, divider step, 8 to 9
   * - bme_recovery, setup
     - +2.1 ps
     - g_fit[0].u_fit.offset_s8[1]
     - g_fit[0].u_fit.b_b_s9[17]
     - fit, b to b^2, 13 to 14
   * - bme_recovery, setup
     - +2.1 ps
     - g_lane[0].u_lane.p[5]
     - g_lane[0].u_lane.pc[15]
     - lane, p c, 3
   * - bme_recovery, setup
     - +2.1 ps
     - g_lane[1].u_lane.sp[2]
     - g_fit[0].u_fit.sp_sp[19]
     - lane sum into the fit, Sp^2, 6
   * - bme_recovery, setup
     - +2.1 ps
     - g_lane[6].u_lane.pp[32]
     - g_lane[6].u_lane.pp_sum[15]
     - lane, sum of p^2, 4
   * - both, hold
     - +2.9 ps
     - u_ref_fill.wr_data[91]
     - u_window0.g_bank[1].u_sram.u_macro
     - reference fill into an SRAM (est.), outside the loop
   * - both, hold
     - +5.8 ps
     - u_pass_ctrl.r_common[2]
     - g_fit[0].u_fit.a_spc_s9[26]
     - pass control into the fit, 14

After the recovery the limiting paths spread over the lanes' products and sums and the fit's products,
all at the ECO's 2 ps margin, where the closed block had them in two fit stages.

Own checks
----------

The same ``make signoff`` call ran the project's own checks on the clean checkout, and all passed::

    check_floorplan: 17 passed, 0 failed
    equiv: PASS: build/bme/final.v equals the RTL (27 s): EQUIVALENT
    RESET-X PASS rtl: 8 control outputs (23 bits) known for 400 apb_clk and 4795 core_clk cycles after reset
    RESET-X PASS netlist: 8 control outputs (23 bits) known for 400 apb_clk and 4795 core_clk cycles after reset
    SCAN-SHIFT PASS: 16 chains, 11019 scan flops (lengths 137 to 726), 1516 bits each shifted through
    VT-MIX PASS: RVT 58.97%, LVT 27.83%, SLVT 13.19% of 79208 cells (area RVT 66.0%, LVT 25.0%, SLVT 9.0%)
    VT-MIX PASS: RVT 77.53%, LVT 18.09%, SLVT 4.38% of 79208 cells (area RVT 78.1%, LVT 18.0%, SLVT 3.8%),
                 within SLVT at most 28%, RVT at least 35%
    CLOCK-REPORT PASS: core_clk ss skew 26.5, insertion 254.1 to 280.6 ps, wires estimated from placement
    ABSTRACT-M7 PASS (reserved tracks blocked: 0 of 1024, own tracks left open: 0 of 1976)

The recovery printed::

    recovery: 21464 swaps kept over 9 rounds: L->R 14484, SL->R 213, SL->L 6767
    recovery: before, RVT 58.97%, LVT 27.83%, SLVT 13.19% of 79208 cells, setup SS +18.2, hold FF +2.7
    recovery: after, RVT 77.53%, LVT 18.09%, SLVT 4.38% of 79208 cells, setup SS +2.0, hold FF +2.7
    recovery: leakage at TT 0.1020 mW in cells before, 0.0497 mW after; SRAMs 2.1913 mW

Leakage and Vt
--------------

.. list-table::
   :header-rows: 1

   * - Database
     - RVT / LVT / SLVT, cells
     - RVT / LVT / SLVT, area
     - Leakage at TT (sign-off power)
   * - Closed
     - 59.0 / 27.8 / 13.2%
     - 66.0 / 25.0 / 9.0%
     - 2.295 mW
   * - Recovered
     - 77.5 / 18.1 / 4.4%
     - 78.1 / 18.0 / 3.8%
     - 2.242 mW

The SRAMs leak 2.19 mW in both, so the swaps, which halve the cells' own leakage, lower the block's by
2.3%. The cells that stay below RVT end their worst paths mostly in the fit's sp_sc (1,978), the lanes'
bi-average p (1,887) and products pc (1,805), the fit's b_u_s9 (1,162), the lanes' lam_r (1,001) and the
fit's sp_sp (838), all on paths with under 10 ps to spare after the recovery's 2 ps margin.

What was not run
----------------

Sign-off's DRC judged 52 of the die's 260 windows, as it draws them, and its rtl check left 2,445 of 35,722
compare points to 20,000 random cycles; the project's own equivalence proof of the routed netlist
covered them all. Mutants were drawn with the default seed only in these runs (seeds 1 to 3 are in the
record *Mutant draws*). The views were built, but no tool read them back other than the abstract check.
