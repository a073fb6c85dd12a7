Test modes
==========

Release 1.6 signs off two more modes on the tape-out line, bme_compact_spare, bme_fast_spare,
bme_compact_metal and bme_fast_metal: ``capture``, the stuck-at capture at the tester's 10 ns, and
``atspeed``, launch-off-capture at the grade's period (*BME design plan*, section Test modes). No cell,
wire or script of the layouts changed for them.

Databases
---------

All twelve databases were rebuilt in this checkout at commit 6fbb465 (layout at 8 threads, synthesis at
4), from build folders laid anew. The eight databases of 1.4 gave routed DEFs equal byte for byte to
those of bc19f82 (md5 fe4e8b37 bme, 63cf34b1 bme_recovery, aae9fa7f bme_compact, 3585b7c8
bme_compact_recovery, e50b895c bme_compact_eco, 013c90b5 bme_fast, 568fac11 bme_fast_recovery, 340201bc
bme_fast_eco, as listed in the run record *Spare-cell base and revision 2 in metal only*). The four
tape-out databases gave md5 5e4e712e bme_compact_spare, 6e3ea6fb bme_fast_spare, a62188e1
bme_compact_metal and 34c11cb5 bme_fast_metal. The same targets run on a worktree of commit 6c6ada4,
seen at the checkout's own path in a mount namespace of its own and with a build folder of its own
(``make spare metal`` for both grades), gave the same four md5s, so the DEFs of the tape-out line are
byte for byte those of 6c6ada4, and so were the closed and recovered DEFs that it built on the way.

Trials
------

Each trial is a timing run of the four modes on a tape-out database (``signoff run ... --only
timing,crossings -j 4``, each with its own --out). The 1.3 GHz grade ran with CORE_PERIOD_PS=769.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Trial
     - Result
     - Cause and fix
   * - 1: both clocks pulse at the start of a capture cycle, as in shift (a scratch copy of
       constraints/capture.sdc with apb_clk's waveform at 0, on bme_compact_spare)
     - slack FAIL: hold in capture -123.8 ps at SS, -96.2 ps at TT, -81.0 ps at FF, from
       u_apb_regs.snap_ack to u_block_ctx.u_ack_sync.meta; 67, 68 and 71 endpoints miss. Every other
       check of the group passed.
     - On one edge, apb_clk reached snap_ack 54.9 ps after the pin at SS (32.6 ps at FF) and core_clk
       reached the synchronizer's first stage 261.6 ps after it (149.5 ps at FF); the mean register
       arrivals are 242.8 and 60.1 ps at SS. The acknowledge, 95 ps from its register, arrives before
       the capturing edge. The missing endpoints are the synchronizer and the copies of the register
       holding word. The protocol staggers the clocks instead of repairing hold on crossings that are
       timed in no other way at speed.
   * - 2: apb_clk 5 ns after core_clk, in the checkout before this one
     - timing and crossings passed on all four databases (its logs went with that machine and are not
       quoted here)
     - Design review T1: scan_en and the inputs change at 4 ns, before apb_clk's pulse at 5 ns, so
       chain 15 would shift in the capture cycle. apb_clk now pulses 2 ns after core_clk, before the
       40% point.
   * - 3: apb_clk 2 ns after core_clk, the constraints of commit d60a948
     - crossings (13 of 13 on the spare bases, 14 of 14 on the metal databases), electrical (25 of 25),
       slack (72 of 72) and corners (17 of 17) passed on all four; on bme_fast_spare also clocks,
       sdc, constrained and exceptions (the run then ended SIGNOFF PARTIAL). The other three runs
       were stopped after their slack check, and the record runs below repeated the whole group.
     - kept

Worst paths of the new modes
----------------------------

From trial 3 (sign-off's slack check, each figure the worst over the mode's paths; setup counts the
outputs' checks). In ``capture`` and ``atspeed`` the worst hold paths, and the worst setup path at speed,
are the ones that ``func`` also reports, since hold does not depend on the period and the at-speed
constraints are the functional ones. The capture setup paths are timed in no other mode with these
relations: the crossing from core_clk to apb_clk has 2 ns there (``func`` and ``shift`` bound it by
max_delay without clock latency), and the reset pins' paths to the ready outputs are ``shift``'s with
4 ns less.

.. list-table::
   :header-rows: 1
   :widths: 18 9 25 24 24

   * - Database
     - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - bme_compact_spare
     - capture
     - +1538.7 ps, core_rst_n to cur_ready (output)
     - +27.2 ps, u_pass_ctrl.cur4[30] to g_lane[5].u_lane.pc[26]/SI
     - +10.1 ps, the same path
   * - bme_compact_spare
     - atspeed
     - +5.00 ps, g_lane[6].u_lane.sp[13] to g_fit[3].u_fit.sp_sc[29]
     - +27.2 ps, as in capture
     - +10.1 ps, as in capture
   * - bme_fast_spare
     - capture
     - +1567.2 ps, u_block_ctx.status_hold[5] to u_apb_regs.status[5]
     - +23.1 ps, u_pass_ctrl.s5_first to g_fit[2].u_fit.sp_sp[7]/SI
     - +9.3 ps, u_ref_fill.wr_data[36] to u_window0.g_bank[2] SRAM wdata_in[36]
   * - bme_fast_spare
     - atspeed
     - +2.64 ps, u_block_ctx.read_entry to g_fit[0].u_fit.sp_sc[30]
     - +23.1 ps, as in capture
     - +9.3 ps, as in capture
   * - bme_compact_metal
     - capture
     - +1538.7 ps, core_rst_n to cur_ready (output)
     - +27.2 ps, u_pass_ctrl.cur4[30] to g_lane[5].u_lane.pc[26]/SI
     - +10.1 ps, the same path
   * - bme_compact_metal
     - atspeed
     - +4.94 ps, g_lane[6].u_lane.sp[13] to g_fit[3].u_fit.sp_sc[29]
     - +27.2 ps, as in capture
     - +10.1 ps, as in capture
   * - bme_fast_metal
     - capture
     - +1540.2 ps, spare_apb_sdfh_1 (status_hold[16]) to spare_status_sdfh_0 (status[16])
     - +23.1 ps, u_pass_ctrl.s5_first to g_fit[2].u_fit.sp_sp[7]/SI
     - +9.3 ps, u_ref_fill.wr_data[36] to u_window0.g_bank[2] SRAM wdata_in[36]
   * - bme_fast_metal
     - atspeed
     - +1.90 ps, u_pass_ctrl.turning to u_pass_ctrl.nxt_centre[3]
     - +23.1 ps, as in capture
     - +9.3 ps, as in capture

Paths that only the test modes time
-----------------------------------

``make test-mode-paths`` (scripts/test_mode_paths.tcl, in spare-checks and metal-checks) reports by
kind the worst setup at SS and hold at FF of each mode on sign-off's extraction. It agrees with the
slack check where both report a path (capture setup from core_clk to apb_clk +1574.8 ps on
bme_compact_spare, +1567.2 ps on bme_fast_spare; at-speed setup from core_rst_n to ref_ready +35.6 and
+32.5 ps). Its first version also reported the worst path over all paths, which read about one clock
insertion delay worse than sign-off's at the budgeted ports (-208.6 ps against +54.6 ps for the reset
synchronizer to ref_ready in func on bme_compact_spare), because the session does not count the clock
latency at the register pins to which the port budgets refer; that line was dropped.

.. list-table:: Worst slack by kind in ps, setup at SS and hold at FF (make test-mode-paths)
   :header-rows: 1
   :widths: 24 10 8 14 14 15 15

   * - Paths
     - Mode
     - Check
     - bme_compact_spare
     - bme_fast_spare
     - bme_compact_metal
     - bme_fast_metal
   * - core_clk to apb_clk
     - func
     - setup
     - +639.5
     - +578.0
     - +618.0
     - +548.6
   * - core_clk to apb_clk
     - capture
     - setup
     - +1574.8
     - +1567.2
     - +1554.4
     - +1540.1
   * - core_clk to apb_clk
     - capture
     - hold
     - +8127.5
     - +8137.4
     - +8128.2
     - +8138.1
   * - core_clk to apb_clk
     - atspeed
     - setup
     - +639.5
     - +578.0
     - +618.0
     - +548.6
   * - apb_clk to core_clk
     - func
     - setup
     - +486.1
     - +334.4
     - +485.9
     - +330.6
   * - apb_clk to core_clk
     - capture
     - setup
     - +7787.5
     - +7705.2
     - +7787.3
     - +7701.4
   * - apb_clk to core_clk
     - capture
     - hold
     - +1919.0
     - +1908.4
     - +1918.2
     - +1907.2
   * - apb_clk to core_clk
     - atspeed
     - setup
     - +486.1
     - +334.4
     - +485.9
     - +330.6
   * - from core_rst_n
     - func
     - setup
     - +704.4
     - +662.5
     - +704.4
     - +662.4
   * - from core_rst_n
     - capture
     - setup
     - +1538.6
     - +1609.5
     - +1538.6
     - +1609.5
   * - from core_rst_n
     - capture
     - hold
     - none
     - none
     - none
     - none
   * - from core_rst_n
     - atspeed
     - setup
     - +35.6
     - +32.5
     - +35.4
     - +32.5
   * - from apb_rst_n
     - func
     - setup
     - +9933.6
     - +9933.4
     - +9933.6
     - +9933.4
   * - from apb_rst_n
     - capture
     - setup
     - +1708.0
     - +1688.6
     - +1683.9
     - +1639.2
   * - from apb_rst_n
     - capture
     - hold
     - none
     - none
     - none
     - none
   * - from apb_rst_n
     - atspeed
     - setup
     - +5708.0
     - +5688.6
     - +5683.9
     - +5639.2
   * - into the clock gates' enables
     - func
     - setup
     - +76.4
     - +43.8
     - +76.4
     - +43.7
   * - into the clock gates' enables
     - func
     - hold
     - +140.6
     - +143.0
     - +141.7
     - +143.0
   * - into the clock gates' enables
     - capture
     - setup
     - +5381.0
     - +5420.6
     - +5380.9
     - +5420.5
   * - into the clock gates' enables
     - capture
     - hold
     - +140.6
     - +143.0
     - +141.7
     - +143.0
   * - into the clock gates' enables
     - atspeed
     - setup
     - +76.4
     - +50.7
     - +76.4
     - +50.6
   * - into the clock gates' enables
     - atspeed
     - hold
     - +140.6
     - +143.0
     - +141.7
     - +143.0

The worst paths of each kind in ``capture``: from core_clk to apb_clk a bit of the status holding word
into the APB copy (status_hold[13], [5], and the spares of status_hold[16] on the metal databases);
from apb_clk to core_clk the register holding word into the core's copy for setup and the acknowledge
into its synchronizer for hold; from the reset pins the ready outputs (cur_ready or ref_ready, and
apb_pready); into the gates' enables core_rst_n for setup and a lane's or fit unit's valid stage for
hold.

* Hold between the clocks is timed in ``capture`` alone: every other mode removes it between the
  unrelated clocks. From apb_clk to core_clk it keeps 1.9 ns at FF, the acknowledge synchronizer's first
  stage again, which missed by 81.0 ps with both pulses on one edge.
* The reset pins reach the flops and the ready outputs through the bypass at the grade's period only in
  ``atspeed``: +35.6 and +32.5 ps from core_rst_n to ref_ready at SS, on a bound tighter than the
  protocol needs, since the resets do not change between launch and capture. ``func`` times core_rst_n
  only into its synchronizer (+704.4 and +662.5 ps).
* The clock gates' enables keep +76.4 and +50.7 ps at speed, launched by scan flops with scan_mode
  high. In ``func`` the 1.3 GHz grade's worst enable path (+43.8 ps) starts at the core reset
  synchronizer, which the bypass takes out of the at-speed paths; at 1.2 GHz the worst is the same path
  in both modes (u_window0.rd_en_q to its gate).

scan_en
-------

``make scan-enable-settle`` (scripts/scan_enable_settle.tcl) on sign-off's extraction at SS of each
database:

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 14 20 18

   * - Database
     - SE pins timed (unused spares)
     - Latest arrival
     - Setup slack at 6 ns
     - Worst setup end
     - Hold slack, apb_clk 2 ns late
   * - bme_compact_spare
     - 11,033 of 11,033 (48)
     - 637.2 ps
     - +5463.8 ps
     - u_apb_regs.lambda[6]/SE
     - +2312.4 ps
   * - bme_fast_spare
     - 11,033 of 11,033 (48)
     - 566.3 ps
     - +5532.4 ps
     - u_apb_regs.d0[4]/SE
     - +2265.6 ps
   * - bme_compact_metal
     - 11,038 of 11,038 (43)
     - 637.7 ps
     - +5451.0 ps
     - u_apb_regs.hold_lambda[21]/SE
     - +2313.1 ps
   * - bme_fast_metal
     - 11,038 of 11,038 (43)
     - 566.1 ps
     - +5524.1 ps
     - u_apb_regs.hold_lambda[9]/SE
     - +2264.5 ps

The five used spare flops of each metal database are among the SE pins timed, and only the 43 unused
ones are left out. The worst setup ends are APB registers, whose clock arrives about 190 ps earlier than
core_clk's at its registers; the check takes apb_clk's next pulse at the cycle's end, 2 ns before it
comes.

The check was seen to fail on two bad inputs on bme_fast_spare (the timing run's extraction): with
apb_clk 5 ns after core_clk, the offset of trial 2, scan_en reaches u_apb_regs.hold_lambda[23]'s SE
734.4 ps before that flop's pulse; with a window of 150 ps it misses the next pulse by 317.6 ps. A
first version refused an offset after the 40% point as an argument error instead of timing it; the
guard was taken out so that the hold part decides.

Record and release runs
-----------------------

The new modes add four exceptions, about 1,820 excepted endpoints, 47,000 timed endpoints and 6 ns of
max delays to each tape-out database's figures, so its record was renewed first: ``signoff run ...
--record --only timing -j 4`` on the four at commit ba1d62f, side by side, each with its own --out.
Each passed all eight checks of the group (slack 72 of 72, clocks 32 of 32, sdc 39 of 39, constrained
33 of 33, exceptions 3 of 3, electrical 25 of 25, corners 17 of 17, parasitics 3 of 3) and changed only
those four figures in runs/signoff.csv (commit 265313d); setup and hold stayed as recorded for 1.5.

The release runs of all twelve databases ran at commit ee0e160 with a clean checkout (``make
signoff-closed``, ``signoff-recovery``, ``signoff-eco``, ``signoff-spare`` and ``signoff-metal`` with
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4, the 1.3 GHz grade with VARIANT=fast), three at a time. The
first runs of bme_compact_spare and bme_compact_metal were killed by the kernel for want of memory after
four minutes, while the worktree build of 6c6ada4 ran beside the three; both ran again at
the same commit with no fourth job. Every run gave SIGNOFF PASS, the record check 18 of 18 on each, and
the figures of the four tape-out databases equal those of the record runs (bme_compact_spare,
bme_fast_spare, bme_compact_metal, bme_fast_metal: capture setup at SS +1538.7 / +1567.2 / +1538.7 /
+1540.2 ps, at-speed setup +5.00 / +2.64 / +4.94 / +1.90 ps, hold at FF in both +10.1 / +9.3 / +10.1 /
+9.3 ps). The run on bme_fast_metal, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  frozen       6 of 6 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  crossings    14 of 14 items passed, 531 s
    PASS  equiv        6 of 6 items passed, 654 s
    PASS  macros       11 of 11 items passed, 995 s
    PASS  rtl          7 of 7 items passed, 1129 s
    PASS  coverage     3 of 3 items passed, 1292 s
    PASS  parasitics   3 of 3 items passed, 1429 s
    PASS  electrical   25 of 25 items passed, 1429 s
    PASS  slack        72 of 72 items passed, 1436 s
    PASS  corners      17 of 17 items passed, 1437 s
    PASS  bench        16 of 16 items passed, 1506 s
    PASS  power        4 of 4 items passed, 1508 s
    PASS  routing      6 of 6 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 1997 s
    PASS  drc          3 of 3 items passed, 2179 s
    PASS  gatesim      24 of 24 items passed, 2179 s
    PASS  mutants      2 of 2 items passed, 2497 s
    PASS  exceptions   3 of 3 items passed, 3165 s
    PASS  clocks       32 of 32 items passed, 3166 s
    PASS  constrained  33 of 33 items passed, 3166 s
    PASS  sdc          39 of 39 items passed, 3168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 87 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bme_fast_metal: 31 passed; not applicable: antenna, rebuilt, levels

The successful runs took 30 to 56 minutes each.

Own checks
----------

``make spare-checks`` and ``make metal-checks`` passed on all four, with the scripts of commit 2721f6a
(bme_compact_spare's checks ran at ba1d62f, and only its worst-path report again at 2721f6a): reset X,
scan shift through all 16 chains (11,019 scan flops on the spare bases, 11,024 on the metal ones), the
Vt mix with and without the spares, the clock report, the scan_en check, the own equivalence, the spare
report, the new-path report of the metal change, the worst-path report by mode and the views, whose SDC
now covers all four modes (bme_capture.sdc with apb_clk's waveform at 2 and 7 ns, bme_atspeed.sdc with
core_clk at 833 or 769 ps, both with scan_mode 1 and scan_en 0), and the abstract's M7 check. The clock
report gave core_clk skew at SS of 34.5, 31.1, 34.4 and 31.0 ps, as in release 1.5.
