// Low-delay bi-prediction motion search unit
module bme #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic         ref_row_start,
  input  logic [3:0]   ref_row_id,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,
  input  logic         cur_row_start,
  input  logic [3:0]   cur_row_id,

  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [63:0]  seed_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_row_start,
  output logic [3:0]   res_row_id,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int FITS = (LANES + 1) / 2;

  // The chains are stitched in the layout, so the scan data pins are not used here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // Resets
  logic core_rst;
  logic apb_rst;

  bme_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  bme_reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n_raw (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // No port takes a transfer while its domain is in reset
  logic ref_ready_q;
  logic cur_ready_q;
  logic seed_ready_q;
  logic res_valid_q;
  logic apb_pready_q;

  assign ref_ready  = ref_ready_q & ~core_rst;
  assign cur_ready  = cur_ready_q & ~core_rst;
  assign seed_ready = seed_ready_q & ~core_rst;
  assign res_valid  = res_valid_q & ~core_rst;
  assign apb_pready = apb_pready_q & ~apb_rst;

  // APB registers
  logic        snap_req;
  logic        snap_ack;
  logic [23:0] hold_lambda;
  logic [6:0]  hold_d0;
  logic [6:0]  hold_d1;
  logic [3:0]  hold_passes;
  logic [15:0] status_hold;

  bme_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .clk         (apb_clk),
    .rst         (apb_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready_q),
    .apb_pslverr (apb_pslverr),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .hold_lambda (hold_lambda),
    .hold_d0     (hold_d0),
    .hold_d1     (hold_d1),
    .hold_passes (hold_passes),
    .status_hold (status_hold)
  );

  // Row alignment of the three input streams
  logic       fill_hold;
  logic [3:0] fill_id;
  logic       fill_go;
  logic       fill_drop;
  logic       cur_hold;
  logic [3:0] cur_id;
  logic       cur_go;
  logic       cur_drop;
  logic       seed_hold;
  logic [3:0] seed_id;
  logic       seed_go;
  logic       seed_drop;

  bme_row_align u_row_align (
    .clk       (core_clk),
    .rst       (core_rst),
    .fill_hold (fill_hold),
    .fill_id   (fill_id),
    .cur_hold  (cur_hold),
    .cur_id    (cur_id),
    .seed_hold (seed_hold),
    .seed_id   (seed_id),
    .fill_go   (fill_go),
    .fill_drop (fill_drop),
    .cur_go    (cur_go),
    .cur_drop  (cur_drop),
    .seed_go   (seed_go),
    .seed_drop (seed_drop)
  );

  // Seeder and block context
  logic         open_req;
  logic         open_ack;
  logic         unused_open_entry;
  logic [23:0]  unused_snap_lambda;
  logic [6:0]   snap_d0;
  logic [6:0]   snap_d1;
  logic [3:0]   snap_passes;
  logic         pair_we;
  logic [1:0]   pair_idx;
  logic [63:0]  pair;
  logic         close;
  logic [2:0]   close_seeds;
  logic         close_row_start;
  logic [3:0]   close_row_id;

  logic         load_done;
  logic [15:0]  load_sc;
  logic [23:0]  load_scc;

  logic         blk_ready;
  logic         blk_entry;
  logic [23:0]  blk_lambda;
  logic [3:0]   blk_passes;
  logic [2:0]   blk_seeds;
  logic [255:0] blk_pairs;
  logic         blk_row_start;
  logic [3:0]   blk_row_id;
  logic [15:0]  blk_sc;
  logic [23:0]  blk_scc;
  logic [1:0]   blk_release;
  logic         res_done;

  bme_seeder u_seeder (
    .clk             (core_clk),
    .rst             (core_rst),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready_q),
    .seed_data       (seed_data),
    .align_hold      (seed_hold),
    .align_id        (seed_id),
    .align_go        (seed_go),
    .align_drop      (seed_drop),
    .open_req        (open_req),
    .open_ack        (open_ack),
    .snap_d0         (snap_d0),
    .snap_d1         (snap_d1),
    .snap_passes     (snap_passes),
    .pair_we         (pair_we),
    .pair_idx        (pair_idx),
    .pair            (pair),
    .close           (close),
    .close_seeds     (close_seeds),
    .close_row_start (close_row_start),
    .close_row_id    (close_row_id)
  );

  bme_block_ctx u_block_ctx (
    .clk             (core_clk),
    .rst             (core_rst),
    .open_req        (open_req),
    .open_ack        (open_ack),
    .open_entry      (unused_open_entry),
    .snap_lambda     (unused_snap_lambda),
    .snap_d0         (snap_d0),
    .snap_d1         (snap_d1),
    .snap_passes     (snap_passes),
    .pair_we         (pair_we),
    .pair_idx        (pair_idx),
    .pair            (pair),
    .close           (close),
    .close_seeds     (close_seeds),
    .close_row_start (close_row_start),
    .close_row_id    (close_row_id),
    .load_done       (load_done),
    .load_sc         (load_sc),
    .load_scc        (load_scc),
    .blk_ready       (blk_ready),
    .blk_entry       (blk_entry),
    .blk_lambda      (blk_lambda),
    .blk_passes      (blk_passes),
    .blk_seeds       (blk_seeds),
    .blk_pairs       (blk_pairs),
    .blk_row_start   (blk_row_start),
    .blk_row_id      (blk_row_id),
    .blk_sc          (blk_sc),
    .blk_scc         (blk_scc),
    .blk_release     (blk_release),
    .res_done        (res_done),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .hold_lambda     (hold_lambda),
    .hold_d0         (hold_d0),
    .hold_d1         (hold_d1),
    .hold_passes     (hold_passes),
    .status_hold     (status_hold),
    .apb_rst         (apb_rst)
  );

  // Reference fill and windows
  logic [1:0]   wr_en;
  logic [2:0]   wr_slot;
  logic [4:0]   wr_r;
  logic [255:0] wr_data;
  logic         fill_row_tgl;
  logic [8:0]   fill_strips;
  logic         blk_done;

  bme_ref_fill u_ref_fill (
    .clk           (core_clk),
    .rst           (core_rst),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready_q),
    .ref_data      (ref_data),
    .ref_row_start (ref_row_start),
    .ref_row_id    (ref_row_id),
    .align_hold    (fill_hold),
    .align_id      (fill_id),
    .align_go      (fill_go),
    .align_drop    (fill_drop),
    .wr_en         (wr_en),
    .wr_slot       (wr_slot),
    .wr_r          (wr_r),
    .wr_data       (wr_data),
    .fill_row_tgl  (fill_row_tgl),
    .fill_strips   (fill_strips),
    .blk_done      (blk_done)
  );

  logic                 win_rd_en;
  logic [1:0][5:0]      win_rd_y;
  logic [1:0][3:0]      win_rd_g0;
  logic [1:0][3:0]      win_rd_phase_en;
  logic [1:0][255:0]    row;

  bme_window u_window0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (win_rd_en),
    .rd_y        (win_rd_y[0]),
    .rd_g0       (win_rd_g0[0]),
    .rd_phase_en (win_rd_phase_en[0]),
    .wr_en       (wr_en[0]),
    .wr_slot     (wr_slot),
    .wr_r        (wr_r),
    .wr_data     (wr_data),
    .row         (row[0])
  );

  bme_window u_window1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (win_rd_en),
    .rd_y        (win_rd_y[1]),
    .rd_g0       (win_rd_g0[1]),
    .rd_phase_en (win_rd_phase_en[1]),
    .wr_en       (wr_en[1]),
    .wr_slot     (wr_slot),
    .wr_r        (wr_r),
    .wr_data     (wr_data),
    .row         (row[1])
  );

  // Current block
  logic        cur_rd_en;
  logic        cur_rd_half;
  logic [3:0]  cur_rd_row;
  logic        cur_rd_word;
  logic [63:0] cur_rd_data;

  bme_cur_buf u_cur_buf (
    .clk           (core_clk),
    .rst           (core_rst),
    .cur_valid     (cur_valid),
    .cur_ready     (cur_ready_q),
    .cur_data      (cur_data),
    .cur_row_start (cur_row_start),
    .cur_row_id    (cur_row_id),
    .align_hold    (cur_hold),
    .align_id      (cur_id),
    .align_go      (cur_go),
    .align_drop    (cur_drop),
    .load_done     (load_done),
    .load_sc       (load_sc),
    .load_scc      (load_scc),
    .blk_release   (blk_release),
    .rd_en         (cur_rd_en),
    .rd_half       (cur_rd_half),
    .rd_row        (cur_rd_row),
    .rd_word       (cur_rd_word),
    .rd_data       (cur_rd_data)
  );

  // Pass control
  logic [31:0]       cur4;
  logic [1:0][4:0]   lane_pos;
  logic              info_open;
  logic [23:0]       lambda;
  logic              pass_m;
  logic signed [6:0] mov_x;
  logic signed [6:0] mov_y;
  logic signed [6:0] fix_x;
  logic signed [6:0] fix_y;
  logic signed [7:0] mov_rel;
  logic [5:0]        r_common;
  logic              lane_window;
  logic [5:1]        stage_valid;
  logic              s5_first;
  logic              fit_start;
  logic              cmp_start;
  logic              cmp_first;
  logic [27:0]       best_pair;
  logic [6:0]        best_gain;
  logic [9:0]        best_offset;
  logic [46:0]       best_cost;
  logic [1:0]        res_count;
  logic              res_push;
  logic              push_row_start;
  logic [3:0]        push_row_id;

  bme_pass_ctrl #(
    .LANES (LANES)
  ) u_pass_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .ctx_ready       (blk_ready),
    .ctx_entry       (blk_entry),
    .ctx_passes      (blk_passes),
    .ctx_lambda      (blk_lambda),
    .ctx_seeds       (blk_seeds),
    .ctx_pairs       (blk_pairs),
    .ctx_row_start   (blk_row_start),
    .ctx_row_id      (blk_row_id),
    .blk_release     (blk_release),
    .fill_row_tgl    (fill_row_tgl),
    .fill_strips     (fill_strips),
    .blk_done        (blk_done),
    .win_rd_en       (win_rd_en),
    .win_rd_y        (win_rd_y),
    .win_rd_g0       (win_rd_g0),
    .win_rd_phase_en (win_rd_phase_en),
    .cur_rd_en       (cur_rd_en),
    .cur_rd_half     (cur_rd_half),
    .cur_rd_row      (cur_rd_row),
    .cur_rd_word     (cur_rd_word),
    .cur_rd_data     (cur_rd_data),
    .cur4            (cur4),
    .lane_pos        (lane_pos),
    .info_open       (info_open),
    .lambda          (lambda),
    .pass_m          (pass_m),
    .mov_x           (mov_x),
    .mov_y           (mov_y),
    .fix_x           (fix_x),
    .fix_y           (fix_y),
    .mov_rel         (mov_rel),
    .r_common        (r_common),
    .lane_window     (lane_window),
    .stage_valid     (stage_valid),
    .s5_first        (s5_first),
    .fit_start       (fit_start),
    .cmp_start       (cmp_start),
    .cmp_first       (cmp_first),
    .best_pair       (best_pair),
    .res_count       (res_count),
    .res_push        (res_push),
    .res_row_start   (push_row_start),
    .res_row_id      (push_row_id)
  );

  // Lanes
  logic [2*FITS-1:0][15:0] lane_sp;
  logic [2*FITS-1:0][23:0] lane_spp;
  logic [2*FITS-1:0][23:0] lane_spc;
  logic [2*FITS-1:0][29:0] lane_lam_r;
  logic [2*FITS-1:0]       lane_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bme_lane #(
      .LANE  (k),
      .LANES (LANES)
    ) u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .info_open   (info_open),
      .pass_m      (pass_m),
      .mov_x       (mov_x),
      .mov_rel     (mov_rel),
      .r_common    (r_common),
      .lambda      (lambda),
      .lane_window (lane_window),
      .stage_valid (stage_valid),
      .s5_first    (s5_first),
      .pos         (lane_pos),
      .row0        (row[0]),
      .row1        (row[1]),
      .cur4        (cur4),
      .sp          (lane_sp[k]),
      .spp         (lane_spp[k]),
      .spc         (lane_spc[k]),
      .lam_r       (lane_lam_r[k]),
      .valid       (lane_valid[k])
    );
  end

  // Fit and cost, one unit for two lanes
  logic [2*FITS-1:0][46:0] fit_cost;
  logic [2*FITS-1:0][6:0]  fit_gain;
  logic [2*FITS-1:0][9:0]  fit_offset;
  logic [2*FITS-1:0]       fit_ok;
  logic [FITS-1:0]         fit_done;

  // An odd lane count leaves the last fit unit with one lane
  if (LANES % 2 == 1) begin : g_lane_spare
    logic [64:0] unused_spare_fit;

    assign lane_sp[LANES]    = '0;
    assign lane_spp[LANES]   = '0;
    assign lane_spc[LANES]   = '0;
    assign lane_lam_r[LANES] = '0;
    assign lane_valid[LANES] = 1'b0;
    assign unused_spare_fit  = {fit_cost[LANES], fit_gain[LANES], fit_offset[LANES], fit_ok[LANES]};
  end

  for (genvar f = 0; f < FITS; f++) begin : g_fit
    bme_fit u_fit (
      .clk      (core_clk),
      .rst      (core_rst),
      .scan_en  (scan_en),
      .start    (fit_start),
      .sc       (blk_sc),
      .scc      (blk_scc),
      .a_sp     (lane_sp[2 * f]),
      .a_spp    (lane_spp[2 * f]),
      .a_spc    (lane_spc[2 * f]),
      .a_lam_r  (lane_lam_r[2 * f]),
      .a_valid  (lane_valid[2 * f]),
      .b_sp     (lane_sp[2 * f + 1]),
      .b_spp    (lane_spp[2 * f + 1]),
      .b_spc    (lane_spc[2 * f + 1]),
      .b_lam_r  (lane_lam_r[2 * f + 1]),
      .b_valid  (lane_valid[2 * f + 1]),
      .done     (fit_done[f]),
      .a_cost   (fit_cost[2 * f]),
      .a_gain   (fit_gain[2 * f]),
      .a_offset (fit_offset[2 * f]),
      .a_ok     (fit_ok[2 * f]),
      .b_cost   (fit_cost[2 * f + 1]),
      .b_gain   (fit_gain[2 * f + 1]),
      .b_offset (fit_offset[2 * f + 1]),
      .b_ok     (fit_ok[2 * f + 1])
    );
  end

  // Compare
  bme_compare #(
    .LANES (LANES)
  ) u_compare (
    .clk         (core_clk),
    .rst         (core_rst),
    .start       (cmp_start),
    .first       (cmp_first),
    .pass_m      (pass_m),
    .mov_x       (mov_x),
    .mov_y       (mov_y),
    .fix_x       (fix_x),
    .fix_y       (fix_y),
    .cost        (fit_cost[LANES-1:0]),
    .gain        (fit_gain[LANES-1:0]),
    .offset      (fit_offset[LANES-1:0]),
    .ok          (fit_ok[LANES-1:0]),
    .best_pair   (best_pair),
    .best_gain   (best_gain),
    .best_offset (best_offset),
    .best_cost   (best_cost)
  );

  // Result
  bme_result u_result (
    .clk            (core_clk),
    .rst            (core_rst),
    .push           (res_push),
    .push_pair      (best_pair),
    .push_gain      (best_gain),
    .push_offset    (best_offset),
    .push_cost      (best_cost),
    .push_row_start (push_row_start),
    .push_row_id    (push_row_id),
    .count          (res_count),
    .done           (res_done),
    .res_valid      (res_valid_q),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_row_start  (res_row_start),
    .res_row_id     (res_row_id)
  );

  // The compare takes the fit results in the cycle after every fit unit finishes
  fits_finished : assert property (@(posedge core_clk) disable iff (core_rst) cmp_start |-> $past(&fit_done));

endmodule
