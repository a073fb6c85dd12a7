BME design plan
===============

The bme block searches bi-prediction vector pairs for one 16x16 luma block at a time, with both
reference pictures in the past. It serves the low-delay encoder, and each of the chip's eight encoder
cores holds one instance. Each neighbour vector that arrives on the seed port is projected onto the
other reference to form a pair. Parallel pair lanes then evaluate pairs around a centre, a
least-squares fit gives each pair a gain and an offset, and the cheapest pair becomes the centre of the
next pass. After the last pass the best pair leaves on the result port.

The block is one flat level in ASAP7 with 17 SRAM macros. It runs on core_clk at 1.2 GHz (833 ps at
the SS corner, 0.63 V, 100 C), and its registers sit on a separate APB port clocked at 100 MHz. The
first synthesis gave 66,603 cells and the first placement 72,561 (taps excluded). Ports, data formats
and registers are specified in *BME interface*. Each measured figure below names the run that made
it, and figures marked (est.) are estimates. The SRAMs have a typical timing view only, so every
slack through them is an estimate as well.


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

.. list-table:: Units at LANES = 8, with their cells at the first synthesis
   :header-rows: 1
   :widths: 18 22 42 18

   * - Module
     - Instance
     - Work
     - Cells
   * - bme_apb_regs
     - u_apb_regs
     - registers on apb_clk, APB side of the snapshot handshake
     - 426
   * - bme_seeder
     - u_seeder
     - seed port, scale factors, projection, pair writes
     - 1,577
   * - bme_ref_fill
     - u_ref_fill
     - reference port, strip and slot tracking, SRAM writes
     - 3,624
   * - bme_row_align
     - u_row_align
     - row-start markers and row ids of the three input streams
     - see below
   * - bme_window (x2)
     - u_window0, u_window1
     - 8 SRAM wrappers, read address, row register
     - 2,366 for both
   * - bme_cur_buf
     - u_cur_buf
     - current-block port, ping-pong buffer, Sc and Scc
     - 3,064
   * - bme_pass_ctrl
     - u_pass_ctrl
     - block and pass sequencing, lane offsets, read addresses
     - 1,408
   * - bme_block_ctx
     - u_block_ctx
     - two context entries, core side of the handshake, block counter
     - 1,304
   * - bme_lane (x8)
     - g_lane[k].u_lane
     - alignment network, average, products, sums, LAMBDA R
     - 22,578 for eight
   * - bme_fit (x4)
     - g_fit[f].u_fit
     - num and den, division, u, b, E and cost for two lanes
     - 27,405 for four
   * - bme_compare
     - u_compare
     - minimum over the lanes and against the best so far
     - 1,977
   * - bme_result
     - u_result
     - two-entry result queue and result port
     - 715

A gate is counted with the unit of the nearest register that it feeds. The row alignment, the reset
synchronizers and the top level hold the remaining 159 cells. The first synthesis has 10,395
registers and covers 14,071 um2, of which 4,728 um2 are SRAM. The fill, the current-block buffer and
the seeder each take their port through bme_stream_in, an input register and a three-entry queue
behind a registered ready. SRAMs, clock gates and synchronizers sit behind the wrappers
bme_sram_128x64, bme_sram_64x64, bme_clock_gate, bme_sync and bme_reset_sync. The reset
synchronizers are u_core_rst_sync and u_apb_rst_sync.

The lane count is the parameter LANES (4 to 10). Lanes 2f and 2f + 1 share fit unit f, which makes
(LANES + 1) / 2 fit units, and with an odd count the last unit serves one lane. A pass takes 83
cycles (see Pass turnaround), so six passes take 498 cycles, and 48 pairs in 510 cycles need at least
8 lanes. We keep LANES at 8. A ninth lane adds a lane and a fit unit, about 9,700 synthesized cells,
and would give about 83,000 placed cells before the clock tree and hold buffers (est.). At 8 lanes we
expect about 76,000 placed cells after them (est.), which is nearer the 80,000 that the
specification plans for.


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
[-48, 48], y to [-24, 24]). The clamped pair is stored, and the block context keeps each x in 7 bits
and each y in 6. Because both distances are positive, f runs from 2 (td = 127, tb = 1) to 4095, and
448 of the 16,129 distance pairs clip at 4095.

For example, with d0 = 1 and d1 = 2, a seed (3, 13) into reference 0 gives tx = 16384 and f = 512,
so the projection is (6, 26) and the stored pair is mv0 = (3, 13), mv1 = (6, 24).

The two scale factors (f01 from reference 0 to 1, and f10 back) come from a serial divider and one
multiplier that the projection shares. They are computed after a reset and whenever a block's
distances differ from the ones they were computed from, before that block's seeds are projected. The
two factors take 38 cycles, and each kept seed then takes 7 cycles plus one cycle to write its pair.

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
pass. A pass with no valid lane leaves the best unchanged. The best so far holds the pair, a, b and
the cost, and after pass P - 1 it becomes the block's result.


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

The widths below are the ones that the values need. The RTL was checked against an integer model of
the fit on 4.4 million lane results, and E reached its bound there. After fit stage 7 was split (see
Pass turnaround) the same check passed again on 800,010 lane results. The magnitudes of num and den
are largest when half of the samples are 0 and the other half 255.

.. list-table:: Widths
   :header-rows: 1
   :widths: 18 34 20 28

   * - Value
     - Definition
     - Width
     - Range
   * - Sp, Sc
     - sums of p and of c
     - 16, unsigned
     - 0 to 65,280
   * - Spp, Spc, Scc
     - sums of p^2, p c and c^2
     - 24, unsigned
     - 0 to 16,646,400
   * - Sp Sc, Sp^2
     - products
     - 32, unsigned
     -
   * - num
     - 256 Spc - Sp Sc
     - 31, signed
     - magnitude at most 1,065,369,600
   * - den
     - 256 Spp - Sp^2
     - 30, unsigned
     - 0 to 1,065,369,600
   * - dividend
     - 128 num + den, for num > 0
     - 37, unsigned
     -
   * - divisor
     - 2 den
     - 31, unsigned
     -
   * - a
     - gain, Q6
     - 7, unsigned
     - 0 to 127
   * - a Sp
     - product
     - 23, unsigned
     -
   * - u
     - 64 Sc - a Sp
     - 24, signed
     - -8,290,560 to 4,177,920
   * - b
     - offset
     - 10, signed
     - -506 to 255
   * - a Spp, a Spc
     - products
     - 31, unsigned
     -
   * - a (a Spp)
     - product
     - 38, unsigned
     -
   * - b^2, b u
     - products
     - 18 unsigned, 33 signed
     -
   * - E
     - residual energy
     - 34, unsigned
     - 0 to 17,046,175,744
   * - LAMBDA R
     - rate term
     - 30, unsigned
     - at most 939,524,040
   * - cost
     - E + LAMBDA R
     - 35, unsigned
     - at most 17,985,699,784

The offset reaches -506 and 255 only from sums that were built for the purpose, and the lowest seen
from real samples was -504. The RTL holds the dividend in 40 bits, the divisor in 33 and the sum that
forms the cost in 47. The 47-bit cost field of the result therefore holds every cost exactly.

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

The specification bounds a pass's turnaround at 20 cycles, from its last window read to the first
read of the next pass. The fit, with its division and wide multiplies, sits inside that loop and is
pipelined in ten stages. One fit unit takes the sums of its first lane (A) in cycle 6 and those of its
second lane (B) in cycle 7, and lane B stays one cycle behind to the end. Cycle 0 is the last read of
a pass.

=======  ==============================================================
Cycle    Step
=======  ==============================================================
0        SRAM read, from an address registered in the cycle before
1        parity select into the window row register, current word
         register, blk_done to the fill after a block's last read
2        alignment of 4 samples of each window for each lane, current
         samples into the broadcast register
3        p, p^2 and p c for the 4 samples
4        sum of the four samples' terms
5        accumulate, after which the sums are final and held
6        Sp Sc and Sp^2 (lane A)
7        dividend 128 num + den and divisor 2 den (lane A), lane B enters
8 to 11  division for a (bit 6 and the clip, then two quotient bits a
         cycle), then the cases den = 0 and num <= 0
12       a Sp, a Spp and a Spc, each as two registered parts for gain
         bits [3:0] and [6:4]
13       the parts added, u and the rounding of b
14       a (a Spp), b^2 and b u
15       E + LAMBDA R registered for lane A
16       E + LAMBDA R registered for lane B, fit done
17       compare across the lanes, and after a block's last pass its
         context entry and current-buffer half are released
         (blk_release)
18       compare against the best so far, next pass or next block
         chosen
19       next centre and read address, and after a block's last pass
         its result is pushed into the result queue
20       first read of the next pass
=======  ==============================================================

The next pass reads in cycle 20, so the turnaround is exactly at the bound, and passes start 83 cycles
apart (64 reads and 19 cycles without a read). The first pass of the next block follows the same loop,
and from P = 2 a block that follows another without a stall takes 83 P cycles, 498 at P = 6. At P = 1
a block is shorter than the clock handshake, which carries a snapshot and a status word for every
block, so some blocks wait for their snapshot and results come 83 cycles or more apart. How much
longer the other intervals are depends on the seeds, the clock ratio and register writes, and no
figure is given for them. The workload run of the testbench measures the longest interval between
consecutive results within a row, and it measured 498 cycles (bench_block_cycles).

The loop used to have one cycle to spare, with the three gain products formed whole and u and b
behind them in cycle 12. A placement that prefers RVT cells failed only in that stage, so the spare
cycle went to splitting it (design review R8, and the run record *RVT trial and the spare turnaround
cycle*). The split adds 157 registers to each fit unit. No cycle is left, and any further stage in the
loop would break the bound.

A block starts in cycle 18 of the previous block's last pass, or at once when the search is idle,
and only if its context is ready, the fill allows its first read (see Fill rule) and the result
queue will have room when the block ends. With the search idle and the block's seeds, current beats
and snapshot already in, its result is offered 83 P + 5 cycles after the edge that takes the last beat
of its strips, at every P (run record *Block interval and idle latency*).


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
because strip n + 6 needs only blocks up to n - 2 to be done. The fill keeps the rule as one count,
finished blocks plus 7 minus strips taken, which stays within -1 to 7.

The fill tells pass control its row (as a toggle) and the number of strips completely written in
it. Both change when the first beat of a new row is written, not when its marker is taken. A marker
can be taken while the last blocks of the old row have yet to start, and these blocks must still see
the fill in their row. The strip count is 9 bits wide, so a row holds at most 511 strips, that is
505 blocks.

A block that starts a row needs seven new strips of 64 beats. The search therefore stalls for about
450 cycles (448 beats) at each row start. At 240 blocks a row that adds under 0.4% to the row time.

Rows and stream alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream marks the first beat of a row and carries a row number modulo 16 with that marker
(ref_row_start and ref_row_id on the first beat of the row's first strip, cur_row_start and
cur_row_id on the top row of the row's first block, and the row-start bit and row id of a row's first
seed). The unit bme_row_align pairs the markers.

* Each input unit stops at a beat that carries its marker, holds it at the head of its three-entry
  queue and presents the row id. The port takes up to two more beats of the stream into the queue
  behind the marker, and then ready falls.
* When all three hold a marker and the ids are equal, all three are released into the row.
* A stream whose id is behind another's, that is (other - own) mod 16 is 1 to 7, drops its row. It
  consumes the marker beat, the beats queued behind it and every later beat up to its next marker,
  while the others keep holding.
* Two ids exactly 8 apart leave neither stream behind. The current-block and seed streams then drop
  rows until they reach the reference stream's row, so the decision cannot repeat for ever.

In normal traffic the ids always match and the markers only wait for each other. That costs nothing,
because the fill stalls at each row start anyway.

After a core reset each input unit first takes and drops beats, with ready high, until a beat that
carries its marker, and then joins the alignment. The three streams thus meet again at the next
row start whatever state the senders were in, provided that their first markers belong to rows at most
seven apart (row ids are modulo 16, so no rule orders rows eight or more apart; *BME interface*, section
Rows), and results resume at the latest row among the first markers that the three ports take after
the reset ends. The seeder takes the first seed after the
reset as the first seed of a block, and it recognises a marker only on what it takes for a first
seed. On any later seed of a block the row-start bit and the row id are ignored. If the sender was in
mid-block, though, a later seed is taken for a first seed, and that is why *BME interface* asks for
the row-start bit to be low on such a seed.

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

During block n the fill may write slot (n + 7) mod 8. A search read leaves a bank unread (read enable
low) when the column group that it would return lies in that slot. Only lanes outside the vector
range, which are left out of the compare, would use those samples, and a search read never meets a
fill write on one address. The current-block SRAM holds two blocks as ping-pong halves at address
{half, row, word}, and a 128-bit beat takes two write cycles.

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

The crossings are bounded in the constraints to one core_clk period without clock latency, with their
hold checks removed. Nothing else crosses between the domains.


Scan and clock gating
---------------------

All flops except the two in each reset synchronizer are scan flops. The RTL uses plain flops, and
the layout flow swaps each for the kit's scan flop of the same drive and Vt before placement. After
a first global placement it stitches the chains by location. There are 16 chains. Chains 0 to 14
are on core_clk and hold 683 or 684 flops each, and chain 15 is on apb_clk with 137 (first
placement). Each core_clk chain covers a stripe of the core from west to east, running north through
the west half of the stripe and back south through the east half, so both of its ends lie near the
scan pins on the south edge. A synchronizer's first stage is always followed in its chain by its
second stage.

The kit's scan flop has only an inverted output, and each chain runs from QN to the next flop's SI.
The data therefore inverts at every flop, and the shift test must follow the chain order to predict
what comes out. In scan_mode each reset synchronizer is bypassed, and the resets come straight from
their pins.

The clock trees enter from the south edge. Their targets are a skew of at most 25 ps at the registers of
core_clk at SS, every SRAM clock pin within 25 ps of the mean register arrival at SS and FF (the tree
stage stops otherwise), and a clock-pin slew of at most 60 ps at the typical corner. The routed block
has 257 ps of core_clk insertion at SS, 15.1 ps of skew, 7.4 ps of skew at the port registers and
28.4 ps of clock slew (sign-off clock check on the routed layout); scripts/clock_report.tcl gives the
figures of each clock at SS and FF.

The skew of the handed-off databases of the compact outline, on sign-off's extraction of each
(make clock-report with CLOCK_SPEF set to that extraction, run on this checkout; the recovered and the
ECO databases keep the wires that were extracted):

==========================  ===========  ============  ===========  ==================
Database                    core_clk SS  core_clk FF   apb_clk SS   worst timed pair,
                            skew (ps)    skew (ps)     skew (ps)    core_clk SS (ps)
==========================  ===========  ============  ===========  ==================
bme_compact_recovery        34.4         18.2          6.2          150.2
bme_compact_eco             34.3         18.1          6.4          150.2
bme_compact_spare           34.5         18.2          6.2          150.2
bme_compact_metal           34.4         18.2          9.3          150.2
bme_fast_recovery           31.1         20.6          6.7          149.3
bme_fast_eco                31.1         20.6          6.7          149.3
bme_fast_spare              31.1         20.6          6.7          149.3
bme_fast_metal              31.0         20.7          10.9         149.4
==========================  ===========  ============  ===========  ==================

Skew here is the spread of the registers' clock arrivals. Against the 25 ps target, core_clk reads 34.4
and 31.1 ps on sign-off's extraction already in revision 1; the 26.0 ps that *BME releases* gave for
1.3 was the same tree on placement wires, which the tree builder and the target assume. The sinks that
revision 2 added, in 1.4 beside their siblings and here on spare flops up to 30 um away, move core_clk
by at most 0.1 ps. apb_clk's spread grows from 6.2 and 6.7 ps to 9.3 and 10.9 ps with the two APB
flops on spares, still well inside that clock's 10 ns. The skew that counts is that between the
launching and capturing clock pins of a timed path, and the worst such pair on core_clk is a register
against a clock gate's own clock pin (u_window1's gate, near the root), whose enable check sees about
150 ps; sign-off times that check, and every path between two registers, with the real arrivals, and
both pass. The register-to-register pairs are bounded by the 34 ps spread above.

Clock gates are the kit's ICG cells behind bme_clock_gate, with the test enable on scan_en, which
keeps them open throughout a shift. Their enables travel with the data.

* A lane's gate is open from the cycle in which its pass's first samples reach it until its sums are
  final (cycle 5 after the last read), while the lane's pair is valid. An invalid lane's sums stay
  unchanged.
* A fit unit's gate is open while data of either of its lanes is in its pipeline.
* A window's gate (SRAM clocks and row register) is open from its first read to one cycle after its
  last read, and for each write of the fill. At a row start the fill writes alone for about 450
  cycles.


Test modes
----------

The chip's test loads the chains in shift, captures, and unloads the result while it loads the next
pattern. Sign-off times four modes, each with its own constraints.

========  ===============  ===============  =========  =======  ===========================================
Mode      core_clk         apb_clk          scan_mode  scan_en  Use
========  ===============  ===============  =========  =======  ===========================================
func      grade            10 ns            low        low      normal operation (constraints/func.sdc)
shift     10 ns            10 ns            high       high     chain load and unload from the tester
                                                                (constraints/shift.sdc)
capture   10 ns, one       10 ns, one       high       low      stuck-at capture from the tester
          pulse            pulse 2 ns                           (constraints/capture.sdc)
                           after core_clk
atspeed   grade, launch    held still       high       low      launch-off-capture from the chip's clock
          and capture                                           controller (constraints/atspeed.sdc)
========  ===============  ===============  =========  =======  ===========================================

The grade's period is 833 ps, or 769 ps for the 1.3 GHz grade. scan_mode stays high from the first shift
to the last unload, so the reset synchronizers are bypassed throughout a test and only scan_en changes
between shift and capture. The modes are signed off on the tape-out line, the spare bases and the metal
revision 2 of both grades.

Protocol
~~~~~~~~

The tester's cycle is 10 ns in shift and in capture. core_clk pulses at the start of a cycle. In shift
apb_clk pulses with it; in a capture cycle it pulses 2 ns later. The tester changes the resets and
scan_en 40% into a cycle (4 ns), after both pulses of that cycle, changes every other input 40% of a
cycle after its own clock's pulse, and strobes every output 40% of a cycle before its clock's next
pulse.

* Load: shift cycles with scan_en high. The resets take the pattern's values in these cycles only.
* scan_en falls 40% into the last shift cycle. It has the 6 ns left in that cycle to reach every scan
  flop and clock gate before the first capture or launch pulse.
* ``capture``: one capture cycle, core_clk at its start and apb_clk 2 ns later. scan_en rises again 40%
  into it, after both pulses, and settles before the first unload pulse.
* ``atspeed``: after the last shift cycle the clock controller gives core_clk two pulses at the grade's
  period, launch and capture, then scan_en rises and the controller hands the clocks back to the tester
  for the unload. apb_clk is held still from the last shift pulse to the first unload pulse, so the
  APB side keeps its loaded state and no crossing is launched or captured at speed.
* Unload: shift cycles with scan_en high, with the outputs strobed as above.

Both clocks on one edge in a capture cycle would break hold between the domains: core_clk's tree is
about four times as long as apb_clk's, so a short path from an apb_clk register to a core_clk register
is overwritten in the same capture. In the first trial, with both pulses at the start of the cycle,
apb_clk reached the acknowledge register (u_apb_regs.snap_ack) 55 ps after the pin at SS and core_clk the
acknowledge synchronizer's first stage (u_block_ctx.u_ack_sync.meta) 262 ps after it, and that path
missed hold by 123.8 ps at SS and 81.0 ps at FF, with 67 and 71 endpoints missing in all (run record
*Test modes*). With apb_clk 2 ns later, a path from apb_clk to core_clk has 2 ns of hold margin and 8 ns
for setup, and one from core_clk to apb_clk 2 ns for setup and 8 ns of hold margin. The offset lies
before the tester's 40% point, so scan_en and the inputs still change after the last pulse of a cycle;
chain 15 on apb_clk would otherwise see scan_en rise before its capture pulse (design review T1).

Crossings
~~~~~~~~~

In ``capture`` the paths between the clocks are ordinary timed paths with the offset above, and the
constraints have no exception between the clocks. Sign-off's crossing check still finds the handshake
crossings in that mode and matches them to the synchronizer and qualified entries, which hold in every
mode. In ``atspeed`` the constraints keep the functional bound of one core_clk period on every path
between the clocks and no hold check between them. Since apb_clk is held, no crossing is captured at
speed, and the bound is more than the protocol needs; ``capture`` covers the APB side and the crossings
at the tester's rate.

Resets
~~~~~~

In scan_mode the reset pins reach every flop's synchronous reset through the bypass (bme_reset_mux) and
the reset trees. The tester sets them 40% into a shift cycle and holds them through capture, so a
pattern can hold a domain in reset or let it run, and the change of the last shift cycle must reach the
flops within the 6 ns left before the capture pulse. In ``capture`` each reset pin is bounded to 6 ns
without clock latency, and has no hold check, since it never changes in a capture cycle. In ``atspeed``
the resets keep their functional bounds, one period of their own clock (core_rst_n 833 or 769 ps,
apb_rst_n 10 ns), tighter than the protocol needs since they do not change between launch and capture.
The synchronizers' own flops are not scan flops and take part in no capture.

SRAMs
~~~~~

The SRAMs are clocked through their window gates on the functional enables in both capture modes, and
their read and write paths are the functional ones, timed at 10 ns in ``capture`` and at the grade's
period in ``atspeed``, with the SRAM hold check of constraints/sram_hold.sdc in every mode. scan_en holds
every gate open during shift while the write enables shift with the chains, so the contents are unknown
after a load, and the pattern generator must treat read data as unknown unless a pattern writes the
location first.

Clock gates and spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With scan_en low the gates act on their functional enables, which scan flops launch. The enable checks
are timed at the grade's period in ``atspeed`` and at 10 ns in ``capture``, against the gates' own clock
arrivals. The unused spare flops have their clock and every input tied low and lie outside the chains, so
no mode times them. In revision 2 in metal only, five spares are live registers on their domain's leaf
clock and in its chain: busy, busy_seen, status_hold[16], status[16] and status_stale, on
spare_apb_sdfh_1, spare_status_sdfh_0, spare_apb_sdfh_0, spare_status_sdfh_1 and spare_r1c5_sdfh_0 at 1.2
GHz, and on spare_apb_sdfh_0, spare_status_sdfh_1, spare_apb_sdfh_1, spare_status_sdfh_0 and
spare_r1c5_sdfh_0 at 1.3 GHz (reports/spares_used.txt of each metal build). They are timed in every mode
like any other register, and status_hold[16] to status[16] is a crossing with its own entry in each metal
configuration. Nothing in the constraints or the checks selects a flop by its spare name.

Case analysis and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared parts live in sourced files: constraints/tester.sdc (drivers, loads, derates and the port
budgets of the tester-clocked modes, used by ``shift`` and ``capture``) and
constraints/capture_controls.sdc (the test controls at a capture edge, used by both capture modes).

* ``capture``: scan_mode 1 and scan_en 0; every port at 40% of its clock's period; each reset pin bounded
  to 6 ns without clock latency and its hold check removed. No exception between the clocks.
* ``atspeed``: constraints/func.sdc as it stands (port budgets, reset bounds, the crossings' bound and
  removed hold checks between the two unrelated clocks), then scan_mode 1 and scan_en 0.

Sign-off's configurations give the reset pins a crossing entry of their own in each test mode, and the
scan ports their functional budget at speed. scan_en is a constant in every mode, so its settling between
shift and capture is measured by an own check on sign-off's extraction at SS
(scripts/scan_enable_settle.tcl, ``make scan-enable-settle``): scan_en free with its change 6 ns before
the next pulse, a setup check at every scan flop and clock gate for the settling, and a hold check, less
apb_clk's offset at its registers, for the change coming after this cycle's pulses.


Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle at 63% utilization of the synthesized cells and the SRAMs. The
floorplan script sums the cell area of the netlist, and counts each flop at the size of the scan flop
that replaces it. At RTL freeze (commit 65be0a0, with the spare turnaround cycle spent) that is
10,413 um2 of cells and 4,728 um2 of SRAM (16 x 8.36 x 33.6 plus 8.36 x 28.0). The core is then
(10,413 + 4,728) / 0.63 = 24,034 um2, and at 3:2 it is 189.864 um wide and 126.630 um high once rounded
to the site and row grid (24,042 um2). A margin of 1.08 um on each side makes the die 192.024 by
128.790 um (24,731 um2). These figures are frozen in the layout settings (frozen_core_size), so later
netlists keep the outline. The routed block fills 67% of the core with 78,160 placed cells, after the
clock tree, repair and hold buffers.

Macro slot map
~~~~~~~~~~~~~~

The SRAMs stand at the west in three rows of six columns, one slot empty. The rows are spread evenly
over the core height, with 6.46 um between rows and above and below them. Each macro has all its
signal pins on one long edge, on M4 at a 0.144 um pitch, and a macro origin is snapped to 0.048 um so
that the pins fall on the M4 tracks. Columns 1 and 2, 3 and 4, and 5 and 6 stand back to back. Odd
columns are placed R0, with their pins to the west, and even columns MY, with their pins to the east,
so every pin edge faces a channel. In channels 2 and 3 the two row parities of one column phase of
one window face each other across the channel, and in channels 1 and 4 they stand one above the
other. Either way their 2:1 parity select and row register can sit in the channel that both face.
All macros of a channel share x[3], so each channel takes only two 64-bit quarters of a reference
beat.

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
channel 3 between columns 4 and 5, and channel 4 is the open field east of column 6, where the lanes
are. The current-block port enters at the south-west, where the empty slot leaves room for its input
register, and its 128 bits cross the band in the south row to the current-block SRAM.

Channels
~~~~~~~~

Channels 1 to 3 are 10.8 um wide. The rows stop 1.08 um short of each SRAM edge, which leaves
8.64 um of rows in the two inner channels. We size a channel from what serves the macros that face
it. The vertical wiring in a middle channel is the write data of both parities (128 bits) and the
read and write addresses and enables, about 160 nets along the band. At half of the M3 and M5
tracks, the rest going to power straps and pin access, they need about 6.6 um (est.). The cells
(hold buffers on the SRAM inputs, the parity select and row register, and ties for the write mask)
need about 4 um at 60% density (est.). The 8.64 um of rows covers both. The band's east edge then
lies 3 x 10.8 + 6 x 8.36 = 82.6 um from the core's west edge.

During global placement a density cap of 50% covers the two inner channels (2 and 3). Without it the
placer filled them with other logic to about 60%, and a global route overflowed 332 tracks, against
92 with the cap (see Routing layers). Channel 4 takes the same cap over a strip 10.8 um wide east of
column 6.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

Global placement is timing driven at a target density of 62%, and the pins are placed again within
their edges after it to follow the logic. At the first placement the fill and the current-block buffer
lie by the west pins, the lanes in the middle of the field east of the band, and the compare and the
result queue along the east edge by the result pins.

One unit has a region. The seeder writes its pairs into the block context, which lies with pass control
and the APB registers in the south, and it has more nets to the context than to its 66 pins, so the
placer pulled the seed port's input register, its queue and the seeder to the south edge, up to 123 um
from the seed pins. The place stage finds the unit behind the seed pins by query (the flops that the
seed inputs reach through buffers, and the gates that feed only that unit) and gives it a region on
the north edge, 10.8 um deep, sized to its cells at 50% density and centred on the field east of
channel 4. Its registers then lie within 5 um of their pins. The floorplan check holds every port's
registers within 40 um of their pins, which is where the first channel behind the macros ends on the
west edge (run record *Seed port placement*).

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

Pins on the west and east edges are on M4 and those on the north and south edges on M5.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clocks on M4 to M7. M8 and M9 belong to the chip's power grid. The
chip keeps one third of the M7 tracks for encoder-core buses that cross the block. We reserve them
with M7 routing blockages over the full height of the block. A period is 192 M7 tracks (12.288 um at
the 0.064 um pitch), counted from the die's west edge, and its first 64 tracks (4.096 um) are
blocked. The block's M7 supply straps and signals use the other two thirds. The LEF abstract carries
M7 obstructions over the block's two thirds only, and the reserved third stays open to the chip's
router. A blanket M7 obstruction would close the reserved tracks as well, and the abstract is
checked for this when it is written.

All east-west wiring over the macro band runs on M6, since the macros block M1 to M4. The slot map
keeps the wires that cross the band low. The global-route probe of the first placement overflows 92
tracks, 90 of them on M6 over the band. The first full route will give the routed figure.


Power grid and IR drop
----------------------

The grid has M1 and M2 rails 0.018 um wide under the cell rows, M5 straps 0.12 um wide at a 2.7 um
pitch, M6 straps 0.288 um wide at a 5.4 um pitch, and M7 straps 0.288 um wide that are the block's
supply pins. Each M7 period holds three VDD and three VSS straps, alternating and evenly spread over
the open two thirds of the period, centred 4.779, 7.509 and 10.240 um (VDD) and 6.144, 8.875 and
11.605 um (VSS) into it. Half a strap step stays free at each end of the open span, which keeps the
reserved tracks clear. The M6 to M7 vias use a cut pitch of 0.078 um, which keeps their cuts 46 nm apart
against the 45 nm that the kit's rules ask. The SRAMs' M4 supply pins connect to the M5 straps that pass
over them, three of each net over every macro.

The chip's M8 straps cross the block, VDD and VSS each every 12.288 um (one M7 period). We assume the
VDD straps a quarter period (3.072 um) above the die's south edge and the VSS straps halfway between
two VDD straps (9.216 um). Sign-off feeds our grid where they cross our M7 straps of the same net, at
506 VDD and 460 VSS points, which scripts/power_sources.tcl finds on the routed DEF from the layout
settings (chip_m8_pitch, chip_m8_first).

Power
~~~~~

Sign-off takes the power of the final netlist on the sustained workload (10.8 us at 833 ps, typical
corner). For each SRAM it counts the Liberty power of the kit's view at that activity and adds the 1.5 mW
at full rate that the locked limits give (macro_mw), so each SRAM carries 6.6 mW on average in the drop
analysis (8.1 mW for the current-block SRAM), 4.4 times the 1.5 mW that the specification assumes for it.

.. list-table:: Power on the sustained workload (sign-off power check, layout of the grid trial)
   :header-rows: 1
   :widths: 46 18 36

   * - Part
     - Power
     - Note
   * - Standard cells
     - 28.78 mW
     - clock 5.82, sequential 11.54, combinational 11.43 mW
   * - SRAMs, Liberty power at the workload
     - 86.62 mW
     - 6.59 mW current block, 5.09 mW each window 0 bank, 4.91 mW each window 1 bank
   * - SRAMs, 1.5 mW each from the limits (17 instances)
     - 25.50 mW
     -
   * - Total
     - 140.90 mW
     - 112.12 mW of it in the SRAMs
   * - Leakage, included above
     - 2.37 mW
     - 2.19 mW SRAMs, 0.18 mW standard cells

With the specification's 1.5 mW per SRAM in place of the Liberty power and the added figure, the block
would draw 28.78 + 25.50 = 54.3 mW. The drop figures below rest on the 141 mW that sign-off counts, so
they overstate the SRAMs' share about fourfold. They are estimates, since the SRAM views are the kit's
typical models. The closing layout draws the same (140.94 mW, of which 112.12 mW in the SRAMs and
2.30 mW leakage).

Drop
~~~~

The specification limits the static drop to 3% on each rail, measured from the bumps to the cells.
The chip's grid above the M8 crossings and our grid below them are in series. Their drops add, and
the 3% must be shared between the two levels. We hold the block's drop to 1.5% per rail (10.5 mV
at the typical 0.70 V) and leave the other 1.5% to the chip. Sign-off judges the block against the
3% limit of the specification and, as a goal of the configuration, against the 1.5% share.

With the first grid (M5 at 5.4 um, one 0.544 um pair of M7 straps a period) the drop reached 2.26% on
VDD and 2.14% on VSS, both at the current-block SRAM. Every SRAM took more than our share at its M4 pins,
one or two M5 straps and the M6 straps that lead to the single M7 strap of its net, and the cells at the
row ends beside the SRAMs lost up to 5 mV more along 4 um of rail to the nearest M5 strap. The present
grid halves the M5 pitch and puts three M7 pairs in every period, which gives both nets M7 over every
SRAM column. The run record *IR drop against the block's share* gives the analysis.

.. list-table:: Worst static drop by rail
   :header-rows: 1
   :widths: 34 14 26 26

   * - Grid (layout)
     - Rail
     - Worst, at the current-block SRAM
     - Worst cell, band / east field
   * - First (grid trial base)
     - VDD
     - 2.26% (15.8 mV)
     - 9.8 / 7.6 mV
   * - First (grid trial base)
     - VSS
     - 2.14% (15.0 mV)
     - 9.9 / 5.6 mV
   * - Present (grid trial)
     - VDD
     - 1.10% (7.7 mV)
     - 3.3 / 2.1 mV
   * - Present (grid trial)
     - VSS
     - 1.12% (7.9 mV)
     - 3.5 / 1.9 mV
   * - Present (closing layout, 6571c2d)
     - VDD
     - 1.10% (7.69 mV)
     -
   * - Present (closing layout, 6571c2d)
     - VSS
     - 1.12% (7.86 mV)
     -

The first grid's whole sign-off run fed the M7 straps at points 12.0 um apart, where the chip's M8
straps are 12.288 um apart. At 12.288 um the first grid reaches 2.54% on VSS (est., from an analysis of
our own), so that run's 2.25% and 2.13% rested on a feed pattern that the chip does not have.

The grid costs little routing. Global routing ends without overflow, as with the first grid, with 24%
fewer M7 and 10% fewer M5 resources, of which 20% and 25% are used.


Vt strategy
-----------

The closed database may use RVT, LVT and SLVT cells. SLVT is limited to 28% of cells on both the
closed and the recovered database, and we plan for about 20%. After the closed database meets timing,
a leakage-recovery ECO swaps cells to RVT by slack on the routed database, without changing placement
or wires, until RVT is at least 35% of cells with timing still met. The kit's Vt flavours share
footprints, and the swap needs no new routing. The ECO runs as a script on the frozen database and is
signed off on a configuration of its own with the same limits. The Vt mix of both databases is reported,
with the leakage at the TT corner before and after.

The first placement had 56.2% RVT, 30.5% LVT and 13.3% SLVT cells. The closed database has 59.0% RVT,
27.8% LVT and 13.2% SLVT cells (66.0%, 25.0% and 9.0% of the cell area), and the recovered one 77.5%,
18.1% and 4.4% (78.1%, 18.0% and 3.8% of the area), by ``make vt-report`` on the routed DEFs of the
release build. Their leakage at TT is 2.30 and 2.24 mW (sign-off power check of the release runs). The
SRAMs leak 2.19 mW of it, which no swap reaches, so the recovery halves the cells' leakage (0.10 to
0.05 mW) but lowers the block's by 2.3%.

The RVT floor lands on the deepest stages of the pass loop, and a swap alone cannot move logic across
a register. Before RTL freeze we therefore ran a synthesis and placement that prefers RVT, and spent
the spare turnaround cycle on the stage where it failed (see Pass turnaround). Before the split all 38
failing endpoints of that trial lay in fit stage 7. After it the trial places at 56.6% RVT and meets
timing after the clock-tree repair with 60.2% RVT and 10.5% SLVT. The trial was not routed, and the
run record *RVT trial and the spare turnaround cycle* gives its figures.


Critical paths
~~~~~~~~~~~~~~

In the closed block the setup paths nearest their limit at SS lie in the fit units, inside the pass
loop: the product b u formed from the offset b in cycles 13 to 14 (g_fit[0].u_fit.offset_s8 to b_u_s9,
+18.3 ps), and the radix-4 divider step in cycles 8 to 9 (rem_s3 to rem_s4, +19.3 ps). Behind them come
the lane sums (pc to pc_sum, cycle 4) and the seeder's projection multiplier. After the recovery the
limiting paths lie at its 2 ps margin in the lanes' products and sums (cycles 3 and 4), the lane sums into
the fit (cycle 6) and the fit's products (cycle 14). The turnaround is already at its
bound of 20 cycles, so no stage can be added to the loop. What would move these paths is a faster cell
mix, which the leakage budget limits, a carry-save form of the divider step, or clock skew: on the
limiting paths the launching registers get their clock 37 to 48 ps after the capturing ones. That is
the late arrival against the early one, and only 7 to 12 ps of it count once sign-off gives back the
pessimism of the shared clock path (section 1.3 GHz grade, Baseline).

Hold at FF is nearest its limit on the reference fill's write data into the window SRAMs (+2.9 ps,
u_ref_fill.wr_data into window 0's banks). These paths rest on the SRAMs' typical-only view, so the
figure is an estimate. Inside the logic the nearest hold paths run from pass control into the lanes
(+15 ps at SS). All figures are from sign-off's slack check on the closed layout of commit 059c9ae, and the release
run on bme read the same.

Leakage recovery
~~~~~~~~~~~~~~~~

The recovery swaps a cell to a higher threshold (SLVT to LVT or RVT, LVT to RVT) wherever every path
through it keeps a stated setup margin at SS after the swap, and it undoes any swap that takes hold at
SS, FF or TT, or a slew or load, past its own guard. Swaps keep each cell's footprint and place, so no
wire changes, and sign-off extracts the recovered database to the same parasitics as the closed one.
The ECO therefore times the swaps with sign-off's own extraction of the closed database, read for each
corner, and the margin only has to cover the difference between its session and sign-off's.

We measured that difference on a routed database of this design, endpoint by endpoint, against a
session of one corner at a time on sign-off's database and parasitics. That session reproduced
sign-off's worst setup and hold slack to the hundredth of a ps. The table gives the largest amount by
which the ECO's session read a slack better than sign-off did, over the endpoints that lie near their
limit.

===========  ============================  ====================  ===================
Check        Endpoints                     Sign-off parasitics   Flow's extraction
===========  ============================  ====================  ===================
Setup, SS    2,655 below 100 ps            0.14 ps               3.8 ps
Hold, SS     102 below 30 ps               0.11 ps               2.3 ps
Hold, FF     8,533 below 30 ps             1.34 ps               5.1 ps
Hold, TT     893 below 30 ps               0.64 ps               2.8 ps
===========  ============================  ====================  ===================

The flow's own extraction uses other via resistances, and on long wires it also reads setup up to 19 ps
worse than sign-off. Timing with it would leave the recovery either short or unsafe, so the ECO reads
sign-off's.

We take the largest error of the session (1.34 ps, hold at FF) as its bound on both sides, and round it
up to a setup margin of 2 ps. The 25 ps setup uncertainty and the 5% derates stay in the constraints and
count in full. For example, an LVT NAND2 with 12 ps of delay on a path with 8 ps of slack becomes RVT,
since the swap costs it about 4 ps (RVT is 1.34 times slower at SS, the median over 6,700 swapped
gates) and leaves 4 ps. A second such gate on the same path then stays LVT.

Hold keeps the 10 ps that the flow's hold repair leaves at every corner, because the chip's flat timing
reads hold inside a block a few ps worse than the block alone. An endpoint that starts below 10 ps may
lose at most 0.1 ps, and an endpoint that already fails setup may lose at most 0.5 ps. Slew stays 10%
below Liberty's 320 ps limit, as in the flow.

The ECO first swaps in rounds, each taking the cells whose slack covers a falling multiple of the
expected increase, and then tries every remaining cell alone. A cell therefore stays below RVT only where
its swap, tried alone, broke a guard, or where its slack covers less than half the usual increase. On a
closed database of the working tree this left 15,817 logic cells below RVT (the clock tree keeps its own
flavours), nearly all on paths into the pass loop's deepest stages (Sp Sc, Sp^2, the division and the
cycle-14 products), the lanes' products behind the alignment network, and the lane accumulators. The
run record *Leakage recovery* lists them by register group, with the paths that hold them there.


Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Derivation
     - Margin
   * - Block rate
     - 498 cycles (workload run) against 510
     - 12 cycles (2.4%)
   * - Picture rate
     - 1.2 GHz / (498 x 32,400 blocks x 60) for 4K at 60 pictures a second
     - 1.24 times real time
   * - SRAM read path
     - 218 ps x 1.1 = 240 ps (est.) of 808 ps after uncertainty
     - 568 ps for the parity select and wire to the row register
   * - Cell count
     - 69,207 synthesized cells (release build) against about 110,000 cells that one sign-off level
       can hold
     - 37%
   * - M6 over the band
     - the global route of the release build ends without overflow on any layer
     - no track short
   * - Setup, closed block
     - +18.3 ps at SS (release run on bme), in the fit, pass-loop cycles 13 to 14
     - 2.2% of the period
   * - Setup, recovered block
     - +2.05 ps at SS (release run on bme_recovery), the recovery's own margin of 2 ps
     - by design
   * - Hold
     - +2.9 ps at FF into the window SRAMs' write data (est.), +15 ps in the logic at SS
     - small at the SRAMs; see Critical paths
   * - IR drop
     - 1.12% on VSS and 1.10% on VDD (sign-off ir check of the release runs, SRAMs at 6.6 mW each,
       est.) against the block's 1.5% share
     - 0.38%, and 1.5% left for the chip


Compact derivative
------------------

Each of the chip's eight encoder cores holds one instance of the block, so its die counts eight times.
The derivative bme_compact is the RTL and synthesis of release 1.0 (commit 96bb3b0, with the reset
bypass built from kept cells) in a 3:2 outline of at most 22,250 um2, which is 90% of the 1.0 die. Every other target of the specification holds as for 1.0. The flow builds it from
the same scripts with the variant setting compact (flow/variant_compact.tcl, make VARIANT=compact),
into build/bme_compact, and its sign-off configurations are signoff/bme_compact.toml and
signoff/bme_compact_recovery.toml.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

With the core h um high and 1.5 h wide, and the margin of 1.08 um on each side, the die is
(1.5 h + 2.16)(h + 2.16) um2, which stays within 22,250 um2 for h up to 119.99 um. The largest whole
number of rows is 444, so the core is 119.880 um high and 179.820 um wide (3,330 sites), and the die
is 181.980 by 122.040 um (22,209 um2, 89.8% of 1.0). The core has 21,557 um2.

The netlist of release 1.0 has 10,617 um2 of cells (flops at the size of their scan flops) and
4,728 um2 of SRAM, so the starting utilization is 71.2%, against 63% for 1.0. The 1.0 outline was
frozen from 10,413 um2 at RTL freeze, before the reset bypass and the synthesis change that followed
it. The routed 1.0 block holds 11,592 um2
of standard cells with taps (release build). The same cells would fill 75.7% of the compact core
(est.), against 67.9% in 1.0.

Where the area goes
~~~~~~~~~~~~~~~~~~~

We counted the cell area of the routed 1.0 block in 10 um columns of the core:

===========================  ============  =================================================
Columns (um from the die's   Cell density  Content
west edge)
===========================  ============  =================================================
0 to 10                      72%           channel 1: reference and current-block port queues
10 to 90                     10 to 32%     SRAM band: inner channels and row gaps
90 to 190                    53 to 72%     field: lanes, fit units, control
===========================  ============  =================================================

The band's inner channels are 10.8 um wide, but their own logic (the parity select and row register of
three phase pairs and the hold buffers on the SRAM inputs) needs about 200 um2 of rows each (est.), a
fifth of their 1,036 um2. With the band as it is in a core of 21,557 um2, the field east of the band
would run near 76%. After the SRAMs and their 1.08 um keep-outs about 15,900 um2 of rows remain (est.),
so the cells need 73% of them on average wherever they are. Shared out by the plan below (channel 1
and the gaps at 73%, channels 2 and 3 and channel 4 at their caps), the field east of channel 4 runs at
about 77% (est.). The outline, not the band, sets that figure, and the band can only keep strips that
hold a fraction of what their rows could take to those that the wiring needs.

Macro band
~~~~~~~~~~

The slot map, the column pairs and the orientations of 1.0 stay, so in channels 2 and 3 the two row
parities of one phase still face each other across the channel, and the parity select and row register
stand between them. What changes is the space around the macros.

* Rows. The north row stands on the core's north edge and the south row on its south edge, and the
  middle row is centred. The height that the rows leave, 19.1 um, is the same whether it is shared out
  as four gaps (4.77 um each, spread as in 1.0) or two (9.54 um each). In the global route of 1.0 the
  busiest 4.32 um tiles of the die all lie in the two inner gaps (104% of their free M2 to M7 tracks
  at (25.9, 43.2) um, 99% at (51.8, 43.2) and (51.8, 82.1) um), while the outer gaps by the core's edge
  carry little. Two gaps put the whole 19.1 um where the traffic is, about 930 tracks on M2 and M4
  against 630 in the inner gaps of 1.0, and each holds 7.4 um of rows (27 rows) that cells can use.
* Channel 1 (west edge to column 1) stays 10.8 um. It takes the reference and current-block pins, their
  input registers and three-entry queues (about 1,580 flops), and column 1's parity select, about
  800 um2 of cells (est.). At 73% that needs 9.3 um of rows, and the channel has 9.72 um.
* Channels 2 and 3 shrink from 10.8 to 6.48 um, which leaves 4.32 um of rows between the keep-outs.
  We size them by the rule of 1.0: about 160 nets run along a channel (write data of both parities,
  read and write addresses and enables), and at half of the M3 and M5 tracks (24.3 a micron) they need
  6.6 um. The macros block only M1 to M4, so M5 to M7 over the macros add room for these nets, but
  every pin's M4 stub and its via to M5 must lie in the channel and its keep-outs, which is why the
  channel cannot shrink further. The channel's own logic, about 200 um2 (est.), takes 39% of its
  518 um2 of rows. A cap of 65% left 3 tracks of overflow at channel 3's pin edge in the first trial,
  so the placer may fill it to 50%, as in 1.0, which leaves room for the hold buffers of the SRAM hold
  margin below (record *Compact floorplan*).
* Channel 4, the strip of the field east of column 6, takes column 6's parity select, the current-block
  SRAM's read data and every wire that changes layer between the band and the lanes. It keeps the
  10.8 um and the density cap of 50% that it has in 1.0, because the tightest gcell of 1.0 lies at its
  edge.

The band's east edge moves from 83.64 to 75.00 um from the die's west edge, and the field east of
channel 4 is 95.1 um wide. The cells (10,617 um2 at synthesis) take 63% of the core outside the
SRAMs, against 55% in 1.0, so the target density of global placement rises from 62% to 72%.

Congestion at the band's east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route of the 1.0 release build ends without overflow at 28% of all tracks, but its first
routes overflowed 37,372 tracks, and its tightest gcell, at (80.9, 104.9) um, is 121% of what detailed
routing can fill, with 4.0% of the die above 100%. That gcell lies over column 6's north SRAM, 2.7 um
west of its pins, where M1 to M4 are blocked. The same global route counts 901 nets that cross
column 6 on M6, 53% of the free M6 tracks, against 521 over column 1. Every wire from the channels to
the lanes crosses column 6 on M6 and comes down beside the via stacks of column 6's own pins.

The derivative answers this in two ways. The two inner row gaps are twice as high and offer M2 and M4
across the band, so the row registers in the channels can send their outputs east below M6 instead of
over column 6. Channel 4 keeps its width and cap, so the layer changes at the band's edge find free
tracks. The band is also 8.6 um shorter, which shortens each wire over it but does not lower the number
that cross column 6, and the core is 5% lower, which leaves fewer M6 tracks for them (about 56% of the
free ones, est.). The first placement and global route of each floorplan are judged on the router's
tightest area, its share of the die above 100%, and the busiest tiles of our own map of the guides
(make congestion), and the run record names what stands there.

Pins and the seed region
~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep their edges and layers. The shorter edges (west and east) are 119.88 um long, so the
398 west pins stand one per 0.30 um, on every sixth M4 track, against one per 0.32 um in 1.0, and the
135 east pins one per 0.89 um. The north edge carries the 66 seed pins and the south edge the 119 APB,
scan, clock and reset pins, both on M5 over the 180 um of the longer edges. The seed region keeps its
depth (10.8 um) and density (50%) and stays centred on the field east of channel 4, which is now
95.1 um wide. The port-register bound follows its rule from 1.0, the end of the first channel behind
the macros on the west edge, which is now 35.1 um in (channel 1, one pair and channel 2), so the
floorplan check holds the derivative's port registers within 36 um of their pins.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is that of 1.0: the same straps and pitches, three M7 pairs in the open two thirds of every
M7 period counted from the die's west edge, and the chip's M8 straps at a 12.288 um pitch with the same
first offsets. The smaller die has 440 VDD and 430 VSS feed points against 506 and 460, 13% and 7%
fewer for the same current, so the drop should rise from 1.10% and 1.12% to about 1.27% and 1.20%
(est.), still under the block's 1.5% share. The sign-off drop check of the compact block settles it.

SRAM hold margin
~~~~~~~~~~~~~~~~

In 1.0 the thinnest margin was hold into the window SRAMs, +2.9 ps at FF on the SRAMs' typical-only
view, and the integration notes left that risk to the chip's flat timing. The derivative carries its
own margin. The view gives one hold time (50 ps) for every corner, and the constraints grow it by 10%
to 55 ps. A macro's hold time is the difference of internal clock and data delays, and the view does
not say which way it moves with the corner. If it scales like the kit's cells it shrinks at FF
(BUFx2: 16.7 ps at FF, 22.2 ps at TT, 31.6 ps at SS at the same load) but grows 1.42 times at SS. We
therefore take the widest spread, 50 x 1.42 = 71 ps, at every corner, and add 6 ps because flat timing
at the chip reads hold inside a block 4 to 6 ps worse than the block alone. The hold check at every
SRAM input is 77 ps, an early-only derate of 1.54 on the view's value (constraints/sram_hold.sdc), so
setup keeps the 10% of 1.0. The layout's hold repair and sign-off both apply it in every mode, and the
repair keeps its own 10 ps on top, which covers the 7 ps by which sign-off read these endpoints worse
than the layout tool did in 1.0 (+2.9 ps against at least +10 ps). At FF the SRAM write data had
+2.9 ps against 55 ps in 1.0, so about 22 ps of delay goes onto those inputs, two or three hold
buffers each (est.).

What moved from 1.0
~~~~~~~~~~~~~~~~~~~

=====================  ======================  ======================  ==================================
Item                   1.0                     Compact                 Reason
=====================  ======================  ======================  ==================================
Die                    192.024 x 128.790 um    181.980 x 122.040 um    at most 22,250 um2 at 3:2
Starting utilization   63%                     71.2%                   the outline sets it
SRAM rows              spread, gaps 6.46 um    flush, gaps 9.5 um      rows in the gaps, M2 and M4 across
Channel 1              10.8 um                 10.8 um                 filled by the port queues
Channels 2 and 3       10.8 um, cap 50%        6.48 um, cap 50%        wiring along the channel
Channel 4              10.8 um, cap 50%        10.8 um, cap 50%        tightest gcell of 1.0 at its edge
Band east edge         83.64 um                75.00 um                narrower channels
Port registers         within 40 um            within 36 um            end of the first inner channel
Placement density      62%                     72%                     8 points above the cells' share
SRAM hold              55 ps check             77 ps check             carried in the block
=====================  ======================  ======================  ==================================

The derivative also gets its own leakage recovery (the same ECO script, its 2 ps setup margin measured
again on the compact database), Vt reports of both databases, hand-off views from its recovered
database with the abstract's M7 check at the new width, and a CI run of its flow through detailed
routing with its checks.


1.3 GHz grade
-------------

The grade bme_fast is the compact derivative clocked at 1.3 GHz: core_clk at 769 ps at SS, 0.63 V,
100 C, with the same 25 ps of setup and 8 ps of hold uncertainty, 5% OCV, apb_clk at 100 MHz and scan
shift at 100 MHz. It keeps the compact outline (die at most 22,250 um2) with its pins, layers, M7
reservation and feed points, the product Vt mix on both databases, the block rate of at most 510 cycles
and the pass turnaround of at most 20 cycles. Every other target of the specification holds as for the
compact derivative. At 498 cycles a block takes 383 ns, and 4K at 60 pictures a second needs 1,944,000
blocks a second, so the grade runs at 1.34 times real time against 1.24 for 1.2 GHz.

The flow builds it from the same scripts with the variant setting fast (make VARIANT=fast), which takes
the compact floorplan (flow/variant_fast.tcl sources flow/variant_compact.tcl) and gives the constraints
the core period through CORE_PERIOD_PS. The port budgets, the scan ports' budget in functional mode and
the bounds on the reset pins and the crossings follow the period. Synthesis reads the same constraints,
so the grade has its own netlist from the same RTL. Its sign-off configurations are
signoff/bme_fast.toml and signoff/bme_fast_recovery.toml, and make gives each a copy of design.json with
the grade's period, which the testbench takes as its clock.

Cycle budget
~~~~~~~~~~~~

The table follows the worst setup path of the baseline (below) at SS with the late derate on clock and
data. Figures from Liberty are at the path's load and clock slew (2.7 fF, 28 ps), times 1.05.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left
   * - Period
     - 769
     - 769
   * - Setup uncertainty
     - 25
     - 744
   * - Clock skew that counts, after the common path's pessimism is given back (worst paths: 7 to 12)
     - 12
     - 732
   * - Launching register clock to QN, SDFHx1 RVT
     - 104
     - 628
   * - Capturing register setup (SDFHx1 SLVT in the path, falling data; 18 ps for rising data)
     - 13
     - 615

That leaves 615 ps for logic and wire behind an RVT register, and 642 or 657 ps behind an LVT or SLVT
one (clock to QN 77 and 62 ps at the same load and slew, with the derate). The baseline's worst path
spends 655 ps there. At 1.2 GHz the same column left 679 ps.

The skew row comes from sign-off's own path reports. On the worst path the launching register's clock
arrives at 263.6 ps (late) and the capturing one's at 222.1 ps (early). The two share the path from the
clock pin through the fit unit's clock gate to the gate's first buffer, which arrives at 191.0 ps late
and 161.2 ps early, so sign-off gives back 29.8 ps and 11.8 ps count. The early and late arrivals of the
shared path differ by more than the 10% of the derates because their slews differ as well.

The SRAMs' read data follows rclk by 218 ps in their typical view, 240 ps with the 10% derate, so a read
path has 744 - 240 - 12 - 13 = 479 ps for the parity select and the wire to the row register (568 ps at
1.2 GHz). This is an estimate, since the view is typical only. The baseline's worst read path has
+288 ps, so it would still pass if the macro slowed down by the 1.42 that the hold margin assumes
(218 x 1.42 x 1.05 = 325 ps, 85 ps more).

Ports keep their share of the period, counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 54

   * - Port
     - Share
     - Budget
     - Left inside the block
   * - ref_* in
     - 45%
     - 346 ps
     - 769 - 346 - 25 - 30 - 30 - 11 = 327 ps to the input register
   * - cur_* in
     - 40%
     - 308 ps
     - 365 ps
   * - seed_* in
     - 50%
     - 385 ps
     - 288 ps
   * - res_ready in
     - 45%
     - 346 ps
     - 327 ps
   * - ref_ready, res_* out
     - 45%
     - 346 ps
     - 769 - 346 - 25 - 104 - 30 - 14 = 250 ps from the register to the pin
   * - cur_ready out
     - 40%
     - 308 ps
     - 288 ps
   * - seed_ready out
     - 50%
     - 385 ps
     - 211 ps
   * - scan_* (func)
     - 40%
     - 308 ps
     - as cur_*, one flop or one pin away
   * - apb_p*
     - 40%
     - 4,000 ps
     - apb_clk is unchanged

The first 30 ps is an RVT register's setup (rising data), since the recovery takes port registers
with slack to RVT. The second is the most by which a port register's clock may lie off the mean
arrival (sign-off's port skew limit on ASAP7). The last term is the derate on the register's own clock
path, 5% of its insertion, which shares nothing with the mean. In the baseline no port path comes within
30 ps of its limit.

The crossings between core_clk and apb_clk and the reset pins are bounded to one core_clk period, 769
ps, without clock latency. The holding registers and synchronizers have one gate or none between
them.

Baseline
~~~~~~~~

The released compact closed database (routed DEF of commit 80c1329, unchanged) was timed with the
grade's constraints, by ``signoff run signoff/bme_fast.toml -D build=build/bme_compact --only
slack,clocks,electrical`` and scripts/timing_groups.tcl on that run's extraction. Setup at SS misses
by 40.7 ps at 844 of 23,357 endpoints, 11.7 ns in all. Hold, the clocks and the electrical checks pass,
and hold at FF keeps 9.7 ps, into the window SRAMs' write data.

==========================  =========  ========  ==========  ===========
Group (setup, SS)           Within 30  Failing   Worst ps    TNS ps
==========================  =========  ========  ==========  ===========
Fit divider and products    882        473       -40.7       -6,328
Lane products and sums      517        250       -37.2       -3,845
Lane sums into the fit      203        85        -28.3       -957
Control and compare         213        23        -26.3       -269
Seeder                      15         13        -37.5       -305
SRAM reads, ports, APB      0          0         over +30    0
==========================  =========  ========  ==========  ===========

The ten worst endpoints lie in the fit units' offset and b u stages (low_sp_s7 and high_sp_s7 to
offset_s8, offset_s8 to b_u_s9), the divider (rem_s3 to rem_s4), the lanes' p squared sum (pp to pp_sum)
and the seeder's projection product. Their launching registers get their clock 34 to 44 ps after the
capturing ones (late against early arrival), of which sign-off gives back 25 to 35 ps of common path,
root to the unit's clock gate and its first buffer. The skew that counts is 7 to 12 ps. The 1.0 figure
of 37 to 48 ps under Critical paths is the raw difference. The failing paths start at 210 registers,
136 RVT, 57 LVT and 17 SLVT.

Means, cheapest first
~~~~~~~~~~~~~~~~~~~~~

The estimates are for the worst paths, against the 41 ps of the baseline.

#. Clock tree. The skew that counts is 7 to 12 ps, most of it the derate on the three buffers below each
   gate (about 100 ps of the 260 ps insertion), so a shallower tree under the gates or useful skew on a
   few leaf nets can gain about 5 ps. Not tried first.
#. Vt of the closed database. Launching registers of failing paths go to SLVT after the tree, before
   timing repair: 40 to 43 ps on an RVT register (rising and falling output), 15 ps on an LVT one, for
   about 200 cells (0.3% of the cells). That alone leaves the worst path at about 0 ps. The repair then swaps logic toward the 28% SLVT ceiling, from the compact database's 13.4%
   (an LVT gate is 1.23 times slower than SLVT at SS). We plan for 20 to 24% SLVT on the closed
   database, 20 to 40 ps in all.
#. Synthesis at the grade's period. It estimates the netlist 74 ps short at 769 ps, where the compact
   netlist was 11 ps short at 833 ps, so both reach about 843 ps by its estimate and no gain is
   expected. It is kept because synthesis reads the same constraints as the layout.
#. Placement of the fit units and the lane sums. The worst paths drive 0.4 to 2 fF per stage, and their
   wires are a small share of the delay: under 5 ps.
#. Sizing and buffering at 769 ps. The repair that left +23 ps at 833 ps aims at the new period; 10 to
   20 ps.
#. RTL inside the pass loop's 20 cycles, only if the above fall short. The loop has no spare cycle, and
   in the baseline every fit stage from cycle 4 to cycle 9 of the fit (rem_s4, rem_s5, gain_s6,
   high_spc_s7, offset_s8, b_u_s9) misses by 28 to 41 ps, so moving logic between stages gains nothing.
   Only a stage with less logic helps: a carry-save form of the divider step (rem_s3 to rem_s4), and
   for the offset stage the rounding of b taken from a carry-save sum. These are candidates that have
   not been worked out.

Other budgets
~~~~~~~~~~~~~

* Hold. The 77 ps check at the SRAM inputs, 8 ps of uncertainty and the repair's 10 ps margin stay at
  SS and FF in both modes. An SLVT launching register is 13 ps faster to QN at FF than an RVT one, and
  37 ps faster at SS (Liberty, 2.7 fF, with the early derate), so its hold paths lose that much. The
  repair works at both corners and pads them, sized by the loss at SS.
* Drop. The SRAM power for the drop analysis rises from 1.5 to 1.625 mW and the cells' switching power
  with the clock, both by 8.3%, so the compact block's 1.31% becomes about 1.42% (est.) of the block's
  1.5% share. More SLVT adds leakage, which is 2.3 mW of the block's 141 mW at 1.2 GHz.
* Vt mix. SLVT at most 28% of cells on both databases, and RVT at least 35% after the recovery, whose
  margin and guards stay as they are. The compact recovery reached 79.4% RVT.
* Cells. About 70,000 synthesized and 80,000 placed cells, as for the compact derivative.

Trials are judged at placement and global route (no overflow, WNS near zero at 769 ps) before detailed
routing, and each that decides something has a record in runs/.

Closure
~~~~~~~

Means 2 and 5, with synthesis at the grade's period (means 3), closed the grade in two trials (run record *1.3 GHz grade: baseline and closure*). After
the tree 50 registers started failing paths and went to SLVT, and the repair at 769 ps took the closed
database to 21.5% SLVT of 81,201 cells. The second trial kept 15% instead of 20% of the tracks back on M3,
M5 and M7 at global route, where the first had run one track over at four gcell edges of the band's
inner row gaps. Sign-off then read +17.5 ps of setup at SS and +3.8 ps of hold at FF on the closed
database. The worst setup paths are the fit's b u product (11.8 ps of skew counting) and the block
context's read_entry register into every fit unit's Sp Sc (19 to 30 ps counting, since the register sits
on another branch of the tree). Useful skew on that register's leaf, or a copy of it for each fit unit,
would move the second; the first is at the fit's own logic depth. The clock tree, the placement and the
RTL stayed as they were.


Revision 2
----------

Revision 2 adds the IDLE flag to STATUS and raises the ID version to 0x02 (*BME interface*, section
Revision 2). The chip needs it late, after both compact databases were released, so it is made as a
functional ECO on the released recovered databases of both grades: bme_compact_recovery at 833 ps and
bme_fast_recovery at 769 ps. The revision-1 RTL, scripts and databases stay as they are and still build.
The RTL, bench and model changes of revision 2 form one patch, eco/rev2.patch, which make applies to a
copy of the sources in build/rev2 (``make eco-src``). The model needs no change.

The change
~~~~~~~~~~

The core already holds everything that tells whether it has work, in registers. We gather it in one
new register, busy in the block context, loaded every cycle with the OR of:

========================  =====================================================  =========
Unit                      Registers                                              Count
========================  =====================================================  =========
each input port (3)       queue count (2 bits), and the port register's beat     3 x 3
                          (valid and ready of the cycle before, ANDed)
reference fill            window write enables wr_en (2)                         2
current buffer            row of the block being loaded (4), halves in use (2)   6
block context             opened entries (2)                                     2
pass control              reading, turning, prepared, res_push                   4
result queue              res_valid, tail_valid                                  2
========================  =====================================================  =========

A seed or current beat waits in its queue until it is used, and a reference beat until it is written,
so the queue counts and the port registers cover every beat on its way. The seeder pops a block's first
seed only after the block's context entry has opened, and the current buffer counts a row as it pops
it, so a block whose seeds have started holds an opened entry, and one whose current beats have started
holds a row count or a half, until pass control releases it in turnaround cycle 17. turning then runs
to cycle 18, res_push marks the cycle in which the result enters its queue, and the queue holds it until
it is taken. IDLE is the inverse of busy.

The status word grows from 16 to 17 bits, IDLE at the top, in both status_hold (core side) and status
(APB side), and a read of STATUS returns it as bit 16. Every request of the handshake loads the current
word, as in revision 1. A second new register, busy_seen, follows busy one cycle later, and status_dirty
is also set while the two differ, so a word follows every change of IDLE. busy's next value comes from
all over the core and arrives about 830 ps after the clock at the layout tool's estimate, so the change
is taken from the two registers and not from that value. The ID constant's version byte becomes 0x02.

The netlist edits
~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so eco/rev2.tcl writes the change out as cell additions and pin
connections on the routed database, and finds every object by its register or port name. Every flop of
this design is a scan flop with only an inverted output (QN), and synthesis may store a register
inverted. The script therefore reads each register's stored polarity before it uses it: with the
domain's reset held by case analysis, the D pin shows the reset value when the register is stored as is
(the port registers, which have no reset, are read with their input held). Every register that the ECO
reads was stored as is in both netlists. The edits, with the kit cells they take (all RVT):

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Edit
     - How
     - Cells
   * - busy
     - OR2 of the two port-register bits of each port (not a beat), AND gates over the other registers of
       each unit, two NAND4 and an OR2 into the new flop u_block_ctx.busy. Each register is read through
       a BUFx2 of its own placed beside it, since a direct wire to the gate, tens of um long, made
       half_full[0] of the current buffer 135 ps slow and failed 384 endpoints of its queue by up to 54 ps
       at sign-off (first trial, 1.3 GHz grade).
     - 28 BUF, 4 OR2, 5 AND4, 1 AND3, 2 NAND4, 1 flop
   * - busy_seen and the update
     - New flop u_block_ctx.busy_seen from the inverse of busy's QN. The inverter that drove
       status_dirty's D pin gives way to a NAND2 that also takes the XNOR of busy's and busy_seen's QN,
       so the D pin's path keeps its length. That inverter is the ECO's one removed cell.
     - 1 flop, 1 INV, 1 XNOR2, 1 NAND2
   * - status_hold[16] and status[16]
     - A flop each, loaded by a copy of the AO32 that loads bit 15 of the same register. Each pin of the
       copy that bit 15 takes from its own output, or from the count's bit 15 (core side) or from
       status_hold[15] (APB side), moves to bit 16's signal in the same polarity, and every other pin stays
       on the register's shared select nets.
     - 2 flops, 2 AO32, 2 INV
   * - status_stale
     - New flop u_apb_regs.status_stale, the APB reset of one cycle before. Each of the 17 status bits
       takes its keep and load selects from two new nets, load AND NOT stale and keep OR (load AND stale),
       read by role from each bit's AO32.
     - 1 flop, 1 INV, 1 AND2, 1 AO21
   * - apb_prdata[16]
     - A STATUS read decoded from the ports' input buffers (apb_paddr 0x010, apb_psel, apb_pwrite low) and
       the APB reset, ANDed with status[16] and ORed into the flop's D pin
     - 3 NOR4, 1 AND4, 1 NAND3, 1 NOR2, 1 OR2
   * - ID version
     - An ID read is the D pin of apb_prdata[30], which only ID sets. Bit 8 is ANDed with its inverse
       and bit 9 ORed with it.
     - 1 INV, 1 NOR2, 1 OR2

That is 65 cells, five of them flops, with one inverter removed. The repair of the new nets that follows
added one BUFx2 on the 1.2 GHz grade (66 cells in all) and sized one OR2 up to OR2x4 on the 1.3 GHz
grade.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop starts at its sibling register (busy and busy_seen at status_dirty, each bit 16 at its bit
15), and each gate at the mean position of the cells on its nets. The script takes the fill cells out,
locks every start cell, and lets the detailed placer move the new cells alone onto the nearest free
sites. The gates of busy therefore sit beside the units whose registers they read (the reference and
current ports at the west edge, the seeder in the north region, pass control and the result queue in
the field), and the flops and the STATUS logic sit in the south-east corner with the block context's
status registers and the APB registers. No start cell moved. The fill goes back into the gaps that are
left after routing.

The new flops take the leaf clock net of their sibling register (busy and busy_seen that of
status_dirty), so each runs on the same ungated branch of its own clock, and the tree gains five sinks
and no cell. Each new flop joins its domain's scan chain right after the nearest chain flop on the same
leaf net, takes that flop's scan enable, and keeps any hold buffers of the link ahead of it. The chain
order file build/bme_*_eco/scan_chains.txt is rewritten with the five flops in place: three in core
chains and status[16] and status_stale in chain 15.

Only the nets whose pins changed lose their wires. The global router routes them and the new nets with
the flow's layer reserves and the M7 blockages in place, and the detailed router then routes them. The
repair that follows is held to the new and touched nets: every other net and every start cell is marked
dont_touch, and LVT and SLVT are barred.

Timing step
~~~~~~~~~~~

The recovered blocks keep only 2 ps of setup, and the rerouted nets and new loads can take that from
paths that the ECO does not touch: the 1.3 GHz grade's first full build met every new path but read
-0.05 ps at sign-off on a lane product path (window 0's row[96] to lane 7's p[23]). The ECO therefore
ends with a timing step, like the leakage recovery: sign-off's extraction of the edited layout
(``signoff run --only parasitics``) is read by the layout tool in a fresh session, and every path below
2 ps at SS gets the next faster flavour of its footprint on its cells, from the end back, while the path
gains and each swapped cell keeps its hold slack at the flow's 10 ps margin or where it was. A swap keeps
every wire. The step swapped 4 cells on the 1.2 GHz grade and 18 on the 1.3 GHz grade, all in the lanes
and fit units, and none of the new cells.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The worst new paths at SS and FF, from the timing step's report on sign-off's extraction of each
ECO layout (build/bme_*_eco/reports/new_paths.rpt):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 1.2 GHz (833 ps)
     - 1.3 GHz (769 ps)
   * - busy's tree into busy, setup at SS
     - +194.5 ps
     - +97.1 ps
   * - raise into status_hold[16], setup at SS
     - +103.6 ps
     - +37.4 ps
   * - into status_dirty through the NAND2, setup at SS
     - +150.6 ps
     - +19.6 ps
   * - status_hold[16] into status[16] (crossing, one core period)
     - +616.4 ps
     - +559.8 ps
   * - new scan links, hold at FF
     - +23.3 ps
     - +22.5 ps

Sign-off's whole runs read the block's worst setup at +2.03 ps on both grades, the recovery's own
margin, and its worst hold at +10.1 and +9.2 ps at FF, as before the ECO.

A metal-only version
~~~~~~~~~~~~~~~~~~~~

The same change in metal only would have needed a spare-cell base laid down with revision 1, with the
spares in the right places. By kit cell: five scan flops (SDFHx1) on the ungated leaf clocks of the
block context and of the APB registers, since a metal change cannot add a sink to the tree cheaply, 28
BUFx2 beside the registers that busy reads (in the port registers, the reference fill, the current
buffer, the seeder, the block context, pass control and the result queue, one more from the repair on the 1.2 GHz grade), six AND4x1, one AND3x1, six
OR2x2, two NAND4xp75, one NAND3xp33, one NAND2xp5, one XNOR2xp5, three NOR4xp75, two NOR2x1, two AO32x1,
one AO21x2, one AND2x2 and five INVx1, most of them in the south-east corner. Two things of this ECO are
not metal: the inverter removed from status_dirty's D pin, where a metal-only change keeps it and ORs the
term after it (one more stage, which the 1.3 GHz grade's +19.6 ps would just cover), and the 4 and 18
flavour swaps of the timing step, which change the threshold implants. Without them the 1.3 GHz grade
would have kept a path at -0.05 ps, so a metal-only version needs a few ps of margin left by the
recovery on the paths near the new wires.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

signoff/bme_compact_eco.toml and signoff/bme_fast_eco.toml take their grade's limits unchanged, run the
patched bench at their grade's period, prove the ECO's netlist against the patched RTL and its own
synthesis, and compare the result with the recovered database's DEF in a [frozen] table. Its figures
from the record runs at 4ea5586:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - bme_compact_eco
     - bme_fast_eco
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_added
     - at most 100
     - 66
     - 65
   * - cells_removed
     - at most 10
     - 1
     - 1
   * - cells_resized (flavour swaps)
     -
     - 4
     - 18
   * - nets_rerouted
     - at most 200
     - 143
     - 146

Spare cells
-----------

The released block has no spare cells, so any late change, even one gate, needs new base masks. For
tape-out, both grades of the compact outline get a spare-cell base: the released recovered database
(bme_compact_recovery at 833 ps, bme_fast_recovery at 769 ps) with groups of unused cells in free sites
and a larger setup margin. It is revision 1 in function and becomes the tape-out base of revision 1
(bme_compact_spare and bme_fast_spare). A later change then takes its gates from the spares and costs
only metal and via masks.

The mix
~~~~~~~

Every group holds the same mix of RVT cells. We sized it from what revision 2 needed (*Revision 2*,
section A metal-only version) and from what small control changes usually need: a register or two, a
few gates of each kind to build an enable or a decode, inverters, and buffers to tap a signal without
loading it.

================  =========  ===========================================================
Kit cell          Per group  Use
================  =========  ===========================================================
SDFHx1            2          register, with scan pins, on either clock
BUFx2             6          tap beside a register that new logic reads
INVx1             2          polarity, or a tap of the inverse
NAND2x1           1
NAND3x1           1
NAND4xp75         1          the largest NAND4
NOR2x1            1
NOR3x1            1
NOR4xp75          1          the largest NOR4
AND2x2            1
AND3x1            1
AND4x1            1
OR2x2             2
OR3x1             1
OR4x1             1
AO21x1            1
AO22x1            1          with an INVx1, a two-input multiplexer (the kit has no MUX2)
AO32x1            1
OA21x2            1
OA22x2            1
XOR2x1            1
XNOR2x1           1
TIELOx1           2          each ties half of the group's inputs
================  =========  ===========================================================

That is 30 spares and 2 tie cells, 3.82 um2, in a group. Every input of a group, the flops' D, SI, SE
and CLK included, is tied low by one of the group's two tie cells, and every output is left open. No
spare drives a net, and no group shares a tie cell with another, so a metal edit that takes a pin off a
tie net changes only that net. Names say where a spare is: spare_GROUP_KIND_N, such as
spare_r2c4_nand2_0 or spare_apb_sdfh_1, and the tie cells spare_GROUP_tie_N on nets spare_GROUP_lo_N.

Clocks and scan
~~~~~~~~~~~~~~~

A spare flop's CLK stays tied low until the flop is used. The metal change that uses it moves CLK to the
ungated leaf net of the register that it sits beside in function (finding E2 of revision 2), in
whichever domain that is. Tied, a spare flop serves core_clk and apb_clk alike, adds no sink, load or
power to either tree, and leaves the released tree and its skew as they are. Hanging the spares on leaf
nets now would fix each one's domain and branch, add 48 sinks to the tree, and still need a wire to
the right leaf later if the nearest spare sat on another branch. The timer sees a tied flop as an
unclocked register with nothing to time, and the frozen check of the spare base lists the spare flops
under except for logic and clock_tree, since it counts each as an added register and sink.

The spares stay out of the scan chains. Their SI and SE are tied low and their clock does not toggle,
so in shift mode they hold and nothing reads them. A used spare joins its domain's chain through its
own SI, SE and QN in the metal change, which rewrites the chain order file.

In the four-state reset check the spare flops start unknown and stay so, since their clock never
rises. Their QN pins are open, so no control output sees them. Equivalence sees them as registers that
drive nothing.

Where the groups go
~~~~~~~~~~~~~~~~~~~

Fifteen groups stand on a regular grid of 5 columns by 3 rows over the core, at x = 18, 54, 90, 126 and
162 um and y = 20, 60 and 100 um, so that every point of the core lies within 18 um in x and 20 um in y
(38 um of Manhattan wire) of a group. Nine more stand at the control units, each at the median position
of the unit's control registers in the released database:

=========  =====================================================  ========================
Group      Registers                                              Unit
=========  =====================================================  ========================
apb        u_apb_regs status                                      APB registers
status     u_block_ctx status_hold, status_dirty                  status handshake
context    u_block_ctx opened, handshake                          block context
pass       u_pass_ctrl (all)                                      pass control
seeder     u_seeder.u_stream_in count, port_valid, port_ready     seed port
ref        u_ref_fill.u_stream_in count, port_valid, port_ready;  reference port and fill
           u_ref_fill wr_en
cur        u_cur_buf.u_stream_in count, port_valid, port_ready    current port
rows       u_cur_buf row, half_full                               current buffer
result     u_result res_valid, tail_valid                         result queue
=========  =====================================================  ========================

A port's data registers are left out of its point: they outnumber its control registers by far and
sit along the west edge, while a late change reads the counts and handshakes. A tap must sit beside the
register that it reads, because its wire loads that register's paths, so the six buffers and two
inverters of a unit's group do not stay at the group's point. They stand beside the unit's registers,
spread over them, each next one beside the register farthest from those already taken. The apb and
status groups both land in the south-east corner, which with the grid group there holds three groups
(six flops).

24 groups make 768 cells: 0.97% of the 79,500 cells of bme_compact_recovery and 0.95% of the 81,218 of
bme_fast_recovery, and 92 um2, 2.2% of the 4,251 um2 that the fill holds at 1.2 GHz. The free sites are
not spread evenly: in the logic field east of the SRAM band about 20% of each 15 um tile is fill, in
the band's channels 6 to 16%, and under the SRAMs none. A group needs 3.8 um2. In the field the placer
put every cell within 7 um of its point; where a grid point falls on or beside an SRAM (r2c1 and r3c1 at
x = 18 um) the cells went up to 23 um away to the nearest channel (build/bme_*_spare/reports/spares.txt).

Setup margin for metal changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovery left 2 ps of setup on about 1,000 paths of each grade. A metal change cannot give a cell
another flavour, and its wires and loads take a few ps from the paths beside them: the first metal
layouts lost 4.8 ps on a fit path through 0.6 fF of coupling from a new wire, and 29 ps on the paths of
a register whose tap stood 22 um away. So the spare base first restores a guard of 8 ps, by the
recovery's rule in reverse: along each path below the guard, from its end back, a logic cell goes to
the next faster flavour of its footprint where the path gains and the cell's hold slack stays at the
flow's margin. A swap keeps every wire, so sign-off's extraction of the closed block times it. The
guard gives up some of the recovery's leakage, and the Vt report and the record give the cost.

Adding them
~~~~~~~~~~~

eco/spare.tcl, the same script for both grades, makes the spare base from the recovered routed
database. After the guard, it takes the fill out, locks every start cell, sets each spare at its point
and lets the detailed placer move the spares alone onto the nearest free sites, then puts the fill
back into the gaps. The tie nets are the only new nets, and the router routes them alone within the
flow's layers and the M7 blockages. It may move a few neighbouring wires to make room.

Sign-off (signoff/bme_compact_spare.toml and bme_fast_spare.toml) runs the revision-1 bench at the
grade's period, proves the netlist against the revision-1 RTL and its synthesis, and compares the
spare base with the recovered DEF: ports, pins, pin order, outline, placement, logic and the clock tree
stay, with the spare flops excepted. The goals are cells_moved 0, cells_removed 0 and cells_added at
most 1,000.

The spares count in the Vt mix as RVT cells, which lifts RVT by 768 (1 - r) / (N + 768), about 0.2 points
at r = 75%, so the Vt report gives the mix with and without them, and both must meet the limits. Their
leakage and that of the guard are recorded at TT before and after.

Revision 2 in metal only
------------------------

Revision 2 is made again on each spare base, with exactly the function of release 1.4: eco/rev2.patch,
its bench and its two faults unchanged, ID 0x424D0208. The script eco/rev2_metal.tcl makes the edits
of eco/rev2.tcl in the same order, but takes every cell from the spares and adds, removes, resizes and
moves none. The results are bme_compact_metal and bme_fast_metal.

Mapping the edits
~~~~~~~~~~~~~~~~~

Each cell of the edit is first made as an unplaced stand-in, exactly as 1.4 made it. Each stand-in then
becomes the nearest unused spare of the same function, with the drive that the mix has, and is
deleted. A flop goes to the spare nearest its sibling register, a tap to the spare buffer nearest the
register it reads, and every other gate to the spare nearest the mean position of the cells on its
nets (start cells and spares already taken), in the order of the edit. Moving a pin is a metal change:
the spare's input leaves its tie net and joins the signal, and its output joins a new net.

Two edits of 1.4 were not metal. 1.4 removed the inverter that drove status_dirty's D pin and put a
NAND2 in its place. Here the inverter stays in use: the inverse of the new term is ANDed into the input
of the AND-OR gate ahead of it that is a factor of its product and has the most slack (C1 of an OA331,
fed by the core reset's synchronizer), since NOT(X AND F) OR t = NOT(X AND (F AND NOT t)). The D pin's
path then keeps its cells and wires; a spare NAND2 in the inverter's place had missed by 18 ps at 1.3
GHz. The flavour swaps of 1.4's timing step are not done; the spare base's guard stands in for them.

A used spare flop takes the ungated leaf net of its sibling register (busy and busy_seen that of
status_dirty, each bit 16 that of its bit 15, status_stale that of status[15]) and joins that domain's
chain after the nearest chain flop on the same leaf, as in 1.4, with that flop's scan enable.

Routing and masks
~~~~~~~~~~~~~~~~~

Only the nets whose pins changed are routed. Nets that lose a pin (the tie nets, the scan links, the
factor input's net) lose their wires, since a wire left on a pin that moved would short it to its new
net. Nets that only gain a pin (the signals that a tap reads, the leaf clock nets) keep their wires and
gain a branch. New wires are guided below M6, and the detailed router routes these nets alone, but it
may move neighbouring wires to make way, on any layer. The masks of the spin are the metal and via
layers whose shapes differ from the spare base, and the frozen check compares every one of them, so
the record names each.

Sign-off (signoff/bme_compact_metal.toml and bme_fast_metal.toml) runs the patched bench at the
grade's period, holds the two faults of 1.4, proves the netlist against the patched RTL and its
synthesis, and compares the result with the spare base's DEF: ports, pins, pin order, outline,
placement and base layers stay, and so does every metal and via layer that the change does not need.
The goals are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted at most
300.

Hazards
~~~~~~~

A spare is never as close as a placed cell. The taps load their registers' outputs with the wire to
the spare, gates sit a few um farther from their nets than in 1.4, and every rerouted net adds coupling
beside it. The guard of the spare base and the taps beside the control registers cover this; sign-off
times every path of both metal databases, and the metal script reports the new paths on sign-off's
extraction.


Revision 3
----------

Revision 3 is the next tape-out base of both grades: revision 2's function, with the SRAM clock power
that no access needs removed at its cause, and ID version 0x03. It is laid out fresh from synthesis in
the compact outline, with the same floorplan, grid and pin scripts, so the chip's abstract does not
move. Its sources are revision 2's with eco/rev3.patch applied on top, made by make in build/rev3. The
frozen RTL and the scripts of every released database stay as they are.

Why the SRAMs draw so much
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's two-port view charges 1.345 pJ on every rising and every falling edge of rclk and of wclk,
whatever ren_in and wen_in are. A port that sees core_clk on every cycle therefore draws 2.69 pJ a
cycle, 3.23 mW at 833 ps and 3.50 mW at 769 ps, and the 34 ports of the 17 SRAMs would draw 110 mW
clocked without a break. In revision 2 every bank of a window hangs on the window's one gate, which is
open for any read, the row register's load and any fill write, and the current-block SRAM sees core_clk
on both ports on every cycle. A search read uses only the four banks of one row parity, and a fill beat
writes four banks of one window, so most of those edges carry no access.

The change
~~~~~~~~~~

* Each SRAM wrapper (bme_sram_128x64, bme_sram_64x64) gets two clock gates behind bme_clock_gate, one
  for each port. rclk and wclk then pulse only on a cycle with an access.
* The read port also leaves out a read of the word that it already holds. The wrapper keeps the address
  of its last read (on the read clock) and a valid flag, which any write and the reset clear. A read of
  the same address with the flag set takes no edge and ren_in stays low, and rdata_out keeps the word.
  Consecutive search reads use the same bank address on about two of every three cycles, because the
  read column moves by four samples a cycle and a bank holds eight, and every current-block word is
  read on two cycles.
* The window's own gate now clocks only the row register and its parity flop, and opens for a read and
  the cycle after it (rd_en or rd_en_q). Fill writes no longer open it.
* The current-block SRAM takes the same wrapper, so its read port pulses only while pass control
  reads, and its write port only for a write cycle of the load.
* ID reads 0x424D_03LL (LL the lane count).

All enables are decoded from registers in one or two gates: a bank's read enable is the window's read
enable (pass control's reading register) with the row parity of rd_y and the phase enable, and a bank's
write enable is the fill's wr_en register with wr_slot[0]. They are the same signals that reach ren_in
and wen_in in revision 2. The tree balances the SRAM pins through their gates, so a gate's clock pin
sits early by the gate's own delay and the enable check has that much less than the SRAM's enable pin.

Between reads the read port sees no edge, so rdata_out holds the word of the last read. The row register
loads only in the cycle after a read (rd_en_q), and the lanes take current samples only while pass
control reads, so nothing uses the held word.

Clock tree
~~~~~~~~~~

The 34 new gates each drive one SRAM clock pin and, for a read gate, the seven flops of the last read
address. The tree stage moves every gate to the centre of its sinks, so each SRAM gate sits at its
macro's clock pin. The SRAM pins stay the balanced sinks, and the tree builder balances them through
the gates and puts a clock buffer between each gate and its pin, since ICGx1 alone would give the pin
about 385 ps of slew at SS. The SRAM clock pins must still arrive within 25 ps of the mean register
arrival at SS and FF, and the window's gate keeps its row register.

Test modes
~~~~~~~~~~

The gates' test enable is scan_en, as for every other gate, so both ports of every SRAM pulse on every
shift cycle and the SRAMs take writes at the shifting addresses, as in revision 2. In capture and at
speed the gates follow their functional enables from scan flops, and the enable checks are timed at
10 ns and at the grade's period against the gates' own clock arrivals.

Power estimate
~~~~~~~~~~~~~~

A window bank would be read on half of its window's read cycles and written on half of the fill's
beats for its window, and the current-block SRAM read on every read cycle and written on two cycles a
beat. At 384 read cycles in 510 that gives about 26 mW for the 17 SRAMs at 833 ps and 28 mW at 769 ps,
against 86.6 mW of Liberty power in revision 2. With repeated reads left out the read edges fall by
more than half again. The edge counts on the workload are in the run record *Revision 3 power*.

Databases
~~~~~~~~~

Each grade gets a closed database (bme_compact_rev3, bme_fast_rev3), the leakage recovery ECO on it
(_rev3_recovery) and the spare base with the spare groups of revision 1 and their 8 ps guard
(_rev3_spare), each with a sign-off configuration that includes the grade's locked limits. The spare
bases are signed off in func, shift, capture and atspeed, and the other four in func and shift. In the
sections *Scan and clock gating* and *Test modes*, what is said of the window gates clocking the SRAMs
holds for revisions 1 and 2. In revision 3 the window gate clocks only the row register, and the SRAM
ports have their own gates with the same test enable, so in shift every SRAM port still pulses on every
cycle.


Verification
------------

A reference model in model/ follows this plan, and the self-checking testbench in tb/ is written from
it and from *BME interface* by someone other than the RTL's author. It has 12 runs, chosen with the
plusarg test.

==============  ==========================================================================
Run             Content
==============  ==========================================================================
directed        hand-worked cases with known results, and timing cases (the seeder's factor time,
                snapshots against a DISTANCE write, a result taken as the next enters the queue,
                a 258-block row with held-back strips)
random          random blocks and register settings
workload        sustained workload, prints the block rate and gives the activity for power
backpressure    back-pressure on all ports
core_reset      core resets in mid-row with a result waiting, while the seeder forms scale factors,
                and with every port idle
row_reset       core resets at row boundaries
apb_reset       APB resets during traffic
registers       register changes and errors
range           vectors at the range limits
status          STATUS after traffic stops
late_seeds      seeds that arrive late, and current blocks held back behind the previous
                block's result
restart         the seed sender stops in mid-row and the core is reset, and a sender starts
                again one or more rows later (up to seven ahead, or the reference stream eight
                ahead), some with another sender paused at its marker, while the other streams
                pass the rows between
==============  ==========================================================================

The testbench fills the seed bits that the format ignores with misleading values. Every seed after a
row's first carries the next row's id, and every seed after a block's first has bit 34 set, except
one that may be the first seed taken after a core reset. A port that lost track of block boundaries
would therefore take a false marker, and the reset and restart runs rely on this.

All 12 runs pass on the RTL, both in Verilator and in the four-state simulator. Project scripts cover
the scan shift through each chain, a four-state reset check, the Vt mix, and the floorplan and scan
settings in CI. The design review and the run that covers each finding are in *BME design review*.

Sign-off draws mutants from the RTL, and a seed picks another draw. We answer the survivors of four
draws: the default one, which CI runs, and those of seeds 1, 2 and 3. On the RTL of commit d5b1f63 the
runs catch 27, 27, 29 and 29 of 30 mutants over all modules (26 are required) and 18, 18, 20 and 18 of
20 in control logic (14 are required), in that order (sign-off mutants check, run record *Mutant draws*).
Before the tests that the record lists, seed 1 caught only 23 of 30, and the record gives the test that
now catches each former survivor. The mutants below still survive. None of them changes what this plan
or *BME interface* fixes at the ports. The last two change when the APB side copies the registers, but
only within what *BME interface* allows, and the others change nothing at the ports.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 36 64

   * - Mutant (draws)
     - Why no run fails
   * - First stage of u_apb_in_reset_sync in bme_block_ctx, which brings the APB reset into
       core_clk, inverted (default, seed 1)
     - The core then raises its status request when the APB reset starts instead of when it ends.
       The APB side answers the request once it leaves reset, so STATUS is still resent within its
       lag.
   * - Bit 0 of window 1's base_x, the first column of a pass, inverted at its hold flop (default)
     - The bit toggles while it holds, but it is read only at even distances from its load, where
       it equals the loaded value.
   * - Spp of lane 5 accumulating without stage_valid[5] (default)
     - The extra additions come only at the edges that the lane's gate passes before the pass's
       first sum, which reloads Spp.
   * - fix_y loaded in every cycle instead of when a pass is prepared (default, seed 2)
     - Its source changes only in the cycle in which fix_y is loaded anyway.
   * - turning inverted in its hold path while a pass reads (default)
     - The flag then toggles during the reads, while the turnaround count stands at 0, 19 or 20,
       which no turnaround step decodes.
   * - Window 1's clock gate held open, by its test enable (seed 1) or its enable (seed 3)
     - The SRAMs and the row register then see every clock edge. A read or write still needs its
       enable, and the row register loads only in the cycle after a read, from a parity bit that was
       loaded with that read in either case. Only the power changes.
   * - The +48 limit of lane 4's validity check turned into +50 (seed 1)
     - Lane 4 has dx = 0, so its moving x is the centre's, which is always in range. The seeder
       clamps every pair, and the best pair comes from a valid lane.
   * - The compare's finish flag set instead of cleared by reset (seed 1)
     - The best-so-far registers then load from the group registers during reset and once after it.
       The first pass of every block replaces them, because its dx = 0 lane is always valid, and no
       centre or result is taken before that.
   * - blk_row_start loaded in every cycle instead of when a block starts (seed 1)
     - It then follows the oldest context entry, which is the running block's until its release in
       cycle 17 of its last pass. The result takes the flag in cycle 18, from the value loaded in
       cycle 17, which is still the running block's.
   * - The APB acknowledge not held, so that it falls one apb_clk cycle after it rises (seed 3)
     - While the request is still seen high the APB side serves it again, and each serve copies the
       registers and the status word at one apb_clk edge after the request rose. The core takes the
       first acknowledge, and a new request that meets a repeated one gets registers copied after it
       rose. Every snapshot and STATUS value is one that the specification allows.
   * - The holding register loaded in every apb_clk cycle except the one that serves a request
       (seed 3)
     - A snapshot then holds the registers one apb_clk edge before the serving edge. The request
       needs two synchronizer edges to arrive, so every write that completes before a block's first
       seed is offered is still in its snapshot, and writes keep their order. Only writes that
       complete after the first seed can move to the next snapshot, and their order is free.
