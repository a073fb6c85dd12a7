Revision 2: the functional ECO on both grades
=============================================

Revision 2 (IDLE in STATUS bit 16, ID version 0x02) was made by eco/rev2.tcl on the released recovered
databases bme_compact_recovery (833 ps) and bme_fast_recovery (769 ps), both rebuilt first in this
checkout: all six databases of 1.3 gave routed DEFs equal byte for byte to those of a8f7652 (md5
fe4e8b37, 63cf34b1, aae9fa7f, 3585b7c8, 013c90b5 and 568fac11). The script ran at 8 layout threads with
``make eco eco-gds VARIANT=compact`` and ``VARIANT=fast``. Four builds were needed before the ECO passed
sign-off, each for a cause that the next one removed.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Trial
     - Result
     - Cause and fix
   * - 1: gates on the registers' own outputs, timed in the edit session (1.3 GHz grade)
     - sign-off setup -54.3 ps at SS, 384 endpoints of the current buffer's queue
     - The AND4 for the current buffer sat at the centre of its four registers, so half_full[0]'s QN
       drove a wire of 7.4 fF and took 135 ps. Every register that busy reads now goes through a BUFx2
       placed beside it (28 cells).
   * - 2: with isolation buffers
     - own equivalence and sign-off equiv and rtl failed on u_block_ctx.busy
     - The buffer or inverter of each tap was chosen with the polarity test reversed, so busy took every
       register inverted. Corrected in the script; sign-off's rtl check and the own proof then passed.
   * - 3: correct busy, swaps decided in the edit session
     - the edit session read the lane paths at -14.8 ps and swapped clock buffers; a fresh session read
       +15.8 ps on the same database
     - The repair's placement estimate stays in the session's timer. The timing is now a second step in
       a fresh session, on sign-off's extraction of the edited layout, and clock cells are never swapped.
   * - 4: fresh timing on the layout tool's extraction
     - sign-off setup -0.05 ps at SS on the 1.3 GHz grade (window 0 row[96] to lane 7 p[23]), all new
       paths met
     - The rerouted nets took 2 ps from an untouched lane path. The timing step now reads sign-off's
       parasitics and brings every path below 2 ps back to 2 ps by flavour swaps (4 cells on the 1.2 GHz
       grade, 18 on the 1.3 GHz grade).

Besides these, the revision-2 testbench failed run apb_reset on the first RTL: a status request raised
after a core reset waited 2 us for the APB side and then delivered IDLE 1 while the core had held work
for 2 us. status_stale on the APB side (review finding E3) fixed it, with three cells and a flop more.

Netlist edits
-------------

The same script on both grades, with every object found by register or port name. Every register that
the ECO reads was stored as is in both netlists (case analysis of the D pin with the reset held).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Edit
     - Cells
     - Nets and pins
   * - busy and its tree
     - 1 SDFHx1, 28 BUFx2, 4 OR2x2, 5 AND4x1, 1 AND3x1, 2 NAND4xp75
     - 28 register outputs gain a buffer pin
   * - busy_seen and the status update
     - 1 SDFHx1, 1 INVx1, 1 XNOR2xp5, 1 NAND2xp5; the inverter _109998_ (1.2 GHz) or _113474_ (1.3 GHz)
       removed
     - status_dirty's D pin moves to the NAND2
   * - status_hold[16], status[16]
     - 2 SDFHx1, 2 AO32x1, 2 INVx1
     - copies of bit 15's gates
   * - status_stale
     - 1 SDFHx1, 1 INVx1, 1 AND2x2, 1 AO21x2
     - 34 select pins of status[0] to status[16] move to two new nets
   * - apb_prdata[16]
     - 3 NOR4xp75, 1 AND4x1, 1 NAND3xp33, 1 NOR2x1, 1 OR2x2
     - 14 APB port nets gain a pin
   * - ID version
     - 1 INVx1, 1 NOR2x1, 1 OR2x2
     - D pins of apb_prdata[8] and [9]
   * - repair
     - 1 BUFx2 (1.2 GHz); one OR2x2 sized to OR2x4 (1.3 GHz)
     -

Scan: busy and busy_seen joined chain 12 after status_hold[2] and handshake[0] (1.2 GHz), chain 14 after
pass control's lambda[7] and completed[0] (1.3 GHz); status_hold[16] chain 13 after pass control's
lambda[7] (1.2 GHz) or chain 14 after status_hold[15] (1.3 GHz); status[16] and status_stale chain 15.
The new chain order files have 11,024 scan flops in 16 chains, and the scan shift passes through every
chain on both ECO netlists.

The picture marks the 65 or 66 added cells in red and the swapped cells in black
(``make eco_image VARIANT=fast``):

.. image:: ../doc/placement_bme_fast_eco.png
   :width: 600

Frozen check and goals
----------------------

From the record runs at 4ea5586 (``make signoff-eco VARIANT=... SIGNOFF_FLAGS=--record``), both SIGNOFF
PASS with 30 checks passed::

    bme_compact_eco  cells_added=66 cells_removed=1 cells_resized=4  cells_moved=0 nets_rerouted=143
    bme_fast_eco     cells_added=65 cells_removed=1 cells_resized=18 cells_moved=0 nets_rerouted=146

The frozen check kept ports, pins, pin order, outline and placement with 0 changes, the removed inverter
allowed by name.

New paths and the whole block
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - bme_compact_eco
     - bme_fast_eco
   * - Worst new path, setup at SS (timing step)
     - no negative slack
     - +103.6 ps (into status_hold[16])
     - +19.6 ps (into status_dirty)
   * - Worst new path, hold at FF (timing step)
     - no negative slack
     - +23.3 ps (scan link)
     - +22.5 ps (scan link)
   * - Setup at SS, both modes (sign-off)
     - no negative slack
     - +2.03 ps
     - +2.03 ps
   * - Hold at FF and SS, both modes (sign-off)
     - no negative slack
     - +10.1 ps (FF), +27.2 ps (SS)
     - +9.2 ps (FF), +23.0 ps (SS)
   * - Static IR drop
     - 1.5% share
     - 1.31% (est.)
     - 1.42% (est.)
   * - Vt mix, cells (make vt-mix-recovery)
     - SLVT at most 28%, RVT at least 35%
     - RVT 79.43%, SLVT 3.58% of 79,548
     - RVT 74.20%, SLVT 6.05% of 81,265
   * - Leakage at TT (sign-off power)
     -
     - 2.236 mW
     - 2.267 mW
   * - Block rate, workload
     - at most 510 cycles
     - 498
     - 498
   * - Router violations
     - none
     - 0
     - 0

Against the recovered databases, leakage at TT moves from 2.2363 to 2.2364 mW on the 1.2 GHz grade and
stays at 2.27 mW on the 1.3 GHz grade, and the worst setup stays at the recovery's 2 ps. The clock report on sign-off's extraction
reads a core_clk skew at SS of 34.3 and 31.1 ps; sign-off's clocks check passes (port registers within
7.2 and 7.4 ps of the mean).

Release runs
------------

At commit bc19f82 in the working folder, with a clean tree, ``make signoff-eco VARIANT=compact`` and
``VARIANT=fast`` with ``SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS on both ECO databases (31 passed,
record 18 of 18, figures equal to the record runs), and ``make -k -j2 signoff-closed signoff-recovery
VARIANT=base``, ``compact`` and ``fast`` with the same flag gave SIGNOFF PASS on all six databases of 1.3
(record 18 of 18 on each). CI from a fresh clone of bc19f82 with an empty HOME passed in 1,498 s, and its
builds of bme, bme_compact and bme_fast gave the DEFs of a8f7652 byte for byte.

Not checked here: the ECO databases' views other than the abstract's M7 check were not compared with the
revision-1 views, and the clock report's skew has no limit of its own.
