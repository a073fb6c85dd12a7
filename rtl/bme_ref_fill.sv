// Reference fill: takes strips from the reference port and writes them into the window ring.
// Strip k of a row goes to slot k mod 8, two rows of one window per beat. A strip may overwrite its
// slot only once no block of the row still reads the strip there, and a new row's first strip only
// once every block of the previous row has finished its reads. After a reset, beats are dropped up
// to the next row start, and every row start waits at the row alignment.
module bme_ref_fill (
  input  logic         clk,
  input  logic         rst,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic         ref_row_start,
  input  logic [3:0]   ref_row_id,

  output logic         align_hold,
  output logic [3:0]   align_id,
  input  logic         align_go,
  input  logic         align_drop,

  output logic [1:0]   wr_en,
  output logic [2:0]   wr_slot,
  output logic [4:0]   wr_r,
  output logic [255:0] wr_data,

  output logic         fill_row_tgl,
  output logic [8:0]   fill_strips,
  input  logic         blk_done
);

  typedef enum logic [1:0] {
    DROP,
    ALIGN,
    RUN
  } state_t;

  state_t       state;
  logic         new_row;
  logic [5:0]   beat;
  logic [2:0]   slot;
  logic signed [3:0] credit;
  logic         wr_last;

  logic         head_valid;
  logic [260:0] head;
  logic         head_marker;
  logic [3:0]   head_id;
  logic         pop;
  logic         write;
  logic         row_open;
  logic         strip_free;
  logic         row_free;

  // Port and input queue
  bme_stream_in #(
    .WIDTH (261)
  ) u_stream_in (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (ref_valid),
    .in_ready   (ref_ready),
    .in_data    ({ref_row_id, ref_row_start, ref_data}),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop)
  );

  assign head_marker = head[256];
  assign head_id     = head[260:257];

  assign row_open = head_valid & head_marker & ~new_row;
  assign write    = state == RUN && head_valid && !row_open && (new_row ? row_free : strip_free);
  assign pop      = write
                  | (state == DROP && head_valid && !head_marker)
                  | (state == ALIGN && align_drop);

  // Stream state
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= DROP;
      new_row <= 1'b0;
    end else begin
      case (state)
        DROP:
          if (head_valid && head_marker)
            state <= ALIGN;
        ALIGN:
          if (align_go) begin
            state   <= RUN;
            new_row <= 1'b1;
          end else if (align_drop) begin
            state <= DROP;
          end
        default: begin
          if (row_open)
            state <= ALIGN;
          if (write)
            new_row <= 1'b0;
        end
      endcase
    end
  end

  assign align_hold = state == ALIGN;
  assign align_id   = head_id;

  // Beat, slot and row
  always_ff @(posedge clk) begin
    if (rst) begin
      beat         <= 6'd0;
      slot         <= 3'd0;
      fill_row_tgl <= 1'b0;
    end else if (write) begin
      beat <= beat + 6'd1;
      if (new_row) begin
        slot         <= 3'd0;
        fill_row_tgl <= ~fill_row_tgl;
      end else if (beat == 6'd63) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // The fill rule is kept as one count, credit = finished blocks of the row + 7 - strips taken. A strip
  // may be written while the count is not negative, and a new row's first strip once it is above zero.
  // It stays within -1 to 7, because a block can finish only after its seven strips were taken.
  always_ff @(posedge clk) begin
    if (rst || write && new_row)
      credit <= 4'sd7;
    else
      credit <= credit + $signed({3'd0, blk_done}) - $signed({3'd0, write && beat == 6'd63});
  end

  assign strip_free = !credit[3];
  assign row_free   = !credit[3] && credit != 4'sd0;

  always_ff @(posedge clk)
    if (!rst)
      assert (credit >= -4'sd1)
        else $error("bme_ref_fill: fill rule count out of range");

  // Window write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en   <= 2'b00;
      wr_last <= 1'b0;
    end else begin
      wr_en[0] <= write && !beat[5];
      wr_en[1] <= write && beat[5];
      wr_last  <= write && beat == 6'd63;
    end
  end

  // Address and data need no enable, because the SRAMs take them only with wr_en
  always_ff @(posedge clk) begin
    wr_slot <= new_row ? 3'd0 : slot;
    wr_r    <= beat[4:0];
    wr_data <= head[255:0];
  end

  // A strip counts once its last beat is in the SRAM, so that a block started on the count reads
  // only written rows
  always_ff @(posedge clk) begin
    if (rst)
      fill_strips <= 9'd0;
    else if (write && new_row)
      fill_strips <= 9'd0;
    else if (wr_last)
      fill_strips <= fill_strips + 9'd1;
  end

endmodule
