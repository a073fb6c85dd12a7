Spare-cell base and revision 2 in metal only
============================================

Both grades of the compact outline got a spare-cell base (eco/spare.tcl on bme_compact_recovery and
bme_fast_recovery) and revision 2 made on it from spares alone (eco/rev2_metal.tcl). The eight
databases of 1.4 were rebuilt first in this checkout, at f833e52, and gave routed DEFs equal byte for
byte to those of bc19f82 (md5 fe4e8b37 bme, 63cf34b1 bme_recovery, aae9fa7f bme_compact, 3585b7c8
bme_compact_recovery, e50b895c bme_compact_eco, 013c90b5 bme_fast, 568fac11 bme_fast_recovery,
340201bc bme_fast_eco); no script, RTL or constraint that they read changed after that.

The trials below were built with the scripts as they then stood, in a scratch folder, from copies of
the two recovered databases, and judged by ``signoff run --only frozen,slack`` on each (the 1.3 GHz
grade with CORE_PERIOD_PS=769). The final scripts, run by make at 8 threads into build/, gave DEFs
equal byte for byte to the last trial's.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Trial
     - Result
     - Cause and fix
   * - 1: 26 groups of 31, unit groups at the median of all of a unit's registers; every touched net
       routed anew
     - 1.2 GHz: setup -3.6 ps (u_ref_fill.u_stream_in.count[1] to credit[3]); every layer from M1 to
       M7 changed
     - The reference port's group sat among its 256 data registers on the west edge, so the taps of
       count and wr_en took buffers 11 to 23 um away. Unit groups now stand at the median of the
       control registers alone (counts, port_valid, port_ready, write enables). The 1.3 GHz run of
       this trial was timed at 833 ps by mistake and is not counted.
   * - 2: groups at the control registers; nets that only gain a pin keep their wires; new routes
       guided below M6
     - 1.3 GHz: setup -29.0 ps, 166 endpoints, all from u_cur_buf.half_full[0] (QN load 4.7 fF)
     - The current buffer's group stood between its row and half_full registers, 22 um from
       half_full. The buffers and inverters of a unit's group now stand beside the unit's registers,
       spread over them, with six buffers a group (24 groups of 32).
   * - 3: taps beside the registers
     - 1.2 GHz: -2.3 ps on a fit path (g_fit[1] lane_a_stage[7] to high_sp_s7[11]); 1.3 GHz: -17.8 ps
       into status_dirty, -2.9 ps from pass_ctrl.turning
     - The fit path's net kept its wires; its load rose by 0.6 fF of coupling from a new wire. The
       spare NAND2 that took the inverter's place on status_dirty's D pin loaded the OA331 ahead of it
       with 2.5 fF against 0.6 and added 20 ps of its own and 10 ps of setup time.
   * - 4: twice the spacing on rerouted nets, the NAND2 at the inverter, the idle inverter tied off
     - 1.2 GHz: -2.0 ps (pass_ctrl.pass_m and cur4 paths); 1.3 GHz: -8.5 ps into status_dirty, -3.1 ps
       from turning
     - The spacing moved the misses to other untouched paths. The recovery leaves 2 ps on about 1,000
       paths of each grade, and a metal change cannot swap flavours, so the spare base now restores an
       8 ps guard by flavour swaps, and the status_dirty term enters the OA331's factor input C1
       (382 ps of slack) so that the D path keeps its cells.
   * - 5: guard and factor input, with the spacing rule
     - setup +2.77 and +1.68 ps; nets rerouted 526 and 637, over the goal of 300
     - The spacing rule made the router move many neighbours. It was dropped; the guard covers the
       coupling.
   * - 6: final
     - setup +4.94 and +1.90 ps, hold +10.1 and +9.3 ps; 160 and 174 nets rerouted
     - the scripts of commit 6c6ada4

The first record run of bme_compact_spare was killed by the kernel for lack of memory, with four whole
runs and two shorter ones side by side, and was repeated alone. The first whole runs of the metal
databases (``--record``) failed crossings only: the shared crossing
entry names u_block_ctx.status_hold, and bit 16 now sits on a spare flop with its own name. Each metal
configuration lists that flop since e97a086, and ``--only crossings`` then passed on both. The first
own equivalence of the metal netlists ended without an answer (605 and 616 s), since the checker
pairs registers by name; the proof's copy of the netlist now names the five used spare flops after
their registers (scripts/rename_spares.py) and passed in 22 and 25 s.

The spare base
--------------

24 groups of 30 RVT spares and 2 TIELOx1 each: 768 cells, 91.7 um2 (make spare-report).

=============  ======  ========  ========  ======  ======  ========  ========  ======
Region         1.2 GHz                             1.3 GHz
-------------  ----------------------------------  ----------------------------------
\              cells   area um2  free um2  share   cells   area um2  free um2  share
=============  ======  ========  ========  ======  ======  ========  ========  ======
SRAM band      257     30.6      890.5     3.44%   259     30.7      883.7     3.48%
field north    249     29.9      1757.2    1.70%   256     31.2      1680.0    1.86%
field south    262     31.2      1603.0    1.95%   253     29.7      1519.8    1.96%
all            768     91.7      4250.6    2.16%   768     91.7      4083.5    2.25%
=============  ======  ========  ========  ======  ======  ========  ========  ======

The SRAM band is the core west of x = 75 um, and the field is split at y = 60 um. Free area is the fill
of the recovered database. The guard gave 1,069 and 1,248 cells a faster flavour (sign-off's
cells_resized); 5 and 4 endpoints stayed below 8 ps, where no swap gained (worst +4.70 and +2.17 ps in
the script's own timing).

Vt mix and leakage (own Vt checks; sign-off's power figures at TT on the sustained workload):

=============================  ==========================  ==========================
Figure                         1.2 GHz                     1.3 GHz
=============================  ==========================  ==========================
recovered, by count            RVT 79.42%, SLVT 3.58%      RVT 74.19%, SLVT 6.04%
spare base without spares      RVT 78.68%, SLVT 4.19%      RVT 73.40%, SLVT 6.79%
spare base with spares         RVT 78.88%, SLVT 4.15%      RVT 73.65%, SLVT 6.73%
same, by area with spares      RVT 78.9%, SLVT 3.9%        RVT 71.3%, SLVT 7.7%
leakage, recovered to spare    2.236 to 2.242 mW           2.267 to 2.273 mW
=============================  ==========================  ==========================

The recovered figures are the own Vt checks and release runs of 1.4 on the same DEFs. The spares and the guard together cost 6 uW of
leakage on either grade (0.3%).

Revision 2 on the spares
------------------------

65 spares used on either grade, every one of the same function as 1.4's cell: 5 SDFHx1, 28 BUFx2,
5 INVx1, 6 AND4, 6 OR2, 3 NOR4, 2 NAND4, 2 AO32, 2 NOR2, 2 AND2 (1.4's NAND2 at the inverter became an
AND2 at the OA331's C1), 1 AND3, 1 NAND3, 1 AO21, 1 XNOR2. By region (make spare-report on the metal
databases), 1.2 GHz: 15 in the SRAM band, 17 in the field north, 33 in the field south; 1.3 GHz: 15,
20 and 30. Left: 655 spares and the 48 tie cells on either grade, 22 to 116 of every kind.

The five flops: busy and busy_seen on the apb and status groups' flops, status_hold[16] on the other
apb flop, status[16] on a status flop, and status_stale on the grid group r1c5 (21 and 30 um from
status[15], on apb_clk, whose paths have over 9 ns).

Figures (release runs at 6c6ada4 unless said; new paths from make metal-report on sign-off's
extraction):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.4, base layers (compact, fast)
     - metal only, 1.2 GHz
     - metal only, 1.3 GHz
   * - Cells added, removed, resized, moved
     - 66, 1, 4, 0 and 65, 1, 18, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 143 and 146
     - 160
     - 174
   * - Worst new path, setup at SS
     - +103.6 and +19.6 ps
     - +103.2 ps (into status_hold[16])
     - +34.7 ps (into status_hold[16])
   * - Worst new path, hold at FF
     - +23.3 and +22.5 ps
     - +22.3 ps (scan link)
     - +25.5 ps (scan link)
   * - Whole block, setup at SS and hold at FF
     - +2.03, +10.1 and +2.03, +9.2 ps
     - +4.94, +10.1 ps
     - +1.90, +9.3 ps
   * - Leakage at TT
     - 2.236 and 2.267 mW
     - 2.242 mW
     - 2.273 mW
   * - Masks changed
     - base layers (cells, implants) and M1 to M7 with V1 to V6
     - M1 to M7 and V1 to V6 (13)
     - M1 to M7 and V1 to V6 (13)

Masks of the spin
-----------------

The metal configurations were run once more with every routing layer listed under [frozen] layers
(``signoff run --only frozen`` into build/signoff/layers_compact_metal and layers_fast_metal), so that
the check names each layer that changed. Base layers, placement, pins and outline passed; every metal
and via layer changed:

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Grade      M1    M2    M3    M4    M5    M6    M7    V1    V2    V3    V4    V5    V6
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
1.2 GHz    127   156   156   123   64    25    13    127   153   123   63    25    13
1.3 GHz    147   170   171   133   76    45    18    147   167   132   76    45    18
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Each count is of shapes or vias added or gone. M1 changes where a via to M2 lands on a pin. The new
nets' guides stayed below M6, but the detailed router took M6 and M7 for some long nets of busy's tree
(rev2_busy_next and the AND4 outputs) and moved a few neighbouring wires there. In trial 1, with every
wire of the nets that only gained a pin destroyed and the guides on all layers, M6 and M7 had 114 and 48
changes. Holding every other net as special wiring and splicing the routed nets back in would keep the
upper masks; it was not tried.

Release runs
------------

The release runs at 6c6ada4 ran three at a time (make signoff-spare, signoff-metal, signoff-eco,
signoff-closed and signoff-recovery with SIGNOFF_FLAGS=--release and SIGNOFF_JOBS=4, about 38 minutes
each). The first runs of bme_compact_spare, bme_fast_spare and bme_fast_metal passed 30 checks and
failed faults only, because the disk filled: the fault check copies the project into /var/tmp, and old
build folders of earlier sessions had left 3.5 GB free. The folders were removed (66 GB free) and the
three runs repeated.

Verdicts of all twelve release runs at 6c6ada4 (last lines of each run, build/signoff/NAME/):

.. code-block:: text

    SIGNOFF PASS bme_compact_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_fast_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_compact_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_fast_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bme_compact_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bme_fast_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bme_recovery: 31 passed; not applicable: antenna, rebuilt, levels

On each of the four new databases the frozen check, the goals (block rate 498, die 22,209 um2, drop
1.31% and 1.42%, the cell and net goals), the faults (the spare bases' two revision-1 faults caught by
run core_reset, the metal databases' two revision-2 faults by run status), the record (18 of 18
figures within their tolerance) and sign-off's equivalence with the synthesized netlist (every register)
and with the RTL passed. Release figures equal the record runs' above.

What was not run
----------------

The metal databases' own checks (reset check with +stitched, scan shift through all 16 chains with the
new order, Vt mix with and without spares, clock report, own equivalence, spare report, views and the
abstract's M7 check) and the spare bases' ran through make spare-checks and metal-checks and passed,
the metal equivalence after the rename. The whole ``make signoff`` was not run in one call.
