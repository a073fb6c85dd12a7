// One pair lane: alignment, bi-average, products and running sums for one vector pair.
// Lane k adds dx = k - floor(LANES/2) to the moving vector, so it takes its moving-window samples k bytes
// further along the row register than lane 0, and its fixed-window samples from the same place as every lane.
// The pair stays the same through a pass, so validity, the rate R and lambda R are formed in the first
// cycles of the pass while the reads go on. The sums are final five cycles after the last read.
module bme_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              info_open,
  input  logic              pass_m,
  input  logic signed [6:0] mov_x,
  input  logic signed [7:0] mov_rel,
  input  logic [5:0]        r_common,
  input  logic [23:0]       lambda,

  input  logic              lane_window,
  input  logic [5:1]        stage_valid,
  input  logic              s5_first,
  input  logic [1:0][4:0]   pos,
  input  logic [255:0]      row0,
  input  logic [255:0]      row1,
  input  logic [31:0]       cur4,

  output logic [15:0]       sp,
  output logic [23:0]       spp,
  output logic [23:0]       spc,
  output logic [29:0]       lam_r,
  output logic              valid
);

  localparam int DX = LANE - LANES / 2;

  // Clock gate
  logic gate_en;
  logic gclk;

  assign gate_en = rst | info_open | (valid & lane_window);

  bme_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Validity and rate
  // These registers load on every open edge. Their inputs hold through the pass, so the values are settled
  // by the end of the info window and stay put while the gate is closed.
  logic signed [7:0] lane_x;
  logic signed [7:0] rel;
  logic [6:0]        rel_abs;
  logic [2:0]        rel_length;
  logic [2:0]        rel_length_q;
  logic [5:0]        rate;

  assign lane_x  = 8'(mov_x) + 8'(DX);
  assign rel     = mov_rel + 8'(DX);
  assign rel_abs = rel[7] ? 7'(-rel) : rel[6:0];

  always_comb begin
    rel_length = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (rel_abs[i]) begin
        rel_length = 3'(i + 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= (lane_x >= -8'sd48) && (lane_x <= 8'sd48);
    end
  end

  always_ff @(posedge gclk) begin
    rel_length_q <= rel_length;
    rate         <= r_common + {2'b00, rel_length_q, 1'b1};
    lam_r        <= lambda * rate;
  end

  // Stage 1, sample positions in the row registers
  logic [4:0] sel0;
  logic [4:0] sel1;

  always_ff @(posedge gclk) begin
    sel0 <= pos[0] + (pass_m ? 5'd0 : 5'(LANE));
    sel1 <= pos[1] + (pass_m ? 5'(LANE) : 5'd0);
  end

  // Stage 2, alignment and bi-average
  // Rotate by sel bytes in five steps, each keeping only the bytes that the later steps can still reach
  function automatic logic [31:0] align4(input logic [255:0] row, input logic [4:0] sel);
    logic [151:0] by16;
    logic [87:0]  by8;
    logic [55:0]  by4;
    logic [39:0]  by2;

    by16 = sel[4] ? {row[23:0], row[255:128]} : row[151:0];
    by8  = sel[3] ? by16[151:64] : by16[87:0];
    by4  = sel[2] ? by8[87:32] : by8[55:0];
    by2  = sel[1] ? by4[55:16] : by4[39:0];
    return sel[0] ? by2[39:8] : by2[31:0];
  endfunction

  logic [31:0]     w0;
  logic [31:0]     w1;
  logic [3:0][7:0] p;

  assign w0 = align4(row0, sel0);
  assign w1 = align4(row1, sel1);

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      p[q] <= 8'((9'(w0[8 * q +: 8]) + 9'(w1[8 * q +: 8]) + 9'd1) >> 1);
    end
  end

  // Stage 3, squares and products
  logic [3:0][15:0] pp;
  logic [3:0][15:0] pc;
  logic [9:0]       p_sum;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      pp[q] <= p[q] * p[q];
      pc[q] <= p[q] * cur4[8 * q +: 8];
    end
    p_sum <= 10'(p[0]) + 10'(p[1]) + 10'(p[2]) + 10'(p[3]);
  end

  // Stage 4, sum of the four samples
  logic [9:0]  p_sum_q;
  logic [17:0] pp_sum;
  logic [17:0] pc_sum;

  always_ff @(posedge gclk) begin
    p_sum_q <= p_sum;
    pp_sum  <= 18'(pp[0]) + 18'(pp[1]) + 18'(pp[2]) + 18'(pp[3]);
    pc_sum  <= 18'(pc[0]) + 18'(pc[1]) + 18'(pc[2]) + 18'(pc[3]);
  end

  // Stage 5, running sums
  always_ff @(posedge gclk) begin
    if (stage_valid[5]) begin
      if (s5_first) begin
        sp  <= 16'(p_sum_q);
        spp <= 24'(pp_sum);
        spc <= 24'(pc_sum);
      end else begin
        sp  <= sp + 16'(p_sum_q);
        spp <= spp + 24'(pp_sum);
        spc <= spc + 24'(pc_sum);
      end
    end
  end

  // No stage of a valid lane may hold samples of a pass while the gate is closed
  always_ff @(posedge clk) begin
    if (!rst) begin
      gate_open_for_samples : assert (!(valid && (|stage_valid)) || lane_window);
    end
  end

endmodule
