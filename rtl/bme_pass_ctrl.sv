// Block and pass sequencing for the search.
// A pass reads in 64 consecutive cycles, a quarter of a block row each, and the next pass reads 20 cycles
// after the last of them, once the lanes, the fits and the compare are through. Each pass is prepared in
// turnaround cycle 18 (or as soon as a waiting block can start) and its addresses are formed in the cycle
// after, so that a refinement pass can be centred on the best pair that the compare registers in cycle 18.
module bme_pass_ctrl #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   ctx_ready,
  input  logic                   ctx_entry,
  input  logic [3:0]             ctx_passes,
  input  logic [23:0]            ctx_lambda,
  input  logic [2:0]             ctx_seeds,
  input  logic [255:0]           ctx_pairs,
  input  logic                   ctx_row_start,
  input  logic [3:0]             ctx_row_id,
  output logic [1:0]             blk_release,

  input  logic                   fill_row_tgl,
  input  logic [8:0]             fill_strips,
  output logic                   blk_done,

  output logic                   win_rd_en,
  output logic [1:0][5:0]        win_rd_y,
  output logic [1:0][3:0]        win_rd_g0,
  output logic [1:0][3:0]        win_rd_phase_en,

  output logic                   cur_rd_en,
  output logic                   cur_rd_half,
  output logic [3:0]             cur_rd_row,
  output logic                   cur_rd_word,
  input  logic [63:0]            cur_rd_data,

  output logic [31:0]            cur4,
  output logic [1:0][4:0]        lane_pos,
  output logic                   info_open,
  output logic [23:0]            lambda,
  output logic                   pass_m,
  output logic signed [6:0]      mov_x,
  output logic signed [6:0]      mov_y,
  output logic signed [6:0]      fix_x,
  output logic signed [6:0]      fix_y,
  output logic signed [7:0]      mov_rel,
  output logic [5:0]             r_common,
  output logic                   lane_window,
  output logic [5:1]             stage_valid,
  output logic                   s5_first,

  output logic                   fit_start,
  output logic                   cmp_start,
  output logic                   cmp_first,
  input  logic [27:0]            best_pair,

  input  logic [1:0]             res_count,
  output logic                   res_push,
  output logic                   res_row_start,
  output logic [3:0]             res_row_id
);

  localparam logic [6:0] MOV_COLUMN = 7'(48 - LANES / 2);
  localparam logic [6:0] FIX_COLUMN = 7'd48;

  // Sequencer state
  logic       reading;
  logic [5:0] r;
  logic       turning;
  logic [4:0] tc;
  logic       prepared;
  logic       idle;

  assign idle = !reading && !turning && !prepared;

  // Block state
  logic [8:0] n;
  logic       row_tgl;
  logic       blk_row_start;
  logic [3:0] blk_row_id;
  logic [3:0] pass_idx;
  logic       last_pass;
  logic [1:0] ref_idx;
  logic [2:0] refill_slot;

  // Next pass, set when it is prepared
  logic        nxt_best;
  logic [27:0] nxt_centre;
  logic        nxt_m;
  logic        nxt_up;
  logic        nxt_dy_zero;

  // Pairs of the block, {mv1y, mv1x, mv0y, mv0x} in 7 bits each
  logic [3:0][27:0] pair;

  // The seeder clamps every component into the search range, so the upper bits repeat bit 6
  logic [3:0][35:0] unused_pair_high;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = {ctx_pairs[64 * i + 48 +: 7], ctx_pairs[64 * i + 32 +: 7],
                      ctx_pairs[64 * i + 16 +: 7], ctx_pairs[64 * i +: 7]};

    assign unused_pair_high[i] = {ctx_pairs[64 * i + 55 +: 9], ctx_pairs[64 * i + 39 +: 9],
                                  ctx_pairs[64 * i + 23 +: 9], ctx_pairs[64 * i + 7 +: 9]};
  end

  // Block start condition
  logic       new_tgl;
  logic [8:0] new_n;
  logic       row_ok;
  logic       res_ok;
  logic       try_block;
  logic       start_block;
  logic       next_pass;
  logic [3:0] next_idx;

  assign new_tgl = ctx_row_start ? !row_tgl : row_tgl;
  assign new_n   = ctx_row_start ? 9'd0 : n + 9'd1;

  assign row_ok = fill_row_tgl == new_tgl && {1'b0, fill_strips} >= {1'b0, new_n} + 10'd7;

  // The result of the block ending now is pushed in cycle 19, so it counts against the queue here.
  assign res_ok = turning ? res_count == 2'd0 : res_count <= 2'd1;

  assign try_block   = (turning && tc == 5'd18 && last_pass) || idle;
  assign start_block = try_block && ctx_ready && row_ok && res_ok;
  assign next_pass   = turning && tc == 5'd18 && !last_pass;
  assign next_idx    = pass_idx + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      n             <= '0;
      row_tgl       <= 1'b0;
      blk_row_start <= 1'b0;
      blk_row_id    <= '0;
      pass_idx      <= '0;
      last_pass     <= 1'b0;
      cmp_first     <= 1'b0;
      ref_idx       <= '0;
      refill_slot   <= '0;
      nxt_best      <= 1'b0;
      nxt_centre    <= '0;
      nxt_m         <= 1'b0;
      nxt_up        <= 1'b0;
      nxt_dy_zero   <= 1'b1;
    end else if (start_block) begin
      n             <= new_n;
      row_tgl       <= new_tgl;
      blk_row_start <= ctx_row_start;
      blk_row_id    <= ctx_row_id;
      pass_idx      <= '0;
      last_pass     <= ctx_passes == 4'd1;
      cmp_first     <= 1'b1;
      ref_idx       <= '0;
      refill_slot   <= new_n[2:0] - 3'd1;
      nxt_best      <= 1'b0;
      nxt_centre    <= pair[0];
      nxt_m         <= 1'b0;
      nxt_dy_zero   <= 1'b1;
    end else if (next_pass) begin
      pass_idx      <= next_idx;
      last_pass     <= {1'b0, next_idx} + 5'd1 == {1'b0, ctx_passes};
      cmp_first     <= 1'b0;
      if (next_idx < {1'b0, ctx_seeds}) begin
        nxt_best    <= 1'b0;
        nxt_centre  <= pair[next_idx[1:0]];
        nxt_m       <= 1'b0;
        nxt_dy_zero <= 1'b1;
      end else begin
        nxt_best    <= 1'b1;
        nxt_m       <= ref_idx[1];
        nxt_up      <= ref_idx[0];
        nxt_dy_zero <= 1'b0;
        ref_idx     <= ref_idx + 2'd1;
      end
    end
  end

  // Centre of the prepared pass
  logic [27:0]       centre;
  logic signed [6:0] c_mov_x;
  logic signed [6:0] c_mov_y;
  logic signed [6:0] c_fix_x;
  logic signed [6:0] c_fix_y;
  logic signed [6:0] c_pred_x;
  logic signed [6:0] c_mov_y_pass;

  assign centre   = nxt_best ? best_pair : nxt_centre;
  assign c_mov_x  = nxt_m ? centre[20:14] : centre[6:0];
  assign c_mov_y  = nxt_m ? centre[27:21] : centre[13:7];
  assign c_fix_x  = nxt_m ? centre[6:0] : centre[20:14];
  assign c_fix_y  = nxt_m ? centre[13:7] : centre[27:21];
  assign c_pred_x = nxt_m ? pair[0][20:14] : pair[0][6:0];

  // A step that would leave the vertical range is taken the other way
  always_comb begin
    if (nxt_dy_zero) begin
      c_mov_y_pass = c_mov_y;
    end else if (nxt_up) begin
      c_mov_y_pass = c_mov_y == 7'sd24 ? c_mov_y - 7'sd1 : c_mov_y + 7'sd1;
    end else begin
      c_mov_y_pass = c_mov_y == -7'sd24 ? c_mov_y + 7'sd1 : c_mov_y - 7'sd1;
    end
  end

  // First read address of each window
  logic [6:0] strip_column;
  logic [6:0] mov_column;
  logic [6:0] fix_column;
  logic [5:0] mov_row;
  logic [5:0] fix_row;

  assign strip_column = {n[2:0], 4'd0};
  assign mov_column   = strip_column + MOV_COLUMN + c_mov_x;
  assign fix_column   = strip_column + FIX_COLUMN + c_fix_x;
  assign mov_row      = 6'(7'sd24 + c_mov_y_pass);
  assign fix_row      = 6'(7'sd24 + c_fix_y);

  // SRAMs holding a column group of the refill slot stay unread
  function automatic logic [3:0] phase_enables(input logic [3:0] first_group, input logic [2:0] slot);
    logic [1:0] group_high;

    for (int p = 0; p < 4; p++) begin
      group_high       = first_group[3:2] + {1'b0, 2'(p) < first_group[1:0]};
      phase_enables[p] = {group_high, 1'(p / 2)} != slot;
    end
  endfunction

  // Reads
  logic [1:0][6:0] base_x;
  logic [1:0][6:0] rd_x;
  logic [1:0][6:0] rd_x_next;
  logic [1:0][5:0] rd_y_next;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (prepared) begin
        rd_x_next[w] = nxt_m == 1'(w) ? mov_column : fix_column;
        rd_y_next[w] = nxt_m == 1'(w) ? mov_row : fix_row;
      end else if (r[1:0] == 2'd3) begin
        rd_x_next[w] = base_x[w];
        rd_y_next[w] = win_rd_y[w] + 6'd1;
      end else begin
        rd_x_next[w] = rd_x[w] + 7'd4;
        rd_y_next[w] = win_rd_y[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      r       <= '0;
      turning <= 1'b0;
      tc      <= '0;
    end else if (prepared) begin
      reading <= 1'b1;
      r       <= '0;
    end else if (reading) begin
      r <= r + 6'd1;
      if (r == 6'd63) begin
        reading <= 1'b0;
        turning <= 1'b1;
        tc      <= 5'd1;
      end
    end else if (turning) begin
      tc <= tc + 5'd1;
      if (tc == 5'd19) begin
        turning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prepared <= 1'b0;
    end else begin
      prepared <= start_block || next_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (prepared || reading) begin
      for (int w = 0; w < 2; w++) begin
        rd_x[w]            <= rd_x_next[w];
        win_rd_y[w]        <= rd_y_next[w];
        win_rd_phase_en[w] <= phase_enables(rd_x_next[w][6:3], refill_slot);
      end
    end
    if (prepared) begin
      base_x <= rd_x_next;
    end
  end

  assign win_rd_en   = reading;
  assign cur_rd_en   = reading;
  assign cur_rd_half = ctx_entry;
  assign cur_rd_row  = r[5:2];
  assign cur_rd_word = r[1];

  for (genvar w = 0; w < 2; w++) begin : g_window_group
    assign win_rd_g0[w] = rd_x[w][6:3];
  end

  // Pass information for the lanes and the compare
  always_ff @(posedge clk) begin
    if (prepared) begin
      pass_m  <= nxt_m;
      mov_x   <= c_mov_x;
      mov_y   <= c_mov_y_pass;
      fix_x   <= c_fix_x;
      fix_y   <= c_fix_y;
      mov_rel <= 8'(c_mov_x) - 8'(c_pred_x);
    end
  end

  // The lambda of the oldest context comes through a multiplexer and every lane multiplies by it, so a
  // register between them keeps the lane's product within a cycle. The lanes take it four cycles into a
  // pass, long after it has followed a new context.
  always_ff @(posedge clk) begin
    lambda <= ctx_lambda;
  end

  // Rate of the three components that every lane shares
  function automatic logic [2:0] magnitude_length(input logic signed [7:0] value);
    logic [7:0] magnitude;

    magnitude        = value[7] ? 8'(-value) : value;
    magnitude_length = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (magnitude[i]) begin
        magnitude_length = 3'(i + 1);
      end
    end
  endfunction

  logic signed [6:0] pred_mov_y;
  logic signed [6:0] pred_fix_x;
  logic signed [6:0] pred_fix_y;
  logic signed [7:0] rel_mov_y;
  logic signed [7:0] rel_fix_x;
  logic signed [7:0] rel_fix_y;

  assign pred_mov_y = pass_m ? pair[0][27:21] : pair[0][13:7];
  assign pred_fix_x = pass_m ? pair[0][6:0] : pair[0][20:14];
  assign pred_fix_y = pass_m ? pair[0][13:7] : pair[0][27:21];

  always_ff @(posedge clk) begin
    rel_mov_y <= 8'(mov_y) - 8'(pred_mov_y);
    rel_fix_x <= 8'(fix_x) - 8'(pred_fix_x);
    rel_fix_y <= 8'(fix_y) - 8'(pred_fix_y);
    r_common  <= 6'd3 + {2'b00, magnitude_length(rel_mov_y), 1'b0} + {2'b00, magnitude_length(rel_fix_x), 1'b0}
               + {2'b00, magnitude_length(rel_fix_y), 1'b0};
  end

  // Stage-aligned controls
  always_ff @(posedge clk) begin
    if (rst) begin
      info_open   <= 1'b0;
      lane_window <= 1'b0;
      stage_valid <= '0;
      s5_first    <= 1'b0;
    end else begin
      info_open   <= prepared || (reading && r < 6'd3);
      lane_window <= reading || (turning && tc <= 5'd4);
      stage_valid <= {stage_valid[4:1], reading};
      s5_first    <= stage_valid[4] && !stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      lane_pos[w] <= rd_x[w][4:0];
    end
  end

  // Current samples
  logic        cur_high;
  logic [31:0] cur4_s1;

  always_ff @(posedge clk) begin
    cur_high <= r[0];
    cur4_s1  <= cur_high ? cur_rd_data[63:32] : cur_rd_data[31:0];
    cur4     <= cur4_s1;
  end

  // Turnaround pulses and block hand-off
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_start     <= 1'b0;
      cmp_start     <= 1'b0;
      blk_done      <= 1'b0;
      blk_release   <= '0;
      res_push      <= 1'b0;
      res_row_start <= 1'b0;
      res_row_id    <= '0;
    end else begin
      fit_start   <= turning && tc == 5'd5;
      cmp_start   <= turning && tc == 5'd16;
      blk_done    <= reading && r == 6'd63 && last_pass;
      blk_release <= '0;
      res_push    <= 1'b0;
      if (turning && tc == 5'd16 && last_pass) begin
        blk_release[ctx_entry] <= 1'b1;
      end
      if (turning && tc == 5'd18 && last_pass) begin
        res_push      <= 1'b1;
        res_row_start <= blk_row_start;
        res_row_id    <= blk_row_id;
      end
    end
  end

  // Turnaround bound
  // tc counts the cycles since the last read of a pass, so the next pass of the block reads within 20 cycles
  // when it starts from a turnaround cycle no later than 19.
  turnaround_bound : assert property (@(posedge clk) disable iff (rst)
    (reading && r == 6'd0 && !cmp_first) |-> ($past(turning) && $past(tc) <= 5'd19));

endmodule
