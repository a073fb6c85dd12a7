// APB registers and the APB side of the snapshot and status handshake.
// Every access completes in its first access phase. Whenever the synchronized request is high and
// the acknowledge low, the registers are copied into the holding register, the core's status word
// into STATUS, and the acknowledge is raised; it falls again with the request.
module bme_apb_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        snap_req,
  output logic        snap_ack,
  output logic [23:0] hold_lambda,
  output logic [6:0]  hold_d0,
  output logic [6:0]  hold_d1,
  output logic [3:0]  hold_passes,
  input  logic [15:0] status_hold
);

  localparam logic [3:0]  PASSES_RESET = 4'((48 + LANES - 1) / LANES);
  localparam logic [31:0] ID_VALUE     = {16'h424D, 8'h01, 8'(LANES)};

  localparam logic [2:0] ID       = 3'd0;
  localparam logic [2:0] LAMBDA   = 3'd1;
  localparam logic [2:0] DISTANCE = 3'd2;
  localparam logic [2:0] PASSES   = 3'd3;
  localparam logic [2:0] STATUS   = 3'd4;

  logic [23:0] lambda;
  logic [6:0]  d0;
  logic [6:0]  d1;
  logic [3:0]  passes;
  logic [15:0] status;

  logic [2:0]  index;
  logic        known;
  logic        bad_write;
  logic        refused;
  logic [31:0] read_value;
  logic        write;
  logic        req_sync;
  logic        serve;
  logic        unused_pwdata;

  // Bits outside the fields are ignored
  assign unused_pwdata = ^apb_pwdata[31:24];

  // Address decode and checks
  assign index = apb_paddr[4:2];
  assign known = apb_paddr[11:5] == 7'd0 && apb_paddr[1:0] == 2'd0 && index <= STATUS;

  // ID and STATUS are read only
  always_comb begin
    case (index)
      LAMBDA:   bad_write = 1'b0;
      DISTANCE: bad_write = apb_pwdata[6:0] == 7'd0 || apb_pwdata[14:8] == 7'd0;
      PASSES:   bad_write = apb_pwdata[3:0] == 4'd0;
      default:  bad_write = 1'b1;
    endcase
  end

  assign refused = !known || apb_pwrite && bad_write;

  always_comb begin
    case (index)
      ID:       read_value = ID_VALUE;
      LAMBDA:   read_value = {8'd0, lambda};
      DISTANCE: read_value = {17'd0, d1, 1'b0, d0};
      PASSES:   read_value = {28'd0, passes};
      STATUS:   read_value = {16'd0, status};
      default:  read_value = 32'd0;
    endcase
  end

  // Response, formed in the setup phase so that the first access phase completes. The decode runs
  // straight from the pins, which the 6 ns left of the apb_clk period covers.
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b1;
      apb_prdata  <= apb_psel && !apb_pwrite && known ? read_value : 32'd0;
      apb_pslverr <= apb_psel && refused;
    end
  end

  assign write = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lambda <= 24'd0;
      d0     <= 7'd1;
      d1     <= 7'd2;
      passes <= PASSES_RESET;
    end else if (write) begin
      case (index)
        LAMBDA:
          lambda <= apb_pwdata[23:0];
        DISTANCE: begin
          d0 <= apb_pwdata[6:0];
          d1 <= apb_pwdata[14:8];
        end
        PASSES:
          passes <= apb_pwdata[3:0];
        default: ;
      endcase
    end
  end

  // Handshake
  bme_sync u_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (req_sync)
  );

  assign serve = req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (rst)
      snap_ack <= 1'b0;
    else if (serve)
      snap_ack <= 1'b1;
    else if (!req_sync)
      snap_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      status <= 16'd0;
    else if (serve)
      status <= status_hold;
  end

  // The holding register has no reset, so that a reset here never changes a snapshot the core is copying
  always_ff @(posedge clk) begin
    if (serve && !rst) begin
      hold_lambda <= lambda;
      hold_d0     <= d0;
      hold_d1     <= d1;
      hold_passes <= passes;
    end
  end

endmodule
