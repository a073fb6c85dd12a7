// Four-state reset check: no control output of bme is unknown once both resets have been applied
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.833;
  localparam realtime APB_PERIOD = 10.0;
  localparam int X_START_CYCLES = 3;
  localparam int RESET_CYCLES = 6;
  localparam int CONTROL_BITS = 23;

  // Ports
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic ref_valid;
  logic ref_ready;
  logic [255:0] ref_data;
  logic ref_row_start;
  logic [3:0] ref_row_id;
  logic cur_valid;
  logic cur_ready;
  logic [127:0] cur_data;
  logic cur_row_start;
  logic [3:0] cur_row_id;
  logic seed_valid;
  logic seed_ready;
  logic [63:0] seed_data;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic res_row_start;
  logic [3:0] res_row_id;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bme dut (.*);

  // Clocks, asynchronous
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PERIOD / 4);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // Control outputs
  string names [8] = '{"ref_ready", "cur_ready", "seed_ready", "res_valid", "apb_pready", "apb_pslverr",
                       "res_row_start", "scan_out"};
  logic [15:0] values [8];

  always_comb begin
    values[0] = 16'(ref_ready);
    values[1] = 16'(cur_ready);
    values[2] = 16'(seed_ready);
    values[3] = 16'(res_valid);
    values[4] = 16'(apb_pready);
    values[5] = 16'(apb_pslverr);
    values[6] = 16'(res_row_start);
    values[7] = scan_out;
  end

  // Checks on the falling edges, where both domains have settled
  bit checking;
  int unsigned core_cycles;
  int unsigned apb_cycles;
  int unsigned failures;
  realtime first_unknown [8];
  logic [15:0] first_value [8];

  // On a netlist with stitched chains, scan_out is the last flop of each chain, which needs no reset in
  // functional mode, so +stitched leaves it out
  bit stitched;

  task automatic check_outputs();
    if (!checking)
      return;
    foreach (values[i])
      if ($isunknown(values[i]) && first_unknown[i] < 0.0 && !(stitched && i == 7)) begin
        first_unknown[i] = $realtime;
        first_value[i] = values[i];
        failures++;
      end
  endtask

  always @(negedge core_clk) check_outputs();
  always @(negedge apb_clk) check_outputs();

  always @(posedge core_clk)
    if (checking)
      core_cycles++;

  always @(posedge apb_clk)
    if (checking)
      apb_cycles++;

  // Inputs idle
  task automatic idle_inputs();
    ref_valid = 1'b0;
    ref_data = '0;
    ref_row_start = 1'b0;
    ref_row_id = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    cur_row_start = 1'b0;
    cur_row_id = '0;
    seed_valid = 1'b0;
    seed_data = '0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    int unsigned check_cycles;
    string design_name;
    realtime release_time;
    int unsigned unknown_at_start;

    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 400;
    if (!$value$plusargs("design=%s", design_name))
      design_name = "bme";
    stitched = $test$plusargs("stitched");
    foreach (first_unknown[i])
      first_unknown[i] = -1.0;

    // Every input but the clocks starts unknown
    repeat (X_START_CYCLES) @(negedge apb_clk);

    // Registers start unknown in four states, so a known output here means a two-state run
    foreach (values[i])
      if ($isunknown(values[i]))
        unknown_at_start++;
    if (unknown_at_start == 0)
      $fatal(1, "RESET-X FAIL %s: every control output is known before reset, so the run is not four-state",
             design_name);

    // Both resets with the inputs idle
    #1.3;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    idle_inputs();
    repeat (RESET_CYCLES) @(negedge apb_clk);

    // Release
    #1.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    check_outputs();
    wait (apb_cycles >= check_cycles);
    @(negedge apb_clk);
    checking = 1'b0;

    // Verdict
    foreach (first_unknown[i])
      if (first_unknown[i] >= 0.0)
        $display("RESET-X %s: %s = %s at %.3f ns, %.3f ns after the resets' release", design_name, names[i],
                 (i == 7) ? $sformatf("%b", first_value[i]) : $sformatf("%b", first_value[i][0]), first_unknown[i],
                 first_unknown[i] - release_time);
    if (failures == 0)
      $display("RESET-X PASS %s: %0d control outputs (%0d bits) known for %0d apb_clk and %0d core_clk cycles after reset, %0d unknown before it%s",
               design_name, $size(names) - stitched, CONTROL_BITS - 16 * stitched, apb_cycles, core_cycles,
               unknown_at_start, stitched ? ", scan_out left out" : "");
    else
      $error("RESET-X FAIL %s: %0d of %0d control outputs unknown within %0d apb_clk cycles after reset",
             design_name, failures, $size(names), apb_cycles);
    $finish;
  end

endmodule
