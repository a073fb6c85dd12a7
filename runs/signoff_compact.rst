Compact derivative sign-off
===========================

Both variants were built and signed off from clean checkouts, with build/ linked to an empty folder,
by ``make -j2 signoff-variant SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: the base variant at commit bd6c66b
and the compact one at 58d7f82. Each call ran synthesis, the layout, the leakage recovery, both whole
sign-off runs side by side, and the own checks. These runs are also the check of review finding F1, the
parallel build from a clean checkout.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Configuration
     - Commit
     - Time
     - Verdict
   * - bme
     - bd6c66b
     - 46 min for the call
     - SIGNOFF PASS bme: 27 passed
   * - bme_recovery
     - bd6c66b
     -
     - SIGNOFF PASS bme_recovery: 28 passed (frozen 20 of 20)
   * - bme_compact
     - 58d7f82
     - 52 min for the call
     - SIGNOFF FAIL bme_compact: 26 passed; failed: gatesim
   * - bme_compact_recovery
     - 58d7f82
     -
     - SIGNOFF FAIL bme_compact_recovery: 27 passed; failed: gatesim

After the record had landed (commit 194452d, with the pending rows), both compact databases had a
``--release`` run in the same checkout. The closed block's GDS was streamed again first, since the
parallel route had left it older than its DEF, and its content is that of the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Configuration
     - Commit
     - Time
     - Verdict
   * - bme_compact, release
     - 194452d
     - 30 min
     - SIGNOFF FAIL bme_compact: 27 passed, record 18 of 18; failed: gatesim (listed, open)
   * - bme_compact_recovery, release
     - 194452d
     - 33 min
     - SIGNOFF FAIL bme_compact_recovery: 28 passed, record 18 of 18, frozen 20 of 20; failed: gatesim
       (listed, open)

A release accepts no open item, so the listed gatesim case fails both release runs.

The lock check has nothing to compare with outside the project's working folder, and the record check
only writes the figures in a recording run, so both stand as not applicable in these runs. The routed
DEF of the base variant is byte for byte that of the 1.0 release build, and its figures in
runs/signoff.csv did not change.

The last build is ``make -j2 signoff SIGNOFF_JOBS=4`` from a clean checkout of commit 113942e, after the
sign-off configurations had moved their shared part into signoff/bme_common.toml. It rebuilt both
variants from the RTL, ran all four whole runs, the own checks, the Vt reports and the views of both
recovered databases, and ended with exit 0 after 98 minutes::

    SIGNOFF PASS bme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bme_recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bme_compact (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, ...
    SIGNOFF OPEN bme_compact_recovery (not signed off): 28 passed; open: gatesim; not applicable: ...

The record check passed on all four against runs/signoff.csv. The commits after 113942e change only
documents and records.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - bme (1.0)
     - bme_compact
     - bme_compact_recovery
   * - Die
     - 24,731 um2
     - 22,209 um2
     - 22,209 um2
   * - Setup at SS
     - +18.3 ps
     - +23.3 ps
     - +2.04 ps
   * - Hold, worst end (FF)
     - +2.9 ps, SRAM write data
     - +9.7 ps, a scan input
     - +10.1 ps, a scan input
   * - Hold at the SRAM inputs (FF, against 77 ps)
     -
     -
     - +14.7 ps, u_ref_fill.wr_data[19] to u_window1.g_bank[0]
   * - Drop (worst rail)
     - 1.12%
     - 1.31%
     - 1.31%
   * - Power on the workload, TT
     - 140.9 mW
     - 141.1 mW
     - 140.6 mW
   * - Leakage at TT
     - 2.295 mW
     - 2.295 mW
     - 2.236 mW
   * - Placed cells
     - 79,208
     - 79,483
     - 79,483
   * - Utilization
     - 67.9%
     - 75.8%
     - 75.8%
   * - Block rate
     - 498 cycles
     - 498 cycles
     - 498 cycles

The closed compact block's setup paths nearest their limit are the fit's offset and b.u stages and the
seeder's product, as at the layout's own timing (record *Compact floorplan*). The recovery spends the
setup slack down to its 2 ps margin, and its worst path runs from a lane's p.p sum into the fit
(g_lane[6].u_lane.spp[0] to g_fit[3].u_fit.low_spp_s7[27], +2.04 ps). Hold ends nearest their limit are
scan inputs of lane registers (+9.7 to +10.1 ps at FF, the flow's 10 ps margin) and APB inputs. The SRAM
inputs now keep +14.7 ps over their 77 ps check at FF, where 1.0 kept +2.9 ps over 55 ps.

The recovery kept 24,155 swaps over 9 rounds (16,318 LVT to RVT, 7,728 SLVT to LVT, 109 SLVT to RVT),
from RVT 58.8%, LVT 27.8%, SLVT 13.4% of cells to 79.4%, 17.0% and 3.6%, and the cells' leakage at TT
from 0.103 to 0.045 mW. The SRAMs leak 2.19 mW of the block's 2.24 mW.

Own checks
----------

On the compact block: the floorplan check (18 items, the derivative's outline, utilization and 36 um
port bound), equivalence of the routed netlist with the RTL, the four-state reset check on the RTL and
the netlist, the scan shift through all 16 chains, the Vt mix of the placed and the recovered block and
the clock report passed. The floorplan check's new outline item was seen to fail on a wrong input: run
with the compact settings on the placed DEF of 1.0 it gives ``FAIL outline/frozen: core 189.864 x
126.630 um, die 24730.8 um2``, with the utilization and slot items. ``make -k`` stopped the hand-off views after the abstract and skipped the
closed block's Vt report once the two sign-off steps had failed, so ``make views vt-report
VARIANT=compact`` ran them afterwards in the same checkout, at commit 194452d. Its newer checkout dates
made it extract the closed block and run the recovery again, which gave the same recovered DEF byte for
byte. The views (routed database, DEF, GDS, LEF, Liberty and SPEF at SS, FF and TT, netlist, SDC of both
modes with the SRAM hold check, scan chain order) were written, and the abstract's M7 check passed.

.. list-table:: Vt mix of the compact databases (make vt-report)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Flavour
     - bme_compact, cells / area
     - bme_compact_recovery, cells / area
     - Cells moved
   * - RVT
     - 58.75% / 65.5%
     - 79.42% / 79.4%
     - +16,427
   * - LVT
     - 27.81% / 25.3%
     - 17.00% / 17.3%
     - -8,590
   * - SLVT
     - 13.44% / 9.2%
     - 3.58% / 3.3%
     - -7,837

The failing check
-----------------

gatesim fails on both compact databases, in every bench run of random-start draw seed3::

    FAIL  gatesim      13 of 24 items passed, 1493 s
        fail final/test=directed: fails from seed3: BENCH FAIL res_valid fell or res_data changed
        before res_ready (falling edge 2 of the core reset) (cycle 2, 833)

On bme_compact the synthesized netlist passes and the routed one fails 11 runs; on the recovered block
both of its netlists fail (2 of 24 items pass). The bench asserts core_rst_n from time 0 and treats a
res_valid that is high then as a result that must wait at least until the second rising edge. The
reset synchronizer has no asynchronous clear (its flops stay plain so that scan keeps its own), so from
a random state its first stage can already hold the asserted level, and the domain enters reset on the
first edge, while the result register came up valid. The interface's bound of the second or third edge
holds after a reset input falls from high, not from a random power-up state. The two netlists of 1.0
and the compact synthesized netlist pass the same draw only because their registers draw other values,
so the weakness is latent in release 1.0 as well.

Curing it needs the RTL (a power-up rule in the synchronizer or the result gate) or the bench (no
waiting result before the first reset), and both are frozen while this derivative is open. The item
stands in signoff/pending for both compact configurations.

Found on the way
----------------

The route rule of the Makefile named its four outputs as separate targets, so ``make -j2`` started three
routers at once on the same files, one at the recovery's 4 threads, which a target-specific setting had
passed down to the route. The outputs were byte-identical to the 8-thread build, and the next commits
make the rule one grouped target and pin the ECO's and the clock report's threads in their own commands.

CI
--

``.ci/run`` with an empty HOME on a clean checkout of d3248de, which runs the base and the compact flow
through detailed routing with their checks, passed in 1,228 s on 15 cores, while two sign-off runs ran
beside it.
