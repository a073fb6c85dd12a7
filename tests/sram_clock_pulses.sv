// SRAM clock edges on each port of the testbench run, counted from +from_ns to +to_ns
module sram_clock_pulses;
  int rd [17];
  int wr [17];
  int cycles;
  bit counting;
  always @(posedge bme_tb.dut.core_clk) if (counting) cycles++;
  for (genvar w = 0; w < 2; w++) begin : g_w
    for (genvar b = 0; b < 8; b++) begin : g_b
      if (w == 0) begin : g0
        always @(posedge bme_tb.dut.u_window0.g_bank[b].u_sram.u_macro.rclk) if (counting) rd[b]++;
        always @(posedge bme_tb.dut.u_window0.g_bank[b].u_sram.u_macro.wclk) if (counting) wr[b]++;
      end else begin : g1
        always @(posedge bme_tb.dut.u_window1.g_bank[b].u_sram.u_macro.rclk) if (counting) rd[8+b]++;
        always @(posedge bme_tb.dut.u_window1.g_bank[b].u_sram.u_macro.wclk) if (counting) wr[8+b]++;
      end
    end
  end
  always @(posedge bme_tb.dut.u_cur_buf.u_sram.u_macro.rclk) if (counting) rd[16]++;
  always @(posedge bme_tb.dut.u_cur_buf.u_sram.u_macro.wclk) if (counting) wr[16]++;
  real t0, t1;
  initial begin
    if (!$value$plusargs("from_ns=%f", t0)) t0 = 0;
    if (!$value$plusargs("to_ns=%f", t1)) t1 = 1e9;
    #(t0 * 1ns);
    counting = 1;
    #((t1 - t0) * 1ns);
    counting = 0;
  end
  final begin
    int tr, tw;
    tr = 0; tw = 0;
    for (int i = 0; i < 17; i++) begin tr += rd[i]; tw += wr[i]; end
    $display("PULSES cycles %0d read %0d write %0d", cycles, tr, tw);
    for (int i = 0; i < 17; i++) $display("PULSES sram %0d rd %0d wr %0d", i, rd[i], wr[i]);
  end
endmodule
