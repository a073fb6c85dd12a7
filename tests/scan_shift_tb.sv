// Scan shift through every chain of the stitched bme netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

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

  // Both clocks shift at the scan rate, in phase
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  assign apb_clk = core_clk;

  // Chain description
  // A header line "chain INDEX CLOCK LENGTH ..." is followed by one indented line per flop, scan input first.
  int lengths [CHAINS];
  int listed [CHAINS];
  string clocks [CHAINS];

  function automatic void fail_to_run(string message);
    $fatal(1, "SCAN-SHIFT FAIL: %s", message);
  endfunction

  task automatic read_chains(string path);
    int file;
    string line;
    int index;
    int length;
    string clock;
    int current;
    int line_number;

    file = $fopen(path, "r");
    if (file == 0)
      fail_to_run($sformatf("cannot read the chain description %s", path));
    foreach (lengths[c]) begin
      lengths[c] = -1;
      listed[c] = 0;
    end
    current = -1;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if (line.len() > 2 && line.substr(0, 1) == "  " && line[2] != " ") begin
        if (current < 0)
          fail_to_run($sformatf("%s:%0d: a flop before any chain", path, line_number));
        listed[current]++;
      end else if ($sscanf(line, "chain %d %s %d", index, clock, length) == 3) begin
        if (index < 0 || index >= CHAINS || lengths[index] >= 0 || length < 1 || length > MAX_LENGTH)
          fail_to_run($sformatf("%s:%0d: chain %0d of length %0d is out of place", path, line_number, index, length));
        lengths[index] = length;
        clocks[index] = clock;
        current = index;
      end else begin
        fail_to_run($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
      end
    end
    $fclose(file);
    foreach (lengths[c]) begin
      if (lengths[c] < 0)
        fail_to_run($sformatf("%s describes no chain %0d", path, c));
      if (listed[c] != lengths[c])
        fail_to_run($sformatf("%s: chain %0d has %0d flops listed under a length of %0d", path, c, listed[c],
                              lengths[c]));
    end
  endtask

  // Shift
  // Every scan flop gives QN, so a chain of N flops with no other inversion returns its input after N
  // clocks, inverted when N is odd. The pattern is random, so a chain one flop longer or shorter, or of
  // the other polarity, cannot match by chance.
  logic pattern [CHAINS][];
  logic observed [CHAINS][];

  function automatic bit follows(int chain, int delay, bit invert, int first, int last);
    for (int t = first; t <= last; t++)
      if (observed[chain][t] !== (pattern[chain][t - delay + 1] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string chain_file;
    int unsigned seed;
    int longest;
    int shortest;
    int cycles;
    int flops;
    int failures;
    int wrong;
    int first_wrong;

    if (!$value$plusargs("chains=%s", chain_file))
      fail_to_run("no +chains=FILE given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(chain_file);
    longest = 0;
    shortest = MAX_LENGTH;
    flops = 0;
    foreach (lengths[c]) begin
      longest = (lengths[c] > longest) ? lengths[c] : longest;
      shortest = (lengths[c] < shortest) ? lengths[c] : shortest;
      flops += lengths[c];
    end

    // Each chain is filled and then flushed once more with fresh bits, so every flop passes both values
    cycles = 2 * longest + 64;
    void'($urandom(seed));
    foreach (pattern[c]) begin
      pattern[c] = new[cycles + 2];
      observed[c] = new[cycles + 1];
      for (int t = 0; t < cycles + 2; t++)
        pattern[c][t] = 1'($urandom);
    end

    scan_en = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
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
    foreach (scan_in[c])
      scan_in[c] = pattern[c][1];

    // Bit t enters before rising edge t, and the output is read at the falling edge after it
    for (int t = 1; t <= cycles; t++) begin
      @(negedge core_clk);
      foreach (scan_out[c]) begin
        observed[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t + 1];
      end
    end

    // Verdict
    failures = 0;
    foreach (lengths[c]) begin
      wrong = 0;
      first_wrong = 0;
      for (int t = lengths[c]; t <= cycles; t++)
        if (observed[c][t] !== (pattern[c][t - lengths[c] + 1] ^ lengths[c][0])) begin
          wrong++;
          if (first_wrong == 0)
            first_wrong = t;
        end
      if (wrong == 0)
        continue;
      failures++;
      $display("SCAN-SHIFT chain %0d (%s, %0d flops, %s): %0d of %0d bits wrong, the first at clock %0d",
               c, clocks[c], lengths[c], lengths[c][0] ? "inverting" : "not inverting", wrong,
               cycles - lengths[c] + 1, first_wrong);

      // What the chain does instead, as a length and a polarity
      for (int delay = 1; delay <= longest + 32; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (follows(c, delay, 1'(invert), longest + 32, cycles))
            $display("SCAN-SHIFT chain %0d behaves as %0d flops, %s", c, delay,
                     invert ? "inverting" : "not inverting");
    end
    if (failures == 0)
      $display("SCAN-SHIFT PASS: %0d chains, %0d scan flops (lengths %0d to %0d), %0d bits each shifted through at %.0f ns with scan_en and scan_mode high",
               CHAINS, flops, shortest, longest, cycles, PERIOD);
    else
      $error("SCAN-SHIFT FAIL: %0d of %0d chains do not return their pattern", failures, CHAINS);
    $finish;
  end

endmodule
