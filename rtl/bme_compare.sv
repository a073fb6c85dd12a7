// Lowest cost over the lanes of a pass, and the best pair of the block so far.
// In the first cycle every group of four lanes is compared pair by pair and its winner is registered. In the
// second cycle the group winners are compared pair by pair with the best so far, which is listed first, so
// that equal costs keep the earlier pass and then the lower lane.
module bme_compare #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic                    first,
  input  logic                    pass_m,
  input  logic signed [6:0]       mov_x,
  input  logic signed [6:0]       mov_y,
  input  logic signed [6:0]       fix_x,
  input  logic signed [6:0]       fix_y,
  input  logic [LANES-1:0][46:0]  cost,
  input  logic [LANES-1:0][6:0]   gain,
  input  logic [LANES-1:0][9:0]   offset,
  input  logic [LANES-1:0]        ok,
  output logic [27:0]             best_pair,
  output logic [6:0]              best_gain,
  output logic [9:0]              best_offset,
  output logic [46:0]             best_cost
);

  localparam int GROUP  = 4;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;
  localparam int ITEMS  = GROUPS + 1;

  // Group winners
  logic [GROUPS-1:0]       cand_ok;
  logic [GROUPS-1:0][46:0] cand_cost;
  logic [GROUPS-1:0][6:0]  cand_gain;
  logic [GROUPS-1:0][9:0]  cand_offset;
  logic [GROUPS-1:0][6:0]  cand_x;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int BASE = g * GROUP;
    localparam int SIZE = LANES - BASE < GROUP ? LANES - BASE : GROUP;

    logic [SIZE-1:0][SIZE-1:0] beats;
    logic [SIZE-1:0]           win;
    logic [46:0]               win_cost;
    logic [6:0]                win_gain;
    logic [9:0]                win_offset;
    logic [6:0]                win_x;

    // beats[i][j]: lane i goes ahead of lane j when both are valid
    always_comb begin
      for (int i = 0; i < SIZE; i++) begin
        for (int j = i + 1; j < SIZE; j++) begin
          beats[i][j] = cost[BASE + i] <= cost[BASE + j];
        end
      end
      for (int i = 0; i < SIZE; i++) begin
        beats[i][i] = 1'b1;
        for (int j = 0; j < i; j++) begin
          beats[i][j] = !beats[j][i];
        end
      end
    end

    always_comb begin
      win        = '0;
      win_cost   = '0;
      win_gain   = '0;
      win_offset = '0;
      win_x      = '0;
      for (int i = 0; i < SIZE; i++) begin
        win[i] = ok[BASE + i];
        for (int j = 0; j < SIZE; j++) begin
          win[i] = win[i] && (!ok[BASE + j] || beats[i][j]);
        end
        win_cost   = win_cost | ({47{win[i]}} & cost[BASE + i]);
        win_gain   = win_gain | ({7{win[i]}} & gain[BASE + i]);
        win_offset = win_offset | ({10{win[i]}} & offset[BASE + i]);
        win_x      = win_x | ({7{win[i]}} & 7'(mov_x + 7'(BASE + i - LANES / 2)));
      end
    end

    always_ff @(posedge clk) begin
      cand_ok[g]     <= |win;
      cand_cost[g]   <= win_cost;
      cand_gain[g]   <= win_gain;
      cand_offset[g] <= win_offset;
      cand_x[g]      <= win_x;
    end
  end

  // Best so far against the group winners
  logic                        finish;
  logic [ITEMS-1:0]            item_ok;
  logic [ITEMS-1:0][46:0]      item_cost;
  logic [ITEMS-1:0][ITEMS-1:0] item_beats;
  logic [ITEMS-1:0]            item_win;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
    end else begin
      finish <= start;
    end
  end

  assign item_ok   = {cand_ok, !first};
  assign item_cost = {cand_cost, best_cost};

  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      for (int j = i + 1; j < ITEMS; j++) begin
        item_beats[i][j] = item_cost[i] <= item_cost[j];
      end
    end
    for (int i = 0; i < ITEMS; i++) begin
      item_beats[i][i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        item_beats[i][j] = !item_beats[j][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      item_win[i] = item_ok[i];
      for (int j = 0; j < ITEMS; j++) begin
        item_win[i] = item_win[i] && (!item_ok[j] || item_beats[i][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (item_win[g + 1]) begin
          best_cost   <= cand_cost[g];
          best_gain   <= cand_gain[g];
          best_offset <= cand_offset[g];
          best_pair   <= pass_m ? {mov_y, cand_x[g], fix_y, fix_x} : {fix_y, fix_x, mov_y, cand_x[g]};
        end
      end
    end
  end

endmodule
