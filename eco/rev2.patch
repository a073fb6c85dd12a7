Revision 2 of bme: STATUS bit 16 IDLE and ID version 0x02, in the RTL, the testbench and the model.
make eco-src applies it to a copy of rtl/, tb/ and model/ in build/rev2.

--- a/rtl/bme.sv
+++ b/rtl/bme.sv
@@ -90,7 +90,7 @@
   logic [6:0]  hold_d0;
   logic [6:0]  hold_d1;
   logic [3:0]  hold_passes;
-  logic [15:0] status_hold;
+  logic [16:0] status_hold;
 
   bme_apb_regs #(
     .LANES (LANES)
@@ -178,6 +178,16 @@
   logic [1:0]   blk_release;
   logic         res_done;
 
+  // Work held by the units, for the IDLE flag
+  logic         fill_busy;
+  logic         cur_busy;
+  logic         seed_busy;
+  logic         pass_busy;
+  logic [1:0]   res_count;
+  logic         core_busy;
+
+  assign core_busy = fill_busy | cur_busy | seed_busy | pass_busy | (|res_count);
+
   bme_seeder u_seeder (
     .clk             (core_clk),
     .rst             (core_rst),
@@ -199,7 +209,8 @@
     .close           (close),
     .close_seeds     (close_seeds),
     .close_row_start (close_row_start),
-    .close_row_id    (close_row_id)
+    .close_row_id    (close_row_id),
+    .busy            (seed_busy)
   );
 
   bme_block_ctx u_block_ctx (
@@ -240,6 +251,7 @@
     .hold_d0         (hold_d0),
     .hold_d1         (hold_d1),
     .hold_passes     (hold_passes),
+    .core_busy       (core_busy),
     .status_hold     (status_hold),
     .apb_rst         (apb_rst)
   );
@@ -271,6 +283,7 @@
     .wr_data       (wr_data),
     .fill_row_tgl  (fill_row_tgl),
     .fill_strips   (fill_strips),
+    .busy          (fill_busy),
     .blk_done      (blk_done)
   );
 
@@ -333,6 +346,7 @@
     .load_sc       (load_sc),
     .load_scc      (load_scc),
     .blk_release   (blk_release),
+    .busy          (cur_busy),
     .rd_en         (cur_rd_en),
     .rd_half       (cur_rd_half),
     .rd_row        (cur_rd_row),
@@ -362,7 +376,6 @@
   logic [6:0]        best_gain;
   logic [9:0]        best_offset;
   logic [46:0]       best_cost;
-  logic [1:0]        res_count;
   logic              res_push;
   logic              push_row_start;
   logic [3:0]        push_row_id;
@@ -414,7 +427,8 @@
     .res_count       (res_count),
     .res_push        (res_push),
     .res_row_start   (push_row_start),
-    .res_row_id      (push_row_id)
+    .res_row_id      (push_row_id),
+    .busy            (pass_busy)
   );
 
   // Lanes
--- a/rtl/bme_apb_regs.sv
+++ b/rtl/bme_apb_regs.sv
@@ -23,11 +23,11 @@
   output logic [6:0]  hold_d0,
   output logic [6:0]  hold_d1,
   output logic [3:0]  hold_passes,
-  input  logic [15:0] status_hold
+  input  logic [16:0] status_hold
 );
 
   localparam logic [3:0]  PASSES_RESET = 4'((48 + LANES - 1) / LANES);
-  localparam logic [31:0] ID_VALUE     = {16'h424D, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE     = {16'h424D, 8'h02, 8'(LANES)};
 
   localparam logic [2:0] ID       = 3'd0;
   localparam logic [2:0] LAMBDA   = 3'd1;
@@ -39,7 +39,7 @@
   logic [6:0]  d0;
   logic [6:0]  d1;
   logic [3:0]  passes;
-  logic [15:0] status;
+  logic [16:0] status;
 
   logic [2:0]  index;
   logic        known;
@@ -49,6 +49,7 @@
   logic        write;
   logic        req_sync;
   logic        serve;
+  logic        status_stale;
   logic        unused_pwdata;
 
   // Bits outside the fields are ignored
@@ -76,7 +77,7 @@
       LAMBDA:   read_value = {8'd0, lambda};
       DISTANCE: read_value = {17'd0, d1, 1'b0, d0};
       PASSES:   read_value = {28'd0, passes};
-      STATUS:   read_value = {16'd0, status};
+      STATUS:   read_value = {15'd0, status};
       default:  read_value = 32'd0;
     endcase
   end
@@ -137,10 +138,17 @@
       snap_ack <= 1'b0;
   end
 
+  // A request that waited through a reset here carries a status word from before it. It is served in the
+  // first cycle after the reset, while the acknowledge is still low, and that serve leaves STATUS at its
+  // reset value. The core's next word follows it.
+  always_ff @(posedge clk) begin
+    status_stale <= rst;
+  end
+
   always_ff @(posedge clk) begin
     if (rst)
-      status <= 16'd0;
-    else if (serve)
+      status <= 17'd0;
+    else if (serve && !status_stale)
       status <= status_hold;
   end
 
--- a/rtl/bme_block_ctx.sv
+++ b/rtl/bme_block_ctx.sv
@@ -45,7 +45,8 @@
   input  logic [6:0]   hold_d0,
   input  logic [6:0]   hold_d1,
   input  logic [3:0]   hold_passes,
-  output logic [15:0]  status_hold,
+  input  logic         core_busy,
+  output logic [16:0]  status_hold,
   input  logic         apb_rst
 );
 
@@ -81,6 +82,9 @@
   logic         raise;
   logic         take;
   logic [15:0]  completed;
+  logic         busy_next;
+  logic         busy;
+  logic         busy_seen;
 
   // Crossings from the APB side
   bme_sync u_ack_sync (
@@ -125,20 +129,30 @@
     end
   end
 
+  // Work anywhere in the core: beats on their way, blocks open or loaded, a search or a result
+  assign busy_next = core_busy | (|opened);
+
+  always_ff @(posedge clk) begin
+    busy      <= busy_next;
+    busy_seen <= busy;
+  end
+
   // The status word has no reset and changes only as the request rises, so the APB side, which
   // copies it two synchronizer stages later, always takes a settled value
   always_ff @(posedge clk) begin
     if (raise)
-      status_hold <= completed;
+      status_hold <= {~busy, completed};
   end
 
-  // A status update is due after every result and after either side leaves reset
+  // A status update is due after every result, after either side leaves reset, and when the core
+  // has started or stopped holding work. The change is taken from two registers, because busy_next
+  // comes from all over the core and has no time left for the update logic.
   always_ff @(posedge clk) begin
     apb_in_reset_q <= apb_in_reset;
     if (rst)
       status_dirty <= 1'b1;
     else
-      status_dirty <= res_done | apb_in_reset_q & ~apb_in_reset | status_dirty & ~raise;
+      status_dirty <= res_done | apb_in_reset_q & ~apb_in_reset | busy ^ busy_seen | status_dirty & ~raise;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/bme_cur_buf.sv
+++ b/rtl/bme_cur_buf.sv
@@ -22,6 +22,7 @@
   output logic [15:0]  load_sc,
   output logic [23:0]  load_scc,
   input  logic [1:0]   blk_release,
+  output logic         busy,
 
   input  logic         rd_en,
   input  logic         rd_half,
@@ -45,6 +46,7 @@
 
   logic         head_valid;
   logic [132:0] head;
+  logic         stream_busy;
   logic         head_marker;
   logic         row_open;
   logic         write;
@@ -75,7 +77,8 @@
     .in_data    ({cur_row_id, cur_row_start, cur_data}),
     .head_valid (head_valid),
     .head_data  (head),
-    .pop        (pop)
+    .pop        (pop),
+    .busy       (stream_busy)
   );
 
   assign head_marker = head[128];
@@ -116,6 +119,7 @@
   end
 
   assign align_hold = state == ALIGN;
+  assign busy       = stream_busy | row != 4'd0 | (|half_full);
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/bme_pass_ctrl.sv
+++ b/rtl/bme_pass_ctrl.sv
@@ -57,7 +57,8 @@
   input  logic [1:0]             res_count,
   output logic                   res_push,
   output logic                   res_row_start,
-  output logic [3:0]             res_row_id
+  output logic [3:0]             res_row_id,
+  output logic                   busy
 );
 
   localparam logic [6:0] MOV_COLUMN = 7'(48 - LANES / 2);
@@ -73,6 +74,9 @@
 
   assign idle = !reading && !turning && !prepared;
 
+  // A block's result is on its way from its last turnaround until the result queue takes it
+  assign busy = !idle || res_push;
+
   // Block state
   logic [8:0] n;
   logic       row_tgl;
--- a/rtl/bme_ref_fill.sv
+++ b/rtl/bme_ref_fill.sv
@@ -25,6 +25,7 @@
 
   output logic         fill_row_tgl,
   output logic [8:0]   fill_strips,
+  output logic         busy,
   input  logic         blk_done
 );
 
@@ -43,6 +44,7 @@
 
   logic         head_valid;
   logic [260:0] head;
+  logic         stream_busy;
   logic         head_marker;
   logic [3:0]   head_id;
   logic         pop;
@@ -62,7 +64,8 @@
     .in_data    ({ref_row_id, ref_row_start, ref_data}),
     .head_valid (head_valid),
     .head_data  (head),
-    .pop        (pop)
+    .pop        (pop),
+    .busy       (stream_busy)
   );
 
   assign head_marker = head[256];
@@ -102,6 +105,7 @@
   end
 
   assign align_hold = state == ALIGN;
+  assign busy       = stream_busy | (|wr_en);
   assign align_id   = head_id;
 
   // Beat, slot and row
--- a/rtl/bme_seeder.sv
+++ b/rtl/bme_seeder.sv
@@ -27,7 +27,8 @@
   output logic        close,
   output logic [2:0]  close_seeds,
   output logic        close_row_start,
-  output logic [3:0]  close_row_id
+  output logic [3:0]  close_row_id,
+  output logic        busy
 );
 
   typedef enum logic [3:0] {
@@ -63,7 +64,8 @@
     .in_data    ({seed_data[39:36], seed_data[34:0]}),
     .head_valid (head_valid),
     .head_data  (head),
-    .pop        (pop)
+    .pop        (pop),
+    .busy       (busy)
   );
 
   assign unused_seed_bits = ^{seed_data[63:40], seed_data[35]};
--- a/rtl/bme_stream_in.sv
+++ b/rtl/bme_stream_in.sv
@@ -9,7 +9,8 @@
   input  logic [WIDTH-1:0] in_data,
   output logic             head_valid,
   output logic [WIDTH-1:0] head_data,
-  input  logic             pop
+  input  logic             pop,
+  output logic             busy
 );
 
   localparam int DEPTH = 3;
@@ -33,6 +34,7 @@
   end
 
   assign push = port_valid_q & port_ready_q;
+  assign busy = push | head_valid;
 
   // Queue, entry 0 is the head
   assign head_valid      = count != 2'd0;
--- a/tb/bme_tb.sv
+++ b/tb/bme_tb.sv
@@ -9,7 +9,7 @@
 
   localparam int LANES = 8;
   localparam int RESET_PASSES = (48 + LANES - 1) / LANES;
-  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h02, 8'(LANES)};
   localparam int BLOCK_CYCLE_LIMIT = 510;
 
   // Passes start 83 cycles apart, so a block that follows another without a stall takes 83 P cycles
@@ -38,6 +38,13 @@
   // way, a full one of its own and the read, about 150 ns, so 250 ns leaves margin
   localparam realtime STATUS_LAG = 250.0;
 
+  // The ports do not show when a dropped beat leaves its queue, or when a reference beat is written
+  // once the fill rule lets it go. Either may take this long, and IDLE may read 0 or 1 meanwhile.
+  localparam int HOLD_MARGIN_CYCLES = 32;
+
+  // Reads of STATUS while the traffic runs, in the runs that poll it
+  localparam int POLL_IDLE_CYCLES = 20;
+
   // A block's snapshot follows its first seed. The margin covers a write that completes
   // while the request is crossing, which may or may not reach the snapshot.
   localparam realtime SNAPSHOT_MARGIN = 40.0;
@@ -148,6 +155,50 @@
   int count_value[$];
   realtime count_time[$];
 
+  // Work held by the core, as the ports show it. Block numbers count from the first row.
+  int row_base[$];
+  int kept_block[3];
+  realtime dropped_until[3];
+  bit reference_kept;
+  int reference_row;
+  int reference_strip;
+  realtime reference_time;
+  bit pending_taken[3];
+  int pending_row[3];
+  int pending_block[3];
+  realtime pending_time[3];
+  int meet_row;
+  realtime marker_time[int];
+  realtime result_time[int];
+  bit taken_now;
+
+  // States that a STATUS read may show, with the spans over which the core had them. A loose state
+  // is one that the bench cannot tell from the other value of IDLE.
+  typedef struct {
+    bit idle;
+    int count;
+    bit loose;
+  } status_state_t;
+
+  typedef struct {
+    realtime start;
+    realtime finish;
+    bit open;
+    bit idle;
+    int count;
+    bit loose;
+  } status_span_t;
+
+  status_state_t frozen_states[$];
+  status_span_t status_spans[$];
+  realtime idle_since;
+  realtime transfer_end;
+  int strict_reads;
+  int loose_reads;
+  int busy_reads;
+  int idle_reads;
+  int reset_value_reads;
+
   bit apb_reset_active;
   realtime apb_assert_time;
   realtime apb_release_time;
@@ -225,6 +276,13 @@
   bit hold_first_seeds;
   int restart_offset[3];
 
+  // Status cases: senders that wait for an idle core after the reset, a last result held at the port,
+  // and STATUS polled during the traffic
+  bit start_held;
+  int hold_last_result;
+  longint last_offered_cycle;
+  bit poll_status;
+
   function automatic void fail(string reason);
     if (!failed) begin
       failed = 1;
@@ -281,6 +339,289 @@
     return 0;
   endfunction
 
+  // Work tracking
+  function automatic int block_number(int row, int block);
+    return row_base[row] + block;
+  endfunction
+
+  function automatic int next_result_number();
+    if (!expect_known || expect_row >= rows.size())
+      return row_base[rows.size()];
+    return block_number(expect_row, expect_block);
+  endfunction
+
+  function automatic void clear_work();
+    for (int s = 0; s < 3; s++) begin
+      kept_block[s] = -1;
+      dropped_until[s] = -1.0e9;
+      pending_taken[s] = 0;
+    end
+    reference_kept = 0;
+    marker_time.delete();
+  endfunction
+
+  function automatic void drop_work(int stream);
+    realtime gone;
+    gone = $realtime + HOLD_MARGIN_CYCLES * core_period;
+    if (gone > dropped_until[stream])
+      dropped_until[stream] = gone;
+  endfunction
+
+  // Beats of the row where the streams meet and of later rows are kept, and those of earlier rows dropped
+  function automatic void keep_work(int stream, int row, int block, realtime moment);
+    if (row < meet_row) begin
+      drop_work(stream);
+      return;
+    end
+    if (stream == 0) begin
+      reference_kept = 1;
+      reference_row = row;
+      reference_strip = block;
+      reference_time = moment;
+      return;
+    end
+    kept_block[stream] = block_number(row, block);
+
+    // Seeds past the ones that a block uses may come after its result
+    if (kept_block[stream] < next_result_number())
+      drop_work(stream);
+  endfunction
+
+  // A beat taken before the streams have met waits for the row where they meet
+  function automatic void note_work(int stream, beat_t beat, bit before_marker);
+    taken_now = 1;
+    if (before_marker) begin
+      drop_work(stream);
+      return;
+    end
+    if (beat.marker)
+      marker_time[3 * beat.row + stream] = $realtime;
+    if (expect_known) begin
+      keep_work(stream, beat.row, beat.block, $realtime);
+      return;
+    end
+    pending_taken[stream] = 1;
+    pending_row[stream] = beat.row;
+    pending_block[stream] = beat.block;
+    pending_time[stream] = $realtime;
+  endfunction
+
+  function automatic void resolve_work();
+    meet_row = expect_row;
+    for (int s = 0; s < 3; s++) begin
+      if (first_marker[s] < meet_row)
+        drop_work(s);
+      if (pending_taken[s])
+        keep_work(s, pending_row[s], pending_block[s], pending_time[s]);
+      pending_taken[s] = 0;
+    end
+  endfunction
+
+  // The last kept reference beat: 2 while it surely waits, 1 while it may still wait, 0 once written
+  function automatic int reference_hold();
+    int gate;
+    bit margin;
+    realtime met;
+    if (!reference_kept)
+      return 0;
+
+    // Block n starts only once n + 7 strips of its row are written
+    gate = block_number(reference_row, reference_strip > 6 ? reference_strip - 6 : 0);
+    if (result_time.exists(gate))
+      return 0;
+
+    // Then the markers, and the blocks that read the strip's slot before it
+    for (int s = 0; s < 3; s++)
+      if (!marker_time.exists(3 * reference_row + s))
+        return 2;
+    met = reference_time;
+    for (int s = 0; s < 3; s++)
+      if (marker_time[3 * reference_row + s] > met)
+        met = marker_time[3 * reference_row + s];
+    margin = 1;
+    if (reference_strip >= 8) begin
+      gate = block_number(reference_row, reference_strip - 8);
+    end else if (reference_row > meet_row) begin
+      gate = block_number(reference_row, 0) - 1;
+    end else begin
+      // The fill's previous row after a core reset is not known at the ports
+      gate = -1;
+      margin = 0;
+    end
+    if (gate >= 0) begin
+      if (!result_time.exists(gate))
+        return 2;
+      if (result_time[gate] > met)
+        met = result_time[gate];
+    end
+    if (margin && $realtime >= met + HOLD_MARGIN_CYCLES * core_period)
+      return 0;
+    return 1;
+  endfunction
+
+  function automatic void add_state(ref status_state_t states[$], input bit idle, input int count, input bit loose);
+    status_state_t state;
+    foreach (states[k])
+      if (states[k].idle == idle && states[k].count == count)
+        return;
+    state.idle = idle;
+    state.count = count;
+    state.loose = loose;
+    states.push_back(state);
+  endfunction
+
+  // Where several states are possible, each of them is loose
+  function automatic void loosen(ref status_state_t states[$]);
+    if (states.size() > 1)
+      foreach (states[k])
+        states[k].loose = 1;
+  endfunction
+
+  function automatic void update_spans(status_state_t states[$]);
+    status_span_t span;
+    bit found;
+    foreach (status_spans[k]) begin
+      if (!status_spans[k].open)
+        continue;
+      found = 0;
+      foreach (states[j])
+        if (states[j].idle == status_spans[k].idle && states[j].count == status_spans[k].count
+            && states[j].loose == status_spans[k].loose)
+          found = 1;
+      if (!found) begin
+        status_spans[k].open = 0;
+        status_spans[k].finish = $realtime;
+      end
+    end
+    foreach (states[j]) begin
+      found = 0;
+      foreach (status_spans[k])
+        if (status_spans[k].open && states[j].idle == status_spans[k].idle
+            && states[j].count == status_spans[k].count && states[j].loose == status_spans[k].loose)
+          found = 1;
+      if (!found) begin
+        span.start = $realtime;
+        span.finish = $realtime;
+        span.open = 1;
+        span.idle = states[j].idle;
+        span.count = states[j].count;
+        span.loose = states[j].loose;
+        status_spans.push_back(span);
+      end
+    end
+    for (int k = status_spans.size() - 1; k >= 0; k--)
+      if (!status_spans[k].open && status_spans[k].finish < $realtime - 4 * STATUS_LAG)
+        status_spans.delete(k);
+  endfunction
+
+  // The core's state at this falling edge, as the ports show it. While the core domain is in reset it
+  // keeps the state from before the reset, and it leaves reset on the second or third edge after the
+  // input rises.
+  function automatic void sample_work();
+    status_state_t states[$];
+    bit certain;
+    bit possible;
+    int hold;
+    int count;
+    hold = reference_hold();
+    certain = taken_now || res_valid_seen === 1'b1 || hold == 2;
+    if (expect_known)
+      certain |= kept_block[1] >= next_result_number() || kept_block[2] >= next_result_number();
+    else
+      certain |= !await_marker[0] || !await_marker[1] || !await_marker[2];
+    possible = certain || hold == 1;
+    for (int s = 0; s < 3; s++)
+      possible |= dropped_until[s] > $realtime;
+    taken_now = 0;
+    count = completed % 65536;
+    if (certain) begin
+      add_state(states, 0, count, 0);
+    end else if (possible) begin
+      add_state(states, 0, count, 1);
+      add_state(states, 1, count, 1);
+    end else begin
+      add_state(states, 1, count, 0);
+    end
+
+    if (core_releases == 0) begin
+      states = frozen_states;
+    end else if (core_low_edges > 0) begin
+      if (core_low_edges == 1)
+        frozen_states = states;
+      else if (core_low_edges <= RESET_SETTLE_EDGES)
+        foreach (states[k])
+          add_state(frozen_states, states[k].idle, states[k].count, states[k].loose);
+      loosen(frozen_states);
+      states = frozen_states;
+    end else if (cycle - release_cycle < 3) begin
+      states = frozen_states;
+      if (cycle > release_cycle) begin
+        add_state(states, 1, 0, 1);
+        loosen(states);
+      end
+    end
+
+    if (states.size() == 1 && states[0].idle && !states[0].loose) begin
+      if (idle_since < 0)
+        idle_since = $realtime;
+    end else begin
+      idle_since = -1.0;
+    end
+    update_spans(states);
+  endfunction
+
+  // A read shows IDLE and the count as the core had them at some edge in the lag before the read
+  // completed, or the APB reset value when that domain left reset in the lag
+  function automatic void check_idle(logic [31:0] value);
+    realtime start;
+    bit idle;
+    int count;
+    bit strict;
+    bit loose;
+    string seen;
+    idle = value[16];
+    count = int'(value[15:0]);
+    start = transfer_end - STATUS_LAG;
+    strict = 0;
+    loose = 0;
+    seen = "";
+    foreach (status_spans[k]) begin
+      if (status_spans[k].start > transfer_end || !status_spans[k].open && status_spans[k].finish < start)
+        continue;
+      if (seen != "")
+        seen = {seen, ","};
+      seen = {seen, $sformatf(" %s %0d", status_spans[k].idle ? "idle" : "busy", status_spans[k].count)};
+      if (status_spans[k].loose)
+        seen = {seen, " (either)"};
+      if (status_spans[k].idle == idle && status_spans[k].count == count) begin
+        if (status_spans[k].loose)
+          loose = 1;
+        else
+          strict = 1;
+      end
+    end
+    if (strict || loose) begin
+      if (idle)
+        idle_reads++;
+      else
+        busy_reads++;
+    end else if (!idle && count == 0 && apb_release_time <= transfer_end
+                 && apb_release_time + 3 * APB_PERIOD >= start) begin
+      reset_value_reads++;
+      if (apb_release_time + APB_PERIOD >= start)
+        strict = 1;
+      else
+        loose = 1;
+    end
+    if (strict)
+      strict_reads++;
+    else if (loose)
+      loose_reads++;
+    else
+      fail($sformatf("STATUS read IDLE %0d count %0d, but in the %0.0f ns before the read the core was%s",
+                     idle, count, STATUS_LAG, seen));
+  endfunction
+
   // Rows meet again after a core reset at the latest row whose marker any stream took first
   function automatic void note_marker(int stream, beat_t beat);
     int target;
@@ -311,6 +652,7 @@
     expect_known = 1;
     expect_row = target;
     expect_block = 0;
+    resolve_work();
     if (core_releases > 1)
       $display("after core reset %0d: markers of rows %0d %0d %0d taken first, results resume at row %0d",
                core_releases - 1, first_marker[0], first_marker[1], first_marker[2], target);
@@ -329,6 +671,7 @@
     end
     completed = 0;
     log_count();
+    clear_work();
     result_times.delete();
     pause_limit = cycle + PAUSE_CYCLES;
   endfunction
@@ -401,6 +744,7 @@
     results_checked++;
     completed++;
     log_count();
+    result_time[block_number(expect_row, expect_block)] = $realtime;
     expect_block++;
     if (expect_block == row.blocks) begin
       if (row.timed)
@@ -573,6 +917,17 @@
     return cycle - result_offered_cycle < rows[expect_row].hold_first_result;
   endfunction
 
+  // The receiver holds the run's last result for hold_last_result cycles from the cycle it is first seen
+  function automatic bit last_result_held();
+    if (hold_last_result == 0 || res_valid_seen !== 1'b1 || next_result_number() != row_base[rows.size()] - 1) begin
+      last_offered_cycle = -1;
+      return 0;
+    end
+    if (last_offered_cycle < 0)
+      last_offered_cycle = cycle;
+    return cycle - last_offered_cycle < hold_last_result;
+  endfunction
+
   function automatic int next_marker_row(tb_stream stream);
     foreach (stream.beats[k])
       if (stream.beats[k].marker)
@@ -699,14 +1054,17 @@
     if (reference_taken) begin
       beat = reference_stream.beats.pop_front();
       note_marker(0, beat);
+      note_work(0, beat, await_marker[0]);
     end
     if (current_taken) begin
       beat = current_stream.beats.pop_front();
       note_marker(1, beat);
+      note_work(1, beat, await_marker[1]);
     end
     if (seed_taken) begin
       beat = seed_stream.beats.pop_front();
       note_marker(2, beat);
+      note_work(2, beat, await_marker[2]);
       if (beat.first) begin
         rows[beat.row].note_first_seed(beat.block, $realtime);
         first_seeds_taken++;
@@ -818,7 +1176,7 @@
 
     // Reference sender
     holding = ref_valid === 1'b1 && !reference_taken;
-    if (reference_stream.offer(holding, senders_on && reference_stream.beats.size() > 0
+    if (reference_stream.offer(holding, senders_on && !start_held && reference_stream.beats.size() > 0
                                && row_gate_open(0, reference_stream.beats[0])
                                && strip_allowed(reference_stream.beats[0]) && !paused(0))) begin
       if (!holding) begin
@@ -835,7 +1193,7 @@
 
     // Current-block sender
     holding = cur_valid === 1'b1 && !current_taken;
-    if (current_stream.offer(holding, senders_on && current_stream.beats.size() > 0
+    if (current_stream.offer(holding, senders_on && !start_held && current_stream.beats.size() > 0
                              && row_gate_open(1, current_stream.beats[0]) && current_allowed() && !paused(1))) begin
       if (!holding) begin
         beat = current_stream.beats[0];
@@ -851,7 +1209,7 @@
 
     // Seed sender
     holding = seed_valid === 1'b1 && !seed_taken;
-    if (seed_stream.offer(holding, senders_on && seed_allowed())) begin
+    if (seed_stream.offer(holding, senders_on && !start_held && seed_allowed())) begin
       if (!holding)
         seed_data = seed_stream.beats[0].data[63:0];
 
@@ -868,12 +1226,13 @@
     // The receiver starts with the senders, once the first reset has reached the ports. Before that the
     // outputs come from the flops' power-up state and mean nothing.
     res_ready = senders_on ? result_ready_next() : 1'b0;
-    if (hold_results || first_result_held())
+    if (hold_results || first_result_held() || last_result_held())
       res_ready = 0;
     // A result counts as waiting only once the first core reset has reached the ports: before that,
     // res_valid is a flop's power-up value, and that reset may act from its first edge.
     result_waiting = senders_on && core_low_edges <= 1 && res_valid_seen === 1'b1 && res_ready !== 1'b1;
     result_held = res_data_seen;
+    sample_work();
 
     if (pause_stream >= 0 && core_releases == pause_release && cycle > pause_limit)
       fail($sformatf("input port %0d did not drop its row while port %0d waited at its marker", watch_stream,
@@ -921,8 +1280,9 @@
       ADDRESS_DISTANCE: expected = {17'b0, 7'(registers.d1), 1'b0, 7'(registers.d0)};
       ADDRESS_PASSES: expected = 32'(registers.passes);
       ADDRESS_STATUS: begin
-        if (value[31:16] != 0 || !status_allowed(int'(value[15:0])))
-          fail($sformatf("STATUS read %0d, completed count %0d, allowed lag %0.0f ns", value, completed, STATUS_LAG));
+        if (value[31:17] != 0 || !status_allowed(int'(value[15:0])))
+          fail($sformatf("STATUS read %h, completed count %0d, allowed lag %0.0f ns", value, completed, STATUS_LAG));
+        check_idle(value);
         return;
       end
       default: expected = 0;
@@ -956,6 +1316,7 @@
       if (apb_pready_seen === 1'b1)
         break;
     end
+    transfer_end = $realtime - APB_PERIOD / 2;
     apb_read_data = apb_prdata_seen;
     error = apb_pslverr_seen === 1'b1;
     apb_psel = 0;
@@ -1160,6 +1521,9 @@
     #(2000.0);
     apb_push(APB_RELEASE, 0, 0);
     apb_push(APB_READ, ADDRESS_ID, 0);
+    apb_push(APB_READ, ADDRESS_STATUS, 0);
+    apb_push(APB_IDLE, 0, 30);
+    apb_push(APB_READ, ADDRESS_STATUS, 0);
     apb_wait();
 
     // APB resets while snapshots are in flight
@@ -1176,6 +1540,9 @@
       apb_push(APB_RESET, 0, random_between(4, 6));
       apb_push(APB_READ, ADDRESS_LAMBDA, 0);
       apb_push(APB_READ, ADDRESS_PASSES, 0);
+      apb_push(APB_READ, ADDRESS_STATUS, 0);
+      apb_push(APB_IDLE, 0, 30);
+      apb_push(APB_READ, ADDRESS_STATUS, 0);
       apb_wait();
     end
 
@@ -1187,12 +1554,30 @@
     #(STATUS_LAG);
     apb_push(APB_READ, ADDRESS_STATUS, 0);
     apb_wait();
-    if (apb_read_data != 32'(completed))
-      fail($sformatf("STATUS %0d after an APB reset with the core idle, expected %0d", apb_read_data, completed));
+    if (apb_read_data != {15'b0, 1'b1, 16'(completed)})
+      fail($sformatf("STATUS %h after an APB reset with the core idle, expected IDLE 1 and count %0d", apb_read_data,
+                     completed));
     apb_program_done = 1;
   endtask
 
   task automatic status_program();
+    // The senders start once STATUS has shown the idle core
+    repeat (2) begin
+      apb_push(APB_IDLE, 0, 15);
+      apb_push(APB_READ, ADDRESS_STATUS, 0);
+      apb_wait();
+    end
+
+    // First seeds wait a while, because a snapshot request would carry a new status word with it
+    hold_first_seeds = 1;
+    start_held = 0;
+    repeat (4) begin
+      apb_push(APB_IDLE, 0, 15);
+      apb_push(APB_READ, ADDRESS_STATUS, 0);
+      apb_wait();
+    end
+    hold_first_seeds = 0;
+
     while (!traffic_done) begin
       apb_push(APB_IDLE, 0, 15);
       apb_push(APB_READ, ADDRESS_STATUS, 0);
@@ -1201,9 +1586,9 @@
     wait ($realtime >= last_result_time + STATUS_LAG);
     apb_push(APB_READ, ADDRESS_STATUS, 0);
     apb_wait();
-    if (apb_read_data != 32'(results_checked))
-      fail($sformatf("STATUS %0d once traffic stopped, expected %0d", apb_read_data, results_checked));
-    $display("STATUS %0d read %0.0f ns after the last result", apb_read_data, $realtime - last_result_time);
+    if (apb_read_data != {15'b0, 1'b1, 16'(results_checked)})
+      fail($sformatf("STATUS %h once traffic stopped, expected IDLE 1 and count %0d", apb_read_data, results_checked));
+    $display("STATUS %h read %0.0f ns after the last result", apb_read_data, $realtime - last_result_time);
     apb_program_done = 1;
   endtask
 
@@ -1212,6 +1597,36 @@
     apb_program_done = 1;
   endtask
 
+  task automatic status_poll();
+    while (!traffic_done) begin
+      apb_push(APB_IDLE, 0, POLL_IDLE_CYCLES);
+      apb_push(APB_READ, ADDRESS_STATUS, 0);
+      apb_wait();
+    end
+  endtask
+
+  // One read while the first blocks run, before the first result, so that it stays out of the activity
+  // window for power
+  task automatic workload_status();
+    wait (first_seeds_taken > 0);
+    #(STATUS_LAG);
+    apb_push(APB_READ, ADDRESS_STATUS, 0);
+    apb_wait();
+  endtask
+
+  // Every run ends with a read of the idle core
+  task automatic idle_end_read();
+    realtime limit;
+    limit = $realtime + 8 * STATUS_LAG;
+    while (idle_since < 0 || $realtime < idle_since + STATUS_LAG) begin
+      if ($realtime > limit)
+        fail("the ports still show work held by the core after the traffic");
+      @(negedge apb_clk);
+    end
+    apb_push(APB_READ, ADDRESS_STATUS, 0);
+    apb_wait();
+  endtask
+
   // Core reset programs
   task automatic mid_row_resets();
     int target;
@@ -1382,6 +1797,7 @@
     int most;
     bit write_settings;
     bit edge_vectors;
+    bit both_idle_values;
 
     core_clk = 0;
     apb_clk = 0;
@@ -1468,6 +1884,25 @@
     last_settings_index = 0;
     log_count();
 
+    // Both resets start together, from a state that means nothing
+    clear_work();
+    meet_row = 0;
+    taken_now = 0;
+    add_state(frozen_states, 0, 0, 1);
+    add_state(frozen_states, 1, 0, 1);
+    idle_since = -1.0;
+    transfer_end = 0;
+    strict_reads = 0;
+    loose_reads = 0;
+    busy_reads = 0;
+    idle_reads = 0;
+    reset_value_reads = 0;
+    start_held = 0;
+    hold_last_result = 0;
+    last_offered_cycle = -1;
+    poll_status = 0;
+    both_idle_values = 0;
+
     if (!$value$plusargs("test=%s", test))
       test = "directed";
     if ($value$plusargs("seed=%d", seed))
@@ -1502,27 +1937,34 @@
         settings = registers;
         settings.lambda = 200000;
         generator.add_row(generator.random_row(24, settings, 0), 1);
+        both_idle_values = 1;
       end
       "backpressure": begin
         row_count = 3;
         fewest = 2;
         most = 4;
+        poll_status = 1;
       end
       "core_reset": begin
         row_count = 11;
         fewest = 3;
         most = 3;
+        poll_status = 1;
+        both_idle_values = 1;
       end
       "row_reset": begin
         row_count = 8;
         fewest = 2;
         most = 2;
+        poll_status = 1;
+        both_idle_values = 1;
       end
       "apb_reset": begin
         set_pressure(95, 3, 95, 4);
         row_count = 4;
         fewest = 3;
         most = 3;
+        both_idle_values = 1;
       end
       "registers": begin
         set_pressure(90, 4, 90, 6);
@@ -1542,12 +1984,16 @@
         row_count = 1;
         fewest = 3;
         most = 3;
+        start_held = 1;
+        hold_last_result = 1000;
+        both_idle_values = 1;
       end
       "late_seeds": begin
         late_seeds = 1;
         row_count = 4;
         fewest = 4;
         most = 4;
+        poll_status = 1;
       end
       "restart": begin
         row_count = 60;
@@ -1555,6 +2001,8 @@
         most = 2;
         hold_seed_row = 1;
         hold_seed_block = 0;
+        poll_status = 1;
+        both_idle_values = 1;
       end
       default: fail($sformatf("unknown test %s", test));
     endcase
@@ -1564,6 +2012,9 @@
     rows = generator.rows;
     if (test == "restart")
       rows[1].least_seeds(0, 2);
+    row_base.push_back(0);
+    foreach (rows[r])
+      row_base.push_back(row_base[r] + rows[r].blocks);
     foreach (rows[r])
       rows[r].push_beats(reference_stream.beats, current_stream.beats, seed_stream.beats);
 
@@ -1598,12 +2049,17 @@
         "restart": restart_resets();
         default: ;
       endcase
+      if (test == "workload")
+        workload_status();
+      else if (poll_status)
+        status_poll();
     join_none
 
     wait (expect_known && expect_row >= rows.size());
     repeat (300) @(posedge core_clk);
     traffic_done = 1;
     wait (apb_program_done);
+    idle_end_read();
 
     if (test == "row_reset" && row_case != 3)
       fail("the row boundary cases were not reached");
@@ -1612,6 +2068,12 @@
                      current_stream.beats.size(), seed_stream.beats.size()));
     $display("%0d results checked in %0d core cycles, %0d core resets after the first", results_checked, cycle,
              core_releases - 1);
+    $display("STATUS reads: %0d IDLE 0 with work, %0d IDLE 0 as the APB reset value, %0d IDLE 1", busy_reads,
+             reset_value_reads, idle_reads);
+    $display("STATUS reads judged strictly %0d, loosely %0d", strict_reads, loose_reads);
+    if (both_idle_values && (busy_reads == 0 || idle_reads == 0))
+      fail($sformatf("STATUS showed IDLE 0 with work %0d times and IDLE 1 %0d times, the run needs both", busy_reads,
+                     idle_reads));
     if (test == "workload") begin
       $display("FIGURE power_from_ns %0.0f", first_result_time);
       $display("FIGURE power_to_ns %0.0f", last_result_time);
