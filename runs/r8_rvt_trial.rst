RVT trial and the spare turnaround cycle
========================================

The pass loop had one cycle to spare below the 20-cycle turnaround bound, and the leakage recovery
may only swap cells to RVT where they stand. Before RTL freeze we therefore spent that cycle on the
deepest stage of the loop, and ran a synthesis and placement that prefers RVT to see whether the
design still meets timing with at least 35% RVT cells (*BME design review*, finding R8, and *BME
design plan*, sections Pass turnaround and Vt strategy).


Runs
----

All runs are at LANES = 8, in the functional mode at SS, each in a build folder of its own. The RVT
trial bars SLVT in synthesis, which then picks from RVT and LVT alone. Placement and the clock tree
keep the flow's own cell list, so their repair may still use SLVT.

.. code-block:: sh

   make place BUILD_DIR=build/r8/rvt SYNTH_VT="RVT LVT"
   make place BUILD_DIR=build/r8/default
   make vt-mix BUILD_DIR=build/r8/rvt
   make cts BUILD_DIR=build/r8/rvt SYNTH_VT="RVT LVT"

The same commands ran on the RTL before the split, with the placement and clock tree scripts
unchanged between the two. The worst slack of each unit below comes from a report of every endpoint
at placement. Placement runs no timing repair, so its slack is the one that the synthesized cells
give. The clock tree stage repairs setup and hold at SS and FF, and we ran it as well because that is
where timing is first met or missed in this flow.


Deepest stage
-------------

Before the split, the RVT trial missed at placement only in the fit units, and all of its 38 failing
endpoints were registers of fit stage 7 (turnaround cycle 12 for lane A), which forms a Sp, u, b,
a Spp and a Spc::

   g_fit[3].u_fit.a_spc_s7[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  766.19  820.54  -54.35 (VIOLATED)
   g_fit[3].u_fit.offset_s7[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  784.01  828.70  -44.69 (VIOLATED)
   g_fit[3].u_fit.a_spp_s7[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  766.00  804.55  -38.56 (VIOLATED)

The worst path starts at the gain register. Recoding the seven gain bits and fanning them out to
three multipliers takes 300 ps, and the 7 x 24 bit product a Spc then ends 54 ps late with no
rounding behind it. A cut that moved only u and the rounding of b into the spare cycle would have left
a Spc and a Spp failing, so the products themselves are cut. The cycle-6 stage (Sp Sc and Sp^2
behind the lane select), which an all-RVT synthesis had estimated as the worst, kept 14.4 ps in this
placement.


Change
------

Stage 7 of bme_fit now forms each of a Sp, a Spp and a Spc as two partial products, one for the
gain's low four bits and one for its high three, and registers all six. A new stage 8 adds the parts,
forms u and rounds b. The former stages 8 and 9 become 9 and 10, and done rises in cycle 16. Pass
control moves every later step by one cycle, so the next pass reads in cycle 20, at the bound. The
four fit units gain 628 registers (157 each).

.. list-table:: Turnaround cycles of lane A
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Before
     - After
   * - a Sp, a Spp and a Spc
     - 12
     - 12, in two parts
   * - u, b and the sums of the parts
     - 12
     - 13
   * - a (a Spp), b^2 and b u
     - 13
     - 14
   * - E + LAMBDA R registered (lane B one cycle later)
     - 14
     - 15
   * - fit done
     - 15
     - 16
   * - compare across lanes, context entry released
     - 16
     - 17
   * - compare against the best so far, next pass chosen
     - 17
     - 18
   * - next centre and read address, result pushed
     - 18
     - 19
   * - first read of the next pass
     - 19
     - 20

A pass now takes 83 cycles and a block 83 P cycles, 498 at P = 6. The workload run of the testbench
measures 498 (bench_block_cycles), against 510.


Results
-------

.. list-table:: Placement at SS, before timing repair
   :header-rows: 1
   :widths: 22 14 12 10 10 10 11 11

   * - Run
     - Synthesized RVT / LVT / SLVT (%)
     - Placed cells
     - RVT (%)
     - LVT (%)
     - SLVT (%)
     - WNS (ps)
     - TNS (ps)
   * - RVT trial, before
     - 67.6 / 32.4 / 0
     - 72,104
     - 57.84
     - 32.47
     - 9.69
     - -54.4
     - -956.5
   * - RVT trial, after
     - 69.5 / 30.5 / 0
     - 72,385
     - 56.59
     - 32.77
     - 10.64
     - -7.7
     - -13.1
   * - Default, before
     - 56.6 / 25.6 / 17.8
     - 72,474
     - 55.63
     - 29.72
     - 14.65
     - +14.0
     - 0
   * - Default, after
     - 65.9 / 21.7 / 12.4
     - 73,373
     - 54.06
     - 30.67
     - 15.28
     - -8.7
     - -19.7

.. list-table:: Worst slack by unit at placement, in ps, with the register group that sets it
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Unit
     - RVT trial, before
     - RVT trial, after
     - Default, before
     - Default, after
   * - bme_fit
     - -54.4 (a_spc_s7)
     - +2.3 (gain_s6)
     - +14.0 (a_a_spp_s8)
     - -8.7 (dividend)
   * - bme_lane
     - +11.7 (pc_sum)
     - -7.7 (lam_r)
     - +14.3 (pc)
     - -0.2 (pc)
   * - bme_seeder
     - +32.9
     - +5.4
     - +24.5
     - +10.0
   * - bme_cur_buf
     - +14.2
     - +17.3
     - +27.5
     - +17.9
   * - bme_compare
     - +67.0
     - +65.2
     - +62.5
     - +52.1
   * - bme_pass_ctrl
     - +64.7
     - +69.3
     - +76.8
     - +67.6

After the split the fit's new stages 7 and 8 keep 22.4 and 21.7 ps in the RVT trial. The remaining
misses at placement sit in stages that kept 14 to 17 ps before, and such endpoints move by about 10 ps
from one placement to the next. An earlier revision of the placement script gave -44.6 ps before and -0.8 ps
after the split on the same two netlists of the RVT trial.

.. list-table:: After the clock tree and its setup and hold repair, at SS and FF
   :header-rows: 1
   :widths: 22 12 11 11 11 11 11 11

   * - Run
     - Cells
     - RVT (%)
     - LVT (%)
     - SLVT (%)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - RVT trial, before
     - 74,439
     - 58.44
     - 30.56
     - 11.00
     - +14.0
     - 0
     - +10.0
   * - RVT trial, after
     - 74,947
     - 60.24
     - 29.30
     - 10.46
     - +13.5
     - 0
     - +10.0
   * - Default, before
     - 75,347
     - 57.02
     - 28.35
     - 14.62
     - +14.5
     - 0
     - +10.0
   * - Default, after
     - 76,216
     - 55.74
     - 29.42
     - 14.84
     - +13.5
     - 0
     - +10.0

After the repair, the fit units of the RVT trial hold 43.1% RVT and 18.6% SLVT cells before the split
and 48.2% RVT and 16.1% SLVT after it, counting each gate with the unit of the nearest register that it
feeds.

We also placed the RVT trial with SLVT barred in the layout, by a local change of the placement
settings that was not kept. It missed by 38.3 ps at placement and by 67.3 ps after the clock
tree repair (TNS -14,638 ps), with 55.6% RVT and 44.4% LVT. Its worst path then runs from the block
context's entry select through the Sc multiplexer into fit stage 1 (Sp Sc), so an RVT and LVT design
would need a further cut at cycle 6, for which no cycle is left.


Conclusion
----------

The spare cycle now serves fit stage 7, which the RVT trial showed as the deepest stage by more than
60 ps. The
trial on the new RTL meets timing after the clock tree repair with 60.2% RVT and 10.5% SLVT, well
inside the 35% RVT floor and the 28% SLVT limit, and we take R8 as covered. At placement alone,
before any timing repair, the trial still misses by 7.7 ps and the default flow by 8.7 ps, at a few
endpoints of the lanes and of fit stages 2 and 9.

The bench passes all 12 runs on the new RTL, in Verilator and in the four-state simulator, and the
RTL lint is clean. A stand-alone check of bme_fit against the integer formulas, kept outside the
repository, passed on 800,010 lane results and failed on a copy whose high part was shifted one bit
short. We did not route the trial runs, and ran no sign-off timing with extracted parasitics, no TT
leakage, no equivalence check and no bench mutants on the new RTL.
