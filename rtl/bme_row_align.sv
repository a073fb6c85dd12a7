// Row alignment of the reference, current-block and seed streams.
// Each stream stops on the beat that carries its row-start marker and shows that row's id. Once all
// three wait, equal ids release them together, and a stream whose id is one to seven rows behind
// another's drops that marker and its row up to the next one, while the others keep waiting.
module bme_row_align (
  input  logic       clk,
  input  logic       rst,
  input  logic       fill_hold,
  input  logic [3:0] fill_id,
  input  logic       cur_hold,
  input  logic [3:0] cur_id,
  input  logic       seed_hold,
  input  logic [3:0] seed_id,
  output logic       fill_go,
  output logic       fill_drop,
  output logic       cur_go,
  output logic       cur_drop,
  output logic       seed_go,
  output logic       seed_drop
);

  function automatic logic behind(input logic [3:0] own, input logic [3:0] other);
    logic [3:0] gap;
    gap = other - own;
    return gap != 4'd0 && !gap[3];
  endfunction

  logic all_hold;
  logic busy;
  logic decide;
  logic matched;
  logic fill_behind;
  logic cur_behind;
  logic seed_behind;
  logic none_behind;

  assign all_hold = fill_hold & cur_hold & seed_hold;
  assign busy     = fill_go | fill_drop | cur_go | cur_drop | seed_go | seed_drop;
  assign decide   = all_hold & ~busy;
  assign matched  = fill_id == cur_id && cur_id == seed_id;

  assign fill_behind = behind(fill_id, cur_id) | behind(fill_id, seed_id);
  assign cur_behind  = behind(cur_id, fill_id) | behind(cur_id, seed_id);
  assign seed_behind = behind(seed_id, fill_id) | behind(seed_id, cur_id);
  assign none_behind = ~fill_behind & ~cur_behind & ~seed_behind;

  // Ids exactly eight rows apart leave no stream behind; the current and seed streams then move on
  // to the fill's row, so that the decision cannot repeat for ever.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_go   <= 1'b0;
      fill_drop <= 1'b0;
      cur_go    <= 1'b0;
      cur_drop  <= 1'b0;
      seed_go   <= 1'b0;
      seed_drop <= 1'b0;
    end else begin
      fill_go   <= decide & matched;
      cur_go    <= decide & matched;
      seed_go   <= decide & matched;
      fill_drop <= decide & ~matched & fill_behind;
      cur_drop  <= decide & ~matched & (cur_behind | none_behind & cur_id != fill_id);
      seed_drop <= decide & ~matched & (seed_behind | none_behind & seed_id != fill_id);
    end
  end

endmodule
