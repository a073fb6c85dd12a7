// Current-block buffer: loads blocks from the current-block port into the two halves of one SRAM.
// Blocks go to halves 0, 1, 0, 1 in order, each row as two 64-bit words, and a half is refilled only
// after pass control has released the block in it. The sums Sc and Scc are formed as the words are
// written and are handed to the block context when the block is complete. After a reset, beats are
// dropped up to the next row start, and every row start waits at the row alignment.
module bme_cur_buf (
  input  logic         clk,
  input  logic         rst,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,
  input  logic         cur_row_start,
  input  logic [3:0]   cur_row_id,

  output logic         align_hold,
  output logic [3:0]   align_id,
  input  logic         align_go,
  input  logic         align_drop,

  output logic         load_done,
  output logic [15:0]  load_sc,
  output logic [23:0]  load_scc,
  input  logic [1:0]   blk_release,

  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [3:0]   rd_row,
  input  logic         rd_word,
  output logic [63:0]  rd_data
);

  typedef enum logic [1:0] {
    DROP,
    ALIGN,
    RUN
  } state_t;

  state_t       state;
  logic         new_row;
  logic         load_half;
  logic [3:0]   row;
  logic         word;
  logic [1:0]   half_full;

  logic         head_valid;
  logic [132:0] head;
  logic         head_marker;
  logic         row_open;
  logic         write;
  logic         block_end;
  logic         pop;
  logic [63:0]  write_data;

  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [63:0]  word_data;
  logic         sum_valid;
  logic         sum_first;
  logic         sum_last;
  logic [15:0]  square [8];
  logic [10:0]  word_sum;
  logic [10:0]  sample_sum;
  logic [18:0]  square_sum;

  // Port and input queue
  bme_stream_in #(
    .WIDTH (133)
  ) u_stream_in (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (cur_valid),
    .in_ready   (cur_ready),
    .in_data    ({cur_row_id, cur_row_start, cur_data}),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop)
  );

  assign head_marker = head[128];
  assign align_id    = head[132:129];

  // Load control, two write cycles a beat
  assign row_open  = head_valid & head_marker & ~new_row;
  assign write     = state == RUN && head_valid && !row_open && !half_full[load_half];
  assign block_end = write && word && row == 4'd15;
  assign pop       = write & word
                   | (state == DROP && head_valid && !head_marker)
                   | (state == ALIGN && align_drop);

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
          if (write && word)
            new_row <= 1'b0;
        end
      endcase
    end
  end

  assign align_hold = state == ALIGN;

  always_ff @(posedge clk) begin
    if (rst) begin
      row       <= 4'd0;
      word      <= 1'b0;
      load_half <= 1'b0;
    end else if (write) begin
      word <= ~word;
      if (word)
        row <= row + 4'd1;
      if (block_end)
        load_half <= ~load_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst || blk_release[h])
        half_full[h] <= 1'b0;
      else if (block_end && load_half == h[0])
        half_full[h] <= 1'b1;
    end
  end

  // Buffer SRAM
  assign write_data = word ? head[127:64] : head[63:0];

  bme_sram_64x64 u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr ({rd_half, rd_row, rd_word}),
    .rd_data (rd_data),
    .wr_en   (write),
    .wr_addr ({load_half, row, word}),
    .wr_data (write_data)
  );

  // Squares and sum of each written word
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      word_valid <= write;
      sum_valid  <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data  <= write_data;
    word_first <= row == 4'd0 && !word;
    word_last  <= block_end;
    sum_first  <= word_first;
    sum_last   <= word_last;
  end

  always_comb begin
    word_sum = 11'd0;
    for (int i = 0; i < 8; i++)
      word_sum = word_sum + 11'(word_data[8*i +: 8]);
  end

  always_ff @(posedge clk) begin
    sample_sum <= word_sum;
    for (int i = 0; i < 8; i++)
      square[i] <= 16'(word_data[8*i +: 8]) * 16'(word_data[8*i +: 8]);
  end

  always_comb begin
    square_sum = 19'd0;
    for (int i = 0; i < 8; i++)
      square_sum = square_sum + 19'(square[i]);
  end

  // Block sums
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      load_sc  <= (sum_first ? 16'd0 : load_sc) + 16'(sample_sum);
      load_scc <= (sum_first ? 24'd0 : load_scc) + 24'(square_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_done <= 1'b0;
    else
      load_done <= sum_valid & sum_last;
  end

endmodule
