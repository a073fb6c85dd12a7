// Clock edges behind every gate and at every SRAM clock pin during the testbench's idle stretch
// (+idle_ns), which must all be zero
module idle_clocks;
  localparam int LANES = 8;
  localparam int FITS = 4;

  int sram_edges [34];
  int lane_edges [LANES];
  int fit_edges [FITS];
  int window_edges [2];
  int core_cycles;
  bit counting;

  initial begin
    wait (bme_tb.idle_from_ns > 0.0);
    counting = 1;
  end

  always @(posedge bme_tb.dut.core_clk)
    if (counting)
      core_cycles++;

  // SRAM ports, read and write of each macro
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always @(posedge bme_tb.dut.u_window0.g_bank[b].u_sram.u_macro.rclk) if (counting) sram_edges[2 * b]++;
    always @(posedge bme_tb.dut.u_window0.g_bank[b].u_sram.u_macro.wclk) if (counting) sram_edges[2 * b + 1]++;
    always @(posedge bme_tb.dut.u_window1.g_bank[b].u_sram.u_macro.rclk) if (counting) sram_edges[16 + 2 * b]++;
    always @(posedge bme_tb.dut.u_window1.g_bank[b].u_sram.u_macro.wclk) if (counting) sram_edges[17 + 2 * b]++;
  end
  always @(posedge bme_tb.dut.u_cur_buf.u_sram.u_macro.rclk) if (counting) sram_edges[32]++;
  always @(posedge bme_tb.dut.u_cur_buf.u_sram.u_macro.wclk) if (counting) sram_edges[33]++;

  // Lane, fit and window gates
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(posedge bme_tb.dut.g_lane[l].u_lane.u_clock_gate.gclk) if (counting) lane_edges[l]++;
  end
  for (genvar f = 0; f < FITS; f++) begin : g_fit
    always @(posedge bme_tb.dut.g_fit[f].u_fit.u_clock_gate.gclk) if (counting) fit_edges[f]++;
  end
  always @(posedge bme_tb.dut.u_window0.u_clock_gate.gclk) if (counting) window_edges[0]++;
  always @(posedge bme_tb.dut.u_window1.u_clock_gate.gclk) if (counting) window_edges[1]++;

  final begin
    int sram_total;
    int gate_total;

    sram_total = 0;
    gate_total = 0;
    foreach (sram_edges[i]) sram_total += sram_edges[i];
    foreach (lane_edges[i]) gate_total += lane_edges[i];
    foreach (fit_edges[i]) gate_total += fit_edges[i];
    gate_total += window_edges[0] + window_edges[1];
    $display("idle: %0d core_clk cycles, %0d SRAM clock edges (current block read %0d, write %0d), %0d edges behind the lane, fit and window gates",
             core_cycles, sram_total, sram_edges[32], sram_edges[33], gate_total);
    if (core_cycles == 0)
      $display("IDLE-CLOCKS FAIL: no idle stretch was run (+idle_ns)");
    else if (sram_total != 0 || gate_total != 0)
      $display("IDLE-CLOCKS FAIL: clocks run in idle");
    else
      $display("IDLE-CLOCKS PASS");
  end
endmodule
