BME integration notes
=====================

The bme block is the low-delay bi-prediction motion search unit, and each of the chip's eight encoder
cores holds one instance. It is one flat ASAP7 block of 192.024 by 128.790 um with 17 SRAM macros
inside. The search runs on core_clk at 1.2 GHz and the registers on apb_clk at 100 MHz. The block routes
its signals on M2 to M7 and puts nothing above M7, so M8 and M9 stay with the chip's power grid, and a
third of the M7 tracks over it is left free for the encoder core's buses. The behaviour at the ports is
specified in *BME interface* and the design in *BME design plan*.

Each measured figure below names the run that made it. The closing run is the release run of the
recovered database, the one handed off (``signoff run --release`` on bme_recovery, run record *Release
sign-off*). Figures marked (est.) rest on the SRAMs' typical-only model.


Outline and pins
----------------

The die has its origin at the lower left corner and measures 192.024 um east to west and 128.790 um
north to south. The core sits 1.08 um inside it on every side (189.864 by 126.630 um). The outline was
frozen with the RTL, and later netlists keep it.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 9 14 37 26 7

   * - Edge
     - Interface
     - Inputs
     - Outputs
     - Pins
   * - West
     - reference
     - ref_valid, ref_data[255:0], ref_row_start, ref_row_id[3:0]
     - ref_ready
     - 263
   * - West
     - current block
     - cur_valid, cur_data[127:0], cur_row_start, cur_row_id[3:0]
     - cur_ready
     - 135
   * - North
     - seed
     - seed_valid, seed_data[63:0]
     - seed_ready
     - 66
   * - East
     - result
     - res_ready
     - res_valid, res_data[127:0], res_row_start, res_row_id[3:0]
     - 135
   * - South
     - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0]
     - apb_prdata[31:0], apb_pready, apb_pslverr
     - 81
   * - South
     - scan
     - scan_en, scan_mode, scan_in[15:0]
     - scan_out[15:0]
     - 34
   * - South
     - clocks and resets
     - core_clk, apb_clk, core_rst_n, apb_rst_n
     -
     - 4

The pins on the west and east edges are on M4 and those on the north and south edges on M5. The layout
places each interface's pins within its edge, 2 um or more from the corners, and places them again after
global placement to follow the logic. Exact positions are therefore taken from the LEF abstract.


Port timing
-----------

A budget is the input delay on an interface's inputs and the same output delay on its outputs. It is
counted from the mean clock arrival at the block's registers, and the minimum delay is 0 on every port.
The budgets in the functional mode are:

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 30 14 18 38

   * - Interface
     - Edge
     - Clock
     - Input and output delay
   * - Reference
     - west
     - core_clk
     - 375 ps
   * - Current block
     - west
     - core_clk
     - 333 ps
   * - Seed
     - north
     - core_clk
     - 417 ps
   * - Result
     - east
     - core_clk
     - 375 ps
   * - APB
     - south
     - apb_clk
     - 4,000 ps (40% of 10 ns)
   * - Scan, chains 0 to 14
     - south
     - core_clk
     - 333.2 ps (40% of 833 ps)
   * - Scan, chain 15
     - south
     - apb_clk
     - 4,000 ps

The row-start and row-id signals belong to their interfaces. In the shift mode both clocks run at 10 ns,
and every port, functional or scan, has 4,000 ps each way on its own clock.

The reset pins are asynchronous inputs. Inside the block each is bounded to one period of its own clock
from the pin to its synchronizer (833 ps for core_rst_n and 10 ns for apb_rst_n, and 10 ns for both in
the shift mode), and no hold check applies to them.

.. list-table:: Drivers and loads the block was closed with, both modes
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Driver or load
   * - core_clk, apb_clk
     - BUFx4_ASAP7_75t_R, pin Y
   * - every other input
     - BUFx2_ASAP7_75t_R, pin Y
   * - every output
     - 5 fF

A chip driver weaker than these, or a larger load, needs the port timing checked again at the chip level.

Every output is driven from a register, except that ref_ready, cur_ready, seed_ready, res_valid and
apb_pready pass one gate that holds them low while their domain is in reset. Every input except
res_ready is registered before it meets other logic, apart from the APB port, whose response is decoded
from apb_paddr and apb_pwdata in the setup phase. res_ready pops the result queue directly, within the
result port's budget, so it has more than one flop load. Sign-off holds the port registers to within
30 ps of the mean clock arrival. The closing run measured 7.9 ps.


Clocks
------

==========  ==========  ==========  ====================================
Mode        core_clk    apb_clk     scan_en and scan_mode
==========  ==========  ==========  ====================================
func        833 ps      10 ns       low
shift       10 ns       10 ns       high
capture     10 ns       10 ns,      scan_en low, scan_mode high
                        2 ns later
atspeed     833 ps      held        scan_en low, scan_mode high
==========  ==========  ==========  ====================================

capture and atspeed are signed off on the tape-out line's databases only (section Test modes below).

The two clocks are asynchronous to each other. Setup is timed at SS with 25 ps of uncertainty and 5% OCV,
and hold at SS and FF with 8 ps. Both clock trees enter from the south edge. In the closing run core_clk
reached its registers 249 ps after the pin on average at SS, with 16.7 ps of skew, and its slew was
28.2 ps at TT.

Setup in the recovered database keeps 2.05 ps at SS, the recovery's own margin, and hold keeps 2.9 ps at
FF on the reference fill's write data into the window SRAMs (est.). Chip-level flat timing has read hold
inside a block a few ps worse than the block alone, so those paths should be timed flat at the chip.

Only the snapshot handshake and the APB reset level cross between the clocks. The request, the
acknowledge and the APB reset level each pass a two-flop synchronizer, and the two holding registers
that they qualify are read only after the synchronized signal changes. Each crossing is bounded to one
core_clk period.


Resets
------

Each reset pin (core_rst_n and apb_rst_n, active low) goes through a two-flop synchronizer on its own
domain's clock. Neither flop has an asynchronous clear, so assertion and release are both taken on the
clock. A domain enters reset on the second or third rising edge of its clock after its pin falls, and
leaves it on the second or third edge after the pin rises. Both clocks must therefore run during a
reset, and a reset must be held for at least four apb_clk cycles. At power-up both resets must be
asserted. All other flops take a synchronous reset from the synchronizer's output, and the same output
holds the ports low.

The chip's reset sequence at power-up: hold core_rst_n and apb_rst_n low from power-up with both clocks
running, for at least four apb_clk cycles, and keep the senders' valid signals, res_ready and the APB
master idle until then. Until a domain's first reset has acted, its outputs come from the flops'
power-up state, and that first reset may act on the first rising edge, earlier than the second or third
edge that later resets take. A power-up value of res_valid or of a ready is therefore no transfer, and a
receiver must not treat it as a result that waits. The handshake rules hold from the first reset on
(*BME interface*, section Resets).

In scan_mode each synchronizer is bypassed and the reset comes straight from its pin. The bypass
multiplexer (bme_reset_mux) is an inverter and an AO22 cell of the kit (x2, SLVT), and another inverter
turns the pin into an active-high reset. They are instantiated as kit cells so that synthesis keeps them as
written. A behavioural multiplexer had been mapped with a redundant term that left the raw APB reset
structurally live in the functional path (crossings report of the whole sign-off run on commit
99fbd09).

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 24 38 38

   * -
     - core_rst_n alone
     - apb_rst_n alone
   * - Search state
     - cleared (window strips, current buffer, seeds and pairs, contexts, passes, result queue, block
       count)
     - runs on, and blocks that hold a snapshot finish with it
   * - Registers
     - keep their values
     - return to their reset values
   * - ref_ready, cur_ready, seed_ready
     - low in reset
     - unchanged, but a block's first seed waits until the APB side answers
   * - res_valid
     - low in reset, and a result not yet taken is lost
     - unchanged
   * - apb_pready
     - unchanged
     - low in reset
   * - STATUS
     - 0 within about 100 ns after the core leaves reset
     - 0, then the core's count within about 100 ns

When both resets are asserted together the block starts from its reset state. No port takes a transfer
while the logic behind it is in reset, and beats taken before the domain enters reset are lost.

After a core reset the input ports raise ready after the third or fourth rising edge of core_clk after
core_rst_n rises. Each port then takes and drops beats
until one that carries its row-start marker (ref_row_start, cur_row_start, or bit 34 of a block's first
seed). A beat offered in the first cycle after the reset is therefore taken once ready rises, and kept
only if it carries the marker. Results resume at the latest row among the three first markers, and the
first result has res_row_start high. A seed sender that was in mid-block at the reset must send its
next seed with bit 34 low.

After an APB reset apb_pready rises after the third or fourth rising edge of apb_clk after apb_rst_n
rises. A transfer
whose setup phase falls in the reset gets one wait state, and one whose access phase meets it waits for
apb_pready. Either completes as if it had started after the reset, so a write takes effect and a read
returns the reset values.

The testbench resets each domain alone in mid-traffic (runs core_reset, row_reset, apb_reset and
restart), with the senders running on through the reset and the next APB transfer starting in the first
cycle after it ends. The exact rules are in *BME interface*, section Resets.


Scan
----

All flops except the four in the two reset synchronizers are scan flops, stitched into 16 chains by
location after a first global placement. Chain n runs from scan_in[n] to scan_out[n]. Chains 0 to 14
shift on core_clk and chain 15 on apb_clk. On the frozen RTL the core_clk chains hold 725 or 726 flops
each and chain 15 holds 137 (chain list of the place stage). A synchronizer's first stage is always
followed in its chain by its second stage.

For shift, scan_en and scan_mode are both high and both clocks run at 10 ns (100 MHz). scan_en selects
the flops' scan inputs and holds every clock gate open, and scan_mode bypasses the reset synchronizers.
In normal operation both are held low. The constraints hold both at a constant in every mode, so no
path from them is timed, and scan_en has a buffer tree built for slew alone. They must therefore settle
before the clocks run; on the tape-out line an own check measures scan_en's settling (section Test
modes). The two capture modes, scan_mode high with scan_en low, are constrained on the tape-out line's
databases.

The kit's scan flop (SDFH) has only an inverted output, and each chain runs from QN to the next flop's
SI. The data therefore inverts at every flop, and a chain of N flops with no other inversion returns its
input after N shift clocks, inverted when N is odd. A test must follow the chain order to predict what
comes out. The place stage writes that order to scan_chains.txt in the build folder, and ``make
scan-shift`` shifts a random pattern through every chain of the stitched netlist and checks it at the
outputs. The chain order ships with the views. In the RTL scan_out is tied low, since the chains exist
only in the layout.


Test modes
----------

The tape-out line's databases (bme_compact_spare, bme_fast_spare, bme_compact_metal and bme_fast_metal)
are signed off in four modes, and their views carry the constraints of each: bme_func.sdc, bme_shift.sdc,
bme_capture.sdc and bme_atspeed.sdc (from constraints/func.sdc, shift.sdc, capture.sdc and atspeed.sdc).
The earlier databases are signed off in func and shift only. The protocol is that of *BME design plan*,
section Test modes; the chip's clock controller and tester must keep to it as follows.

* scan_mode is high from the first shift cycle to the last unload cycle, and low in normal operation.
* The tester's cycle is 10 ns in shift and in stuck-at capture. core_clk pulses at the start of a cycle.
  In shift apb_clk pulses with it; in a capture cycle apb_clk pulses 2 ns after core_clk.
* Every input changes 40% of a cycle after its clock's pulse: the core and scan inputs, both reset pins
  and scan_en 4 ns after core_clk's, and the APB inputs and scan_in[15] 4 ns after apb_clk's (6 ns into
  a capture cycle). Every output is strobed 40% of a cycle before its clock's next pulse: 6 ns into the
  cycle on core_clk, and 8 ns into a capture cycle for the APB outputs and scan_out[15].
* The resets change only in shift cycles and hold their values through the capture, whether a pattern
  holds a domain in reset or lets it run.
* scan_en falls 40% into the last shift cycle and rises 40% into the stuck-at capture cycle, or after the
  at-speed capture pulse. The block needs it settled 6 ns after the change; on sign-off's extraction it
  reaches every scan flop and clock gate within 638 ps at SS (figures by database in *BME releases*,
  release 1.6).
* Stuck-at capture (bme_capture.sdc): one capture cycle per pattern, one pulse of each clock, apb_clk
  2 ns after core_clk. Both pulses on one edge would break hold from apb_clk to core_clk registers by
  up to 124 ps at SS and 81 ps at FF, since core_clk reaches its registers about 180 ps later than
  apb_clk at SS and 100 ps later at FF.
* At-speed capture (bme_atspeed.sdc): after the last shift cycle the clock controller gives core_clk two
  pulses at the grade's period (833 ps, or 769 ps for the 1.3 GHz grade), launch and capture, with
  the functional core_clk's uncertainty, and holds apb_clk still from the last shift pulse to the first
  unload pulse. The core ports keep their functional budgets, so the neighbouring blocks must launch and
  capture them at speed as in normal operation; the scan ports keep 40% of core_clk's period.
* The pattern generator must treat SRAM read data as unknown unless the pattern has written the location,
  since the chains load the write enables while scan_en holds every clock gate open. The two reset
  synchronizers' four flops are outside the chains and take part in no capture.

In revision 2 in metal only, five spare flops are live registers in their domain's chain: busy,
busy_seen, status_hold[16], status[16] and status_stale, on spare_apb_sdfh_1, spare_status_sdfh_0,
spare_apb_sdfh_0, spare_status_sdfh_1 and spare_r1c5_sdfh_0 in bme_compact_metal, and on
spare_apb_sdfh_0, spare_status_sdfh_1, spare_apb_sdfh_1, spare_status_sdfh_0 and spare_r1c5_sdfh_0 in
bme_fast_metal (reports/spares_used.txt of each metal build). A mask list or pattern constraint of the
test team must therefore name them by instance, not by the ``spare_`` prefix; the unused spares sit in no
chain. status_hold[16] to status[16] crosses from core_clk to apb_clk like the other bits of the status
holding word.


Reserved M7 tracks
------------------

M7 runs north to south at a 0.064 um pitch. The reserved pattern repeats every 192 tracks (12.288 um),
counted from the die's west edge, and the first 64 tracks of each period (4.096 um) belong to the chip.
The reserved spans are x = 12.288k to 12.288k + 4.096 um for k = 0 to 15, the last from 184.320 to
188.416 um. Of the 3,000 M7 tracks over the die, 1,024 are reserved and 1,976 are the block's own.

Inside the block, M7 routing blockages cover each reserved span over the full die height, so no wire or
supply strap of the block lies there. The block's M7 wires and straps use the other two thirds.

The layout tool's abstract blocks every layer in use over the whole die, which would close the
reserved tracks too. scripts/fix_abstract_m7.py redraws the abstract's M7 obstructions from the same
settings. They cover the block's own spans, end a wide shape's spacing short of the nearest reserved
track, and leave the M7 supply pins as pin shapes. M1 to M6 stay blocked over the whole die.
scripts/check_abstract.py then judges the shipped abstract against the routed DEF. It passes only when
every reserved track is open to a minimum-width wire, every own track is closed over the full height, and
every M7 wire and via of its signal nets lies under an abstract shape. On the abstract as the layout tool
writes it, it finds 1,024 of 1,024 reserved tracks blocked, and on the shipped one 0 of 1,024 blocked
and 0 of 1,976 own tracks open (*BME design review*, finding S3). ``make views`` runs this check last
and fails without its pass line.


Power grid and IR drop
----------------------

The block's supply pins are its M7 straps, 0.288 um wide and running the height of the core. Each M7
period holds three VDD and three VSS straps in its open two thirds, alternating and evenly spread:
VDD centred 4.779, 7.509 and 10.240 um into the period and VSS 6.144, 8.875 and 11.605 um into it,
counted from the die's west edge in periods of 12.288 um. Below them the grid has M6 straps at a 5.4 um
pitch, M5 straps at a 2.7 um pitch and M1 and M2 rails along the cell rows, and the SRAMs' M4 supply
bars join the M5 straps that cross them.

The chip's M8 straps cross the block from west to east and feed it wherever they cross an M7 strap of
the same net. The drop analysis assumes VDD and VSS straps on M8 each every 12.288 um, VDD at
y = 3.072 + 12.288k um and VSS at y = 9.216 + 12.288k um from the die's south edge, so each VSS strap
lies halfway between two VDD straps. That gives 506 VDD and 460 VSS feed points. The pattern is set in
the layout settings (chip_m8_pitch, chip_m8_first). scripts/power_sources.tcl finds
them on the routed DEF and writes them into the sign-off configuration (``make power_sources``, which
``make signoff`` runs first). If the chip's M8 straps lie elsewhere, the feed points and the drop must be
computed again.

The specification limits the static drop to 3% on each rail, from the bumps to the cells. The chip's
grid above the M8 crossings and ours below them are in series, so their drops add. We hold the block to
1.5% per rail (10.5 mV at the typical 0.70 V) and leave the other 1.5% to the chip. Sign-off judges the
block against the full 3% and, as a goal of its configuration, against the 1.5% share. The analysis is
static, at the typical corner in the functional mode, with the activity of the sustained workload. Each
SRAM counts its Liberty power at that activity plus the 1.5 mW at full rate that the limits add.

The closing run measured 1.10% on VDD and 1.12% on VSS (7.69 and 7.86 mV, est.), both at the
current-block SRAM, so the chip's grid above the M8 crossings is left 1.5%, or 1.88% if the block's
measured drop is counted in place of its share. These figures rest on sign-off's power of 140.5 mW, of
which the SRAMs draw 112.1 mW (est.): their Liberty power at the workload plus 1.5 mW each, which the
limits add.


SRAM models
-----------

The 16 window SRAMs are the kit's fakeregfile_128x64 macros and the current-block SRAM is a
fakeregfile_64x64. The kit ships only a typical Liberty view of them and no drawn layout. Every corner
therefore times them with the typical view, with their delays derated by 10% either way and their setup
and hold checks grown by 10%. These figures are estimates because of it:

* the setup and hold slack of every path to or from an SRAM, at SS and at FF,
* the SRAMs' share of the power, and the drop that rests on it,
* the SRAM read path margin in *BME design plan*, section Margins.

No port reaches an SRAM without a register between them, so the port budgets and the port arcs of the
Liberty views do not rest on the SRAM model. In the closing run the macros drew 112.1 mW of the
140.5 mW on the workload at TT (est.): 86.6 mW of their own Liberty power and 25.5 mW that the limits
add, 6.6 mW per SRAM against the 1.5 mW at full rate that the specification gives. *BME design plan*,
section Power, gives the make-up. The GDS carries each SRAM as its LEF abstract, so
DRC and LVS see the SRAMs as black boxes.


Vt mix and leakage
------------------

The closed database may use RVT, LVT and SLVT cells. The leakage recovery ECO then swaps cells to RVT by
slack on the routed database, without moving a cell or a wire, so the abstract, the pins and the grid
are the same for both databases. The specification limits SLVT to 28% of cells on both databases and
asks for at least 35% RVT after the recovery. The recovered database is the one handed off, and
``make vt-mix-recovery`` counts its cells by flavour.

On the recovered database ``make vt-report`` counts 77.5% RVT, 18.1% LVT and 4.4% SLVT cells (78.1%,
18.0% and 3.8% of the cell area), against 59.0%, 27.8% and 13.2% on the closed one. Its leakage at TT is
2.24 mW (closing run), against 2.30 mW on the closed database (its release run). The SRAMs leak 2.19 mW
of that, which no swap reaches, and the cells' share falls from 0.10 to 0.05 mW.


Hand-off views
--------------

The hand-off set comes from the recovered database. ``make views`` builds it into the views folder of
the recovery's build folder (build/bme_recovery/views), and ``make signoff`` builds it after both sign-off
runs. VIEW_FROM names another routed build folder, such as the closed block's build/bme.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - Files
     - Content
   * - Routed database
     - bme.odb, bme.def
     - the routed block in the layout tool's own format, and as DEF for other tools
   * - GDS
     - bme.gds
     - the routed block with the kit's cell layouts merged in, the SRAMs as LEF abstracts
   * - LEF abstract
     - bme.lef
     - pins, supply pins on M7, obstructions with the reserved M7 tracks open
   * - Netlist
     - bme.v
     - the routed netlist without fill and tap cells
   * - Liberty
     - bme_ss.lib, bme_ff.lib, bme_tt.lib
     - timing models of the functional mode, one corner to a session
   * - SPEF
     - bme_ss.spef, bme_ff.spef, bme_tt.spef
     - sign-off's own extraction with the kit's rules, read into the session of the same corner's model
   * - SDC
     - bme_func.sdc, bme_shift.sdc, and on the tape-out line bme_capture.sdc and bme_atspeed.sdc
     - the constraints of each mode as written out on the extracted block
   * - Scan chains
     - scan_chains.txt
     - the order of the flops in each chain, from the place stage

The Liberty views are written from the functional constraints without their set_driving_cell lines, so
no arc counts the block's assumed input driver and the chip's own drivers are counted once. In the
shipped SDC the port budgets are plain delays, each referred to the register clock pin nearest the mean
clock arrival (-reference_pin), so the file sources no other script. The parasitics are those that
sign-off extracted from the closed block, since a Vt swap changes no wire and the layout tool's own
extraction reads long wires up to 19 ps worse.

None of these files is committed. Each is rebuilt from a checkout with the installed tools. For
simulation at the chip level the RTL needs the cell and SRAM models in rtl/sim.

Compact derivative
------------------

bme_compact is the same block in a die of 181.980 by 122.040 um (22,209 um2), with the same pins on the
same edges and layers, the same M7 reservation counted from the die's west edge, and the same grid
and feed pattern at the chip's 12.288 um M8 pitch (440 VDD and 430 VSS feed points). Its views come from
``make views VARIANT=compact`` into build/bme_compact_recovery/views, and its SDC of each mode carries the
SRAM hold check below.

The derivative keeps its own hold margin at the SRAM inputs. The SRAMs' view is typical only, so every
SRAM input is held to a hold check of 77 ps at every corner (50 ps of the view, grown by the kit's
widest corner spread of 1.42, and 6 ps for chip-level flat timing), against 55 ps in 1.0. In the whole
run of the recovered compact block the SRAM inputs keep +14.7 ps over that check at FF (est.), so the
chip's flat timing does not need to look after them as it does for 1.0. The worst hold of the block is
+10.1 ps at FF on scan inputs, and setup keeps the recovery's 2 ps margin (+2.04 ps at SS).

The derivative is signed off in release 1.2: ``signoff run --release`` gave SIGNOFF PASS on bme_compact
and bme_compact_recovery at commit 80c1329 (run record *Bench power-up fix and release 1.2*), and the
chip should take this outline. The gate-level failure of 1.1 at power-up came from the testbench, which
judged res_valid before the first reset had acted; the power-up rule under Resets above says what the
chip may rely on, and holds for 1.0 as well.

1.3 GHz grade
-------------

bme_fast is the compact block closed at 1.3 GHz: core_clk at 769 ps at SS, with apb_clk and the shift
mode unchanged. It has the compact derivative's die of 181.980 by 122.040 um, its pins, layers, M7
reservation and its 440 VDD and 430 VSS feed points, so a chip that takes the compact outline takes
either grade in the same place. The netlist is its own (synthesis and repair at 769 ps), and its
hand-off views come from ``make views VARIANT=fast`` into build/bme_fast_recovery/views, with the
Liberty models timed at 769 ps.

Every core port keeps its share of the period, counted from the mean clock arrival as above:

.. list-table:: Port budgets of the 1.3 GHz grade, functional mode
   :header-rows: 1
   :widths: 30 14 18 38

   * - Interface
     - Edge
     - Clock
     - Input and output delay
   * - Reference
     - west
     - core_clk
     - 346 ps (45% of 769 ps)
   * - Current block
     - west
     - core_clk
     - 308 ps (40%)
   * - Seed
     - north
     - core_clk
     - 385 ps (50%)
   * - Result
     - east
     - core_clk
     - 346 ps (45%)
   * - APB
     - south
     - apb_clk
     - 4,000 ps (40% of 10 ns)
   * - Scan, chains 0 to 14
     - south
     - core_clk
     - 307.6 ps (40% of 769 ps)
   * - Scan, chain 15
     - south
     - apb_clk
     - 4,000 ps

core_rst_n is bounded to 769 ps from its pin to its synchronizer, and the crossings between the clocks
to one core_clk period of 769 ps. The SRAM hold check of 77 ps is the compact block's.

The grade is signed off in release 1.3: ``signoff run --release`` gave SIGNOFF PASS on bme_fast and
bme_fast_recovery at commit a8f7652 (run record *1.3 GHz grade: baseline and closure*). In the recovered
block setup keeps the recovery's 2 ps margin (+2.01 ps at SS), hold keeps +9.2 ps at FF and +23.1 ps at
SS, the port registers lie within 7.2 ps of the mean clock arrival, and the drop is 1.42% (est.) of the
block's 1.5% share, with the SRAMs at 1.625 mW each for the analysis. The block draws 152.1 mW on the
workload at TT at 1.3 GHz (est.), against 140.6 mW for the compact block at 1.2 GHz, so a chip that
may take either grade should plan its grid for the larger figure.

Revision 2
----------

Revision 2 adds the IDLE flag in STATUS bit 16 and reads ID version 0x02 (*BME interface*, section
Revision 2). It is handed off for the compact outline in both grades, as bme_compact_eco at 1.2 GHz and
bme_fast_eco at 1.3 GHz, each a functional ECO on the released recovered database of its grade
(``make eco eco-gds VARIANT=compact`` or ``VARIANT=fast``, into build/bme_compact_eco and
build/bme_fast_eco, and ``make eco-checks`` for the own checks and the views). The die, the pins and
their order, the power grid, the M7 reservation, the feed points and every placed cell of revision 1 are
unchanged, so a chip that takes the compact outline takes revision 2 in the same place. The netlist, the
scan chain order (scan_chains.txt in the views) and the timing and power views are the revision's own.
The revision-1 databases still build from the same checkout.

Stopping the clocks
~~~~~~~~~~~~~~~~~~~

A core whose streams are idle can have its clocks stopped once the block holds no work. The chip's
firmware does it in this order:

#. Stop the three senders together at the end of a row: after the last current-block beat and seed of
   the row's last block and the row's last reference strip, and before any beat of the next row. Keep
   res_ready high, or take every result.
#. Wait at least 250 ns, and then read STATUS until IDLE reads 1. The count then equals the number of
   blocks sent since the last core reset, modulo 2^16, which the firmware can check as well.
#. Stop core_clk, and apb_clk once the last APB transfer has completed.

The wait in step 2 matters: a read in the first 250 ns after the stop can return a word from before the
last beats arrived. If the senders stop in mid-row instead, reference strips sent beyond what the fill
rule lets in wait in the input queue for blocks that have not come, and IDLE then stays 0. After an APB
reset STATUS reads 0 (IDLE 0, not yet known) until the core's next word arrives, within 250 ns.

With core_clk stopped and apb_clk running, the block serves APB reads and writes. STATUS keeps its
last word, since no new word comes without core_clk edges (after an APB reset it reads 0 until core_clk
runs again), and a write made then is in the next block's snapshot. The two clocks can restart in either
order.

While the clocks are stopped, the outputs hold what they showed at the last edge: ref_ready, cur_ready
and seed_ready high, since the input queues are empty, res_valid low, and apb_pready high. No beat or
transfer moves without a clock edge, so the senders and the APB master must offer nothing until the
clocks run again. When the clocks restart, the block goes on where it stopped, and the first block after
the restart can wait up to one handshake transfer (about 50 ns) longer for its snapshot than in
revision 1, because the core sends a status word as IDLE falls.

Spare cells and metal changes
-----------------------------

The tape-out base of revision 1 for the compact outline is the spare base of each grade,
bme_compact_spare at 1.2 GHz and bme_fast_spare at 1.3 GHz (``make spare spare-gds VARIANT=compact`` or
``VARIANT=fast``, and ``make spare-checks`` for the own checks and the views). Its die, pins and their
order, power grid, M7 reservation, feed points and placed cells are those of the recovered database,
with 720 spare cells and 48 tie cells in free sites. Cells on paths within 8 ps of their limit took a
faster flavour, so timing, leakage and the Liberty views differ slightly from the recovered database,
and the netlist holds the spares. The spares have every input tied low and every output open, and their
flops sit in no scan chain; a netlist simulation or an equivalence check at the chip level sees them as
logic that drives nothing.

A later change to the block can then be made in the metal and via layers alone, as revision 2 was
(bme_compact_metal and bme_fast_metal, ``make metal metal-gds`` and ``make metal-checks``). Such a
change keeps the block's cells, its base layers and its pins, so the chip's
base masks stand. It changes the block's metal and via layers from M1 to M7, and with them the chip's
masks of those layers. Used spares keep their names: in revision 2, busy, busy_seen, both bit 16
registers and status_stale are spare flops, listed with their registers in the metal build's
reports/spares_used.txt, and the scan chain order in the views names them as they are.
