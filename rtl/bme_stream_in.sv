// Input register and three-entry queue behind a registered ready
module bme_stream_in #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = 3;

  logic             port_valid_q;
  logic             port_ready_q;
  logic [WIDTH-1:0] port_data_q;
  logic             push;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       count;
  logic [1:0]       count_after_pop;
  logic [2:0]       count_next;
  logic             taking;

  // Port register
  always_ff @(posedge clk) begin
    port_valid_q <= in_valid;
    port_ready_q <= in_ready;
    port_data_q  <= in_data;
  end

  assign push = port_valid_q & port_ready_q;

  // Queue, entry 0 is the head
  assign head_valid      = count != 2'd0;
  assign head_data       = entry[0];
  assign taking          = pop & head_valid;
  assign count_after_pop = count - {1'b0, taking};
  assign count_next      = {1'b0, count_after_pop} + {2'b00, push};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && count_after_pop == i[1:0])
        entry[i] <= port_data_q;
      else if (taking && i < DEPTH - 1)
        entry[i] <= entry[i + 1];
    end
  end

  // The ready seen in a cycle is set one cycle earlier, and a taken beat reaches the queue one cycle
  // after that, so room is kept for the beat in the port register and one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next[1:0];
      in_ready <= count_next + {2'b00, in_ready} <= 3'd2;
    end
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (count_next <= 3'(DEPTH))
        else $error("bme_stream_in: queue overflow");

endmodule
