Revision 3 of bme on top of revision 2: each SRAM port clocked only on its accesses, a repeated read left
out, the window gates on reads alone, and ID version 0x03, in the RTL and the testbench.
make rev3-src applies eco/rev2.patch, this patch and eco/idle_bench.patch to a copy of rtl/, tb/ and model/ in build/rev3.

--- a/rtl/bme.sv
+++ b/rtl/bme.sv
@@ -333,6 +333,7 @@ module bme #(
   bme_cur_buf u_cur_buf (
     .clk           (core_clk),
     .rst           (core_rst),
+    .scan_en       (scan_en),
     .cur_valid     (cur_valid),
     .cur_ready     (cur_ready_q),
     .cur_data      (cur_data),
--- a/rtl/bme_apb_regs.sv
+++ b/rtl/bme_apb_regs.sv
@@ -27,7 +27,7 @@ module bme_apb_regs #(
 );
 
   localparam logic [3:0]  PASSES_RESET = 4'((48 + LANES - 1) / LANES);
-  localparam logic [31:0] ID_VALUE     = {16'h424D, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE     = {16'h424D, 8'h03, 8'(LANES)};
 
   localparam logic [2:0] ID       = 3'd0;
   localparam logic [2:0] LAMBDA   = 3'd1;
--- a/rtl/bme_cur_buf.sv
+++ b/rtl/bme_cur_buf.sv
@@ -6,6 +6,7 @@
 module bme_cur_buf (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   input  logic         cur_valid,
   output logic         cur_ready,
@@ -149,6 +150,8 @@ module bme_cur_buf (
 
   bme_sram_64x64 u_sram (
     .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
     .rd_en   (rd_en),
     .rd_addr ({rd_half, rd_row, rd_word}),
     .rd_data (rd_data),
--- a/rtl/bme_sram_128x64.sv
+++ b/rtl/bme_sram_128x64.sv
@@ -1,6 +1,9 @@
-// Window SRAM wrapper, 128 words of 64 bits
+// Window SRAM wrapper, 128 words of 64 bits, each port clocked only on its accesses and
+// a repeated read left out
 module bme_sram_128x64 (
   input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -9,12 +12,49 @@ module bme_sram_128x64 (
   input  logic [63:0] wr_data
 );
 
+  logic       rd_clk;
+  logic       wr_clk;
+  logic       rd_new;
+  logic [6:0] last_addr;
+  logic       last_valid;
+
+  // A read of the word that the port already holds is left out. The macro keeps its read data until its
+  // next read, and any write may change the held word, so a write forgets it.
+  assign rd_new = rd_en & ~(last_valid & last_addr == rd_addr);
+
+  always_ff @(posedge rd_clk) begin
+    last_addr <= rd_addr;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || wr_en) begin
+      last_valid <= 1'b0;
+    end else if (rd_en) begin
+      last_valid <= 1'b1;
+    end
+  end
+
+  // The macro draws its clock energy on every edge, whatever its enables are.
+  bme_clock_gate u_rd_gate (
+    .clk     (clk),
+    .en      (rd_new),
+    .scan_en (scan_en),
+    .gclk    (rd_clk)
+  );
+
+  bme_clock_gate u_wr_gate (
+    .clk     (clk),
+    .en      (wr_en),
+    .scan_en (scan_en),
+    .gclk    (wr_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .ren_in    (rd_en),
+    .rclk      (rd_clk),
+    .ren_in    (rd_new),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data),
-    .wclk      (clk),
+    .wclk      (wr_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
--- a/rtl/bme_sram_64x64.sv
+++ b/rtl/bme_sram_64x64.sv
@@ -1,6 +1,9 @@
-// Current-block SRAM wrapper, 64 words of 64 bits
+// Current-block SRAM wrapper, 64 words of 64 bits, each port clocked only on its accesses and
+// a repeated read left out
 module bme_sram_64x64 (
   input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [5:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -9,12 +12,49 @@ module bme_sram_64x64 (
   input  logic [63:0] wr_data
 );
 
+  logic       rd_clk;
+  logic       wr_clk;
+  logic       rd_new;
+  logic [5:0] last_addr;
+  logic       last_valid;
+
+  // A read of the word that the port already holds is left out. The macro keeps its read data until its
+  // next read, and any write may change the held word, so a write forgets it.
+  assign rd_new = rd_en & ~(last_valid & last_addr == rd_addr);
+
+  always_ff @(posedge rd_clk) begin
+    last_addr <= rd_addr;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || wr_en) begin
+      last_valid <= 1'b0;
+    end else if (rd_en) begin
+      last_valid <= 1'b1;
+    end
+  end
+
+  // The macro draws its clock energy on every edge, whatever its enables are.
+  bme_clock_gate u_rd_gate (
+    .clk     (clk),
+    .en      (rd_new),
+    .scan_en (scan_en),
+    .gclk    (rd_clk)
+  );
+
+  bme_clock_gate u_wr_gate (
+    .clk     (clk),
+    .en      (wr_en),
+    .scan_en (scan_en),
+    .gclk    (wr_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .ren_in    (rd_en),
+    .rclk      (rd_clk),
+    .ren_in    (rd_new),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data),
-    .wclk      (clk),
+    .wclk      (wr_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
--- a/rtl/bme_window.sv
+++ b/rtl/bme_window.sv
@@ -2,7 +2,7 @@
 // A sample at row y and column x sits in SRAM {y[0], x[4:3]} at address {y[5:1], x[6:5]}, so a read of one
 // row parity returns 32 consecutive samples from four SRAMs. The row register holds them with the sample of
 // column x at byte x[4:0], one cycle after the read. A reference beat writes its two rows of one strip into
-// four SRAMs, one for each parity and column group.
+// four SRAMs, one for each parity and column group. Each SRAM port has its own clock gate.
 module bme_window (
   input  logic         clk,
   input  logic         rst,
@@ -21,10 +21,10 @@ module bme_window (
   logic rd_en_q;
   logic gclk;
 
-  // Clock gate, open for reads, the row register load and fill writes
+  // Row register gate, open for a read and the load after it
   bme_clock_gate u_clock_gate (
     .clk     (clk),
-    .en      (rd_en | rd_en_q | wr_en),
+    .en      (rd_en | rd_en_q),
     .scan_en (scan_en),
     .gclk    (gclk)
   );
@@ -54,7 +54,9 @@ module bme_window (
     assign bank_wr_en = wr_en & (wr_slot[0] == PHASE[1]);
 
     bme_sram_128x64 u_sram (
-      .clk     (gclk),
+      .clk     (clk),
+      .rst     (rst),
+      .scan_en (scan_en),
       .rd_en   (bank_rd_en),
       .rd_addr ({rd_y[5:1], group_high}),
       .rd_data (rd_data[b]),
--- a/rtl/sim/ICGx1_ASAP7_75t_R.v
+++ b/rtl/sim/ICGx1_ASAP7_75t_R.v
@@ -6,12 +6,17 @@ module ICGx1_ASAP7_75t_R (
   input  wire CLK
 );
 
-  reg enable_latched;
+  wire enable;
+  reg  enable_latched;
+
+  // The latch senses a net of its own. A register that drives both a gate and an SRAM enable would
+  // otherwise read to lint as a signal used both synchronously and asynchronously.
+  assign enable = ENA | SE;
 
   // Enable latch, open while the clock is low
-  always @(CLK or ENA or SE)
+  always @(CLK or enable)
     if (!CLK)
-      enable_latched <= ENA | SE;
+      enable_latched <= enable;
 
   assign GCLK = CLK & enable_latched;
 
--- a/tb/bme_tb.sv
+++ b/tb/bme_tb.sv
@@ -9,7 +9,7 @@ module bme_tb;
 
   localparam int LANES = 8;
   localparam int RESET_PASSES = (48 + LANES - 1) / LANES;
-  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h03, 8'(LANES)};
   localparam int BLOCK_CYCLE_LIMIT = 510;
 
   // Passes start 83 cycles apart, so a block that follows another without a stall takes 83 P cycles
