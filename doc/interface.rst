BME interface
=============

The block talks to its encoder core over four valid/ready streams on core_clk and takes its settings
over an APB port on apb_clk. The reference, current-block and seed ports bring in a row of blocks at a
time, and the result port returns one result for each block, in block order. The search itself is
described in *BME design plan*.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - core_clk
     - in
     - 1
     -
     - search clock, 833 ps (769 ps in the 1.3 GHz grade)
   * - apb_clk
     - in
     - 1
     -
     - register clock, 10 ns, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - reset of the core_clk domain, active low
   * - apb_rst_n
     - in
     - 1
     - async
     - reset of the apb_clk domain, active low
   * - ref_valid
     - in
     - 1
     - core
     - reference beat offered
   * - ref_ready
     - out
     - 1
     - core
     - reference beat taken when ref_valid is high too
   * - ref_data
     - in
     - 256
     - core
     - two rows of one 16-column strip of one window
   * - ref_row_start
     - in
     - 1
     - core
     - first beat of a row's first strip
   * - ref_row_id
     - in
     - 4
     - core
     - row number modulo 16, read only with ref_row_start
   * - cur_valid
     - in
     - 1
     - core
     - current-block beat offered
   * - cur_ready
     - out
     - 1
     - core
     - current-block beat taken when cur_valid is high too
   * - cur_data
     - in
     - 128
     - core
     - one row of 16 samples of the current block
   * - cur_row_start
     - in
     - 1
     - core
     - top row of the row's first block
   * - cur_row_id
     - in
     - 4
     - core
     - row number modulo 16, read only with cur_row_start
   * - seed_valid
     - in
     - 1
     - core
     - seed offered
   * - seed_ready
     - out
     - 1
     - core
     - seed taken when seed_valid is high too
   * - seed_data
     - in
     - 64
     - core
     - one seed vector with its flags and row id
   * - res_valid
     - out
     - 1
     - core
     - result offered
   * - res_ready
     - in
     - 1
     - core
     - result taken when res_valid is high too
   * - res_data
     - out
     - 128
     - core
     - best pair, gain, offset and cost of one block
   * - res_row_start
     - out
     - 1
     - core
     - this result is the first of its row
   * - res_row_id
     - out
     - 4
     - core
     - row number of the result's row, with every result
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - APB
     - APB transfer control
   * - apb_paddr
     - in
     - 12
     - APB
     - byte address
   * - apb_pwdata
     - in
     - 32
     - APB
     - write data
   * - apb_prdata
     - out
     - 32
     - APB
     - read data
   * - apb_pready
     - out
     - 1
     - APB
     - transfer completes
   * - apb_pslverr
     - out
     - 1
     - APB
     - transfer refused, with apb_pready
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable, low in normal operation
   * - scan_mode
     - in
     - 1
     - shift
     - test mode, bypasses the reset synchronizers, low in normal operation
   * - scan_in
     - in
     - 16
     - shift
     - chain inputs
   * - scan_out
     - out
     - 16
     - shift
     - chain outputs, low in the RTL and driven once the layout stitches the chains

Chains 0 to 14 are on core_clk and chain 15 is on apb_clk.

Port timing
~~~~~~~~~~~

All outputs are driven from registers, apart from the gating of ready, res_valid and apb_pready by the
synchronized reset. Every input except res_ready is registered before it meets other logic, apart from
the APB port, where the response is decoded straight from apb_paddr and apb_pwdata (see APB transfers).
res_ready pops the result queue directly, within the result port's budget. The budgets
below are the input delay on an interface's inputs and the same output delay on its outputs, counted
from the mean clock arrival at the block's registers.

===============  =====  ==================================  =========
Interface        Edge   Budget each way                     Mode
===============  =====  ==================================  =========
Reference        west   375 ps                              func
Current block    west   333 ps                              func
Seed             north  417 ps                              func
Result           east   375 ps                              func
APB              south  40% of the apb_clk period (4 ns)    func
Scan             south  40% of the chain's clock period      both
Clocks, resets   south  resets are asynchronous inputs      both
===============  =====  ==================================  =========

The row-id and row-start signals belong to their interfaces. The scan budget is 333.2 ps for chains 0 to
14 and 4 ns for chain 15 in the functional mode, and 4 ns for every chain in the shift mode, where both
clocks run at 10 ns.

Streams
~~~~~~~

A beat moves on a rising edge of core_clk at which valid and ready are both high. The block's ready
outputs do not depend on the valid inputs in the same cycle. A sender may change or withdraw a beat
that has not yet moved. On the result port the block keeps res_valid high and res_data, res_row_start
and res_row_id unchanged until the result is taken.


Data formats
------------

Samples are 8-bit luma, and byte k of a field is bits 8k + 7 to 8k. Vectors are in integer samples.

Reference beat
~~~~~~~~~~~~~~

=========  ===============================================================
Bits       Content
=========  ===============================================================
127:0      row 2r of the strip, byte k is column k from the strip's left
255:128    row 2r + 1 of the strip, in the same order
=========  ===============================================================

A strip is 64 beats. Beats 0 to 31 carry window 0 (reference 0) with r = 0 to 31, and beats 32 to 63
carry window 1 (reference 1) in the same order. For the row of blocks whose top picture row is T, window
row y is picture row T - 24 + y, and strip k of the row holds picture columns 16(k - 3) to
16(k - 3) + 15. A row of N blocks carries N + 6 strips. The sender pads outside the picture, and the
block takes whatever it sends.

Current-block beat
~~~~~~~~~~~~~~~~~~

A beat is one row of the block, and byte j of cur_data is column j (0 leftmost). A block is 16 beats,
top row first. Block n of a row covers picture columns 16n to 16n + 15.

Seed
~~~~

=========  ===============================================================
Bits       Content
=========  ===============================================================
15:0       mvx, signed
31:16      mvy, signed
32         reference r that the vector points into
33         last seed of the block
34         row start, set on the first seed of a row's first block and 0
           on the first seed of every other block, ignored on later seeds
39:36      row id, read only when bit 34 is set on a block's first seed
other      ignored
=========  ===============================================================

A block has one to four seeds and ends at the seed with bit 33 set. The first seed gives the block's
predictor. Seeds other than a row's first may carry any row id. After a core reset the block finds a
row start by bit 34 alone, and it takes the first seed that it receives as a block's first seed. A
sender that is in mid-block at the reset must therefore send that seed with bit 34 low. Seeds beyond
the first min(4, PASSES) of a block, a fifth or later seed sent in error included, are taken and
dropped.

Result
~~~~~~

=========  =======  =====================================================
Bits       Field    Content
=========  =======  =====================================================
15:0       mv0x     signed, -48 to 48
31:16      mv0y     signed, -24 to 24
47:32      mv1x     signed, -48 to 48
63:48      mv1y     signed, -24 to 24
70:64      a        gain in Q6, 0 to 127
80:71      b        offset, signed, -506 to 255
127:81     cost     unsigned, below 2^35
=========  =======  =====================================================

How a, b and the cost are formed is given in *BME design plan*, section Arithmetic.


Rows
----

All three input streams describe the same rows of blocks. For each row the reference port carries
N + 6 strips, the current-block port N blocks and the seed port N blocks of seeds, and the n-th block
of each stream is block n of the row. The first beat of the row on each stream carries its row-start
marker and the row id, and each row's id is one more, modulo 16, than the previous row's. The block
returns one result for each block of the row, in order, and the first one has res_row_start high.
A row holds at most 505 blocks (511 strips). If the streams disagree on N for a row, the block's
behaviour is undefined until the next core reset.

At a row start each input port stops at its marker beat. Each input port has a three-entry queue behind
a registered ready, and the marker beat waits at the head of that queue while up to two more beats of
the same stream are taken into it. A sender therefore sees ready stay high for up to two beats after
the marker, and then low until the marker is released or its row dropped. The rule that releases the
markers, and that drops a row on a stream that has fallen behind, is in *BME design plan*, section Rows
and stream alignment. When a stream is told to drop its row, the beats queued behind its marker are
dropped with the rest of the row. In normal traffic the markers only wait for each other. After a core
reset each input port takes and drops beats until its marker. Results resume at the latest row among
the first markers that the three ports take after the reset ends, and the first result after the reset
has res_row_start high. Those first markers must belong to rows at most seven apart, since row ids are
taken modulo 16; otherwise the behaviour is undefined until the next core reset.

A stream that drops beats keeps its ready high while it does so. Blocks whose beats were dropped give
no result.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Reference fill against search reads
     - The fill writes a strip only when the fill rule of *BME design plan* allows, and a search does
       not read the slot that is being filled. A read and a write do not meet on one SRAM address.
       ref_ready stays low while the fill waits. Results do not depend on when reference beats arrive.
   * - Ping-pong halves of the current block
     - The next block loads into the free half while the other is searched. cur_ready stays low while
       both halves hold blocks that are not finished. A block's half is released in turnaround cycle 17
       of its last pass (*BME design plan*, section Pass turnaround), two cycles before its result
       enters the result queue. The half being searched is never written, and
       results do not depend on when current beats arrive.
   * - Seeds against the two block contexts
     - Seeds of a new block can wait (seed_ready low) while both context entries are in use, while the
       block's snapshot is on its way, and while the APB side is in reset.
   * - Register write against a block's snapshot
     - A snapshot is the registers as they stand at one apb_clk edge. It holds all of a write or none
       of it, and writes appear in snapshots in the order they completed. A write that completes
       before the block's first seed is first offered is in its snapshot. For a write that completes
       later the order is free, but once a write is in one block's snapshot it is in the snapshots
       of all later blocks.
   * - Register write during a search
     - Blocks already holding a snapshot finish with it. LAMBDA, DISTANCE and PASSES read back their new
       values at once.
   * - STATUS read while the count changes
     - The read returns the old or the new count, never a mix.
   * - Result back-pressure
     - A result stays offered until it is taken. The block holds up to two results, offers the second
       from the edge that takes the first, and starts a block
       only when a result slot is sure to be free at its end. With res_ready low the search stops
       between blocks and the input ports fill and lower ready. No result is lost, repeated or
       reordered, and the flow resumes when res_ready rises.
   * - Snapshot handshake and an APB reset
     - While the APB side is in reset no snapshot is taken and the next block waits to start. A block
       whose snapshot was requested around the reset gets either all the values from before the reset
       or all the reset values.
   * - Snapshot handshake and a core reset
     - Blocks in flight are cleared. After the reset the core waits for the APB side to finish any
       handshake it was in, and then continues. The APB registers are not affected.
   * - Row markers on the three ports
     - See Rows above. No port runs ahead of the others into a new row.


Registers
---------

=======  ========  ======  ==================================================  ============
Offset   Name      Access  Fields                                              Reset
=======  ========  ======  ==================================================  ============
0x000    ID        RO      [31:16] 0x424D, [15:8] version 0x01, [7:0] LANES    0x424D0108
0x004    LAMBDA    RW      [23:0] lambda                                       0
0x008    DISTANCE  RW      [6:0] d0, [14:8] d1, each 1 to 127                  d0 1, d1 2
0x00C    PASSES    RW      [3:0] passes, 1 to 15                               6
0x010    STATUS    RO      [15:0] blocks completed since the last core reset   0
=======  ========  ======  ==================================================  ============

ID and the reset value of PASSES are given at LANES = 8. PASSES resets to the smallest P with
P x LANES at least 48. d0 and d1 are the distances in pictures from the current picture to
references 0 and 1, and LAMBDA weighs the vector bits in the cost. STATUS counts modulo 2^16.

Bits outside the fields read as zero, and written values there are ignored. The following complete
with apb_pslverr high and change nothing:

* a write with any field out of range (d0 or d1 = 0, or passes = 0),
* a write to ID or STATUS,
* any access to another address, or with apb_paddr[1:0] not zero. A read of such an address returns 0.

APB transfers
~~~~~~~~~~~~~

apb_pready, apb_prdata and apb_pslverr are driven from registers. They are decoded in the setup
phase, straight from apb_psel, apb_pwrite, apb_paddr and apb_pwdata, and registered at the edge that
ends it. The 4 ns input budget leaves 6 ns of the apb_clk period for that decode. A transfer
therefore completes in the first cycle of its access phase, with no wait state.

While the APB domain is in reset apb_pready stays low, and it rises after the third or fourth rising
edge of apb_clk after apb_rst_n rises. A transfer whose setup phase falls inside the reset gets one wait
state, and a transfer whose access phase meets the reset waits until apb_pready rises. Either
completes as if it had started after the reset. A write takes effect, and a read returns the
registers' reset values.

Snapshots and STATUS
~~~~~~~~~~~~~~~~~~~~

Each block uses the values of LAMBDA, DISTANCE and PASSES from the snapshot which is taken when
the block starts. Which writes a snapshot holds is set out in Where requests meet.

STATUS follows the core's count of completed blocks. A block counts as completed when its result is
taken. With both domains out of reset, STATUS lags the count by at most about 100 ns (about 115
core_clk cycles), including when no further block arrives. After either domain leaves reset STATUS
again shows the core's count within the same time, and that count is 0 after a core reset.


Resets
------

Each reset input is synchronized to the clock of its domain for both assertion and release. A domain
enters reset on the second or third rising edge of its clock after its reset input falls, and leaves
it on the second or third edge after the input rises. A reset must be held for at least four
apb_clk cycles, with both clocks running. No port accepts a transfer while the logic behind it is in
reset, because ready, res_valid and apb_pready are held low then. Beats taken before the domain
enters reset are lost.

.. list-table::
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
     - low in reset, then high after the third or fourth rising edge of core_clk after core_rst_n
       rises, dropping beats until each port's row-start marker
     - unchanged, but a block's first seed waits until the APB side answers
   * - res_valid
     - low in reset, and a result not yet taken is lost
     - unchanged
   * - APB port
     - works as usual
     - apb_pready low in reset
   * - STATUS
     - shows 0 within about 100 ns after the core leaves reset
     - shows 0, and then the core's count within about 100 ns

When both resets are asserted together the block starts from its reset state, with the registers at
their reset values and STATUS at 0. At power-up both resets must be asserted.

Power-up rule. Until the first reset of a domain has acted, that domain's outputs (ref_ready, cur_ready,
seed_ready, res_valid and the result fields for core_rst_n; apb_pready, apb_prdata and apb_pslverr for
apb_rst_n) come from the flops' power-up state and carry no meaning. The first reset after power-up may
take effect on the first rising edge after power-up, since the synchronizer itself starts from an
unknown state. The handshake rules above, the second or third edge included, hold from the first reset
that has acted on. A sender therefore offers nothing, and a receiver takes nothing, before the first
reset of the domain has been held for four edges of its clock.

Scan
----

In normal operation scan_en and scan_mode are held low. For shift both are high and both clocks run at
10 ns, and in scan_mode the reset pins drive the resets directly. The clock gates are open while
scan_en is high.

Revision 2
----------

Revision 2 adds a flag that tells the chip's firmware whether the core holds any work, so that the chip
can stop the block's clocks while its stream is idle. It is built as a functional ECO on the released
compact databases (*BME design plan*, section Revision 2). Everything above holds for revision 2 as well,
except the two registers below and the timing note at the end of this section. The search results, the
block rate and every handshake are those of revision 1.

=======  ========  ======  ==================================================  ============
Offset   Name      Access  Fields                                              Reset
=======  ========  ======  ==================================================  ============
0x000    ID        RO      [31:16] 0x424D, [15:8] version 0x02, [7:0] LANES    0x424D0208
0x010    STATUS    RO      [15:0] blocks completed since the last core reset,  0
                           [16] IDLE
=======  ========  ======  ==================================================  ============

Bits 31:17 of STATUS read as zero. A write to STATUS completes with apb_pslverr high, as in revision 1.

Work
~~~~

The core's state at a core_clk edge is the state that its registers hold just after that edge. The core
holds work at an edge when any of the following is true there:

* It has taken a current-block beat or a seed of a block whose result has not yet been taken on the
  result port, and has not dropped that beat. Beats are dropped after a core reset up to each port's
  first row-start marker, with a row that the row alignment drops (section Rows), and for seeds beyond the
  first min(4, PASSES) of a block. A dropped beat counts until it leaves the port's queue, at most 16
  cycles after it is taken or its row is dropped.
* It has taken a reference beat that is not yet written into its window. A beat waits in the port's
  queue while the fill rule of *BME design plan* holds its strip back, or while its row-start marker waits
  for the other streams. A beat that neither holds back is written at most 16 cycles after it is
  taken. Every reference beat of a row is written before the search of the row's last
  block starts, so before that block's result is offered.
* A result is offered on the result port or waits behind the one offered.

A core reset ends all work, because the beats and results held are lost. The core forms IDLE from its
own state, one core_clk cycle behind the ports: IDLE falls one edge after the edge that takes the first
beat of new work, and rises one edge after the edge that ends the last work. When that edge takes a
result, the count goes up at the same edge as IDLE rises.

The status word
~~~~~~~~~~~~~~~

IDLE and the count travel to the APB side together, as one status word, over the handshake that also
carries the snapshots. Every transfer over it carries the core's current word, and the core sends one
after every result, after either domain leaves reset, and whenever IDLE has changed. When IDLE changes
while a transfer is under way, another follows once that one has finished. STATUS therefore follows the
core within about 100 ns, and never more than 250 ns, including when nothing else happens at the ports.
A busy or idle period shorter than that need not appear in STATUS at all. No word is sent while the core
is in reset.

A read of STATUS returns IDLE and the count from one word, never a mix of two. What a read tells:

* IDLE 1 with count C: at some core_clk edge in the 250 ns before the read completed, the core held no
  work and C results had been taken since the last core reset, modulo 2^16.
* IDLE 0 with count C: at some core_clk edge in that window the core held work and the count was C.

Three cases around resets add to this:

* An edge at which the core is in reset counts with the state that the core had before the reset. From a
  core reset until the first word after it arrives, a read returns the last word that the APB side
  copied before the reset, with either IDLE value.
* For 250 ns after the APB side leaves reset, a read can return the reset value (IDLE 0, count 0). A
  transfer that waited through the APB reset carries a word from before it, so the APB side does not
  take the status word of the first transfer that it serves after its reset. The core's next word
  follows within 250 ns.
* When both resets are asserted together, STATUS reads 0, and then IDLE 1 and count 0 unless new work has
  arrived.

IDLE 0 in the reset value means that the state is not yet known. A read of IDLE 1 therefore always
means that the core was idle at some edge within 250 ns before the read. The chip's clock-stop sequence in *BME integration notes* relies on that.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - core_rst_n alone
     - apb_rst_n alone
   * - Work
     - lost
     - unchanged, and the core goes on with it
   * - STATUS during the reset
     - keeps the last word that the APB side copied before the reset
     - held at its reset value (IDLE 0, count 0), and apb_pready is low
   * - STATUS after the reset
     - within about 100 ns (at most 250 ns) after the core leaves reset, IDLE 1 and count 0, unless new
       work has arrived by then
     - the reset value until the core's next word arrives, within about 100 ns (at most 250 ns) after
       the APB side leaves reset

Timing against revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~

A block's snapshot waits while a transfer is under way, as in revision 1, and revision 2 makes more
transfers: one when IDLE falls and up to two when it rises. A block that starts shortly after IDLE has
changed can therefore wait up to one transfer (about 50 ns) longer for its snapshot than in revision 1,
and its result comes that much later. Under sustained traffic IDLE stays 0, so the block rate and the
cycle counts of a sustained run are those of revision 1.
