// Gain, offset and cost for the pairs of two lanes.
// One ten-stage pipeline serves both lanes. Lane A's sums enter it in the cycle of start and lane B's one
// cycle later, so every stage works on A and then on B. The gain comes from a restoring division, two
// quotient bits a stage, and the energy is summed from the products of the three stages before it.
module bme_fit (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic [15:0]        sc,
  input  logic [23:0]        scc,
  input  logic [15:0]        a_sp,
  input  logic [23:0]        a_spp,
  input  logic [23:0]        a_spc,
  input  logic [29:0]        a_lam_r,
  input  logic               a_valid,
  input  logic [15:0]        b_sp,
  input  logic [23:0]        b_spp,
  input  logic [23:0]        b_spc,
  input  logic [29:0]        b_lam_r,
  input  logic               b_valid,
  output logic               done,
  output logic [46:0]        a_cost,
  output logic [6:0]         a_gain,
  output logic signed [9:0]  a_offset,
  output logic               a_ok,
  output logic [46:0]        b_cost,
  output logic [6:0]         b_gain,
  output logic signed [9:0]  b_offset,
  output logic               b_ok
);

  // Lane A's stage; lane B is always one stage behind it, so lane_a_stage[k+1] marks B in stage k.
  logic [10:1] lane_a_stage;
  logic        fit_clk;

  bme_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rst | start | (|lane_a_stage)),
    .scan_en (scan_en),
    .gclk    (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    if (rst) begin
      lane_a_stage <= '0;
    end else begin
      lane_a_stage <= {lane_a_stage[9:1], start};
    end
  end

  // Sp Sc and Sp^2
  logic [15:0] sp_s1;
  logic [31:0] sp_sc;
  logic [31:0] sp_sp;

  assign sp_s1 = lane_a_stage[1] ? b_sp : a_sp;

  always_ff @(posedge fit_clk) begin
    sp_sc <= sp_s1 * sc;
    sp_sp <= sp_s1 * sp_s1;
  end

  // Dividend 128 num + den and divisor 2 den
  // Both are exact whenever num > 0 and den >= 0, the only case in which the quotient is used.
  logic [23:0] spp_s2;
  logic [23:0] spc_s2;
  logic [39:0] dividend;
  logic [32:0] divisor;
  logic        num_pos_s2;
  logic        den_zero_s2;

  assign spp_s2 = lane_a_stage[2] ? b_spp : a_spp;
  assign spc_s2 = lane_a_stage[2] ? b_spc : a_spc;

  always_ff @(posedge fit_clk) begin
    dividend    <= {1'b0, spc_s2, 15'd0} + {8'd0, spp_s2, 8'd0} - {1'b0, sp_sc, 7'd0} - {8'd0, sp_sp};
    divisor     <= {spp_s2, 9'd0} - {sp_sp, 1'b0};
    num_pos_s2  <= {spc_s2, 8'd0} > sp_sc;
    den_zero_s2 <= {spp_s2, 8'd0} == sp_sp;
  end

  // Division, quotient bit 6 and the clip at 128
  logic [40:0] diff_64;
  logic [38:0] rem_s3;
  logic [32:0] divisor_s3;
  logic [34:0] divisor3_s3;
  logic        quot6_s3;
  logic        over_s3;
  logic        num_pos_s3;
  logic        den_zero_s3;

  assign diff_64 = {1'b0, dividend} - {2'd0, divisor, 6'd0};

  always_ff @(posedge fit_clk) begin
    over_s3     <= dividend >= {divisor, 7'd0};
    quot6_s3    <= !diff_64[40];
    rem_s3      <= diff_64[40] ? dividend[38:0] : diff_64[38:0];
    divisor_s3  <= divisor;
    divisor3_s3 <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
    num_pos_s3  <= num_pos_s2;
    den_zero_s3 <= den_zero_s2;
  end

  // Quotient bits 5 and 4
  // Each radix-4 step subtracts 1, 2 and 3 times the shifted divisor side by side and keeps the largest
  // difference that stays positive, so a step holds one carry chain.
  logic [39:0] diff4_1;
  logic [39:0] diff4_2;
  logic [39:0] diff4_3;
  logic [36:0] rem_s4;
  logic [32:0] divisor_s4;
  logic [34:0] divisor3_s4;
  logic [6:4]  quot_s4;
  logic        over_s4;
  logic        num_pos_s4;
  logic        den_zero_s4;

  assign diff4_1 = {1'b0, rem_s3} - {3'd0, divisor_s3, 4'd0};
  assign diff4_2 = {1'b0, rem_s3} - {2'd0, divisor_s3, 5'd0};
  assign diff4_3 = {1'b0, rem_s3} - {1'b0, divisor3_s3, 4'd0};

  always_ff @(posedge fit_clk) begin
    if (!diff4_3[39]) begin
      quot_s4[5:4] <= 2'd3;
      rem_s4       <= diff4_3[36:0];
    end else if (!diff4_2[39]) begin
      quot_s4[5:4] <= 2'd2;
      rem_s4       <= diff4_2[36:0];
    end else if (!diff4_1[39]) begin
      quot_s4[5:4] <= 2'd1;
      rem_s4       <= diff4_1[36:0];
    end else begin
      quot_s4[5:4] <= 2'd0;
      rem_s4       <= rem_s3[36:0];
    end
    quot_s4[6]  <= quot6_s3;
    divisor_s4  <= divisor_s3;
    divisor3_s4 <= divisor3_s3;
    over_s4     <= over_s3;
    num_pos_s4  <= num_pos_s3;
    den_zero_s4 <= den_zero_s3;
  end

  // Quotient bits 3 and 2
  logic [37:0] diff2_1;
  logic [37:0] diff2_2;
  logic [37:0] diff2_3;
  logic [34:0] rem_s5;
  logic [32:0] divisor_s5;
  logic [34:0] divisor3_s5;
  logic [6:2]  quot_s5;
  logic        over_s5;
  logic        num_pos_s5;
  logic        den_zero_s5;

  assign diff2_1 = {1'b0, rem_s4} - {3'd0, divisor_s4, 2'd0};
  assign diff2_2 = {1'b0, rem_s4} - {2'd0, divisor_s4, 3'd0};
  assign diff2_3 = {1'b0, rem_s4} - {1'b0, divisor3_s4, 2'd0};

  always_ff @(posedge fit_clk) begin
    if (!diff2_3[37]) begin
      quot_s5[3:2] <= 2'd3;
      rem_s5       <= diff2_3[34:0];
    end else if (!diff2_2[37]) begin
      quot_s5[3:2] <= 2'd2;
      rem_s5       <= diff2_2[34:0];
    end else if (!diff2_1[37]) begin
      quot_s5[3:2] <= 2'd1;
      rem_s5       <= diff2_1[34:0];
    end else begin
      quot_s5[3:2] <= 2'd0;
      rem_s5       <= rem_s4[34:0];
    end
    quot_s5[6:4] <= quot_s4;
    divisor_s5   <= divisor_s4;
    divisor3_s5  <= divisor3_s4;
    over_s5      <= over_s4;
    num_pos_s5   <= num_pos_s4;
    den_zero_s5  <= den_zero_s4;
  end

  // A kept difference is below the next shifted divisor, so its bits above the remainder width are zero.
  logic unused_high_bits;

  assign unused_high_bits = ^{diff_64[39], diff4_1[38:37], diff4_2[38:37], diff4_3[38:37],
                              diff2_1[36:35], diff2_2[36:35], diff2_3[36:35]};

  // Quotient bits 1 and 0, then the gain
  logic [1:0] quot_low;
  logic [6:0] gain_s6;

  always_comb begin
    if (rem_s5 >= divisor3_s5) begin
      quot_low = 2'd3;
    end else if (rem_s5 >= {1'b0, divisor_s5, 1'b0}) begin
      quot_low = 2'd2;
    end else if (rem_s5 >= {2'd0, divisor_s5}) begin
      quot_low = 2'd1;
    end else begin
      quot_low = 2'd0;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (den_zero_s5) begin
      gain_s6 <= 7'd64;
    end else if (!num_pos_s5) begin
      gain_s6 <= 7'd0;
    end else if (over_s5) begin
      gain_s6 <= 7'd127;
    end else begin
      gain_s6 <= {quot_s5, quot_low};
    end
  end

  // Products of the gain in two parts
  // Each product is split by the gain's low four and high three bits, and the two parts are added in the
  // next stage. The whole product behind the gain's fanout did not fit in one cycle with RVT cells.
  logic [15:0] sp_s7;
  logic [23:0] spp_s7;
  logic [23:0] spc_s7;
  logic [19:0] low_sp_s7;
  logic [18:0] high_sp_s7;
  logic [27:0] low_spp_s7;
  logic [26:0] high_spp_s7;
  logic [27:0] low_spc_s7;
  logic [26:0] high_spc_s7;
  logic [6:0]  gain_s7;

  assign sp_s7  = lane_a_stage[7] ? b_sp : a_sp;
  assign spp_s7 = lane_a_stage[7] ? b_spp : a_spp;
  assign spc_s7 = lane_a_stage[7] ? b_spc : a_spc;

  always_ff @(posedge fit_clk) begin
    low_sp_s7   <= gain_s6[3:0] * sp_s7;
    high_sp_s7  <= gain_s6[6:4] * sp_s7;
    low_spp_s7  <= gain_s6[3:0] * spp_s7;
    high_spp_s7 <= gain_s6[6:4] * spp_s7;
    low_spc_s7  <= gain_s6[3:0] * spc_s7;
    high_spc_s7 <= gain_s6[6:4] * spc_s7;
    gain_s7     <= gain_s6;
  end

  // u, b, a Spp and a Spc
  // b is (u + 8192) >>> 14 for u >= 0 and (u + 8191) >>> 14 below, which rounds half away from zero. Both
  // sums are formed beside u, so the sign of u only picks one of them.
  logic signed [23:0] sc_scaled;
  logic [22:0]        gain_sp;
  logic signed [23:0] u_next;
  logic signed [23:0] round_up;
  logic signed [23:0] round_down;
  logic signed [23:0] u_s8;
  logic signed [9:0]  offset_s8;
  logic [6:0]         gain_s8;
  logic [30:0]        a_spp_s8;
  logic [30:0]        a_spc_s8;

  assign sc_scaled  = {2'd0, sc, 6'd0};
  assign gain_sp    = {high_sp_s7, 4'd0} + {3'd0, low_sp_s7};
  assign u_next     = sc_scaled - $signed({1'b0, gain_sp});
  assign round_up   = sc_scaled - $signed({1'b0, gain_sp}) + 24'sd8192;
  assign round_down = sc_scaled - $signed({1'b0, gain_sp}) + 24'sd8191;

  always_ff @(posedge fit_clk) begin
    u_s8      <= u_next;
    offset_s8 <= u_next[23] ? round_down[23:14] : round_up[23:14];
    gain_s8   <= gain_s7;
    a_spp_s8  <= {high_spp_s7, 4'd0} + {3'd0, low_spp_s7};
    a_spc_s8  <= {high_spc_s7, 4'd0} + {3'd0, low_spc_s7};
  end

  logic unused_fraction;

  assign unused_fraction = ^{round_up[13:0], round_down[13:0]};

  // a (a Spp), b^2 and b u
  logic [17:0]        b_b;
  logic signed [32:0] b_u;
  logic [37:0]        a_a_spp_s9;
  logic [17:0]        b_b_s9;
  logic signed [32:0] b_u_s9;
  logic [30:0]        a_spc_s9;
  logic [6:0]         gain_s9;
  logic signed [9:0]  offset_s9;

  assign b_b = offset_s8 * offset_s8;
  assign b_u = offset_s8 * u_s8;

  always_ff @(posedge fit_clk) begin
    a_a_spp_s9 <= gain_s8 * a_spp_s8;
    b_b_s9     <= b_b;
    b_u_s9     <= b_u;
    a_spc_s9   <= a_spc_s8;
    gain_s9    <= gain_s8;
    offset_s9  <= offset_s8;
  end

  // E + lambda R
  // E = 4096 Scc - 128 a Spc + a (a Spp) + 2^20 b^2 - 128 b u, taken modulo 2^47 like the cost field.
  logic [29:0] lam_r_s10;
  logic        valid_s10;
  logic [46:0] cost_next;

  assign lam_r_s10 = lane_a_stage[10] ? b_lam_r : a_lam_r;
  assign valid_s10 = lane_a_stage[10] ? b_valid : a_valid;

  assign cost_next = {11'd0, scc, 12'd0} + {9'd0, a_a_spp_s9} + {9'd0, b_b_s9, 20'd0} + {17'd0, lam_r_s10}
                   - {9'd0, a_spc_s9, 7'd0} - {{7{b_u_s9[32]}}, b_u_s9, 7'd0};

  always_ff @(posedge fit_clk) begin
    if (lane_a_stage[9]) begin
      a_cost   <= cost_next;
      a_gain   <= gain_s9;
      a_offset <= offset_s9;
    end
    if (lane_a_stage[10]) begin
      b_cost   <= cost_next;
      b_gain   <= gain_s9;
      b_offset <= offset_s9;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (rst) begin
      a_ok <= 1'b0;
      b_ok <= 1'b0;
    end else begin
      if (lane_a_stage[9]) begin
        a_ok <= valid_s10;
      end
      if (lane_a_stage[10]) begin
        b_ok <= valid_s10;
      end
    end
  end

  assign done = lane_a_stage[10];

  // Lane sums stability
  // Each lane's sums are read again in stages 2, 7 and 10, so they must hold from start until done. The
  // comparison is by identity because an invalid lane's sums stay unknown until it first takes a pass.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (|lane_a_stage[9:1]) begin
        lane_a_held : assert ({a_sp, a_spp, a_spc, a_lam_r, a_valid} === $past({a_sp, a_spp, a_spc, a_lam_r, a_valid}));
      end
      if (|lane_a_stage[10:2]) begin
        lane_b_held : assert ({b_sp, b_spp, b_spc, b_lam_r, b_valid} === $past({b_sp, b_spp, b_spc, b_lam_r, b_valid}));
      end
      if (|lane_a_stage) begin
        block_sums_held : assert ({sc, scc} === $past({sc, scc}));
      end
    end
  end

endmodule
