// Reset synchronizer with scan bypass
module bme_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic stage;
  logic rst_raw;

  // Both edges of the reset are taken on the clock, so these two flops need no asynchronous clear
  always_ff @(posedge clk) begin
    meta  <= ~rst_n_raw;
    stage <= meta;
  end

  // Bypass
  INVx1_ASAP7_75t_R u_raw_inv (
    .A (rst_n_raw),
    .Y (rst_raw)
  );

  bme_reset_mux u_bypass (
    .select (scan_mode),
    .bypass (rst_raw),
    .sync   (stage),
    .out    (rst)
  );

endmodule
