Period of the 1.3 GHz tape-out configurations
=============================================

signoff/bme_fast_spare.toml and signoff/bme_fast_metal.toml set no CORE_PERIOD_PS in their modes func
and atspeed until commit fb95a73. constraints/func.sdc, which atspeed.sdc sources, then takes 833 ps, so
the two databases that carry the 1.3 GHz grade to tape-out were timed at 769 ps only when make started
the run (make exports the variable under VARIANT=fast). The release runs of 1.6 at ee0e160 were started
by make. This record shows the fault and the mended configurations, each run from the project root in
a shell where CORE_PERIOD_PS is not set.

Databases
---------

The build folder started empty. ``make VARIANT=fast`` on the spare and metal databases' inputs at
commit 0f852f4 (layout at 8 threads, the recovery at 4, synthesis at 4) rebuilt the chain to DEFs equal
byte for byte to those recorded for 1.5 and 1.6 (run record *Test modes*): md5 013c90b5 bme_fast,
568fac11 bme_fast_recovery, 6e3ea6fb bme_fast_spare, 34c11cb5 bme_fast_metal. The mend changes no input
of the layout, so these are the databases of 1.6.

The fault
---------

A worktree of 0f852f4 (the unmended configuration) with the same build folder:
``signoff run signoff/bme_fast_metal.toml --release -j 4``. SIGNOFF FAIL; 25 checks passed, and these
failed:

- sdc: period/func and period/atspeed, core_clk 0.833 ns against at most 0.769 (the grade's limit), and
  target/core_clk, 0.833 ns against the design's target of 0.769 ns.
- power: period/core_clk, the workload runs core_clk at 0.769 ns (the bench's design.json) while func
  signs it off at 0.833 ns, so no power was measured; ir could not run without it, and goals had no
  figure ir_drop_pct.
- record: period_ns 0.833 against the recorded 0.769, setup_slack_ns 0.052067 against 0.001896, and no
  power_mw.

The sessions' constraints (timing/func/SS/effective.sdc and timing/atspeed/SS/effective.sdc) gave
core_clk a period of 0.833 ns and input delays of 333, 375 and 417 ps, where the grade's are 308, 346
and 385 ps. The slack check passed, with setup +52.1 ps at SS: at 833 ps the grade's database meets
timing easily, so only the period and record checks show the fault.

The mend
--------

At commit fb95a73 both configurations set ``vars = { CORE_PERIOD_PS = "769" }`` in func and atspeed.
``signoff run signoff/bme_fast_spare.toml --release -j 4`` and the same on bme_fast_metal.toml, side by
side with the run above:

.. list-table:: Release runs at fb95a73, CORE_PERIOD_PS unset
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - bme_fast_spare
     - bme_fast_metal
   * - Verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - core_clk in func and atspeed
     - 0.769 ns
     - 0.769 ns
   * - Core input delays (effective.sdc)
     - 308, 346, 385 ps, scan 307.6 ps
     - 308, 346, 385 ps, scan 307.6 ps
   * - Setup at SS, func and atspeed
     - +2.64 ps (read_entry to g_fit[0] sp_sc[30])
     - +1.90 ps (turning to nxt_centre[3])
   * - Hold at SS, FF
     - +23.1, +9.3 ps
     - +23.1, +9.3 ps
   * - Power on the workload (TT)
     - 152.12 mW
     - 151.59 mW
   * - Record check
     - 18 of 18
     - 18 of 18

The slacks are those of the release runs of 1.6 at ee0e160, which make had started with the variable
set, and the record check holds every figure to the one recorded then (power 152.116 and 151.595 mW).
Started at 23:30, the three runs ended at 00:28 (spare), 00:32 (unmended metal) and 00:36 (metal).

The worst-path report by mode
-----------------------------

``make test-mode-paths VARIANT=fast`` on the routed spare and metal databases, with the release runs'
extraction (PATHS_SPEF_DIR=build/signoff/bme_fast_spare/parasitics and the metal one), now prints the
clocks that each session read. Both gave core_clk 769 ps in func and atspeed and 10000 ps in shift and
capture, and apb_clk 10000 ps in all four modes, at SS and FF. The same target with the script of
0f852f4, which prints no clock lines, failed as it should: ``test_mode_paths_func_SS.log: not two clock
lines``.
