BME design plan
===============

The bme block searches bi-prediction vector pairs for one 16x16 luma block at a time, with both
reference pictures in the past. It serves the low-delay encoder, and each of the chip's eight encoder
cores holds one instance. Each neighbour vector that arrives on the seed port is projected onto the
other reference to form a pair. Parallel pair lanes then evaluate pairs around a centre, a
least-squares fit gives each pair a gain and an offset, and the cheapest pair becomes the centre of the
next pass. After the last pass the best pair leaves on the result port.

The block is one flat level in ASAP7 with 17 SRAM macros and about 80,000 placed cells (estimate). It
runs on core_clk at 1.2 GHz (833 ps at the SS corner, 0.63 V, 100 C), and its registers sit on a
separate APB port clocked at 100 MHz. Ports, data formats and registers are specified in
*BME interface*. Figures marked (est.) rest on the unit estimates below or on the typical-only SRAM
model. None of them has been measured yet, and the first synthesis and layout will replace them.


Data flow
---------

The reference fill takes 16-column strips of both reference pictures from the reference port and
writes them into two window buffers, one for each reference. The current-block buffer loads the
block to be searched into one half of its SRAM while the other half is searched, and it sums the
block's samples (Sc) and their squares (Scc) on the way in. The seeder turns the block's seed vectors
into pairs. The block context keeps, for each of the two blocks in flight, the register snapshot, the
pairs, the seed count, the predictor pair, Sc and Scc.

Pass control runs the passes of the oldest ready block. In every cycle of a pass each window returns
32 samples of one row, and each lane picks its 4 samples from both windows through an alignment
network. Each lane accumulates its sums, and one fit unit per pair of lanes turns the sums into a
gain, an offset and a cost. The compare unit keeps the best pair so far, and the result queue sends
the winner of the last pass out on the result port.

.. list-table:: Units, with cell estimates at LANES = 8
   :header-rows: 1
   :widths: 18 22 42 18

   * - Module
     - Instance
     - Work
     - Cells (est.)
   * - bme_apb_regs
     - u_apb_regs
     - registers on apb_clk, APB side of the snapshot handshake
     - 1,200
   * - bme_seeder
     - u_seeder
     - seed port, scale factors, projection, pair writes
     - 1,800
   * - bme_ref_fill
     - u_ref_fill
     - reference port, strip and slot tracking, SRAM writes
     - 2,500
   * - bme_row_align
     - u_row_align
     - row-start markers and row ids of the three input streams
     - 100
   * - bme_window (x2)
     - u_window0, u_window1
     - 8 SRAM wrappers, read address, row register
     - 1,200 each
   * - bme_cur_buf
     - u_cur_buf
     - current-block port, ping-pong buffer, Sc and Scc
     - 2,300
   * - bme_pass_ctrl
     - u_pass_ctrl
     - block and pass sequencing, lane offsets, running best
     - 1,500
   * - bme_block_ctx
     - u_block_ctx
     - two context entries, core side of the handshake, block counter
     - 800
   * - bme_lane (x8)
     - g_lane[k].u_lane
     - alignment network, average, products, sums, lambda R
     - 4,000 each
   * - bme_fit (x4)
     - g_fit[f].u_fit
     - num and den, division, u, b, E and cost for two lanes
     - 8,000 each
   * - bme_compare
     - u_compare
     - minimum over the lanes and against the best so far
     - 1,500
   * - bme_result
     - u_result
     - two-entry result queue and result port
     - 600

The total is about 78,700 synthesized cells (est.) before the clock tree and repair buffers. SRAMs,
clock gates and synchronizers sit behind the wrappers bme_sram_128x64, bme_sram_64x64,
bme_clock_gate, bme_sync and bme_reset_sync. The reset synchronizers are u_core_rst_sync and
u_apb_rst_sync.

The lane count is the parameter LANES (4 to 10). Lanes 2f and 2f+1 share fit unit f, which makes
(LANES + 1) / 2 fit units, and with an odd count the last unit serves one lane. A pass evaluates
LANES pairs in at most 83 cycles (see Pass turnaround). Six passes fit in 510 cycles, and 48 pairs
therefore need at least 8 lanes. The other units barely change with LANES, and the estimate is
14,700 + 4,000 L + 8,000 ceil(L/2) cells (est.), which gives 78,700 at 8 lanes, 90,700 at 9 and
94,700 at 10. The first synthesis replaces these
figures, and LANES is then set within 8 to 10 to come nearest 80,000 placed cells. At the estimates
that is 8, because the clock tree and repair buffers come on top of 78,700.


Search
------

Windows and strips
~~~~~~~~~~~~~~~~~~

Each window holds 64 rows by 128 columns of one reference picture, as eight slots of 16 columns. A
row of blocks is delivered as a sequence of strips, and strip k of a row holds picture columns
16(k - 3) to 16(k - 3) + 15. Block n of the row uses strips n to n + 6 around its co-located strip
n + 3, and a row of N blocks needs N + 6 strips. Within its strips, row i of the block (0 to 15) lies
at window row 24 + i, and column j at window column 48 + j counted from the left edge of strip n. The
vectors therefore reach mvx from -48 to +48 and mvy from -24 to +24, and these are the range limits
used throughout. Seven slots hold the strips of the block being searched, and the eighth is refilled
with the strip that the next block needs.

Pairs from seeds
~~~~~~~~~~~~~~~~

A block arrives with one to four seeds. Each seed is a vector mv into reference r, and the seeder
projects it onto the other reference with HEVC temporal scaling. With td = d(r) and tb = d(1 - r)
taken from the block's DISTANCE snapshot (d0 and d1, both 1 to 127)::

   tx   = (16384 + (td >> 1)) / td
   f    = Clip3(-4096, 4095, (tb * tx + 32) >> 6)
   proj = Clip3(-32768, 32767, Sign(f * mv) * ((Abs(f * mv) + 127) >> 8))

Sign(0) is 0, and the projection is applied to each component. The pair takes mv for reference r and
proj for reference 1 - r, and then each of its four components is clamped into the range (x to
[-48, 48], y to [-24, 24]). The clamped pair is stored. The two scale factors (f01 from reference 0 to
1, and f10 back) come from a serial divider. They are computed after a reset and whenever a block's
distances differ from the ones they were computed from, before that block's seeds are projected.

For example, with d0 = 1 and d1 = 2, a seed (3, 13) into reference 0 gives tx = 16384 and f = 512,
so the projection is (6, 26) and the stored pair is mv0 = (3, 13), mv1 = (6, 24).

The pair of the first seed is the block's predictor pair. The seed count is
s = min(seeds in the block, 4, PASSES), and further seeds of the block are taken and dropped.

Passes
~~~~~~

A block is searched in P passes (register PASSES, 1 to 15). Its reset value is the smallest P with
P x LANES at least 48, which is 6 at 8 and 9 lanes and 5 at 10. Each pass has a centre pair, a moving
reference m and a vertical step dy.

* Pass i below s is centred on pair i, with m = 0 and dy = 0.
* Each later pass is centred on the best pair so far and takes (m, dy) from the repeating list
  (0, -1), (0, +1), (1, -1), (1, +1), starting at the first entry for pass s.
* If the moving centre's mvy plus dy would leave [-24, 24], the pass uses -dy instead.

With two seeds and P = 6 the passes are:

=====  ================  ===  ===
Pass   Centre            m    dy
=====  ================  ===  ===
0      pair 0            0    0
1      pair 1            0    0
2      best so far       0    -1
3      best so far       0    +1
4      best so far       1    -1
5      best so far       1    +1
=====  ================  ===  ===

Lane k (0 to L - 1) uses dx = k - floor(L/2), which is -4 to +3 at 8 lanes. Its pair moves the centre's
reference-m vector by (dx, dy) and keeps the other vector at the centre. A lane is valid when its
moving mvx stays within [-48, 48]. The mvy always stays in range because of the dy rule, and the dx = 0
lane is always valid.

For block row i and column j the lane reads w0 at window 0 position (24 + i + mv0y, 48 + j + mv0x), w1
at window 1 position (24 + i + mv1y, 48 + j + mv1x) and the current sample c at (i, j). It forms the
rounded bi-average p = (w0 + w1 + 1) >> 1. Cycle t of a pass (0 to 63) reads block row t >> 2 and
columns 4(t & 3) to 4(t & 3) + 3.

Compare
~~~~~~~

Among the valid lanes of a pass the lowest cost wins, and a tie goes to the lower lane. The pass winner
replaces the best so far only if its cost is strictly lower, which means a tie keeps the earlier
pass. A pass
with no valid lane leaves the best unchanged. The best so far holds the pair, a, b and the cost, and
after pass P - 1 it becomes the block's result.


Arithmetic
----------

Each lane sums over the 256 samples of the block, and the current-block buffer supplies Sc and Scc.
The fit then works on exact integers::

   num  = 256 Spc - Sp Sc
   den  = 256 Spp - Sp^2
   a    = 64                                     if den = 0
          0                                      if den > 0 and num <= 0
          min(127, floor((128 num + den) / (2 den)))   otherwise
   u    = 64 Sc - a Sp
   b    = sign(u) floor((|u| + 8192) / 16384)
   E    = 4096 Scc - 128 a Spc + a (a Spp) + 1048576 b^2 - 128 b u
   cost = E + LAMBDA R

The gain a is 64 num / den rounded half up and clipped to 0 to 127, and a = 64 is a gain of one.
The offset b is u / 16384 rounded half away from zero (u = -8192 gives b = -1, and u = 8191 gives
b = 0). E equals the sum of (64c - ap - 64b)^2 over the block. This gives us the exact residual
energy without a multiply by a for each sample. Because u already contains a Sp, E needs no b Sc product.

As an example, if every current sample is its bi-average plus 3, then num = den and a = 64,
u = 49,152 and b = 3, and E = 0. A block whose p is the same everywhere has den = 0 and takes a = 64.

.. list-table:: Widths
   :header-rows: 1
   :widths: 16 38 22 24

   * - Value
     - Definition
     - Width
     - Range
   * - Sp
     - sum of p
     - 16, unsigned
     - at most 65,280
   * - Spp
     - sum of p^2
     - 24, unsigned
     - at most 16,646,400
   * - Spc
     - sum of p c
     - 24, unsigned
     - at most 16,646,400
   * - Sc
     - sum of c
     - 16, unsigned
     - at most 65,280
   * - Scc
     - sum of c^2
     - 24, unsigned
     - at most 16,646,400
   * - num
     - 256 Spc - Sp Sc
     - 34, signed
     - magnitude at most 4,261,478,400
   * - den
     - 256 Spp - Sp^2
     - 33, unsigned
     - 0 to 4,261,478,400
   * - a
     - gain, Q6
     - 7, unsigned
     - 0 to 127
   * - u
     - 64 Sc - a Sp
     - 25, signed
     - -8,290,560 to 4,177,920
   * - b
     - offset
     - 10, signed
     - -506 to 506
   * - E
     - residual energy
     - 41, unsigned
     - below 2^41
   * - LAMBDA R
     - rate term
     - 30, unsigned
     - below 2^30
   * - cost
     - E + LAMBDA R
     - 47, unsigned
     - below 2^47

The widths of num, den and u carry one spare bit each. The 47-bit cost field of the result therefore
holds every cost exactly.

The rate R is the sum of the bit counts of the four components of the lane's pair minus the block's
predictor pair. The count for a difference v is the length of its signed exponential-Golomb code,
with k = 2v - 1 for v > 0 and k = -2v otherwise::

   bits(v) = 2 floor(log2(k + 1)) + 1

The count depends only on the magnitude of v:

===========  ====
Magnitude    Bits
===========  ====
0            1
1            3
2 to 3       5
4 to 7       7
8 to 15      9
16 to 31     11
32 to 63     13
64 to 96     15
===========  ====

The x differences stay within 96 and the y differences within 48, which limits R to 56. For example, the
pair ((5, -2), (-10, 4)) against the predictor ((3, 0), (-6, 0)) has differences 2, -2, -4 and 4, so
R = 5 + 5 + 7 + 7 = 24. The lane knows its pair from the first cycle of a pass. It forms LAMBDA R during
the reads and hands it to the fit with its sums.


Pass turnaround
---------------

A pass turns around in a loop of 20 cycles at most, from its last window read to the first read of
the next pass. The fit, with its division and wide multiplies, sits inside that loop and is pipelined.
One fit unit takes the sums of its first lane (A) in cycle 6 and those of its second lane (B) in
cycle 7, and lane B stays one cycle behind to the end. Cycle 0 is the last read of a pass.

=======  ==============================================================
Cycle    Step
=======  ==============================================================
0        SRAM read, from an address registered in the cycle before
1        parity select into the window row register, current word register
2        alignment of 4 samples of each window for each lane, current
         samples into the broadcast register
3        p, p^2 and p c for the 4 samples
4        sum of the four samples' terms
5        accumulate, after which the sums are final and held
6        Sp Sc and Sp^2 (lane A)
7        num and den (lane A), lane B enters
8 to 11  division for a, two quotient bits a cycle, then clipping
12       u, b, a Spp and a Spc
13       a (a Spp), b^2 and b u
14       E + LAMBDA R registered (lane A, lane B in 15)
16, 17   compare across lanes and against the best so far
18       next centre and read address
19       first read of the next pass
=======  ==============================================================

This spends 19 of the 20 cycles. The spare cycle is given before RTL freeze to the stage that placed
timing shows deepest. The leakage recovery can then stay a pure Vt swap (see Vt strategy).

A pass therefore takes 64 read cycles and at most 19 cycles without a read. The first pass of the
next block follows the same loop. A block that follows another without a stall takes at most
P (64 + 19) = 498 cycles at P = 6. With the spare cycle unused it takes 6 x 82 = 492. The bench
measures the longest interval between consecutive results within a row on the sustained workload and
must see no more than 510.


Streams, window ring and rows
-----------------------------

The three input streams (reference strips, current blocks, seeds) run independently. Within a row
they pair up by order (the n-th block of each stream is block n), and they are tied together only
at row starts. Their formats are given in *BME interface*, section Data formats.

Fill rule
~~~~~~~~~

Strip k of a row is written into slot k mod 8 of both windows. Within a row, strip k (k >= 8) may be
written only once blocks 0 to k - 8 of that row have finished their window reads, whether or not the
seeds of later blocks have arrived. Strips 0 to 7 of a new row may be written only once every block of
the previous row has finished its reads, where the previous row had max(S - 6, 0) blocks if the fill
took S strips in it. Block n of a row may start its first read only when the fill is in the same row
and has written at least n + 7 of its strips.

The rule counts blocks by their position in the row. Counting only blocks that have started or whose
seeds have arrived is not enough, because a block with late seeds would then lose its strips to the
fill. With this rule the fill runs at most one block ahead and cannot deadlock against the search,
because strip n + 6 needs only blocks up to n - 2 to be done.

A block that starts a row needs seven new strips of 64 beats. The search therefore stalls for about
450 cycles (448 beats) at each row start. At 240 blocks a row that adds under 0.4% to the row time.

Rows and stream alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream marks the first beat of a row and carries a row number modulo 16 with that marker
(ref_row_start and ref_row_id on the first beat of the row's first strip, cur_row_start and
cur_row_id on the top row of the row's first block, and the row-start bit and row id of a row's first
seed). The unit bme_row_align pairs the markers.

* Each input unit stops at a beat that carries its marker, holds it (ready low) and presents the row id.
* When all three hold a marker and the ids are equal, all three are released into the row.
* A stream whose id is behind another's, that is (other - own) mod 16 is 1 to 7, drops its row. It
  consumes the marker beat and every beat up to its next marker, while the others keep holding.

In normal traffic the ids always match and the markers only wait for each other. That costs nothing,
because the fill stalls at each row start anyway.

After a core reset each input unit first takes and drops beats, with ready high, until a beat that
carries its marker, and then joins the alignment. The three streams thus meet again at the next
row start whatever state the senders were in.

Here is the case that made the row ids necessary. The reference port has just taken the marker of
row 5 when core_rst_n is asserted, but the current and seed ports are still in the last block of
row 4. After the reset, the fill drops beats until the marker of row 6, while the current buffer and
the seeder stop at their row 5 markers. Because row 5 is behind row 6, the current buffer and the
seeder drop row 5, and all three start together at row 6. The first result after the reset carries
res_row_start with res_row_id = 6. Without ids the streams would meet at different rows and stay
out of step.


Memories
--------

The 16 window SRAMs are fakeregfile_128x64 macros (one read and one write port, 128 words of 64 bits)
and the current-block SRAM is a fakeregfile_64x64. All 17 are clocked by core_clk on both ports.

A window sample at row y and column x (x = 16 slot + column within the strip) sits in bank
{y[0], x[4:3]} (bank index 4 y[0] + x[4:3]), at address {y[5:1], x[6:5]}, in bits 8 x[2:0] + 7 to
8 x[2:0] of the word. A search read takes the four banks of one row parity, one phase x[4:3] each, and
returns 32 consecutive samples of that row. A reference beat for slot s and row pair r writes banks
{0, s[0], 0}, {0, s[0], 1}, {1, s[0], 0} and {1, s[0], 1} at address {r, s[2:1]}, with beat bytes
0 to 7, 8 to 15, 16 to 23 and 24 to 31 respectively.

The read enable of a bank whose column group lies outside the seven strips in use is held low. Only
lanes that are left out of the compare would use those samples, and a search read cannot meet the
refill on one address. The current-block SRAM holds two blocks as ping-pong halves at
address {half, row, word}, and a 128-bit beat takes two write cycles.

Read data follows rclk by 218 ps, and setup and hold at the inputs are 50 ps. The kit ships only a
typical Liberty view for these macros. Paths to or from them carry a 10% derate, and their slack
is an estimate. The write mask is tied to ones in the wrapper.


Clocks, resets and crossings
----------------------------

=======  ==========  ==========  ==============================================
Mode     core_clk    apb_clk     Use
=======  ==========  ==========  ==============================================
func     833 ps      10 ns       normal operation, scan_en and scan_mode low
shift    10 ns       10 ns       scan shift, scan_en and scan_mode high
=======  ==========  ==========  ==============================================

The two clocks are asynchronous to each other. Setup is timed with 25 ps of uncertainty and 5% OCV at
SS, and hold with 8 ps at SS and FF. All registers of bme_apb_regs are on apb_clk and all others on
core_clk.

Each reset input (core_rst_n, apb_rst_n, active low) passes through a two-flop synchronizer whose
flops have no asynchronous clear. Both assertion and release of a reset are thus synchronous to the
domain's clock. All other flops use a synchronous reset from the synchronizer's output, which lets
it be a scan flop. The same output gates the ports' ready and res_valid. What each reset does at
the ports, and how long it must be held, is specified in *BME interface*, section Resets.

The core takes a register snapshot for each block over a four-phase handshake. The core raises a
request, the APB side copies LAMBDA, DISTANCE and PASSES into a holding register and raises an
acknowledge, and the core copies the holding register once it sees the acknowledge. It then drops the
request, and the APB side drops the acknowledge. The same round trip carries the core's count of
completed blocks the other way, in a core holding register that is stable while the request is high.
Both holding registers have no reset, and a reset of one side alone cannot corrupt a transfer in
flight. The handshake has three rules that came out of the reviews.

* The APB side answers the level of the request. Whenever its synchronized request is high and its
  acknowledge low, it serves the request. After a reset of the APB side it therefore answers a
  request that is still waiting.
* After a core reset the core waits for the acknowledge to be low before it raises a request.
* The core raises a request when the seeder asks for a snapshot, when its completed count differs from
  the last one sent, and once after either domain leaves reset. The synchronized APB reset is brought
  into core_clk for the last case.

The core uses a returned holding register as a block's snapshot only if the request was raised after
that block asked for one.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Direction
     - Scheme
   * - handshake request
     - core to APB
     - two-flop synchronizer (bme_sync)
   * - handshake acknowledge
     - APB to core
     - two-flop synchronizer (bme_sync)
   * - synchronized APB reset
     - APB to core
     - two-flop synchronizer (bme_sync)
   * - register holding register (42 bits)
     - APB to core
     - qualified by the synchronized acknowledge
   * - status holding register (16 bits)
     - core to APB
     - qualified by the synchronized request
   * - core_rst_n, apb_rst_n
     - pin to domain
     - reset synchronizer (bme_reset_sync)

The crossings are bounded in the constraints by a maximum delay without clock latency, with their hold
checks removed. Nothing else crosses between the domains.


Scan and clock gating
---------------------

All flops except the two in each reset synchronizer are scan flops. The RTL uses plain flops, and
the layout flow swaps them for the kit's scan flop and stitches the chains by location. There are 16
chains, 15 on core_clk and one on apb_clk, balanced within their domain. No chain ends on the first
stage of a synchronizer. The kit's scan flop has only an inverted output, and a chain inverts at each
stage that takes it. The shift test must follow the chain order to predict what comes out. In
scan_mode each reset synchronizer is bypassed, and the resets come straight from their pins.

Clock gates are the kit's ICG cells behind bme_clock_gate, with the test enable on scan_en, which
keeps them open throughout a shift. Their enables travel with the data.

* A lane's gate is open from the cycle in which its pass's first samples reach it until its sums are
  final (cycle 5 after the last read), while the lane's pair is valid. An invalid lane's sums stay
  unchanged.
* A fit unit's gate is open while data of either of its lanes is in its pipeline.
* A window's gate (SRAM clocks and row register) is open from its first read to one cycle after its
  last read, and for each write of the fill. At a row start the fill writes alone for about 450
  cycles.


Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle at 63% utilization of the synthesized cells (scan flops included) and
the macros. At the estimates the cells cover about 9,500 um2 (est.), which is 78,700 cells at an
average of 0.12 um2 (in this kit a scan flop is 0.36 um2 and a NAND2 0.087 um2). The macros cover
4,728 um2 (16 x 8.36 x 33.6 plus 8.36 x 28.0). The core is then (9,500 + 4,728) / 0.63 = 22,590 um2,
and at 3:2 it is sqrt(1.5 x 22,590) = 184 um wide and 123 um high (est.). The final outline follows
the first synthesis in the same way and is frozen at RTL freeze, after which it joins the signed-off
targets.

Macro slot map
~~~~~~~~~~~~~~

The SRAMs stand at the west in three rows of six columns, one slot empty. Each macro has all its
signal pins on its long west edge, on M4 at a 0.144 um pitch, and columns are placed as back-to-back
pairs (columns 2, 4 and 6 mirrored) to make each pin edge face a channel. That gives four channels. The
two row parities of one column phase of one window face each other in the same row, with their 2:1
parity select and row register in the channel between them. All macros of a channel share x[3], so
each channel takes only two 64-bit quarters of a reference beat.

.. list-table:: Slot map (W = window, ph = phase x[4:3], p = row parity y[0])
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Row
     - Column 1
     - Column 2
     - Column 3
     - Column 4
     - Column 5
     - Column 6
   * - North
     - W1 ph2 p0
     - W0 ph0 p0
     - W0 ph0 p1
     - W0 ph1 p0
     - W0 ph1 p1
     - W1 ph3 p0
   * - Middle
     - W1 ph2 p1
     - W0 ph2 p0
     - W0 ph2 p1
     - W0 ph3 p0
     - W0 ph3 p1
     - W1 ph3 p1
   * - South
     - empty
     - W1 ph0 p0
     - W1 ph0 p1
     - W1 ph1 p0
     - W1 ph1 p1
     - current block
   * - Pins face
     - west
     - east
     - west
     - east
     - west
     - east

Channel 1 lies west of column 1 and takes the reference port. Channel 2 lies between columns 2 and 3,
channel 3 between columns 4 and 5, and channel 4 east of column 6, next to the lanes. The current-block
port enters at the south-west, where the empty slot leaves room for its input register, and its
128 bits cross the band in the south row to the current-block SRAM.

Channel widths
~~~~~~~~~~~~~~

We size each channel from the pins that face it. A fakeregfile_128x64 has 210 signal pins, of which
the 64 write-mask pins are tied and 146 carry signals (64 write data, 64 read data, 14 address, two
enables, two clocks). For each facing macro the channel holds the following (est.).

* Hold buffers on its 80 data, address and enable inputs, which need 50 ps of hold at every corner.
  Up to five small buffers each (0.058 um2) make 23 um2.
* The parity select and row register for its 64 outputs, that is 32 muxes and 32 scan flops, 16 um2.
* About 16 tie cells for the write mask, 1 um2.

That is 40 um2 for each facing macro, or 80 um2 of rows at 50% density. Over a macro height of
33.6 um it needs 2.4 um of channel width. The vertical wiring in a middle channel is the write data of
both parities (128 bits) and the read and write addresses and enables, about 160 wires along the band.
M3 and M5 give 48.6 tracks per um, and with half of them left after power straps and pin access the
wires need 6.6 um. Cells and wires share the width. We take the larger figure and add a 1 um keep-out
at each pin edge.

=========  ===========================================  =============  ========
Channel    Contents                                     Derived        Width
=========  ===========================================  =============  ========
1          W1 ph2, reference port register and fill     8.4 + 1        12 um
2          W0 ph0, W0 ph2, W1 ph0                       6.6 + 2        10 um
3          W0 ph1, W0 ph3, W1 ph1                       6.6 + 2        10 um
4          W1 ph3, current-block buffer                 7.9 + 1        10 um
=========  ===========================================  =============  ========

In channels 1 and 4 the unit logic sets the width. The fill (2,500 cells, about 300 um2) at 50%
density over the band's 101 um adds 6.0 um to one facing column, and the current-block buffer
(2,300 cells, about 280 um2) adds 5.5 um. Each width is rounded up to leave room for the repair
buffers that the layout adds, and channel 1 gets more because it also buffers the 263 reference port
inputs. The band is then 12 + 6 x 8.36 + 10 + 10 + 10 = 92 um wide and about 101 um high (est.).

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

* The lanes are horizontal strips east of the band, about 15 um high each. A lane's alignment network
  and sums sit at its west end next to a vertical trunk, and its fit unit lies further east. Fit unit f
  spans the strips of lanes 2f and 2f + 1.
* The trunk carries both window rows (2 x 256 bits) and the current samples (32 bits) to all lanes.
  Its 544 wires need about 20 um of width on M3, M5 and the open two thirds of M7 at half their
  tracks (est.).
* The compare tree and the result queue form a column at the east edge, by the result pins.
* The seeder, pass control and block context lie along the north edge under the seed pins, and the APB
  registers, synchronizers and scan ports along the south edge. These edge strips also run over the
  band, which leaves them about 11 um above and below it.

The lane field is the densest region, at about 67% of its rows (est.), and placement density is
watched there first.

Pins
~~~~

========  =======================================================  ======
Edge      Interfaces                                               Pins
========  =======================================================  ======
West      reference (263), current block (135)                     398
North     seed                                                     66
East      result                                                   135
South     APB (81), scan (34), clocks and resets (4)               119
========  =======================================================  ======

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 belong to the chip's power grid. The chip keeps one third of the
M7 tracks for encoder-core buses that cross the block, and we take it as a repeating pattern of M7
routing blockages, one third of each period. The block's M7 supply straps sit in the other two
thirds. The LEF abstract carries M7 obstructions over the block's two thirds only, and the reserved
third stays open to the chip's router. A blanket M7 obstruction would close the reserved tracks as
well, and the abstract is checked for this when it is written.

All east-west wiring over the macro band runs on M6, since the macros block M1 to M4. The band has
about 1,575 M6 tracks, about 1,400 of them free of straps. With the slot map above, about 890 wires
cross the band's east column and about 640 its west column (est.), which leaves a third of M6 free.
The first global route reports the actual usage.


Power grid and IR drop
----------------------

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps, and M7 straps that are the
block's supply pins and sit outside the reserved M7 tracks. The SRAMs' M4 supply pins connect to the
M5 straps that pass over them. The chip's M8 straps cross the block, VDD and VSS each every 12 um, and
sign-off feeds our grid at those crossings. Each SRAM counts 1.5 mW at full rate (25.5 mW for the 17),
and the rest of the power comes from the sustained workload's activity.

The specification limits the static drop to 3% on each rail, measured from the bumps to the cells.
The chip's grid above the M8 crossings and our grid below them are in series. Their drops add, and
the 3% must be shared between the two levels. We hold the block's drop to 1.5% per rail (10.5 mV
at the typical 0.70 V) and leave the other 1.5% to the chip. Sign-off judges the block against the
3% limit, and its figure is compared with our 1.5% share.


Vt strategy
-----------

The closed database may use RVT, LVT and SLVT cells. SLVT is limited to 28% of cells on both the
closed and the recovered database, and we plan for about 20%. After the closed database meets timing,
a leakage-recovery ECO swaps cells to RVT by slack on the routed database, without changing placement
or wires, until RVT is at least 35% of cells with timing still met. The kit's Vt flavours share
footprints, and the swap needs no new routing. The ECO runs as a script on the frozen database and is
signed off on a configuration of its own with the same limits. The Vt mix of both databases is reported,
with the leakage at the TT corner before and after. Neither has been measured yet.

The RVT floor lands on the deepest stages of the pass loop, and a swap alone cannot move logic into
the spare turnaround cycle. Before RTL freeze we therefore spend that cycle on the deepest stage that
placed timing shows, and run a trial synthesis and placement that prefers RVT. It must show 35% RVT
with timing met.


Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Derivation
     - Margin
   * - Block rate
     - at most 498 cycles against 510
     - 12 cycles (2.4%)
   * - Picture rate
     - 1.2 GHz / (498 x 32,400 blocks x 60) for 4K at 60 pictures a second
     - 1.24 times real time
   * - SRAM read path
     - 218 ps x 1.1 = 240 ps (est.) of 808 ps after uncertainty
     - 568 ps for the parity select and wire to the row register
   * - Cell count
     - 78,700 (est.) against about 110,000 cells that one sign-off level can hold
     - 28%
   * - M6 over the band
     - 890 of about 1,400 free tracks (est.)
     - 36%
   * - IR drop
     - block share 1.5% of the 3% limit
     - 1.5% left for the chip


Verification
------------

A reference model in model/ follows this plan, and the self-checking testbench in tb/ is written from
it and from *BME interface* by someone other than the RTL's author. Its runs are directed cases,
random blocks, the sustained workload (which prints the block rate and gives the activity for power),
back-pressure on all ports, a core reset in mid-row, a core reset at a row boundary, an APB reset,
register changes and errors, vectors at the range limits, STATUS after traffic stops, and late seeds.
Project scripts cover the scan shift through each chain, a four-state reset check, the Vt mix, and
the floorplan and scan settings in CI. The design review and the run that covers each finding are in
*BME design review*.
