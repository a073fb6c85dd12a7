Bench power-up fix and release 1.2
==================================

The whole runs of the compact databases in release 1.1 passed every check but gatesim, which failed on
random-start draw seed3 at cycle 2 of the power-up reset (run record *Compact derivative sign-off*).
The fault was in the bench's waiting-result rule, not in the design. This record gives the failing case,
the bench change, the faults that show the mended check still fails, the mutant figures before and after,
and the release runs of all four databases on one commit.

The failing case before the change
----------------------------------

Whole runs of ``make -j2 signoff SIGNOFF_JOBS=4`` from a clean checkout of commit 113942e. Sign-off's
gate-level runs start each bench run from four draws of the registers' power-up values (seed1, seed2,
seed3 and all ones). On bme_compact 11 of the 12 runs of the routed netlist failed from seed3, and on
bme_compact_recovery 22 of 24 (both netlists); the status run, where scan_mode bypasses the reset
synchronizers, passed. Every failure was the same, in the log of
``run.test=directed.seed3`` of the routed bme_compact netlist::

    test directed, core_clk 0.833 ns, apb_clk 10.0 ns, 8 lanes
    model: closed-form fit checked against direct sums on 300 blocks
    309 directed blocks in 24 rows from tests/cases/directed.txt
    BENCH FAIL res_valid fell or res_data changed before res_ready (falling edge 2 of the core reset) (cycle 2, 833)

core_rst_n is low from time 0. At the first falling edge res_valid showed the power-up value of its
flop (high), and since the receiver is off before the first reset has acted (res_ready low) the bench
set ``result_waiting``. The synchronizer drew a state that carries the reset on the first rising edge, so
res_valid fell at the second falling edge, and the rule that a waiting result stays until the second
rising edge after the reset input falls failed. No synchronous design meets that rule from every start:
the random state may equal the state that a reset held for one or two edges leaves in the synchronizer.
The netlists of 1.0 and the synthesized compact netlist passed the same draw only by the values their
registers drew.

The bench change
----------------

Commit 9aed840 changes one judgment in tb/bme_tb.sv::

    @@ -870,7 +870,9 @@ module bme_tb;
         res_ready = senders_on ? result_ready_next() : 1'b0;
         if (hold_results || first_result_held())
           res_ready = 0;
    -    result_waiting = core_low_edges <= 1 && res_valid_seen === 1'b1 && res_ready !== 1'b1;
    +    // A result counts as waiting only once the first core reset has reached the ports: before that,
    +    // res_valid is a flop's power-up value, and that reset may act from its first edge.
    +    result_waiting = senders_on && core_low_edges <= 1 && res_valid_seen === 1'b1 && res_ready !== 1'b1;
         result_held = res_data_seen;

``senders_on`` rises at the fourth falling edge of the first core reset and stays high, so from then on
the rule is the same as before for every reset in mid-traffic. Every other judgment of an output was read
for the same fault:

- ref_ready, cur_ready and seed_ready: the idle-port rule (``ready_before_reset``) already needs
  ``core_releases > 0``; "ready high in core reset" and "res_valid in core reset" judge from the fourth
  edge of a reset, after it has acted; the unknown-output check needs ``core_releases > 0``.
- res_valid as a transfer: res_ready is low until ``senders_on``, so no power-up value is taken.
- apb_pready: the in-reset check starts four apb_clk edges after the reset began, and the waited-access
  check skips four edges after its release; the APB master issues nothing before the first release.

None of them judges a power-up value, so nothing else changed. doc/interface.rst, section Resets, states
the power-up rule, and doc/integration.rst gives the chip's power-up reset sequence.

Faults
------

Two RTL patches in tests/faults, listed in signoff/bme_common.toml and so run by all four
configurations, must fail bench run core_reset,seed=3 (resets in mid-row with the senders running):

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Fault
     - Change
     - Result in every whole run below
   * - res_valid_raw_reset
     - res_valid gated also with the raw core_rst_n input
     - caught: "res_valid fell or res_data changed before res_ready (falling edge 1 of the core reset)
       (cycle 3445)"
   * - reset_sync_one_stage
     - both reset synchronizers reduced to one stage, so the domain enters reset on the first edge
     - caught: "res_valid fell or res_data changed before res_ready (falling edge 2 of the core reset)
       (cycle 3462)"

Both patches were also run through all 12 bench runs in Verilator outside sign-off before they were
listed: each failed core_reset,seed=3 and no other run, and the unpatched RTL passed all 12. The
one-stage synchronizer is caught by the waiting-result rule. The bench stops at its first failure, so
whether the idle-port rule ("idle ports lowered ready at falling edges ...") would catch it too was not
seen, and no run tried it alone.

Mutants
-------

``signoff run signoff/bme_compact.toml --only mutants [--seed N]``, before the change in a checkout of
50654bf and after it on the working tree of 9aed840; the whole runs below repeat the default draw.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - default
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - seed 1
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - seed 3
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20

Each mutant has the same verdict before and after in all four draws (mutants.csv compared by number,
draw and verdict); only the run that caught a mutant first may differ. The change adds no survivor.

Release runs
------------

All four databases were rebuilt and signed off on commit 80c1329 in the project's working folder, where
the lock check has its files to compare, with build/ linked to an emptied folder. The layouts were built
first, both variants side by side (``make VARIANT=base gds recovery_gds`` and the same with
``VARIANT=compact``), and their routed DEFs equal those of the 113942e runs byte for byte. Then
``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran the two whole runs of each variant side by
side, the own checks, the Vt reports and the views: it ended without error after 67 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Configuration
     - Commit
     - Verdict of ``signoff run --release``
   * - bme
     - 80c1329
     - SIGNOFF PASS bme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   * - bme_recovery
     - 80c1329
     - SIGNOFF PASS bme_recovery: 31 passed; not applicable: antenna, rebuilt, levels
   * - bme_compact
     - 80c1329
     - SIGNOFF PASS bme_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   * - bme_compact_recovery
     - 80c1329
     - SIGNOFF PASS bme_compact_recovery: 31 passed; not applicable: antenna, rebuilt, levels

The lock check was judged in every run (3 items on the closed configurations, 2 on the recovered ones),
not left as not applicable as in the clean-checkout runs of 1.1. The record check passed 18 of 18 on each
database: the bench change moved no figure, so nothing was recorded. signoff/pending is empty.

Gate-level runs: on every database both netlists pass all 12 bench runs from each of the four starts
("passes from seed1, seed2, seed3, ones", 24 of 24 items), seed3 included. The same draws had passed on
the netlists of clean-checkout builds of 113942e before the commit, with the changed bench in the working
tree (``--only gatesim`` on bme_compact, bme_compact_recovery and bme_recovery).

Figures, equal on each database to those of release 1.0 and of the 1.1 runs:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - bme
     - bme_recovery
     - bme_compact
     - bme_compact_recovery
   * - Die (goal at most 24,731 / 22,250 um2)
     - 24,731 um2
     - 24,731 um2
     - 22,209 um2
     - 22,209 um2
   * - Setup / hold, worst (ps)
     - +18.3 / +2.9
     - +2.05 / +2.9
     - +23.3 / +9.7
     - +2.04 / +10.1
   * - Block rate (at most 510)
     - 498
     - 498
     - 498
     - 498
   * - Drop, worst rail (est.)
     - 1.12%
     - 1.12%
     - 1.31%
     - 1.31%
   * - Leakage at TT (est.)
     - 2.295 mW
     - 2.242 mW
     - 2.295 mW
     - 2.236 mW
   * - RVT / SLVT, share of cells (``make vt-report``)
     - 58.97 / 13.19%
     - 77.53 / 4.38%
     - 58.75 / 13.44%
     - 79.42 / 3.58%

Own checks in the same call: the routed netlists equal the RTL (bme, bme_compact), the four-state reset
check on the RTL and the netlist, the scan shift through all 16 chains, the clock report, VT-MIX on the
closed and recovered databases, and the abstract's M7 check of both variants' views all printed PASS.

Excerpt of report.json of bme_compact_recovery, one line per check::

    PASS  lock        2 of 2 items passed
    PASS  design      14 of 14 items passed
    PASS  bench       16 of 16 items passed
    PASS  coverage    3 of 3 items passed
    PASS  mutants     2 of 2 items passed
    PASS  gatesim     24 of 24 items passed
    PASS  size        2 of 2 items passed
    PASS  equiv       6 of 6 items passed
    PASS  rtl         7 of 7 items passed
    PASS  structure   7 of 7 items passed
    PASS  crossings   7 of 7 items passed
    PASS  frozen      20 of 20 items passed
    PASS  placement   4 of 4 items passed
    PASS  macros      11 of 11 items passed
    PASS  grid        7 of 7 items passed
    PASS  routing     6 of 6 items passed
    N/A   antenna     the kit has no antenna rules
    PASS  power       4 of 4 items passed
    PASS  ir          2 of 2 items passed
    PASS  drc         3 of 3 items passed
    PASS  lvs         7 of 7 items passed
    PASS  corners     11 of 11 items passed
    PASS  parasitics  3 of 3 items passed
    PASS  slack       36 of 36 items passed
    PASS  clocks      16 of 16 items passed
    PASS  electrical  13 of 13 items passed
    PASS  sdc         21 of 21 items passed
    PASS  constrained 19 of 19 items passed
    PASS  exceptions  3 of 3 items passed
    N/A   rebuilt     no [[rebuilt]] view is listed
    N/A   levels      no macro is a hardened block with a gds and no netlist
    PASS  goals       3 of 3 items passed
    PASS  faults      2 of 2 items passed
    PASS  record      18 of 18 items passed

    slack setup/func/SS   0.002036 ns, g_lane[6].u_lane.spp[0] to g_fit[3].u_fit.low_spp_s7[27]
    slack hold/func/FF    0.01009 ns, u_pass_ctrl.cur4[30] to g_lane[5].u_lane.pc[26] (scan input)
    goals bench_block_cycles 498 (at most 510); die_area_um2 22209 (at most 22250); ir_drop_pct 1.3113 (at most 1.5)
    faults res_valid_raw_reset caught by bench:run/test=core_reset,seed=3 (falling edge 1 of the core reset)
    faults reset_sync_one_stage caught by bench:run/test=core_reset,seed=3 (falling edge 2 of the core reset)
