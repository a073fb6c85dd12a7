// Simulation model of the kit's 128x64 register file, written from its LEF and Liberty views
module fakeregfile_128x64 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [6:0]   raddr_in,
  output reg  [63:0]  rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [6:0]   waddr_in,
  input  wire [63:0]  wdata_in,
  input  wire [63:0]  wmask_in
);

  reg [63:0] mem [0:127];

  // Read
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

  // Masked write
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // The macro gives no defined result when a read and a write meet on one address at one edge. The
  // check starts at the fifth read clock, because the pins carry power-up values until the logic
  // driving them has been reset.
  integer read_edges;

  initial
    read_edges = 0;

  always @(posedge rclk) begin
    if (read_edges < 4)
      read_edges <= read_edges + 1;
    else if (ren_in === 1'b1 && wen_in === 1'b1)
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_128x64: read and write meet at address %0d", raddr_in);
  end

endmodule
