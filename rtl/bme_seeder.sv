// Seeder: turns the neighbour vectors of a block into clamped vector pairs in a block context entry.
// A block opens at its first seed with a fresh register snapshot. When the snapshot's distances differ from
// those of the current scale factors, a serial divider computes both factors again before any seed of the
// block is projected. Each kept seed then passes four components (own x and y, projected x and y) through
// one multiplier, and the last seed closes the entry with the seed count and the row.
module bme_seeder (
  input  logic        clk,
  input  logic        rst,

  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic [63:0] seed_data,

  output logic        align_hold,
  output logic [3:0]  align_id,
  input  logic        align_go,
  input  logic        align_drop,

  output logic        open_req,
  input  logic        open_ack,
  input  logic [6:0]  snap_d0,
  input  logic [6:0]  snap_d1,
  input  logic [3:0]  snap_passes,
  output logic        pair_we,
  output logic [1:0]  pair_idx,
  output logic [63:0] pair,
  output logic        close,
  output logic [2:0]  close_seeds,
  output logic        close_row_start,
  output logic [3:0]  close_row_id
);

  typedef enum logic [3:0] {
    DROP,
    ALIGN,
    IDLE,
    OPEN,
    FACTOR_START,
    DIVIDE,
    SCALE,
    MULTIPLY,
    FACTOR_STORE,
    PROJECT,
    WRITE,
    CLOSE
  } state_t;

  state_t state;

  // Port and input queue
  logic        head_valid;
  logic [38:0] head;
  logic        pop;
  logic        unused_seed_bits;

  bme_stream_in #(
    .WIDTH (39)
  ) u_stream_in (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (seed_valid),
    .in_ready   (seed_ready),
    .in_data    ({seed_data[39:36], seed_data[34:0]}),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop)
  );

  assign unused_seed_bits = ^{seed_data[63:40], seed_data[35]};

  logic signed [15:0] head_x;
  logic signed [15:0] head_y;
  logic               head_ref;
  logic               head_last;
  logic               head_row_start;
  logic [3:0]         head_row_id;

  assign head_x         = head[15:0];
  assign head_y         = head[31:16];
  assign head_ref       = head[32];
  assign head_last      = head[33];
  assign head_row_start = head[34];
  assign head_row_id    = head[38:35];

  // Block position of the head beat
  // After a reset the first beat is taken as a block's first seed, so that a sender that starts together
  // with the block loses no row.
  logic first_seed;
  logic marker;

  assign marker = first_seed & head_row_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_seed <= 1'b1;
    end else if (pop) begin
      first_seed <= head_last;
    end
  end

  // Seed bookkeeping
  logic       keep;
  logic [2:0] limit;
  logic [2:0] kept;
  logic       row_start;
  logic [3:0] row_id;

  assign keep = kept != limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit     <= 3'd0;
      kept      <= 3'd0;
      row_start <= 1'b0;
      row_id    <= 4'd0;
    end else begin
      if (state == OPEN && open_ack) begin
        limit <= snap_passes > 4'd4 ? 3'd4 : snap_passes[2:0];
        kept  <= 3'd0;
      end
      if (state == WRITE) begin
        kept <= kept + 3'd1;
      end
      if ((state == IDLE || state == ALIGN) && head_valid) begin
        row_start <= marker;
        if (marker) begin
          row_id <= head_row_id;
        end
      end
    end
  end

  // Scale factors f01 (reference 0 to 1) and f10, with the distances they belong to
  logic        factors_valid;
  logic [6:0]  factor_d0;
  logic [6:0]  factor_d1;
  logic        factor_sel;
  logic [6:0]  td;
  logic [6:0]  tb;
  logic [11:0] f01;
  logic [11:0] f10;
  logic        refresh;

  assign td      = factor_sel ? factor_d1 : factor_d0;
  assign tb      = factor_sel ? factor_d0 : factor_d1;
  assign refresh = !factors_valid || snap_d0 != factor_d0 || snap_d1 != factor_d1;

  // Serial division for tx = (16384 + (td >> 1)) / td
  // The dividend leaves div_bits at the top while quotient bits enter at the bottom.
  logic [14:0] div_bits;
  logic [6:0]  div_rem;
  logic [3:0]  div_count;
  logic [7:0]  trial;
  logic        trial_fits;

  assign trial      = {div_rem, div_bits[14]};
  assign trial_fits = trial >= {1'b0, td};

  always_ff @(posedge clk) begin
    if (state == FACTOR_START) begin
      div_bits  <= {1'b1, 8'd0, td[6:1]};
      div_rem   <= 7'd0;
      div_count <= 4'd0;
    end else if (state == DIVIDE) begin
      div_bits  <= {div_bits[13:0], trial_fits};
      div_rem   <= trial_fits ? 7'(trial - {1'b0, td}) : trial[6:0];
      div_count <= div_count + 4'd1;
    end
  end

  // Shared multiplier and rounding
  // A component passes operand, product and rounding registers, one a cycle, and is stored three cycles
  // after its step. The own vector goes through with a factor of 256, which the rounding returns unchanged.
  logic [2:0]         step;
  logic [11:0]        operand_factor;
  logic signed [15:0] operand_value;
  logic [1:0]         operand_component;
  logic signed [27:0] product;
  logic [1:0]         product_component;
  logic [27:0]        rounded;
  logic [19:0]        magnitude;
  logic               negative;
  logic [1:0]         component;
  logic [5:0]         range;
  logic [5:0]         clamped;
  logic signed [6:0]  projected;
  logic [17:0]        scaled;

  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      operand_factor <= {5'd0, tb};
      operand_value  <= {1'b0, div_bits};
    end else begin
      operand_factor <= step[1] ? (head_ref ? f10 : f01) : 12'd256;
      operand_value  <= step[0] ? head_y : head_x;
    end
    operand_component <= step[1:0];
  end

  always_ff @(posedge clk) begin
    product           <= $signed({1'b0, operand_factor}) * operand_value;
    product_component <= operand_component;
  end

  assign rounded = (product[27] ? ~product : product) + (product[27] ? 28'd128 : 28'd127);

  always_ff @(posedge clk) begin
    magnitude <= rounded[27:8];
    negative  <= product[27];
    component <= product_component;
  end

  assign range     = component[0] ? 6'd24 : 6'd48;
  assign clamped   = magnitude > {14'd0, range} ? range : magnitude[5:0];
  assign projected = negative ? -$signed({1'b0, clamped}) : $signed({1'b0, clamped});
  assign scaled    = product[17:0] + 18'd32;

  logic unused_fraction;

  assign unused_fraction = ^{rounded[7:0], scaled[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      factors_valid <= 1'b0;
    end else if (state == OPEN && open_ack && refresh) begin
      factors_valid <= 1'b0;
    end else if (state == FACTOR_STORE && factor_sel) begin
      factors_valid <= 1'b1;
    end
  end

  // The factor is (tb tx + 32) >> 6, clipped to 4095. Where tb tx >> 6 reaches 4095 the rounded value is
  // 4095 or more, so the clip is decided on the product before the rounding add.
  always_ff @(posedge clk) begin
    if (state == OPEN && open_ack && refresh) begin
      factor_d0  <= snap_d0;
      factor_d1  <= snap_d1;
      factor_sel <= 1'b0;
    end
    if (state == FACTOR_STORE) begin
      factor_sel <= 1'b1;
      if (factor_sel) begin
        f10 <= product[21:6] > 16'd4094 ? 12'd4095 : scaled[17:6];
      end else begin
        f01 <= product[21:6] > 16'd4094 ? 12'd4095 : scaled[17:6];
      end
    end
  end

  // Pair, one component a cycle
  // Components 0 and 1 are the seed's own x and y and go to its reference; 2 and 3 are projected.
  logic signed [6:0] pair_part [4];
  logic [1:0]        part;

  assign part = {component[1] ^ head_ref, component[0]};

  always_ff @(posedge clk) begin
    if (state == PROJECT && step >= 3'd3) begin
      pair_part[part] <= projected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 3'd0;
    end else if (state == PROJECT && head_valid && keep) begin
      step <= step + 3'd1;
    end else begin
      step <= 3'd0;
    end
  end

  // Block sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DROP;
    end else begin
      case (state)
        DROP:
          if (head_valid && marker) begin
            state <= ALIGN;
          end
        ALIGN:
          if (align_go) begin
            state <= OPEN;
          end else if (align_drop) begin
            state <= DROP;
          end
        IDLE:
          if (head_valid) begin
            state <= marker ? ALIGN : OPEN;
          end
        OPEN:
          if (open_ack) begin
            state <= refresh ? FACTOR_START : PROJECT;
          end
        FACTOR_START:
          state <= DIVIDE;
        DIVIDE:
          if (div_count == 4'd14) begin
            state <= SCALE;
          end
        SCALE:
          state <= MULTIPLY;
        MULTIPLY:
          state <= FACTOR_STORE;
        FACTOR_STORE:
          state <= factor_sel ? PROJECT : FACTOR_START;
        PROJECT:
          if (head_valid && !keep && head_last) begin
            state <= CLOSE;
          end else if (step == 3'd6) begin
            state <= WRITE;
          end
        WRITE:
          state <= head_last ? CLOSE : PROJECT;
        default:
          state <= IDLE;
      endcase
    end
  end

  assign pop = state == DROP && head_valid && !marker
             || state == ALIGN && align_drop
             || state == PROJECT && head_valid && !keep
             || state == WRITE;

  // Row alignment and block context
  assign align_hold = state == ALIGN;
  assign align_id   = head_row_id;

  assign open_req        = state == OPEN;
  assign pair_we         = state == WRITE;
  assign pair_idx        = kept[1:0];
  assign pair            = {16'(pair_part[3]), 16'(pair_part[2]), 16'(pair_part[1]), 16'(pair_part[0])};
  assign close           = state == CLOSE;
  assign close_seeds     = kept;
  assign close_row_start = row_start;
  assign close_row_id    = row_id;

endmodule
