// Two-entry result queue in front of the result port
module bme_result (
  input  logic         clk,
  input  logic         rst,

  input  logic         push,
  input  logic [27:0]  push_pair,
  input  logic [6:0]   push_gain,
  input  logic [9:0]   push_offset,
  input  logic [46:0]  push_cost,
  input  logic         push_row_start,
  input  logic [3:0]   push_row_id,
  output logic [1:0]   count,
  output logic         done,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_row_start,
  output logic [3:0]   res_row_id
);

  // Entry layout: row id, row start, cost, offset, gain, {mv1y, mv1x, mv0y, mv0x} in 7 bits each
  localparam int WIDTH = 97;

  logic [WIDTH-1:0] pushed;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic             tail_valid;
  logic             pop;

  assign pushed = {push_row_id, push_row_start, push_cost, push_offset, push_gain, push_pair};
  assign pop    = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid  <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!res_valid || pop) begin
        res_valid  <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else begin
        tail_valid <= tail_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!res_valid || pop) begin
      head <= tail_valid ? tail : pushed;
    end
    if (push && (tail_valid || (res_valid && !pop))) begin
      tail <= pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= pop;
    end
  end

  assign count = {1'b0, res_valid} + {1'b0, tail_valid};

  // Port fields, vectors sign-extended from the head entry
  for (genvar v = 0; v < 4; v++) begin : g_vector
    assign res_data[16 * v +: 16] = {{9{head[7 * v + 6]}}, head[7 * v +: 7]};
  end

  assign res_data[70:64]  = head[34:28];
  assign res_data[80:71]  = head[44:35];
  assign res_data[127:81] = head[91:45];
  assign res_row_start    = head[92];
  assign res_row_id       = head[96:93];

  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow : assert (!(push && tail_valid && res_valid && !pop));
    end
  end

endmodule
