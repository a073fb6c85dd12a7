BME releases
============

Release 1.6.1
-------------

Release 1.6.1 makes the 1.3 GHz tape-out databases' sign-off stand on their own configurations.
signoff/bme_fast_spare.toml and signoff/bme_fast_metal.toml set ``CORE_PERIOD_PS = 769`` in the modes
func and atspeed, as the grade's other configurations do; shift and capture run at the tester's 10 ns
and read no core period. ``signoff run signoff/bme_fast_spare.toml --release`` and the same on
bme_fast_metal.toml, started from the project root with CORE_PERIOD_PS unset, gave SIGNOFF PASS on both
at commit fb95a73, core_clk at 769 ps in func and atspeed (run record *Period of the 1.3 GHz tape-out
configurations*). No cell, wire, constraint or layout script changed: the databases rebuilt to the DEFs
of 1.6 byte for byte, and the figures of the release 1.6 table below stand (setup at SS +2.64 and
+1.90 ps, hold +23.1 / +9.3 ps, record check 18 of 18). The other ten databases keep their release runs
of 1.6.

What changed:

- The two configurations above. Their release runs of 1.6 read 769 ps only because make had exported
  the variable.
- scripts/timing_groups.tcl names in its title the core period of the constraints that it read, and
  scripts/test_mode_paths.tcl prints both clocks' periods in each mode and corner, which ``make
  test-mode-paths`` keeps in its report.
- The interface, plan and integration notes correct and complete several statements: res_ready is the
  one input that is not registered; ready and apb_pready rise after the third or fourth rising edge
  after the reset input rises; the first markers after a core reset must belong to rows at most seven
  apart; a dropped or free reference beat is done with within 16 cycles; the second held result's
  timing, the current-buffer half's release in turnaround cycle 17, the block interval at P = 1, the
  result latency with the search idle (83 P + 5 cycles) and APB access with core_clk stopped (run
  record *Block interval and idle latency*). The design's behaviour did not change.

Known weakness: the configurations of the 1.2 GHz databases take 833 ps from constraints/func.sdc's
default, so a shell that exports CORE_PERIOD_PS would change their period; sign-off's power check,
which compares the workload's period with func's, and its record check would then fail the run.

Release 1.6
-----------

Release 1.6 signs off the chip's test on the tape-out line. bme_compact_spare, bme_fast_spare,
bme_compact_metal and bme_fast_metal are now signed off in four modes: ``func`` and ``shift`` as before,
``capture`` (stuck-at capture from the tester, both clocks at 10 ns, apb_clk 2 ns after core_clk) and
``atspeed`` (launch-off-capture, core_clk at the grade's period with apb_clk held). No cell, wire or
layout script changed: the twelve databases rebuilt in this checkout, the eight of 1.4 to DEFs equal byte
for byte to those of bc19f82, and the four of the tape-out line to DEFs equal byte for byte to those that
a worktree of 6c6ada4 builds (run record *Test modes*). At commit ee0e160 ``signoff run --release`` gave
SIGNOFF PASS on all twelve databases. The eight databases of 1.4 stay signed off in func and shift only;
the tape-out line supersedes them.

The protocol (*BME design plan*, section Test modes; *BME integration notes*, section Test modes):

- scan_mode is high from the first shift to the last unload. The tester's cycle is 10 ns; the resets and
  scan_en change 40% into a cycle, after that cycle's pulses, every other input 40% of a cycle after its
  clock's pulse, and outputs are strobed 40% before their clock's next pulse. The resets change in shift
  cycles only.
- Stuck-at capture: one cycle, core_clk at its start and apb_clk 2 ns later. At-speed capture: two
  core_clk pulses at 833 or 769 ps from the chip's clock controller, apb_clk held from the last shift
  pulse to the first unload pulse.
- scan_en falls 40% into the last shift cycle and must settle within 6 ns at every scan flop and clock
  gate; an own check measures it on sign-off's extraction.

What changed:

- constraints/capture.sdc and atspeed.sdc, with the shared parts in constraints/tester.sdc (also read by
  shift.sdc, whose commands are unchanged) and capture_controls.sdc. capture has no exception between
  the clocks; both modes bound the reset pins (6 ns in capture, the functional bounds at speed).
- The four tape-out configurations gain the two modes with the SRAM hold check, and
  signoff/bme_test_modes.toml gives the reset pins a crossing entry in each test mode and the scan ports
  their functional budget at speed. The limits of both compact grades name the two modes.
- scripts/scan_enable_settle.tcl (``make scan-enable-settle``) and scripts/test_mode_paths.tcl (``make
  test-mode-paths``, a report) run in spare-checks and metal-checks, and the views of the four carry
  bme_capture.sdc and bme_atspeed.sdc.
- The review of the draft protocol found T1 to T5 (*BME design review*). The first trial, with both
  clocks on one edge, missed hold by 123.8 ps at SS from the APB side's acknowledge to its synchronizer.

.. list-table:: Test modes of the tape-out line (release runs at ee0e160; scan_en from the own check)
   :header-rows: 1
   :widths: 24 18 14 14 15 15

   * - Target
     - Limit
     - bme_compact_spare
     - bme_fast_spare
     - bme_compact_metal
     - bme_fast_metal
   * - Sign-off, four modes
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - capture: setup at SS
     - no negative slack
     - +1538.7 ps
     - +1567.2 ps
     - +1538.7 ps
     - +1540.2 ps
   * - capture: hold at SS, FF
     - no negative slack
     - +27.2, +10.1 ps
     - +23.1, +9.3 ps
     - +27.2, +10.1 ps
     - +23.1, +9.3 ps
   * - capture: hold from apb_clk to core_clk at FF
     - no negative slack
     - +1919.0 ps
     - +1908.4 ps
     - +1918.2 ps
     - +1907.2 ps
   * - atspeed: setup at SS
     - no negative slack
     - +5.00 ps
     - +2.64 ps
     - +4.94 ps
     - +1.90 ps
   * - atspeed: hold at SS, FF
     - no negative slack
     - +27.2, +10.1 ps
     - +23.1, +9.3 ps
     - +27.2, +10.1 ps
     - +23.1, +9.3 ps
   * - atspeed: core_rst_n through the bypass to ref_ready at SS
     - no negative slack
     - +35.6 ps
     - +32.5 ps
     - +35.4 ps
     - +32.5 ps
   * - scan_en: latest arrival at SS (own check)
     - within 6 ns
     - 637.2 ps
     - 566.3 ps
     - 637.7 ps
     - 566.1 ps

Known weaknesses and what was not done:

- core_clk's skew (the spread of its registers' clock arrivals) on sign-off's extraction is 34.4 to
  34.5 ps at 1.2 GHz and 31.0 to 31.1 ps at 1.3 GHz at SS on every database of the compact outline (the
  plan's skew table; clock report on the spare bases 34.5 and 31.1 ps), against the plan's target of
  25 ps. It missed the target already in 1.3, whose notes gave 26.0 ps on placement wires. The skew that
  counts is that of the timed pairs: the worst is a register against a clock gate near the root, about
  150 ps apart, whose enable check sign-off times with the real arrivals and passes (the gates' enables
  keep +76.4 and +50.7 ps at speed), and the pairs of registers are bounded by the spread above and
  timed the same way. A next base spin would close it by balancing the
  gated branches against the ungated leaves and building the tree to its target on sign-off's
  extraction rather than on placement wires.
- The at-speed constraints time the crossings and apb_clk as in ``func``, more than the protocol needs
  with apb_clk held; a pattern that pulsed apb_clk at speed would not be covered.
- scan_en is a constant in every sign-off mode, so its settling rests on an own check, not on sign-off.
- constraints/tester.sdc repeats func.sdc's drivers, loads and derates, since func.sdc, which the layout
  flow reads, stays as it was for the frozen databases.
- The pattern generator must treat SRAM read data and the reset synchronizers' flops as unknown; no
  pattern was generated.
- Everything listed under 1.5 and earlier still stands.

Release 1.5
-----------

Release 1.5 gives both grades of the compact outline a spare-cell base, which is the tape-out base of
revision 1: bme_compact_spare at 1.2 GHz and bme_fast_spare at 1.3 GHz. Each is its grade's released
recovered database with 720 RVT spares and 48 tie cells in 24 groups, and an 8 ps setup guard for metal
changes. It proves the base by making revision 2 again on it in metal only, with 1.4's patch, bench
and faults: bme_compact_metal and bme_fast_metal use 65 spares each and add, remove, resize and move no
cell. ``signoff run --release`` gave SIGNOFF PASS on these four and on bme_compact_eco and bme_fast_eco,
and on the six revision-1 databases of 1.3, all twelve at commit 6c6ada4 (run record *Spare-cell base
and revision 2 in metal only*). The eight databases of
1.4 rebuilt in this checkout to routed DEFs equal byte for byte to those of bc19f82, and the 1.4
databases stay available.

What changed:

- eco/spare.tcl makes the spare base: the guard (flavour swaps on paths below 8 ps, 1,069 and 1,248
  cells), then 15 groups on a 5 by 3 grid and 9 at the control units, each of 2 SDFHx1, 6 BUFx2,
  2 INVx1, one each of NAND2 to NAND4, NOR2 to NOR4, AND2 to AND4, OR3, OR4, AO21, AO22, AO32, OA21,
  OA22, XOR2 and XNOR2, two OR2 and two TIELOx1. Every spare input is tied low (spare flops' clocks
  too) and every output is open. A unit group's buffers and inverters stand beside the unit's control
  registers. Only the tie nets are new wires. signoff/bme_compact_spare.toml and bme_fast_spare.toml
  run the revision-1 bench and keep ports, pins, outline, placement, logic and the clock tree (spare
  flops excepted).
- eco/rev2_metal.tcl maps every edit of 1.4 onto the nearest spare of its function, moves spare pins off
  their ties, hangs each used spare flop on its sibling's leaf clock net and stitches it into the
  domain's chain. status_dirty's new term enters the AND-OR gate ahead of the D pin's inverter, which
  stays in use. signoff/bme_compact_metal.toml and bme_fast_metal.toml run the patched bench, hold the
  two faults and keep base layers and placement.
- The review of the two new plan sections found M1 to M11 (*BME design review*).
- make spare, metal, signoff-spare, signoff-metal, spare-checks, metal-checks, spare-report and the
  pictures doc/placement_bme_*_spare.png and doc/placement_bme_*_metal.png; make signoff includes the
  four new databases.

.. list-table:: Spare bases and revision 2 in metal only (release runs at 6c6ada4, est. where the SRAMs count)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Target (limit)
     - bme_compact_spare
     - bme_fast_spare
     - bme_compact_metal
     - bme_fast_metal
   * - Sign-off (SIGNOFF PASS)
     - PASS
     - PASS
     - PASS
     - PASS
   * - Goals: moved, removed, added (0, 0, at most 1,000)
     - 0, 0, 768
     - 0, 0, 768
     -
     -
   * - Goals: added, removed, resized, moved (0), rerouted (at most 300)
     -
     -
     - 0, 0, 0, 0, 160
     - 0, 0, 0, 0, 174
   * - Setup at SS, hold at FF (no negative slack)
     - +5.00 ps, +10.1 ps
     - +2.64 ps, +9.3 ps
     - +4.94 ps, +10.1 ps
     - +1.90 ps, +9.3 ps
   * - Worst new path, setup at SS and hold at FF
     -
     -
     - +103.2 ps, +22.3 ps
     - +34.7 ps, +25.5 ps
   * - Drop (1.5% share)
     - 1.31% (est.)
     - 1.42% (est.)
     - 1.31% (est.)
     - 1.42% (est.)
   * - RVT, SLVT of cells (35% at least, 28% at most), with spares
     - 78.88%, 4.15%
     - 73.65%, 6.73%
     - 78.88%, 4.15%
     - 73.65%, 6.73%
   * - Same, without spares
     - 78.68%, 4.19%
     - 73.40%, 6.79%
     - 78.68%, 4.19%
     - 73.40%, 6.79%
   * - Leakage at TT (recovered 2.236 and 2.267 mW)
     - 2.242 mW
     - 2.273 mW
     - 2.242 mW
     - 2.273 mW
   * - Block rate (510 cycles at most)
     - 498
     - 498
     - 498
     - 498

The masks of the metal spin are every metal and via layer of the block, M1 to M7 and V1 to V6 (13 masks),
and no base layer; the run record lists the changes by layer.

Known weaknesses and what was not done:

- The metal spin changes every metal and via mask from M1 to M7. The router moves neighbouring wires to
  make room, on any layer, and busy's long nets took M6 and M7 although their guides stayed below M6.
  Holding every other net as special wiring and splicing the routed nets back, which would keep the
  upper masks, was not tried.
- The guard takes back 0.3% of the recovery's leakage on either grade, and 5 and 4 endpoints stay below
  8 ps (worst +5.00 and +2.64 ps at sign-off), where no flavour swap gained.
- The spare flops' names stay when they are used, so the metal configurations list the status crossing
  of bit 16 by its spare's name, and the own equivalence proof renames the five used flops in its copy
  of the netlist. A further metal change must do the same for its flops.
- status_stale took a grid group's flop 21 and 30 um from its sibling, since the south-east groups' four
  flops went to the four core-side and status registers; it is on apb_clk, whose paths have over 9 ns.
- Everything listed under 1.4 and earlier still stands.

Release 1.4
-----------

Release 1.4 hands off revision 2 of the block in the compact outline: bme_compact_eco at 1.2 GHz and
bme_fast_eco at 1.3 GHz, each a functional ECO on the released recovered database of its grade. Revision
2 adds the IDLE flag in STATUS bit 16, which tells the chip's firmware that the core holds no work so
that the chip can stop the block's clocks, and reads ID version 0x02 (0x424D0208). Nothing else that the
ports show changes: the results, the block rate of 498 cycles, the handshakes and the other registers
are those of revision 1, except that a block that starts right after IDLE changed can wait one handshake
transfer longer for its snapshot (*BME interface*, section Revision 2). ``signoff run --release`` gave SIGNOFF PASS on
bme_compact_eco and bme_fast_eco and on the six databases of 1.3, all at commit bc19f82 (run record
*Revision 2: the functional ECO on both grades*), and the revision-1 databases still build unchanged.

What changed:

- *BME interface* specifies revision 2 beside revision 1: what counts as work, the status word and its
  resend on every change of IDLE, the rule for a read of IDLE 0 and 1 within 250 ns, and each reset
  alone. *BME integration notes* give the clock-stop sequence.
- eco/rev2.patch changes the RTL (busy and busy_seen in the block context, a 17-bit status word,
  status_stale on the APB side) and the testbench, which checks every STATUS read of every run as an
  (IDLE, count) pair. make applies it to a copy in build/rev2. The revision-1 RTL, bench and scripts are
  unchanged, and the six databases of 1.3 rebuild to DEFs equal byte for byte to those of a8f7652.
- eco/rev2.tcl makes the change on either grade's recovered database as written netlist edits: 66
  cells added at 1.2 GHz (the 65 of the edit and one repair buffer) and 65 at 1.3 GHz, one inverter
  removed, no start cell moved, 143 and 146 nets rerouted, five new flops (busy, busy_seen,
  status_hold[16], status[16], status_stale) in the scan chains, and a timing step on sign-off's
  extraction that swapped the flavour of 4 and 18 cells.
- signoff/bme_compact_eco.toml and signoff/bme_fast_eco.toml hold the grade's limits, a [frozen] table,
  the ECO's goals and two faults that the patched bench catches (run status).
- The review of the revision-2 specification and plan found E1 to E9 (*BME design review*).
- CI also runs the patched bench on the compact grade.

.. list-table:: Revision 2 (release runs at bc19f82, est. where the SRAMs count)
   :header-rows: 1
   :widths: 40 30 30

   * - Target (limit)
     - bme_compact_eco
     - bme_fast_eco
   * - Sign-off (SIGNOFF PASS)
     - PASS
     - PASS
   * - Frozen: ports, pins, pin order, outline, placement (unchanged)
     - 0 changes
     - 0 changes
   * - Goals: moved 0, added 100, removed 10, rerouted 200 (at most)
     - 0, 66, 1, 143
     - 0, 65, 1, 146
   * - Setup at SS, hold at FF (no negative slack)
     - +2.03 ps, +10.1 ps
     - +2.03 ps, +9.2 ps
   * - Worst new path, setup at SS and hold at FF
     - +103.6 ps, +23.3 ps
     - +19.6 ps, +22.5 ps
   * - Drop (1.5% share)
     - 1.31% (est.)
     - 1.42% (est.)
   * - RVT, SLVT of cells (35% at least, 28% at most)
     - 79.4%, 3.6% of 79,548
     - 74.2%, 6.0% of 81,265
   * - Block rate (510 cycles at most)
     - 498
     - 498

Known weaknesses and what was not done:

- IDLE stays 0 while reference beats sent beyond what the fill rule lets in wait in the input queue, so
  senders that stop in mid-row after such beats keep the clocks running; the clock-stop sequence stops
  them at the end of a row (review E5).
- The first block after IDLE changed can wait up to about 50 ns longer for its snapshot than in revision
  1 (review E4); the sustained block rate is unchanged.
- The testbench cannot see when a dropped beat leaves its queue or when a reference beat is written. It
  allows either IDLE value for 32 cycles after such a moment; *BME interface* (section Work) bounds the
  moment at 16 cycles after the beat is taken. In the runs no read depended on it.
- A metal-only version of this change was not possible on these databases: they have no spare cells,
  and the timing step's flavour swaps change the implant layers (plan, section Revision 2). Release 1.5
  adds the spare bases for that.

Release 1.3
-----------

Release 1.3 adds the 1.3 GHz grade bme_fast: the compact derivative closed with core_clk at 769 ps at
SS, in the same 181.98 by 122.04 um die (22,209 um2) with the same pins, layers, M7 reservation and feed
points. It is handed off as bme_fast_recovery, the database of its leakage recovery ECO, beside
bme_compact_recovery for the 1.2 GHz grade. Both serve the compact outline that the chip takes, and
bme_recovery stays available in the larger 1.0 outline. ``signoff run --release`` gave SIGNOFF PASS on all
six databases at commit a8f7652 (run record *1.3 GHz grade: baseline and closure*). The RTL, the
testbench and the databases of 1.2 are unchanged: the four 1.2 layouts rebuilt to DEFs equal byte for
byte to those of 80c1329.

What changed:

- The constraints take the core period from the configuration (CORE_PERIOD_PS, 833 ps by default), and
  the port budgets, the scan ports' budget and the one-period bounds follow it. At 833 ps they are
  exactly those of 1.2.
- make VARIANT=fast builds the grade: synthesis at 769 ps, the compact floorplan, the registers that
  start failing paths after the tree swapped to SLVT (50 cells), and a reserve of 15% instead of 20% on
  M3, M5 and M7 at global route. signoff/bme_fast.toml and signoff/bme_fast_recovery.toml run the bench
  at 769 ps through a copy of design.json that make writes into each build folder.
- The plan's section *1.3 GHz grade* derives the cycle and port budgets, gives the baseline by path group
  and the means of closure, and was reviewed before the first layout (findings G1 to G6).
- scripts/timing_groups.tcl (make timing-groups) reports setup at SS and hold at FF by path group with
  the worst paths' skew, on a global route or on a sign-off run's extraction.
- CI builds the grade through detailed routing with its checks.

.. list-table:: Targets of the 1.3 GHz grade (release runs at a8f7652, est. where the SRAMs count)
   :header-rows: 1
   :widths: 40 30 30

   * - Target (limit)
     - bme_fast
     - bme_fast_recovery
   * - Sign-off (SIGNOFF PASS)
     - PASS
     - PASS
   * - Core clock at SS (769 ps)
     - 769 ps
     - 769 ps
   * - Die (at most 22,250 um2)
     - 22,209 um2
     - 22,209 um2
   * - Block rate (at most 510 cycles)
     - 498
     - 498
   * - Setup at SS / hold, worst (no negative slack)
     - +17.5 / +3.8 ps
     - +2.01 / +9.2 ps
   * - Drop, worst rail (block's share 1.5%)
     - 1.42%
     - 1.42%
   * - RVT / LVT / SLVT of cells (RVT at least 35% after recovery, SLVT at most 28%)
     - 51.5 / 26.9 / 21.5%
     - 74.2 / 19.8 / 6.0%
   * - RVT / LVT / SLVT of cell area
     - 56.2 / 26.4 / 17.4%
     - 71.8 / 21.2 / 7.0%
   * - Leakage at TT (as low as timing allows)
     - 2.36 mW
     - 2.27 mW
   * - Power on the workload at TT
     - 152.8 mW
     - 152.1 mW

The Vt shares come from ``make vt-report VARIANT=fast`` on the routed DEFs, the rest from sign-off, and
the record check passed 18 of 18 on each database against the record runs at d1e0d98. The own checks
(floorplan, equivalence, reset X, scan shift, Vt mix, clock report, the abstract's M7 check) passed on all
three variants at a8f7652, and ``make views VARIANT=fast`` built the grade's views with Liberty timed at
769 ps.

The worst hold of the closed grade is +3.8 ps at FF on the reference fill's write data into window 0's
bank 0, over the 77 ps SRAM check (est.); the compact block had +9.7 ps there. The recovery's swaps slow
those paths, and the recovered grade's worst hold is +9.2 ps. At 1.3 GHz the grade runs 4K at 60 pictures a second at
1.34 times real time.

Weaknesses known in 1.3:

- The drop of 1.42% leaves 0.08% of the block's 1.5% share, against 0.19% at 1.2 GHz.
- The clock tree's skew at SS is 26.0 ps on placement wires (make clock-report), 1 ps over the plan's
  target of 25 ps; sign-off's clock and port skew checks pass (port registers within 7.2 ps of the mean).
  On sign-off's extraction the same tree reads 31.1 ps, 6.1 ps over the target (clock report of 1.5 on
  bme_fast_recovery; see release 1.6).
- The plan's RTL fallbacks for the fit stages (a carry-save divider step, a carry-save rounding of b) were
  not worked out, since the grade closed without them.
- Everything listed under 1.2 and 1.0 still stands.

Release 1.2
-----------

Release 1.2 signs off the compact derivative and hands it off as bme_compact_recovery, the database of
its leakage recovery ECO in the 181.98 by 122.04 um die (22,209 um2). The chip should take this outline.
The RTL, synthesis, layouts and figures are those of 1.1; what changed is the testbench's judgment at
power-up. ``signoff run --release`` gave SIGNOFF PASS on all four databases at commit 80c1329, in the
project's working folder with the lock check judged (run record *Bench power-up fix and release 1.2*).

What changed:

- The testbench counts a result as waiting only once the first core reset has reached the ports. Before
  that, res_valid is a flop's power-up value and the first reset may act on the first edge, so the rule
  that a waiting result lasts until the second rising edge of a reset cannot hold from every start. In
  1.1 this failed gatesim on both compact databases from random-start draw seed3 at cycle 2. The
  judgment is unchanged for every cycle after the first reset has acted, and the other judgments of
  outputs were read and already wait for that reset.
- *BME interface*, section Resets, states the power-up rule, and the integration notes give the chip's
  power-up reset sequence.
- Two deliberate RTL faults in tests/faults, run by the faults check of all four configurations: res_valid
  gated with the raw core_rst_n input, and a single-stage reset synchronizer. The bench's mid-run reset
  run (core_reset,seed=3) fails on each and passes without them.
- signoff/pending is empty.

.. list-table:: Targets of 1.2 (release runs at 80c1329, runs/bench_powerup.rst; est. where the SRAMs count)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Target (limit)
     - bme
     - bme_recovery
     - bme_compact
     - bme_compact_recovery
   * - Sign-off (SIGNOFF PASS)
     - PASS
     - PASS
     - PASS
     - PASS
   * - Die (24,731 / 22,250 um2)
     - 24,731 um2
     - 24,731 um2
     - 22,209 um2
     - 22,209 um2
   * - Block rate (at most 510 cycles)
     - 498
     - 498
     - 498
     - 498
   * - Setup at SS / hold, worst (no negative slack)
     - +18.3 / +2.9 ps
     - +2.05 / +2.9 ps
     - +23.3 / +9.7 ps
     - +2.04 / +10.1 ps
   * - Drop, worst rail (block's share 1.5%)
     - 1.12%
     - 1.12%
     - 1.31%
     - 1.31%
   * - RVT / SLVT of cells (RVT at least 35% after recovery, SLVT at most 28%)
     - 59.0 / 13.2%
     - 77.5 / 4.4%
     - 58.8 / 13.4%
     - 79.4 / 3.6%
   * - Leakage at TT (as low as timing allows)
     - 2.30 mW
     - 2.24 mW
     - 2.30 mW
     - 2.24 mW

Each figure equals that of the earlier runs of the same database (1.0 release runs at f30b1b4, compact
runs at 58d7f82 and 194452d), and the record check passed 18 of 18 on each.

Weaknesses known in 1.2:

- The bench judges no output of a domain before its first reset has acted, as the interface now allows.
  A design whose outputs misbehave only before that reset would pass.
- The bench stops at its first failure. The single-stage synchronizer fault is caught by the
  waiting-result rule; whether the idle-port rule alone would catch it was not seen.
- The estimates, surviving mutants and open items listed under 1.0 below still stand, and the
  RTL's assertions are still not held off before the first reset.

Release 1.1
-----------

Release 1.1 adds the compact derivative bme_compact: the RTL and synthesis of 1.0 in a 3:2 die of
181.98 by 122.04 um (22,209 um2, 89.8% of 1.0), built by the same flow with the variant setting compact
(make VARIANT=compact), and handed off as the database of its leakage recovery ECO
(bme_compact_recovery). The derivative is not signed off. Its whole runs with ``--record`` at commit
58d7f82 passed every check but gatesim, which fails on one random-start draw at power-up, and that item
stands in signoff/pending (run record *Compact derivative sign-off*). The ``--release`` runs at commit
194452d repeated the record (18 of 18 figures on each database) and failed only on that listed case. The 1.0 configurations still build
the 1.0 databases byte for byte and passed their whole runs at commit bd6c66b.

What changed for the derivative:

- SRAM rows on the core's north and south edges with two 9.5 um gaps, inner channels of 6.48 um capped
  at 50%, channel 4 kept at 10.8 um, a 36 um port-register bound, and a starting utilization of 71.2%
  (plan, section *Compact derivative*, reviewed before its first layout, findings C1 to C10).
- A hold check of 77 ps at every SRAM input in every mode (constraints/sram_hold.sdc), so the block
  carries its own margin for the SRAMs' typical-only view and for chip-level flat timing. At FF the SRAM
  inputs keep +14.7 ps over it (est.).
- Sign-off configurations signoff/bme_compact.toml and signoff/bme_compact_recovery.toml with the compact
  limits, and feed points at the chip's M8 pitch for the smaller die (440 VDD, 430 VSS).
- The route stage calls the router again while violations remain, the placement picture by unit
  (make placement_image), the congestion map (make congestion), prerequisites for every own check so
  that make -jN signoff works from a clean checkout, and CI through detailed routing for both variants
  (1,228 s).

.. list-table:: Figures of the compact databases (whole runs at 58d7f82, est. where the SRAMs count)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - bme_compact
     - bme_compact_recovery
   * - Setup at SS / hold at FF
     - +23.3 / +9.7 ps
     - +2.04 / +10.1 ps
   * - Drop, worst rail (est.)
     - 1.31%
     - 1.31%
   * - RVT / LVT / SLVT, share of cells
     - 58.8 / 27.8 / 13.4%
     - 79.4 / 17.0 / 3.6%
   * - Leakage at TT (est.)
     - 2.295 mW
     - 2.236 mW
   * - Block rate
     - 498 cycles
     - 498 cycles

Release 1.0
-----------

Release 1.0 hands off the bme block as the database of its leakage recovery ECO. The closed database
and the recovered one both passed the whole sign-off run with ``--record`` and then ``signoff run
--release``, and the project's own checks passed on a clean checkout (run record *Release sign-off*).

Content
~~~~~~~

- The RTL at full size (LANES = 8), frozen at commit 65be0a0 with one change after the freeze, the reset
  synchronizers' bypass built from kit cells (bme_reset_mux).
- The reference model and the self-checking testbench with its 12 runs, and the four-state reset check
  and the scan shift.
- Constraints for the functional and the shift mode.
- Synthesis, floorplan, power grid, scan, placement, clock tree and routing scripts, which build the
  closed block from the frozen RTL, and the leakage recovery ECO in eco/, which makes the recovered
  database from it.
- Sign-off configurations for both databases (signoff/bme.toml, signoff/bme_recovery.toml) with the
  locked limits, the block's own goal of 1.5% drop per rail, and the record of both runs
  (runs/signoff.csv).
- The hand-off views, built by ``make views`` from the recovered database and not committed: the routed
  database, DEF and GDS, the LEF abstract with the reserved third of M7 open, Liberty models at SS, TT and
  FF, the netlist, SPEF at each corner, the SDC of each mode, and the scan chain order.
- The plan, the interface, the integration notes, the design review with the findings of the routed
  design, and the run records.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Closed
     - Recovered
   * - Setup at SS / hold at FF
     - +18.3 / +2.9 ps
     - +2.05 / +2.9 ps
   * - Drop, VDD / VSS (est.)
     - 1.10% / 1.12%
     - 1.10% / 1.12%
   * - RVT / LVT / SLVT, share of cells
     - 59.0 / 27.8 / 13.2%
     - 77.5 / 18.1 / 4.4%
   * - Leakage at TT (est.)
     - 2.30 mW
     - 2.24 mW
   * - Block rate
     - 498 cycles
     - 498 cycles

Estimates and caveats
~~~~~~~~~~~~~~~~~~~~~

The kit has only a typical view of the SRAMs, so every path to or from an SRAM, the SRAMs' power and the
drop are estimates. The closest hold paths of the block end at the window SRAMs' write data (+2.9 ps at
FF), and chip-level flat timing has read hold inside a block a few ps worse than the block alone, so the
chip should time those paths flat.

Sign-off counts each SRAM at its Liberty power on the workload plus the 1.5 mW at full rate that the
limits add, 6.6 mW on average, which is 4.4 times the requirements' figure. The drop of 1.12% rests on
that power and on the chip's M8 straps at the pitch and phase that the integration notes give.

The SRAMs leak 2.19 of the 2.30 mW at TT. The recovery swaps 21,464 cells and halves the cells' leakage,
but the block's falls by 2.3%.

Open items
~~~~~~~~~~

Nothing stands in signoff/pending. These are known and left as they are:

- Eleven mutants over four draws survive; the plan lists each with the reason that no run fails. Only
  the default draw and seeds 1 to 3 were run.
- The RTL's assertions are not held off before the first reset, so an RTL run in Verilator from random
  flop contents stops at time 0 on the reference fill's fill-rule assertion. Sign-off's bench starts from
  zeros and its gate-level runs carry no assertions, so neither meets it.
- No constraint covers capture (scan_mode high with scan_en low), and sign-off's DRC ran on 52 of the
  die's 260 windows, as it draws them.
- Synthesis cuts setup from the reset pins, which layout and sign-off time (tools/README.rst).
