// Reset synchronizer with scan bypass
module bme_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic stage;

  // Both edges of the reset are taken on the clock, so these two flops need no asynchronous clear
  always_ff @(posedge clk) begin
    meta  <= ~rst_n_raw;
    stage <= meta;
  end

  assign rst = scan_mode ? ~rst_n_raw : stage;

endmodule
