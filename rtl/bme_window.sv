// One reference window: eight SRAMs, read addressing and the row register.
// A sample at row y and column x sits in SRAM {y[0], x[4:3]} at address {y[5:1], x[6:5]}, so a read of one
// row parity returns 32 consecutive samples from four SRAMs. The row register holds them with the sample of
// column x at byte x[4:0], one cycle after the read. A reference beat writes its two rows of one strip into
// four SRAMs, one for each parity and column group.
module bme_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [5:0]   rd_y,
  input  logic [3:0]   rd_g0,
  input  logic [3:0]   rd_phase_en,
  input  logic         wr_en,
  input  logic [2:0]   wr_slot,
  input  logic [4:0]   wr_r,
  input  logic [255:0] wr_data,
  output logic [255:0] row
);

  logic rd_en_q;
  logic gclk;

  // Clock gate, open for reads, the row register load and fill writes
  bme_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rd_en | rd_en_q | wr_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
    end
  end

  // SRAMs, bank b = 4 * parity + phase
  logic [7:0][63:0] rd_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam logic       PARITY = 1'(b / 4);
    localparam logic [1:0] PHASE  = 2'(b % 4);

    logic [1:0] group_high;
    logic [1:0] unused_group_phase;
    logic       bank_rd_en;
    logic       bank_wr_en;

    assign {group_high, unused_group_phase} = rd_g0 + {2'b00, PHASE - rd_g0[1:0]};
    assign bank_rd_en = rd_en & (rd_y[0] == PARITY) & rd_phase_en[PHASE];
    assign bank_wr_en = wr_en & (wr_slot[0] == PHASE[1]);

    bme_sram_128x64 u_sram (
      .clk     (gclk),
      .rd_en   (bank_rd_en),
      .rd_addr ({rd_y[5:1], group_high}),
      .rd_data (rd_data[b]),
      .wr_en   (bank_wr_en),
      .wr_addr ({wr_r, wr_slot[2:1]}),
      .wr_data (wr_data[64 * (2 * (b / 4) + b % 2) +: 64])
    );
  end

  // Row register with the parity select
  logic parity_q;

  always_ff @(posedge gclk) begin
    parity_q <= rd_y[0];
  end

  always_ff @(posedge gclk) begin
    if (rd_en_q) begin
      for (int p = 0; p < 4; p++) begin
        row[64 * p +: 64] <= parity_q ? rd_data[4 + p] : rd_data[p];
      end
    end
  end

endmodule
