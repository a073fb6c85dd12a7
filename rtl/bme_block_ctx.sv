// Block context: two entries, one for each block in flight, and the core side of the register
// snapshot and status handshake. The seeder opens an entry with a fresh snapshot of the registers,
// writes its pairs and closes it, and the current buffer adds Sc and Scc. Entries are used in the
// order 0, 1, 0, 1, and pass control takes the oldest once both sides are complete.
module bme_block_ctx (
  input  logic         clk,
  input  logic         rst,

  input  logic         open_req,
  output logic         open_ack,
  output logic         open_entry,
  output logic [23:0]  snap_lambda,
  output logic [6:0]   snap_d0,
  output logic [6:0]   snap_d1,
  output logic [3:0]   snap_passes,
  input  logic         pair_we,
  input  logic [1:0]   pair_idx,
  input  logic [63:0]  pair,
  input  logic         close,
  input  logic [2:0]   close_seeds,
  input  logic         close_row_start,
  input  logic [3:0]   close_row_id,

  input  logic         load_done,
  input  logic [15:0]  load_sc,
  input  logic [23:0]  load_scc,

  output logic         blk_ready,
  output logic         blk_entry,
  output logic [23:0]  blk_lambda,
  output logic [3:0]   blk_passes,
  output logic [2:0]   blk_seeds,
  output logic [255:0] blk_pairs,
  output logic         blk_row_start,
  output logic [3:0]   blk_row_id,
  output logic [15:0]  blk_sc,
  output logic [23:0]  blk_scc,
  input  logic [1:0]   blk_release,

  input  logic         res_done,

  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [23:0]  hold_lambda,
  input  logic [6:0]   hold_d0,
  input  logic [6:0]   hold_d1,
  input  logic [3:0]   hold_passes,
  output logic [15:0]  status_hold,
  input  logic         apb_rst
);

  typedef enum logic [1:0] {
    WAIT_ACK_LOW,
    IDLE,
    REQUEST
  } handshake_t;

  // Entries
  logic [23:0]  lambda    [2];
  logic [3:0]   passes    [2];
  logic [25:0]  pairs     [2][4];
  logic [2:0]   seeds     [2];
  logic         row_start [2];
  logic [3:0]   row_id    [2];
  logic [15:0]  sc        [2];
  logic [23:0]  scc       [2];
  logic [1:0]   opened;
  logic [1:0]   closed;
  logic [1:0]   loaded;

  logic         load_entry;
  logic         read_entry;

  handshake_t   handshake;
  logic         ack_sync;
  logic         apb_in_reset;
  logic         apb_in_reset_q;
  logic         status_dirty;
  logic         asked_snapshot;
  logic         want_snapshot;
  logic         raise;
  logic         take;
  logic [15:0]  completed;

  // Crossings from the APB side
  bme_sync u_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (ack_sync)
  );

  bme_sync u_apb_in_reset_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_in_reset)
  );

  // Snapshot and status handshake
  assign want_snapshot = open_req & ~opened[open_entry];
  assign raise         = handshake == IDLE && (want_snapshot || status_dirty);
  assign take          = handshake == REQUEST && ack_sync && asked_snapshot;

  always_ff @(posedge clk) begin
    if (rst) begin
      handshake      <= WAIT_ACK_LOW;
      snap_req       <= 1'b0;
      asked_snapshot <= 1'b0;
    end else begin
      case (handshake)
        WAIT_ACK_LOW:
          if (!ack_sync)
            handshake <= IDLE;
        IDLE:
          if (raise) begin
            handshake      <= REQUEST;
            snap_req       <= 1'b1;
            asked_snapshot <= want_snapshot;
          end
        default:
          if (ack_sync) begin
            handshake <= WAIT_ACK_LOW;
            snap_req  <= 1'b0;
          end
      endcase
    end
  end

  // The status word has no reset and changes only as the request rises, so the APB side, which
  // copies it two synchronizer stages later, always takes a settled value
  always_ff @(posedge clk) begin
    if (raise)
      status_hold <= completed;
  end

  // A status update is due after every result and after either side leaves reset
  always_ff @(posedge clk) begin
    apb_in_reset_q <= apb_in_reset;
    if (rst)
      status_dirty <= 1'b1;
    else
      status_dirty <= res_done | apb_in_reset_q & ~apb_in_reset | status_dirty & ~raise;
  end

  always_ff @(posedge clk) begin
    if (rst)
      completed <= 16'd0;
    else if (res_done)
      completed <= completed + 16'd1;
  end

  // Seeder side
  always_ff @(posedge clk) begin
    if (rst) begin
      open_ack   <= 1'b0;
      open_entry <= 1'b0;
    end else begin
      open_ack <= take;
      if (close)
        open_entry <= ~open_entry;
    end
  end

  // The seeder needs the distances only while its entry is open, so one copy serves both entries
  always_ff @(posedge clk) begin
    if (take) begin
      snap_d0 <= hold_d0;
      snap_d1 <= hold_d1;
    end
  end

  // Pairs are clamped to mvx -48..48 and mvy -24..24, so they are kept in 7 and 6 bits
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (take && open_entry == e[0]) begin
        lambda[e] <= hold_lambda;
        passes[e] <= hold_passes;
      end
      if (pair_we && open_entry == e[0])
        pairs[e][pair_idx] <= {pair[53:48], pair[38:32], pair[21:16], pair[6:0]};
      if (close && open_entry == e[0]) begin
        seeds[e]     <= close_seeds;
        row_start[e] <= close_row_start;
        row_id[e]    <= close_row_id;
      end
      if (load_done && load_entry == e[0]) begin
        sc[e]  <= load_sc;
        scc[e] <= load_scc;
      end
    end
  end

  assign snap_lambda = lambda[open_entry];
  assign snap_passes = passes[open_entry];

  // Entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst || blk_release[e]) begin
        opened[e] <= 1'b0;
        closed[e] <= 1'b0;
        loaded[e] <= 1'b0;
      end else begin
        if (take && open_entry == e[0])
          opened[e] <= 1'b1;
        if (close && open_entry == e[0])
          closed[e] <= 1'b1;
        if (load_done && load_entry == e[0])
          loaded[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      if (load_done)
        load_entry <= ~load_entry;
      if (|blk_release)
        read_entry <= ~read_entry;
    end
  end

  // Oldest entry to pass control
  assign blk_ready     = closed[read_entry] & loaded[read_entry];
  assign blk_entry     = read_entry;
  assign blk_lambda    = lambda[read_entry];
  assign blk_passes    = passes[read_entry];
  assign blk_seeds     = seeds[read_entry];
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign blk_pairs[64*i +: 16]      = 16'(signed'(pairs[read_entry][i][6:0]));
    assign blk_pairs[64*i + 16 +: 16] = 16'(signed'(pairs[read_entry][i][12:7]));
    assign blk_pairs[64*i + 32 +: 16] = 16'(signed'(pairs[read_entry][i][19:13]));
    assign blk_pairs[64*i + 48 +: 16] = 16'(signed'(pairs[read_entry][i][25:20]));
  end
  assign blk_row_start = row_start[read_entry];
  assign blk_row_id    = row_id[read_entry];
  assign blk_sc        = sc[read_entry];
  assign blk_scc       = scc[read_entry];

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pair_we || close) || opened[open_entry] && !closed[open_entry])
        else $error("bme_block_ctx: pair or close without an open entry");
      assert (!pair_we || pair == {16'(signed'(pair[53:48])), 16'(signed'(pair[38:32])),
                                   16'(signed'(pair[21:16])), 16'(signed'(pair[6:0]))})
        else $error("bme_block_ctx: pair outside the vector range");
      assert (!load_done || !loaded[load_entry])
        else $error("bme_block_ctx: load into a loaded entry");
      assert (!(|blk_release) || blk_release == (2'b01 << read_entry) && blk_ready)
        else $error("bme_block_ctx: release of an entry that is not the oldest ready one");
    end
  end

endmodule
