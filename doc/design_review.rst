BME design review
=================

The design review read the requirements and the plan before any design work and tried to break the
plan with concrete cases: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the hazards of the design itself. Each finding R1 to R10
below shows its failing case, and the fix is now part of *BME design plan* and *BME interface*. A second
review of the amended plan found S1 to S5.

Tests are the bench runs named by their plusarg, a step of synthesis or layout, or a sign-off check.
Every bench run named below passes on the RTL, in Verilator and in the four-state simulator (all 12
runs of the testbench), and sign-off's gate-level runs pass on the synthesized and routed netlists.
The findings of the routed design, L1 to L6, follow the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A core reset in mid-row with the senders running on makes the fill take beat 20 of a strip as
       beat 0 and row 9 of a block as row 0, and nothing in the data marks a boundary again.
     - high
     - Row-start markers on the reference and current ports and on a row's first seed. After a core
       reset each input takes and drops beats until its marker.
     - test=core_reset, test=restart
     - passed
   * - R2
     - When apb_rst_n is released after the core has raised a snapshot request, the APB side waits
       for the request to fall and the core for the acknowledge, and the search stops for good.
     - high
     - The APB side answers the level of the request. Only the core waits for the acknowledge to fall
       after its own reset, and the next block waits while the APB side is in reset.
     - test=apb_reset
     - passed
   * - R3
     - With one register copy, the snapshot of block n + 1 after a write of LAMBDA and PASSES lands
       while block n is searched, so block n ends early or costs its later passes with the new lambda.
       Waiting for block n to end instead costs about 30 cycles a block and breaks 510.
     - high
     - Two block-context entries, each with its own snapshot, seed count, predictor pair, Sc and Scc,
       held from the block's start until its result is formed.
     - test=registers, test=random
     - passed
   * - R4
     - Clock gates that are open only while a pass reads leave its last reads in the lane and the fit
       without a clock, so the compare sees the previous pass's costs, and the fill writes at a row
       start reach unclocked SRAMs.
     - high
     - Gate enables travel with the data. A lane's gate stays open until its sums are final, a fit
       unit's while either lane's data is in it, and a window's for each fill write.
     - test=workload, test=backpressure, all runs on the netlists, and an assertion in the lane and
       fit that no stage holds a pass's data while its gate is closed
     - passed on the RTL, not yet run on the netlists
   * - R5
     - A fit unit for each lane is 7,500 to 10,500 cells. Eight lanes then reach 106,000 to 130,000
       cells, and fewer lanes cannot give 48 pairs in 510 cycles.
     - high
     - One pipelined fit unit serves two lanes within the 20-cycle turnaround. E uses u, which
       removes the b Sc product, and each lane forms lambda R during its reads.
     - the cell count of each unit at the first synthesis, and the block rate in test=workload
     - The first synthesis gave 66,603 cells, 27,405 of them in the four fit units. A fit unit
       synthesized alone takes 7,300 to 7,700 cells, against 4,500 planned. test=workload measures
       498 cycles.
   * - R6
     - With d0 = 1 and d1 = 2 the seed (3, 13) into reference 0 gives the pair ((3, 13), (6, 24)),
       and a later pass that moves reference 1 by dy = +1 puts every lane at mv1y = 25, outside the
       range.
     - medium
     - A pass whose moving centre would leave the vertical range uses -dy. The dx = 0 lane is then
       always valid, and a pass with no valid lane leaves the best unchanged.
     - test=range, test=directed
     - passed
   * - R7
     - The host sends three blocks and stops, and STATUS reads at most 1 for good because status
       travels only with a snapshot request.
     - medium
     - The core also raises a request whenever its completed count differs from the last one sent.
     - test=status
     - passed
   * - R8
     - The deepest one-cycle stages of the fit take about 670 to 700 ps in LVT and 850 to 880 ps in
       RVT at SS, and a recovery that moves no cell cannot shift them into the spare turnaround cycle.
     - medium
     - The spare cycle is spent on fit stage 7. The products a Sp, a Spp and a Spc are formed in two
       registered parts, for gain bits [3:0] and [6:4], and the next stage adds them and forms u and
       b. The turnaround is then exactly 20 cycles, and a block takes 498 cycles at P = 6.
     - the RVT trial of the run record *RVT trial and the spare turnaround cycle*, and test=workload
     - run. Before the split all 38 failing endpoints of the trial lay in fit stage 7. After it the
       trial places at 56.6% RVT and meets timing after the clock-tree repair with 60.2% RVT (not
       routed). test=workload measures 498 cycles.
   * - R9
     - With window 0 in the north row of macros, window 1 in the south and the parity select east of
       the band, about 1,270 wires cross the band's east column on M6, about 90% of its tracks.
     - medium
     - A slot map in which each channel holds both row parities of its phases and one value of x[3],
       with the parity select in the channel. About 890 and 640 wires then cross the east and west
       columns (est.).
     - global-route probe of the first placement, and M6 usage over the macro band in the first
       full route
     - The probe of the first placement overflows 92 tracks, 90 of them on M6 over the band. With no
       track reserve on M6, the routed block ends global routing with no overflow: 474 nets cross the
       west column on M6 (28% of its free tracks) and 914 the east column (54%).
   * - R10
     - A read for lane 0 at a centre mvx of -48 reaches into the slot that is being refilled, where a
       read and a fill write can meet on one SRAM address and return undefined data.
     - low
     - The read enable of a bank is held low when the column group that it would return lies in the
       slot being refilled, (n + 7) mod 8 for block n.
     - test=range, with an assertion in the SRAM model that a read and a write do not meet on one
       address
     - passed
   * - S1
     - A core reset arrives after the reference port has taken the next row's marker but before the
       other ports have. After the reset the fill starts one row later than the current buffer and the
       seeder, and all later results mix rows.
     - high
     - Each marker carries a row id. The three streams hold their markers until all have one, and a
       stream whose row is behind drops it. Results carry res_row_start and res_row_id.
     - test=row_reset, test=restart
     - passed
   * - S2
     - When the seeds of block n + 1 are late, that block is neither active nor waiting as block n
       ends. The fill then overwrites strip n + 1 with strip n + 9, and the block is searched on wrong
       samples.
     - high
     - The fill counts blocks by their position in the row. Strip k may be written only once blocks 0
       to k - 8 of the row have finished their reads.
     - test=late_seeds
     - passed
   * - S3
     - A LEF abstract with a blanket M7 obstruction also closes the third of the M7 tracks that the
       chip keeps for its buses, and the chip's router cannot cross the block.
     - high
     - The abstract's M7 obstructions cover the block's two thirds and leave the reserved third open.
     - scripts/check_abstract.py in make views, which fails on the abstract as the layout tool
       writes it (1,024 of 1,024 reserved tracks blocked)
     - passed: 0 of 1,024 reserved tracks blocked, 0 of 1,976 own tracks open
   * - S4
     - A reset that asserts asynchronously drops ready or res_valid at any point in a cycle. A sender
       can then see a transfer that the block did not take, or the reverse.
     - medium
     - Assertion and release of each reset are both synchronized, and the port gating uses the
       synchronized reset.
     - test=core_reset, test=apb_reset
     - passed
   * - S5
     - After an APB reset while the core is idle, STATUS reads 0 for good, because the core's count
       does not change and no request is raised.
     - medium
     - The core raises a request once after either domain leaves reset, and the APB reset level is
       synchronized into core_clk for this.
     - test=apb_reset
     - passed

Findings of the routed design
-----------------------------

The routed block and its sign-off runs found L1 to L6. Each row names the run that covers the fix, and
the run records in runs/ give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - In func mode apb_rst_n reaches about 130 APB registers, because synthesis mapped the APB
       synchronizer's scan bypass to an OA222 with a redundant (apb_rst_n | stage) term that
       scan_mode = 0 does not mask structurally.
     - high
     - Both synchronizers take their bypass from bme_reset_mux, an inverter and an AO22 of the kit
       that synthesis keeps as written.
     - sign-off crossings
     - passed
   * - L2
     - With the bypass built from kept cells, the reset pins' one-cycle bound reached every register
       through it in synthesis, which aimed the whole clock at that reach. The netlist came out 226 ps
       short by the estimate and the routed block 55 ps short at SS.
     - high
     - Synthesis alone cuts the bound, which layout and sign-off keep, and the multiplexer uses x2
       SLVT cells on the reset-to-ready paths (record *Synthesis after the bypass fix*).
     - synthesis estimate, sign-off slack
     - passed
   * - L3
     - The drop reached 2.25% on VDD and 2.13% on VSS against the block's 1.5% share, fed at a 12.0 um
       pattern where the chip's M8 straps have a 12.288 um pitch.
     - medium
     - M5 straps at 2.7 um, three M7 pairs in every period, and feed points from one stated M8
       pattern (record *IR drop against the block's share*).
     - sign-off ir and the ir_drop_pct goal
     - passed
   * - L4
     - The placer pulled the seeder, the seed port's input register and its queue to the south edge,
       up to 123 um from the seed pins.
     - low
     - A region on the north edge for the unit behind the seed pins, found by query, and a floorplan
       check that holds every port's registers within 40 um of their pins (record *Seed port
       placement*).
     - make check_floorplan
     - passed
   * - L5
     - The mutant draw of seed 1 catches 23 of 30, under the bar of 26, and the block counter's bit 8
       is never exercised.
     - medium
     - Directed, reset and restart cases for each survivor and a 258-block row (record *Mutant
       draws*).
     - sign-off mutants, default draw and seeds 1 to 3
     - passed
   * - L6
     - runs/signoff.csv holds only the placement and size figures of a partial run, so the record
       check has nothing to compare with.
     - low
     - A whole run with --record on each database, before the release runs compare with it.
     - whole sign-off runs with --record, then --release (record *Release sign-off*)
     - passed

Findings of the review of release 1.0
-------------------------------------

A rebuild of release 1.0 from a clean checkout was compared with the README and the make targets. Its
figures matched the README. It found F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - make -j2 signoff SIGNOFF_JOBS=6 from a clean checkout failed at once in vt-mix, vt-mix-recovery
       and clock-report ("cannot read build/bme/placed.def", "cannot read build/bme_recovery/final.def",
       "cannot read build/bme/cts.odb"), because these targets did not depend on the files that they
       read.
     - medium
     - Every own-check target depends on the layouts and scripts that it reads, the closed block's Vt
       check has a log of its own, and the routed netlist's equivalence has its own target
       (equiv-final).
     - make -j2 signoff-variant from a clean checkout, for each variant (record *Compact derivative
       sign-off*)
     - passed; the same runs showed the route rule starting three routers at once, since fixed, and
       make -j2 signoff at 113942e then ran both variants from a clean checkout to exit 0
   * - F2
     - The README's picture shows the SRAMs, but the standard cells can hardly be seen at its size.
     - low
     - scripts/placement_image.py draws each placed cell coloured by its unit, and the README opens with
       the picture of the handed-off compact block.
     - make placement_image for each variant (doc/placement_bme.png, doc/placement_bme_compact.png)
     - passed
   * - F3
     - The record of a whole run names the worst setup and hold paths but not where routing is tight.
     - low
     - scripts/congestion_map.tcl maps the guides of the global route against the free tracks in
       4.32 um tiles and names the SRAMs and units in the busiest ones (make congestion), and the
       records of the compact floorplans give it with the router's tightest area.
     - make congestion (record *Compact floorplan*)
     - passed

Review of the compact derivative's plan
---------------------------------------

Before its first layout, the plan's section *Compact derivative* was reviewed by a reviewer who had no
part in it and got only the requirements and the plan. The section was then amended, and each finding
below is covered by a trial or run of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Channel 4 was to shrink from 10.8 um at a 50% cap to 5.4 um at 60%, which leaves 64% less free row
       width exactly where the tightest gcell of 1.0 lies, and the shorter band does not lower the 901
       nets that cross column 6 on M6.
     - high
     - Channel 4 keeps 10.8 um and 50%. The wider inner row gaps offer M2 and M4 across the band in
       place of M6 over column 6.
     - global route of each compact trial (record *Compact floorplan*)
     - passed: trial 2 ends without overflow, tightest gcell 117%, in the band's north row
   * - C2
     - Inner channels of 5.4 um hold 112 M5 and 150 M3 tracks, fewer than the 292 pins of a facing
       pair, and at half of the tracks less than the 160 nets that run along a channel. Uncapped, the
       placer would fill them as in the 332-track overflow of 1.0.
     - high
     - Channels 2 and 3 are 6.48 um (the 6.6 um of the 1.0 rule, on the site grid), capped at 65% in
       trial 1 and 50% in trial 2.
     - global route of trials 1 and 2, detailed route of trial 2
     - passed: trial 1 (65%) overflowed 3 tracks at channel 3's pin edge, trial 2 (50%) none
   * - C3
     - Flush rows were said to raise the tracks across the band from 600 to 930, but 1.0's four gaps
       hold 25.8 um of height against 19.1 um now.
     - medium
     - The plan compares like with like: the height that the rows leave is the same for two or four
       gaps, and two put it where the global route of 1.0 shows the traffic (its busiest tiles lie in
       the inner gaps).
     - make congestion on 1.0 and on each compact trial
     - passed
   * - C4
     - Shared out over the strips, the routed cells leave the field at about 74.5 to 77%, so the band
       redesign saves the field at most a point.
     - medium
     - The plan states the field figure (about 77%, est.) and that the outline sets it. The trials are
       judged on overflow and the tightest areas.
     - global route of each trial, placement picture by unit
     - passed: 76% of the core after the clock tree, no overflow in trial 2
   * - C5
     - A hold time that scales like the kit's cells shrinks at FF and grows 1.42 times at SS, so a
       margin of 25% at FF points the wrong way and misses SS by 8.5 ps.
     - medium
     - The check at every SRAM input is 50 x 1.42 + 6 = 77 ps at every corner, early only, so setup keeps
       the 10% derate.
     - sign-off slack of bme_compact and bme_compact_recovery at SS and FF
     - passed: the SRAM inputs keep +14.7 ps over 77 ps at FF (est.)
   * - C6
     - The section called the derivative the same netlist as 1.0, but its 10,617 um2 differ from the
       10,413 um2 from which 1.0's outline was frozen.
     - low
     - The section names the release netlist (commit 96bb3b0, after the reset bypass) and the change
       since RTL freeze.
     - plan text
     - passed
   * - C7
     - The channel logic was counted against 327 um2 of rows per facing pair, where that is the whole
       channel, and without the buffers of the new hold margin.
     - low
     - Counted against the whole channel, 518 um2 at 6.48 um, with the margin's buffers named.
     - placement of trial 2 (record *Compact floorplan*)
     - passed
   * - C8
     - The feed points drop by 13% on VDD and 7% on VSS, not by about 10%.
     - low
     - The plan gives 440 and 430 feed points and about 1.27% and 1.20% (est.).
     - sign-off ir of bme_compact
     - passed: 1.31% on the worst rail (est.)
   * - C9
     - The 40 um port-register bound came from the end of the first inner channel, which now lies
       34 to 35 um in.
     - low
     - The bound is a setting, 36 um for the derivative.
     - make check_floorplan VARIANT=compact
     - passed
   * - C10
     - The section left out the views, the Vt reports, the recovery margin and CI.
     - low
     - Named in the section, and built by make VARIANT=compact and make ci.
     - make views, vt-report and ci on the derivative
     - passed: CI (1,228 s), the Vt reports, the views and the abstract's M7 check

Findings of the compact derivative's sign-off
---------------------------------------------

The whole runs of the compact databases found P1 (run record *Bench power-up fix and release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - From random-start draw seed3 the gate-level runs of both compact netlists failed at cycle 2 of
       the power-up reset: res_valid came up high and fell at the second edge, and the bench took that
       power-up value for a waiting result. No synchronous design meets that rule from every start,
       since a random state may equal the one that a reset of one or two edges leaves in the
       synchronizer.
     - medium
     - The bench counts a result as waiting only once the first core reset has reached the ports, and
       *BME interface*, section Resets, states the power-up rule. Two RTL faults (res_valid gated with
       the raw reset input, a single-stage synchronizer) show that the mended check still fails a
       result dropped early in a mid-run reset.
     - sign-off gatesim of all four databases, and the faults check (run core_reset,seed=3)
     - passed: gatesim 24 of 24 and faults 2 of 2 in the release runs of all four databases at 80c1329

Review of the 1.3 GHz grade's plan
----------------------------------

Before the grade's first layout, the plan's section *1.3 GHz grade* was reviewed by a reviewer who had
no part in it and got only the requirements, the grade's limits and the plan. The section was then
amended, and each finding below is covered by a run of the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - With 5% early and late derates, the common path can give back at most 10% of its latency, so
       25 to 35 ps is at most 19 ps for a 193 ps common path, and the skew that counts would be 15 to
       28 ps with 599 to 612 ps left for logic.
     - medium
     - None to the figures: sign-off's path report of the worst path gives back 29.8 ps, because the
       shared path arrives at 191.0 ps late and 161.2 ps early, the slews differing too. The plan now
       shows that derivation.
     - sign-off slack of the baseline (setup.rpt of func at SS) and scripts/timing_groups.tcl
     - shown: 11.8 ps count on the worst path
   * - G2
     - The offset stage (s7 to offset_s8) and the b u stage (offset_s8 to b_u_s9) both miss by 37 to
       41 ps, so the RTL fallback of moving logic between stages cannot mend them.
     - medium
     - The plan gives every fit stage's baseline slack (cycles 4 to 9 all miss by 28 to 41 ps) and
       names only logic reductions as fallbacks, not yet worked out.
     - closure of the grade by physical means (run record *1.3 GHz grade: baseline and closure*)
     - passed: closed without an RTL change, setup +17.5 ps at SS on bme_fast
   * - G3
     - The port table left out the derate on the port register's own clock (11 to 14 ps) and used an
       SLVT setup time, where the recovery makes port registers RVT (30 ps), so it overstated what is
       left by up to 28 ps.
     - low
     - Table restated: 327, 365 and 288 ps for the inputs, 250, 288 and 211 ps for the outputs.
     - sign-off slack and port skew of both grade databases
     - passed: port paths at SS +30 ps or more on bme_fast and +16.3 ps on bme_fast_recovery, port
       registers within 7.2 ps of the mean
   * - G4
     - The read path used 218 x 1.1 ps, where the hold margin assumes the macro scales 1.42 times at SS:
       218 x 1.42 x 1.05 = 325 ps would leave 394 ps, not 479.
     - low
     - The plan gives the baseline's worst read path (+288 ps), which covers the 85 ps difference.
     - sign-off slack of both grade databases
     - passed: no SRAM read path within 30 ps of its limit at SS on bme_fast
   * - G5
     - The hold cost of an SLVT launching register was given at FF (13 ps), but at SS it is 37 ps, so a
       +15 ps hold path at SS would fail by 22 ps.
     - low
     - Stated, and the repair pads hold at both corners.
     - sign-off hold at SS and FF, both modes, both grade databases
     - passed: hold +23.1 ps at SS and +3.8 ps at FF (SRAM write data, est.) on bme_fast
   * - G6
     - The LVT and SLVT figures mixed derated and plain clock-to-output values, the SLVT setup was the
       falling arc only, the RVT to SLVT gain on the rising edge is 40 ps (just short of the 41 ps
       miss), and the leakage was called a share of the cell power.
     - low
     - Figures corrected in the plan.
     - the plan's cycle budget
     - fixed

Review of revision 2
--------------------

Before the ECO was written, the revision-2 specification (*BME interface*, section Revision 2) and the
ECO plan (*BME design plan*, section Revision 2) were reviewed by a reviewer who had no part in them and
got only the requirements and those two sections. Both were then amended. The revision-2 testbench,
written from the specification, found E3 again on the RTL before it was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The firmware stops the senders, reads IDLE 1 at once and stops the clocks. The word it read can
       date from before the last beats, so the clocks stop with a block loaded and its result still to
       come.
     - high
     - *BME integration notes* give the clock-stop sequence: stop the senders at the end of a row, wait
       250 ns, then wait for IDLE 1 with the count of blocks sent.
     - bench run status (IDLE 1 with the full count after the traffic stops)
     - passed: the status run reads IDLE 1 with the full count once the senders stop, on both ECO databases (record runs)
   * - E2
     - A new flop joined to the nearest leaf clock could land behind a lane's or window's clock gate
       and miss edges, so busy would freeze while the lanes are idle.
     - high
     - Each new flop takes its sibling register's leaf net by query (busy and busy_seen that of
       status_dirty, each bit 16 that of its bit 15), never a gated one.
     - equivalence (clock of every register) and sign-off's clocks check on both ECO databases
     - passed: sign-off equiv, rtl and clocks on both ECO databases (record runs at 4ea5586)
   * - E3
     - A request that waits through an APB reset is served after it with a word from before it. With
       the APB side held in reset for 2 us after a core reset, STATUS showed IDLE 1 45 ns after the
       reset, while the core had held work for 2 us.
     - medium
     - The APB side takes no status word from the first transfer that it serves after its reset
       (new register status_stale), and the core's next word follows. The interface states it.
     - bench run apb_reset
     - passed: run apb_reset of the patched bench, which failed on the RTL before status_stale
   * - E4
     - Status transfers on every IDLE change take the handshake that the snapshots use, so a block that
       starts right after IDLE changed waits one transfer longer for its snapshot than in revision 1.
     - medium
     - Not changed in the hardware, since a hold-off timer for the word would cost more cells. The
       interface states the delay of up to one transfer (about 50 ns). Under sustained traffic IDLE stays
       0, so the block rate is unchanged.
     - bench run workload: 498 cycles a block, as in revision 1
     - accepted: block rate 498 cycles in the record runs of both ECO databases
   * - E5
     - Senders stopped in mid-row, or a reference sender that has begun the next row, leave reference
       beats waiting on the fill rule or on a row marker, so IDLE stays 0 and the clocks never stop.
     - medium
     - The interface counts such beats as work, and the clock-stop sequence stops all three senders
       together at the end of a row.
     - bench run status (senders stop at a row end, IDLE reads 1)
     - passed: the status run
   * - E6
     - With the count raised at the edge that takes a result and busy one edge later, a word could
       show IDLE 0 with the new count, a pair that never existed.
     - low
     - Disputed: the count rises one edge after the take (the result queue's done flag is registered),
       at the same edge as busy falls, so every word has a pair that existed. The interface says so.
     - bench: every STATUS read of every run is checked as a pair
     - passed: every STATUS read of all 12 runs judged as a pair
   * - E7
     - The change term ORed after status_dirty's reset could set it in reset and send a word then.
     - low
     - Disputed: status_dirty resets to 1, so the term changes nothing in reset, and the handshake
       raises no request while the core is in reset.
     - four-state reset check on the patched RTL and the ECO's netlist
     - passed: reset check on the patched RTL, its synthesis and both ECO netlists
   * - E8
     - A core reset longer than 250 ns leaves every edge in the window in reset, and the rule had no
       state for them.
     - low
     - The interface counts an edge in reset with the state before the reset, and says that STATUS keeps
       the last word copied before the reset until the first word after it.
     - bench runs core_reset and row_reset
     - passed: runs core_reset and row_reset
   * - E9
     - The plan did not say in which polarity the copied gates take their inputs.
     - low
     - The ECO script reads each register's stored polarity by case analysis and moves every pin of a
       copy in the polarity of the pin it replaces; the plan states it.
     - equivalence of the ECO's netlist with the patched RTL and its synthesis
     - passed: sign-off equiv and rtl, and the own proof, on both ECO databases

Review of the spare cells and revision 2 in metal only
------------------------------------------------------

Before the scripts were written, the plan's sections *Spare cells* and *Revision 2 in metal only* went to
a reviewer who had no part in them and got only the requirements and those two sections. The reviewer
recomputed the sections' figures with the kit's Liberty and LEF and small timer cases, and found M1 to
M11. The plan was then amended, and the first layouts confirmed M1, M2, M4 and M11 with sign-off's
timing before the fixes below went in (run record *Spare-cell base and revision 2 in metal only*).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - A tap 20 to 33 um from the register it reads adds 4 to 6 fF to that register's output, 19 to 43 ps
       on every path from it, where the recovery left 2 ps and a metal change cannot swap flavours.
     - high
     - The buffers and inverters of each control unit's group stand beside the unit's control
       registers, spread over them, and the spare base restores an 8 ps setup guard by flavour swaps
       before the spares go in. The first layout had a tap 22 um from u_cur_buf.half_full[0] and missed
       by 29 ps at 1.3 GHz.
     - sign-off slack on bme_compact_metal and bme_fast_metal
     - passed: setup +4.94 and +1.90 ps at SS on the metal databases; 24 of the 28 taps on either
       grade lie within 6 um of their register, the farthest 16.4 and 15.4 um, on paths that the
       guard covers
   * - M2
     - busy's gate tree and status_dirty's path at 769 ps: gates on spares far from their nets' centres
       eat the 19.6 ps that 1.4 had.
     - high
     - The status_dirty term no longer replaces the inverter on the D path: its inverse is ANDed into
       the slackest factor input of the AND-OR gate ahead of the inverter (C1 of OA331, 382 ps of
       slack), so the critical path keeps its cells and wires. A spare NAND2 in the inverter's place
       had missed by 18 ps.
     - sign-off slack on bme_fast_metal; new paths report of the metal ECO
     - passed: new paths +103.2 and +34.7 ps at SS; status_dirty's D path unchanged
   * - M3
     - A spare flop far from its sibling loads the sibling's leaf clock net, delaying every sink on it,
       and the nearest-sibling rule spills one flop out of the two south-east groups.
     - medium
     - Three groups (six flops) stand in the south-east corner; leaf nets that gain a sink keep their
       wires and gain a branch. Every sink of a changed leaf is timed by sign-off at SS and FF.
     - sign-off slack and clocks; clock report on sign-off's extraction
     - passed: core_clk skew at SS 34.4 and 31.0 ps, as before; apb_clk 9.3 and 10.9 ps against 6.2 and 6.7; sign-off clocks, slack and hold pass
   * - M4
     - Nets routed anew change M6 and M7 where they had wires there, and a frozen layer list written
       after the fact cannot fail.
     - medium
     - Nets that only gain a pin keep their wires, new wires are guided below M6, and the layer list
       of the frozen check is the full one, so the record names every mask that changed.
     - sign-off frozen on the metal databases
     - open in part: every layer from M1 to M7 still changes (the router moved neighbouring wires on all of them, and busy's long nets took M6 and M7); the record lists the changes by layer
   * - M5
     - 768 RVT spares lift the RVT share by about 0.6 points, which could hide a base below 35%.
     - medium
     - The Vt report gives the mix with and without spares, and both are held to the limits.
     - own Vt checks on the spare and metal databases
     - passed: RVT 78.68% and 73.40% without spares, 78.88% and 73.65% with them; SLVT at most 6.79%
   * - M6
     - The plan's tap distance (about 20 um) and the free-site share did not hold as stated.
     - low
     - Distances restated from the grid (38 um of wire at most to a grid group). The free-site share
       is measured on the released database (4,251 um2 of fill at 1.2 GHz), not estimated from the SRAM
       outlines, which the review had taken from another macro.
     - the plan; spares report of eco/spare.tcl
     - fixed in the plan
   * - M7
     - 806 spares are 1.01% of the 1.2 GHz grade's cells, and a goal of 1,000 cells would not catch it.
     - low
     - 24 groups of 32 cells, 768 cells (0.97% and 0.95%).
     - sign-off goals (cells_added)
     - passed: 768 cells added on both grades
   * - M8
     - Tied spare flops are unclocked registers.
     - low
     - Stated in the plan. Sign-off's timing and clock checks pass with them, and the frozen check lists
       them under except for logic and clock_tree.
     - sign-off slack, clocks, frozen on the spare databases
     - passed: sign-off slack, clocks and frozen on both spare databases
   * - M9
     - Taking all fill out and back could count as removed or moved cells.
     - low
     - None needed: the frozen check leaves fill out of placement, and base_layers is not kept for the
       spare base, whose fill is laid again.
     - sign-off frozen and goals (cells_removed, cells_moved 0)
     - passed: cells_removed 0 and cells_moved 0 on both spare databases
   * - M10
     - Used spares keep their spare names, so anything written for 1.4's register names would match
       nothing.
     - low
     - Used spares keep their names; the chain order file is written by the metal script, and no
       constraint names the new registers. Equivalence matches registers by function.
     - sign-off equiv and rtl; own scan shift and equivalence
     - passed after a fix: the shared crossing entry missed bit 16 on its spare flop, and each metal
       configuration now lists it; the own proof needed the registers' names in its copy
       (scripts/rename_spares.py)
   * - M11
     - New tie wires and ECO wires add coupling to neighbours with 2 ps of slack.
     - low
     - The 8 ps guard of M1 covers it. A first metal layout lost 4.8 ps on a fit path through 0.6 fF of
       coupling from a new wire.
     - sign-off slack on all four databases
     - passed: setup +5.00 and +2.64 ps on the spare databases, +4.94 and +1.90 ps on the metal ones


Review of the test modes
------------------------

Before the constraints of the capture modes were written, the plan's sections *Scan*, *Clocks* and
*Resets* and a draft of the section *Test modes* went to a review with no part in the draft, which got
only the requirements and those sections. It worked cases through the draft from the pins to the
registers with the kit's figures and the tape-out line's netlists, and ended with four serious findings
and one minor one, T1 to T5. The draft was then amended into the section as it stands, and each fix is
covered by a run of the four tape-out databases (run record *Test modes*).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - The draft put apb_clk's capture pulse 5 ns after core_clk's, with scan_en changing 40% into the
       cycle. scan_en then rises at 4 ns, before apb_clk's pulse at 5 ns, so chain 15 shifts instead of
       capturing and the APB side's capture is lost.
     - serious
     - apb_clk pulses 2 ns after core_clk, before the 40% point at which scan_en and the inputs change.
       The own scan_en check has a hold part: scan_en's change must come after this cycle's pulse of each
       clock, apb_clk's offset counted at its registers.
     - own scan_en settle check on the four databases, and its run with apb_clk 5 ns late
     - passed: scan_en settles with +5451.0 to +5532.4 ps of setup and +2264.5 to +2313.1 ps after
       apb_clk's pulse on the four; with apb_clk 5 ns late the check fails by 734.4 ps
   * - T2
     - The draft did not say whether apb_clk pulses in an at-speed capture. Free at 10 ns with no phase to
       core_clk's two pulses, it could capture a crossing at any point of the launch, and neither the
       constraints nor the pattern generator could know what was captured.
     - serious
     - The clock controller holds apb_clk still from the last shift pulse to the first unload pulse. The
       at-speed constraints keep the functional apb_clk and the crossings' functional bound, which times
       more than the protocol needs; stuck-at capture times the APB side and the crossings with both
       clocks pulsing at known phases.
     - sign-off timing and crossings in atspeed and capture on the four databases
     - passed: atspeed setup +5.00, +2.64, +4.94 and +1.90 ps at SS; crossings pass in both modes on the
       four
   * - T3
     - The draft had the tester change the inputs and strobe the outputs at the same 40% point after each
       clock's pulse. The reset pins reach ref_ready, cur_ready, seed_ready, res_valid and apb_pready
       through one gate in scan_mode, so an output strobed as a reset changes is a race, and so is a
       strobe of a register output that the same cycle's pulse is still changing.
     - serious
     - Inputs change 40% after their clock's pulse and outputs are strobed 40% before its next pulse
       (output delay of 4 ns, a strobe at 6 ns), and the resets change in shift cycles only.
     - sign-off timing in capture (output setup and hold from the reset pins and every register)
     - passed: in capture, output setup +1538.7 ps or more at SS (core_rst_n to cur_ready) and output hold
       +47.2 ps or more at FF (apb_prdata to scan_out[15])
   * - T4
     - In the metal revision five used spare flops are live registers (on bme_compact_metal
       spare_apb_sdfh_1 busy, spare_status_sdfh_0 busy_seen, spare_apb_sdfh_0 status_hold[16],
       spare_status_sdfh_1 status[16], spare_r1c5_sdfh_0 status_stale), and status_hold[16] to
       status[16] is a crossing between two spares. The draft said that no mode times the spare flops,
       and a check or mask list that skipped spare_* would skip five registers.
     - serious
     - Nothing selects a flop by its spare name: the scan_en check skips a spare flop only when its SE is
       on a tie cell, the plan and the integration notes name the five of each grade by instance (the
       1.3 GHz grade took other spares for four of them), and the crossing of status_hold[16] keeps its
       entry in the metal configurations.
     - own scan_en settle check on the metal databases; sign-off crossings in capture on them
     - passed: 11,038 SE pins timed on each metal database, the five used spares among them and the 43
       unused ones left out; crossings 14 of 14
   * - T5
     - The draft's reset bound of 6 ns in capture assumed the resets change with the other inputs in
       the capture cycle; with the stagger, apb_rst_n changing at 4 ns would reach the APB registers
       before their pulse in the same cycle.
     - minor
     - The resets are set in shift cycles only and held through capture. The 6 ns bound is the time
       from the last shift cycle's change to the capture pulse, and the reset pins have no hold check.
     - sign-off timing in capture (setup from the reset pins)
     - passed: the reset pins keep +1538.6 ps (core_rst_n) and +1639.2 ps (apb_rst_n) or more of the
       6 ns bound at SS

Revision 3 SRAM clock gates
---------------------------

Before the RTL of revision 3 was written, the plan's sections *Memories*, *Clocks, resets and
crossings*, *Scan and clock gating*, *Test modes*, *Power grid and IR drop* and *Spare cells*, with a
draft of *Revision 3*, were reviewed against the requirements alone. The review found W1 to W3 serious
and W4 and W5 minor. The rows give the state at the end of the first layout trial of each grade (run
record *Revision 3 power*).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The draft had the tree treat each SRAM gate's clock pin as a leaf. The SRAM pin would then
       arrive a gate delay (47 to 71 ps at SS for the gates that can drive it) after the mean register
       arrival, outside the 25 ps window at all 34 pins, and the draft also said that the enable
       reaches the gate a gate delay before the SRAM's clock, which only holds with the gate early.
     - serious
     - The SRAM pins stay the balanced sinks and the tree balances through the gates, as it already did
       through the window gates. The plan says so.
     - tree stage's SRAM window check at SS and FF (reports/cts_sram.rpt), sign-off slack and clocks
     - passed at the tree stage of the first trial of both grades (largest offset +8.6 ps at SS);
       sign-off not run
   * - W2
     - No gate cell was named, and ICGx1, the wrapper's cell, gives 385 ps of slew at SS on an SRAM
       clock pin (27 fF) against the 60 ps target at TT.
     - serious
     - The tree builder puts a clock buffer (BUFx8 or BUFx12f) between every SRAM gate and its pin, so the
       wrapper keeps ICGx1 for every gate.
     - slew at the 34 SRAM clock pins on the first trial's global route; sign-off clocks and electrical
     - passed on the first trial at 769 ps: 25.1 to 36.5 ps at SS; sign-off not run
   * - W3
     - The draft planned no recovery ECO, spare groups or sign-off configurations for revision 3, and the
       crossing table kept the 16-bit status holding word.
     - serious
     - Closing, recovery and the spare base of each grade with configurations of their own, as the
       section *Revision 3* now lists. The crossing entry names the register u_block_ctx.status_hold,
       so all 17 bits of a fresh synthesis match it.
     - sign-off of the six revision-3 databases
     - open: the configurations and the recovery and spare runs are not made yet
   * - W4
     - The draft counted a window bank's writes on a quarter of the fill's beats, where a beat writes
       four of the window's eight banks, so half. The error is 0.8 mW at 833 ps.
     - minor
     - Corrected in the plan, and the SRAM clock edges are counted on the workload instead.
     - SRAM clock edge count on the workload (tests/sram_clock_pulses.sv)
     - fixed: 334 write edges a bank in the power window, 2.9% of its cycles
   * - W5
     - The sections *Scan and clock gating* and *Test modes* still put the SRAM clocks behind the window
       gates, which holds for revisions 1 and 2 only.
     - minor
     - Section *Revision 3* states what changes for the window gate and the SRAMs in every mode.
     - reading of the plan
     - fixed in the plan
