// Self-checking top-level testbench of bme
module bme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bme_model_pkg::*;
  import bme_tb_pkg::*;

  localparam int LANES = 8;
  localparam int RESET_PASSES = (48 + LANES - 1) / LANES;
  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h01, 8'(LANES)};
  localparam int BLOCK_CYCLE_LIMIT = 510;

  // Passes start 83 cycles apart, so a block that follows another without a stall takes 83 P cycles
  localparam int PASS_CYCLES = 83;

  // The seeder forms the two scale factors in 38 cycles, only when a block's distances differ from
  // the last ones it used
  localparam int FACTOR_CYCLES = 38;

  // Timing cases wait this long after the last result, so that no handshake is still under way
  localparam int QUIET_CYCLES = 300;

  // A port that drops a row takes at most about 600 beats before its next marker
  localparam int PAUSE_CYCLES = 6000;
  localparam realtime APB_PERIOD = 10.0;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam realtime TIME_LIMIT = 200000.0;

  // A reset low for this many edges of its clock has passed the two-stage synchronizer
  localparam int RESET_SETTLE_EDGES = 4;

  // After a core reset each input port drops beats with ready high, so it must take one soon
  localparam int FIRST_TAKE_CYCLES = 16;

  // STATUS may trail the completed count by a handshake round trip that was already under
  // way, a full one of its own and the read, about 150 ns, so 250 ns leaves margin
  localparam realtime STATUS_LAG = 250.0;

  // A block's snapshot follows its first seed. The margin covers a write that completes
  // while the request is crossing, which may or may not reach the snapshot.
  localparam realtime SNAPSHOT_MARGIN = 40.0;

  // The seeder opens block k once block k-2 has freed its context entry, before its result
  // leaves. The snapshot then follows within two handshake round trips (about 86 ns each),
  // the scale-factor division and the projection, about 205 ns, so 300 ns leaves margin.
  localparam realtime SNAPSHOT_LATENCY = 300.0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LAMBDA = 12'h004;
  localparam logic [11:0] ADDRESS_DISTANCE = 12'h008;
  localparam logic [11:0] ADDRESS_PASSES = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;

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

  // The bench drives and samples at falling edges, so that no simulator's ordering of the
  // processes at a rising edge can change what it sees. The outputs seen at one falling
  // edge decide the transfers at the next rising edge.
  logic ref_ready_seen;
  logic cur_ready_seen;
  logic seed_ready_seen;
  logic res_valid_seen;
  logic [127:0] res_data_seen;
  logic res_row_start_seen;
  logic [3:0] res_row_id_seen;
  logic apb_pready_seen;
  logic [31:0] apb_prdata_seen;
  logic apb_pslverr_seen;

  // Run state
  string test;
  bit senders_on;
  realtime core_period;
  longint cycle;
  longint progress_cycle;
  bit failed;
  bit traffic_done;
  bit apb_program_done;

  tb_row rows[$];
  tb_stream reference_stream;
  tb_stream current_stream;
  tb_stream seed_stream;
  int result_ready_percent;
  int result_longest_stall;
  int result_stall;

  // APB commands
  typedef enum int {APB_READ, APB_WRITE, APB_IDLE, APB_RESET, APB_RELEASE} apb_kind_t;

  typedef struct {
    apb_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
  } apb_command_t;

  apb_command_t apb_commands[$];
  int apb_issued;
  int apb_finished;
  logic [31:0] apb_read_data;

  // Register shadow and the settings that a snapshot may have taken
  config_t registers;
  config_t settings_log[$];
  realtime settings_time[$];
  int last_settings_index;

  // Completed blocks as STATUS should show them
  int completed;
  int count_value[$];
  realtime count_time[$];

  bit apb_reset_active;
  realtime apb_assert_time;
  realtime apb_release_time;
  realtime apb_reset_start[$];
  realtime apb_reset_end[$];

  // Core reset and the row at which the streams meet again
  int core_low_edges;
  longint release_cycle;
  int core_releases;
  bit expect_known;
  int expect_row;
  int expect_block;
  bit await_marker[3];
  int first_marker[3];
  int last_marker[3];
  bit take_pending[3];
  bit offered_since_release[3];

  // Results
  bit result_waiting;
  logic [127:0] result_held;
  int results_checked;
  realtime result_times[$];
  longint last_result_cycle;
  realtime first_result_time;
  realtime last_result_time;
  int longest_interval;
  int first_seeds_taken;

  // Scenario controls
  bit late_seeds;
  int late_block;
  int late_results;
  int late_delay;
  longint late_until;
  int late_current_block;
  int late_current_results;
  int late_current_delay;
  longint late_current_until;
  int hold_seed_row;
  int hold_seed_block;
  int restart_row[3];
  int row_case;
  bit row_case_met;
  int row_gate_key;
  longint row_gate_until;
  longint marker_cycle[3];

  // Timing cases of the case file
  longint strip_release;
  int strip_release_key;
  int quiet_block;
  longint quiet_until;
  int quiet_writes;
  int around_idles;
  int apb_idles;
  realtime apb_idle_start;
  longint timed_seed_cycle[int];
  longint timed_latency[int];
  longint result_offered_cycle;

  // Restart cases: a sender that pauses after its first marker until another port takes a later one
  int pause_stream;
  int watch_stream;
  int pause_release;
  longint pause_limit;

  // Reset entry with idle ports
  longint quiet_cycle;
  bit ready_before_reset[3];
  int ready_fall_edge[3];
  int idle_resets;
  bit hold_results;
  bit hold_first_seeds;
  int restart_offset[3];

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    end
    $finish;
  endfunction

  // Settings
  function automatic config_t reset_settings();
    config_t settings;
    settings.lambda = 0;
    settings.d0 = 1;
    settings.d1 = 2;
    settings.passes = RESET_PASSES;
    return settings;
  endfunction

  function automatic string settings_text(config_t settings);
    return $sformatf("LAMBDA %0d d0 %0d d1 %0d PASSES %0d", settings.lambda, settings.d0,
                     settings.d1, settings.passes);
  endfunction

  function automatic void log_settings();
    settings_log.push_back(registers);
    settings_time.push_back($realtime);
  endfunction

  function automatic int settings_index(realtime moment);
    int index;
    index = 0;
    for (int k = 0; k < settings_time.size(); k++)
      if (settings_time[k] <= moment)
        index = k;
    return index;
  endfunction

  function automatic void log_count();
    count_value.push_back(completed % 65536);
    count_time.push_back($realtime);
  endfunction

  function automatic bit status_allowed(int value);
    realtime start;
    start = $realtime - STATUS_LAG;
    if (value == 0 && apb_release_time >= start)
      return 1;
    for (int k = count_value.size() - 1; k >= 0; k--) begin
      if (value == count_value[k])
        return 1;
      if (count_time[k] <= start)
        break;
    end
    return 0;
  endfunction

  // Rows meet again after a core reset at the latest row whose marker any stream took first
  function automatic void note_marker(int stream, beat_t beat);
    int target;
    if (take_pending[stream]) begin
      take_pending[stream] = 0;
      if (offered_since_release[stream] && cycle - release_cycle > FIRST_TAKE_CYCLES)
        fail($sformatf("input port %0d took its first beat %0d cycles after the core reset ended",
                       stream, cycle - release_cycle));
    end
    if (!beat.marker)
      return;
    last_marker[stream] = beat.row;
    marker_cycle[stream] = cycle;
    if (!await_marker[stream])
      return;
    await_marker[stream] = 0;
    first_marker[stream] = beat.row;
    if (await_marker[0] || await_marker[1] || await_marker[2])
      return;
    target = first_marker[0];
    for (int s = 1; s < 3; s++)
      if (first_marker[s] > target)
        target = first_marker[s];
    // Ids eight apart are allowed only below the reference stream's row, which the others then reach
    for (int s = 0; s < 3; s++)
      if (target - first_marker[s] > 8 || target - first_marker[s] == 8 && first_marker[0] != target)
        fail($sformatf("streams are %0d rows apart after a core reset", target - first_marker[s]));
    expect_known = 1;
    expect_row = target;
    expect_block = 0;
    if (core_releases > 1)
      $display("after core reset %0d: markers of rows %0d %0d %0d taken first, results resume at row %0d",
               core_releases - 1, first_marker[0], first_marker[1], first_marker[2], target);
  endfunction

  function automatic void core_release();
    core_releases++;
    expect_known = 0;
    release_cycle = cycle;
    result_waiting = 0;
    for (int s = 0; s < 3; s++) begin
      await_marker[s] = 1;
      take_pending[s] = 1;
      offered_since_release[s] = 1;
      last_marker[s] = -1;
    end
    completed = 0;
    log_count();
    result_times.delete();
    pause_limit = cycle + PAUSE_CYCLES;
  endfunction

  // Latest time at which the snapshot of the next expected block can have been taken
  function automatic realtime snapshot_deadline(realtime first_seed);
    realtime deadline;
    deadline = first_seed;
    if (result_times.size() >= 2 && result_times[result_times.size() - 2] > deadline)
      deadline = result_times[result_times.size() - 2];
    deadline += SNAPSHOT_LATENCY;
    foreach (apb_reset_start[k])
      if (apb_reset_start[k] <= deadline && apb_reset_end[k] + SNAPSHOT_LATENCY > deadline)
        deadline = apb_reset_end[k] + SNAPSHOT_LATENCY;
    if (apb_reset_active)
      deadline = $realtime;
    return deadline;
  endfunction

  // Scoreboard
  function automatic void check_result();
    tb_row row;
    bme_block item;
    result_t expected;
    int first;
    int last;
    int matched;
    if (!expect_known)
      fail("a result came before the three input streams met at a row start");
    if (expect_row >= rows.size())
      fail($sformatf("a result came after the last block: %s", result_text(unpack_result(res_data_seen))));
    row = rows[expect_row];
    item = row.block[expect_block];
    if (res_row_start_seen !== (expect_block == 0))
      fail($sformatf("res_row_start %b on row %0d block %0d", res_row_start_seen, expect_row, expect_block));
    if (res_row_id_seen !== 4'(row.row_id()))
      fail($sformatf("res_row_id %0d on row %0d block %0d", res_row_id_seen, expect_row, expect_block));

    first = settings_index(row.first_seed_time[expect_block] - SNAPSHOT_MARGIN);
    if (first < last_settings_index)
      first = last_settings_index;
    last = settings_index(snapshot_deadline(row.first_seed_time[expect_block]));
    matched = -1;
    for (int k = first; k <= last && matched < 0; k++) begin
      expected = item.search(settings_log[k], LANES);
      if (pack_result(expected) === res_data_seen)
        matched = k;
    end
    if (matched < 0) begin
      $display("result of row %0d block %0d: got      %s", expect_row, expect_block,
               result_text(unpack_result(res_data_seen)));
      for (int k = first; k <= last; k++)
        $display("  expected %s with %s", result_text(item.search(settings_log[k], LANES)),
                 settings_text(settings_log[k]));
      foreach (item.seeds[s])
        $display("  seed %0d: %h", s, item.seeds[s]);
      fail($sformatf("res_data of row %0d block %0d differs from the model", expect_row, expect_block));
    end
    last_settings_index = matched;

    if (expect_block > 0 && cycle - last_result_cycle > longest_interval)
      longest_interval = int'(cycle - last_result_cycle);
    last_result_cycle = cycle;
    if (row.timed)
      timed_latency[expect_block] = cycle - timed_seed_cycle[expect_block];
    if (results_checked == 0)
      first_result_time = $realtime;
    last_result_time = $realtime;
    result_times.push_back($realtime);
    results_checked++;
    completed++;
    log_count();
    expect_block++;
    if (expect_block == row.blocks) begin
      if (row.timed)
        check_seeder_timing(expect_row);
      expect_row++;
      expect_block = 0;
    end
  endfunction

  // Each block of a timed row after the first met an idle search, so their times from first seed to
  // result differ only by the seeder's work and the APB clock's phase in the snapshot handshake. A block
  // with new distances takes the factor time on top. Block 0 waits for its strips after the row start.
  function automatic void check_seeder_timing(int r);
    int jitter;
    int base;
    longint extra;
    jitter = $rtoi(APB_PERIOD / core_period) + 2;
    base = -1;
    for (int n = 1; n < rows[r].blocks; n++)
      if (!rows[r].new_distances[n] && (base < 0 || timed_latency[n] < timed_latency[base]))
        base = n;
    if (base < 0)
      fail($sformatf("timed row %0d has no block with the distances of the block before", r));
    for (int n = 1; n < rows[r].blocks; n++) begin
      extra = timed_latency[n] - timed_latency[base];
      if (rows[r].new_distances[n] ? extra < FACTOR_CYCLES - jitter || extra > FACTOR_CYCLES + jitter
                                   : extra > jitter)
        fail($sformatf("row %0d: block %0d took %0d cycles from first seed to result, %0d more than block %0d, %0s",
                       r, n, timed_latency[n], extra, base,
                       rows[r].new_distances[n] ? "after new distances" : "with the same distances"));
      $display("row %0d block %0d: first seed to result in %0d cycles (%0s distances)", r, n, timed_latency[n],
               rows[r].new_distances[n] ? "new" : "same");
    end
    timed_seed_cycle.delete();
    timed_latency.delete();
  endfunction

  function automatic int block_index(beat_t beat);
    int index;
    index = beat.block;
    for (int r = 0; r < beat.row; r++)
      index += rows[r].blocks;
    return index;
  endfunction

  // Late seeds: a block's first seed waits for the result of the block two or three before
  // it, and then for a random delay
  function automatic bit seed_allowed();
    beat_t beat;
    int index;
    if (seed_stream.beats.size() == 0)
      return 0;
    beat = seed_stream.beats[0];
    if (!rows[beat.row].released || !row_gate_open(2, beat))
      return 0;
    if (beat.row == hold_seed_row && beat.block == hold_seed_block && !beat.first)
      return 0;
    if (paused(2) || hold_first_seeds && beat.first)
      return 0;
    if (rows[beat.row].quiet && beat.first && beat.block > 0)
      return quiet_start(beat);
    if (!late_seeds || !beat.first)
      return 1;
    index = block_index(beat);
    if (late_block != index) begin
      late_block = index;
      late_results = index - 1 - int'($urandom_range(1));
      late_delay = $urandom_range(400);
      late_until = -1;
    end
    if (late_until < 0) begin
      if (results_checked < late_results)
        return 0;
      late_until = cycle + late_delay;
    end
    return cycle >= late_until;
  endfunction

  // In a quiet row the first seed of every block after the first waits until every earlier result is in
  // and the block's strips and current rows have been taken, and then for QUIET_CYCLES more, so that the
  // search, the fill and the snapshot handshake are all idle when it arrives. Block 0 is the row's marker,
  // which the fill waits for.
  function automatic bit quiet_start(beat_t beat);
    int index;
    beat_t front;
    if (!expect_known || expect_row != beat.row || expect_block != beat.block)
      return 0;
    if (reference_stream.beats.size() > 0) begin
      front = reference_stream.beats[0];
      if (front.row < beat.row || front.row == beat.row && front.block <= beat.block + 6)
        return 0;
    end
    if (current_stream.beats.size() > 0) begin
      front = current_stream.beats[0];
      if (front.row < beat.row || front.row == beat.row && front.block <= beat.block)
        return 0;
    end
    index = block_index(beat);
    if (quiet_block != index) begin
      quiet_block = index;
      quiet_until = -1;
      quiet_writes = 0;
      around_idles = -1;
      if (rows[beat.row].distance_write.exists(beat.block)) begin
        write_distances(rows[beat.row].distance_write[beat.block]);
        quiet_writes = apb_issued;
      end
    end
    if (apb_finished < quiet_writes)
      return 0;
    if (quiet_until < 0)
      quiet_until = cycle + QUIET_CYCLES;
    if (cycle < quiet_until)
      return 0;
    if (!rows[beat.row].around_write.exists(beat.block))
      return 1;

    // A write around the snapshot: two idle apb_clk cycles, so that the write's setup phase starts at a
    // known falling edge, and the seed offered the block's offset in core cycles from that edge
    if (around_idles < 0) begin
      around_idles = apb_idles;
      apb_push(APB_IDLE, 0, 2);
      write_distances(rows[beat.row].around_write[beat.block]);
      return 0;
    end
    if (apb_idles == around_idles)
      return 0;
    return $realtime >= apb_idle_start + 2 * APB_PERIOD + rows[beat.row].around_offset[beat.block] * core_period;
  endfunction

  function automatic void write_distances(config_t settings);
    apb_push(APB_WRITE, ADDRESS_DISTANCE, {17'b0, 7'(settings.d1), 1'b0, 7'(settings.d0)});
  endfunction

  // The reference sender holds back each of a row's hold_strip strips until every block before the first
  // one that reads it has its result, and then for QUIET_CYCLES more
  function automatic bit strip_allowed(beat_t beat);
    if (!rows[beat.row].hold_strip.exists(beat.block))
      return 1;
    if (!expect_known || expect_row < beat.row || expect_row == beat.row && expect_block < beat.block - 6)
      return 0;
    if (strip_release_key != 1000 * beat.row + beat.block) begin
      strip_release_key = 1000 * beat.row + beat.block;
      strip_release = cycle + QUIET_CYCLES;
    end
    return cycle >= strip_release;
  endfunction

  // A paused sender offers nothing once it has taken its first marker after the core reset, until the
  // watched port takes a marker of a later row than its own first one
  function automatic bit paused(int stream);
    if (stream != pause_stream || core_releases != pause_release || await_marker[stream])
      return 0;
    if (!await_marker[watch_stream] && last_marker[watch_stream] > first_marker[watch_stream]) begin
      pause_stream = -1;
      return 0;
    end
    return 1;
  endfunction

  // The receiver holds a row's first result for hold_first_result cycles from the cycle it is first seen
  function automatic bit first_result_held();
    if (res_valid_seen !== 1'b1 || !expect_known || expect_row >= rows.size() || expect_block != 0
        || rows[expect_row].hold_first_result == 0) begin
      result_offered_cycle = -1;
      return 0;
    end
    if (result_offered_cycle < 0)
      result_offered_cycle = cycle;
    return cycle - result_offered_cycle < rows[expect_row].hold_first_result;
  endfunction

  function automatic int next_marker_row(tb_stream stream);
    foreach (stream.beats[k])
      if (stream.beats[k].marker)
        return stream.beats[k].row;
    return rows.size();
  endfunction

  // Restart offsets count from the first row whose marker no sender has sent yet, and are turned into
  // rows once the reset has stopped every port
  function automatic void apply_restart_offsets();
    int base;
    if (restart_offset[0] < 0 && restart_offset[1] < 0 && restart_offset[2] < 0)
      return;
    base = next_marker_row(reference_stream);
    if (next_marker_row(current_stream) > base)
      base = next_marker_row(current_stream);
    if (next_marker_row(seed_stream) > base)
      base = next_marker_row(seed_stream);
    for (int s = 0; s < 3; s++) begin
      if (restart_offset[s] >= 0) begin
        restart_row[s] = base + restart_offset[s];
        if (restart_row[s] >= rows.size())
          fail("the restart run has too few rows");
      end
      restart_offset[s] = -1;
    end
    $display("restart at rows %0d %0d %0d", restart_row[0], restart_row[1], restart_row[2]);
  endfunction

  function automatic void skip_to_row(tb_stream stream, int row);
    while (stream.beats.size() > 0 && !(stream.beats[0].marker && stream.beats[0].row == row))
      stream.beats.delete(0);
  endfunction

  // Late current blocks: in the late-seeds run two in three blocks after the first of their row
  // also hold back their top row until the result of the block before it and a random delay.
  // Their seeds are then usually in, so such a block waits for nothing but its current samples.
  function automatic bit current_allowed();
    beat_t beat;
    int index;
    beat = current_stream.beats[0];
    if (!late_seeds || !beat.first)
      return 1;
    index = block_index(beat);
    if (late_current_block != index) begin
      late_current_block = index;
      late_current_results = 0;
      late_current_delay = 0;
      if (beat.block > 0 && $urandom_range(2) > 0) begin
        late_current_results = index;
        late_current_delay = $urandom_range(300);
      end
      late_current_until = -1;
    end
    if (late_current_until < 0) begin
      if (results_checked < late_current_results)
        return 0;
      late_current_until = cycle + late_current_delay;
    end
    return cycle >= late_current_until;
  endfunction

  // Row boundaries. In the first case the current-block and seed ports hold back the last
  // block of each row until 200 cycles after the reference port has taken the next row's
  // marker. In the second the reference port holds back the last strip of each row until
  // both others have taken theirs. A core reset then lands inside that window.
  function automatic bit row_gate_open(int stream, beat_t beat);
    bit last;
    bit waiting;
    longint since;
    if (beat.row + 1 >= rows.size())
      return 1;
    if (row_case == 1 && stream != 0) begin
      last = beat.block == rows[beat.row].blocks - 1;
      waiting = last_marker[0] <= beat.row;
      since = marker_cycle[0];
    end else if (row_case == 2 && stream == 0) begin
      last = beat.block == rows[beat.row].strips() - 1;
      waiting = last_marker[1] <= beat.row || last_marker[2] <= beat.row;
      since = marker_cycle[1] > marker_cycle[2] ? marker_cycle[1] : marker_cycle[2];
    end else begin
      return 1;
    end
    if (!last)
      return 1;
    if (!waiting)
      return cycle >= since + 200;
    if (row_gate_key != 100 * stream + beat.row) begin
      row_gate_key = 100 * stream + beat.row;
      row_gate_until = cycle + 3000;
    end
    return cycle >= row_gate_until;
  endfunction

  function automatic bit result_ready_next();
    if (result_stall > 0) begin
      result_stall--;
      return 0;
    end
    if (int'($urandom_range(99)) >= result_ready_percent) begin
      result_stall = int'($urandom_range(result_longest_stall));
      return 0;
    end
    return 1;
  endfunction

  // Core side: handshakes, reset rules and the senders
  always @(negedge core_clk) begin : core_side
    bit reference_taken;
    bit current_taken;
    bit seed_taken;
    bit result_taken;
    bit holding;
    beat_t beat;

    cycle++;
    reference_taken = ref_valid === 1'b1 && ref_ready_seen === 1'b1;
    current_taken = cur_valid === 1'b1 && cur_ready_seen === 1'b1;
    seed_taken = seed_valid === 1'b1 && seed_ready_seen === 1'b1;
    result_taken = res_valid_seen === 1'b1 && res_ready === 1'b1;
    if (reference_taken || current_taken || seed_taken || result_taken)
      progress_cycle = cycle;

    if (reference_taken) begin
      beat = reference_stream.beats.pop_front();
      note_marker(0, beat);
    end
    if (current_taken) begin
      beat = current_stream.beats.pop_front();
      note_marker(1, beat);
    end
    if (seed_taken) begin
      beat = seed_stream.beats.pop_front();
      note_marker(2, beat);
      if (beat.first) begin
        rows[beat.row].note_first_seed(beat.block, $realtime);
        first_seeds_taken++;
        if (rows[beat.row].timed)
          timed_seed_cycle[beat.block] = cycle;
      end
    end
    if (result_taken)
      check_result();

    if (row_case == 1)
      row_case_met = expect_known && last_marker[0] > last_marker[1] && last_marker[0] > last_marker[2]
                     && last_marker[0] >= 1 && last_marker[0] + 1 < rows.size();
    else if (row_case == 2)
      row_case_met = expect_known && last_marker[0] >= 0 && last_marker[1] > last_marker[0]
                     && last_marker[2] > last_marker[0] && last_marker[0] + 2 < rows.size();
    else
      row_case_met = 0;

    if (core_rst_n === 1'b1) begin
      if (core_low_edges > 0)
        core_release();
      core_low_edges = 0;
    end else begin
      core_low_edges++;
    end

    // Ports that were idle with ready high when the reset input fell
    if (ref_valid === 1'b1 || cur_valid === 1'b1 || seed_valid === 1'b1)
      quiet_cycle = cycle;
    if (core_low_edges == 1) begin
      ready_before_reset[0] = ref_ready_seen === 1'b1;
      ready_before_reset[1] = cur_ready_seen === 1'b1;
      ready_before_reset[2] = seed_ready_seen === 1'b1;
      for (int s = 0; s < 3; s++) begin
        ready_before_reset[s] &= core_releases > 0 && cycle - quiet_cycle > 8;
        ready_fall_edge[s] = 0;
      end
    end

    ref_ready_seen = ref_ready;
    cur_ready_seen = cur_ready;
    seed_ready_seen = seed_ready;
    res_valid_seen = res_valid;
    res_data_seen = res_data;
    res_row_start_seen = res_row_start;
    res_row_id_seen = res_row_id;

    // The domain enters reset on the second or third edge after the input falls, and then every port at
    // once. The third falling edge counted here follows the second rising one.
    if (core_low_edges >= 1 && core_low_edges <= RESET_SETTLE_EDGES) begin
      if (ready_before_reset[0] && ready_fall_edge[0] == 0 && ref_ready_seen !== 1'b1)
        ready_fall_edge[0] = core_low_edges;
      if (ready_before_reset[1] && ready_fall_edge[1] == 0 && cur_ready_seen !== 1'b1)
        ready_fall_edge[1] = core_low_edges;
      if (ready_before_reset[2] && ready_fall_edge[2] == 0 && seed_ready_seen !== 1'b1)
        ready_fall_edge[2] = core_low_edges;
    end
    if (core_low_edges == RESET_SETTLE_EDGES && ready_before_reset[0] && ready_before_reset[1]
        && ready_before_reset[2]) begin
      if (ready_fall_edge[0] < 3 || ready_fall_edge[0] != ready_fall_edge[1]
          || ready_fall_edge[0] != ready_fall_edge[2])
        fail($sformatf("idle ports lowered ready at falling edges %0d (ref) %0d (cur) %0d (seed) of the core reset",
                       ready_fall_edge[0], ready_fall_edge[1], ready_fall_edge[2]));
      idle_resets++;
    end

    // Nothing is accepted or offered while the core domain is in reset. The senders start
    // once the first reset has reached the ports, since the outputs mean nothing before.
    if (core_low_edges >= RESET_SETTLE_EDGES) begin
      senders_on = 1;
      if (ref_ready_seen !== 1'b0 || cur_ready_seen !== 1'b0 || seed_ready_seen !== 1'b0)
        fail($sformatf("ready high in core reset: ref %b cur %b seed %b", ref_ready_seen, cur_ready_seen,
                       seed_ready_seen));
      if (res_valid_seen !== 1'b0)
        fail($sformatf("res_valid %b in core reset", res_valid_seen));
    end

    if (core_low_edges == 0 && core_releases > 0 && cycle > release_cycle + RESET_SETTLE_EDGES
        && $isunknown({ref_ready_seen, cur_ready_seen, seed_ready_seen, res_valid_seen}))
      fail($sformatf("unknown handshake output after reset: ref_ready %b cur_ready %b seed_ready %b res_valid %b",
                     ref_ready_seen, cur_ready_seen, seed_ready_seen, res_valid_seen));

    // A waiting result stays until it is taken or the domain is in reset, which is not before the second
    // rising edge after the reset input falls
    if (core_low_edges <= 2 && result_waiting && (res_valid_seen !== 1'b1 || res_data_seen !== result_held))
      fail($sformatf("res_valid fell or res_data changed before res_ready (falling edge %0d of the core reset)",
                     core_low_edges));

    // A sender that starts again after a core reset withdraws its beat and skips to the marker
    // of a later row, once the reset has reached the ports
    if (core_low_edges >= RESET_SETTLE_EDGES) begin
      apply_restart_offsets();
      if (restart_row[0] >= 0) begin
        skip_to_row(reference_stream, restart_row[0]);
        ref_valid = 0;
      end
      if (restart_row[1] >= 0) begin
        skip_to_row(current_stream, restart_row[1]);
        cur_valid = 0;
      end
      if (restart_row[2] >= 0) begin
        skip_to_row(seed_stream, restart_row[2]);
        seed_valid = 0;
      end
      for (int s = 0; s < 3; s++)
        restart_row[s] = -1;
    end

    // Reference sender
    holding = ref_valid === 1'b1 && !reference_taken;
    if (reference_stream.offer(holding, senders_on && reference_stream.beats.size() > 0
                               && row_gate_open(0, reference_stream.beats[0])
                               && strip_allowed(reference_stream.beats[0]) && !paused(0))) begin
      if (!holding) begin
        beat = reference_stream.beats[0];
        ref_data = beat.data;
        ref_row_start = beat.marker;
        ref_row_id = beat.marker ? 4'(rows[beat.row].row_id()) : 4'($urandom());
      end
      ref_valid = 1;
    end else begin
      ref_valid = 0;
      offered_since_release[0] = 0;
    end

    // Current-block sender
    holding = cur_valid === 1'b1 && !current_taken;
    if (current_stream.offer(holding, senders_on && current_stream.beats.size() > 0
                             && row_gate_open(1, current_stream.beats[0]) && current_allowed() && !paused(1))) begin
      if (!holding) begin
        beat = current_stream.beats[0];
        cur_data = beat.data[127:0];
        cur_row_start = beat.marker;
        cur_row_id = beat.marker ? 4'(rows[beat.row].row_id()) : 4'($urandom());
      end
      cur_valid = 1;
    end else begin
      cur_valid = 0;
      offered_since_release[1] = 0;
    end

    // Seed sender
    holding = seed_valid === 1'b1 && !seed_taken;
    if (seed_stream.offer(holding, senders_on && seed_allowed())) begin
      if (!holding)
        seed_data = seed_stream.beats[0].data[63:0];

      // The port cannot know whether the first seed it takes after a core reset starts a block,
      // so a later seed loses its row-start bit while it may become that first seed
      if (!seed_stream.beats[0].first && (core_low_edges > 0 || take_pending[2]))
        seed_data[34] = 0;
      seed_valid = 1;
    end else begin
      seed_valid = 0;
      offered_since_release[2] = 0;
    end

    // The receiver starts with the senders, once the first reset has reached the ports. Before that the
    // outputs come from the flops' power-up state and mean nothing.
    res_ready = senders_on ? result_ready_next() : 1'b0;
    if (hold_results || first_result_held())
      res_ready = 0;
    // A result counts as waiting only once the first core reset has reached the ports: before that,
    // res_valid is a flop's power-up value, and that reset may act from its first edge.
    result_waiting = senders_on && core_low_edges <= 1 && res_valid_seen === 1'b1 && res_ready !== 1'b1;
    result_held = res_data_seen;

    if (pause_stream >= 0 && core_releases == pause_release && cycle > pause_limit)
      fail($sformatf("input port %0d did not drop its row while port %0d waited at its marker", watch_stream,
                     pause_stream));

    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d results checked, waiting for row %0d block %0d", results_checked, expect_row,
               expect_block);
      $display("watchdog: beats left ref %0d cur %0d seed %0d, ready ref %b cur %b seed %b, res_valid %b",
               reference_stream.beats.size(), current_stream.beats.size(), seed_stream.beats.size(),
               ref_ready_seen, cur_ready_seen, seed_ready_seen, res_valid_seen);
      fail($sformatf("watchdog: no transfer on the core ports for %0d cycles", WATCHDOG_CYCLES));
    end
    if ($realtime > TIME_LIMIT)
      fail("time limit");
  end

  // APB master
  function automatic bit apb_in_reset();
    return apb_reset_active && $realtime - apb_assert_time >= RESET_SETTLE_EDGES * APB_PERIOD;
  endfunction

  function automatic bit apb_recently_reset();
    return apb_reset_active || $realtime - apb_release_time <= RESET_SETTLE_EDGES * APB_PERIOD;
  endfunction

  function automatic bit apb_error_expected(bit write, logic [11:0] address, logic [31:0] data);
    if (address[1:0] != 2'b00)
      return 1;
    case (address)
      ADDRESS_ID: return write;
      ADDRESS_LAMBDA: return 0;
      ADDRESS_DISTANCE: return write && (data[6:0] == 0 || data[14:8] == 0);
      ADDRESS_PASSES: return write && data[3:0] == 0;
      ADDRESS_STATUS: return write;
      default: return 1;
    endcase
  endfunction

  function automatic void apb_check_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] expected;
    case (address)
      ADDRESS_ID: expected = ID_VALUE;
      ADDRESS_LAMBDA: expected = 32'(registers.lambda);
      ADDRESS_DISTANCE: expected = {17'b0, 7'(registers.d1), 1'b0, 7'(registers.d0)};
      ADDRESS_PASSES: expected = 32'(registers.passes);
      ADDRESS_STATUS: begin
        if (value[31:16] != 0 || !status_allowed(int'(value[15:0])))
          fail($sformatf("STATUS read %0d, completed count %0d, allowed lag %0.0f ns", value, completed, STATUS_LAG));
        return;
      end
      default: expected = 0;
    endcase
    if (value !== expected)
      fail($sformatf("APB read of %h gave %h, expected %h", address, value, expected));
  endfunction

  // Called at a falling edge. The transfer completes at the rising edge after the falling
  // edge that sees apb_pready high.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    bit error;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      apb_pready_seen = apb_pready;
      apb_prdata_seen = apb_prdata;
      apb_pslverr_seen = apb_pslverr;
      if (apb_in_reset()) begin
        if (apb_pready_seen !== 1'b0)
          fail($sformatf("apb_pready %b while the APB domain is in reset", apb_pready_seen));
      end else if (apb_pready_seen !== 1'b1 && !apb_recently_reset()) begin
        fail($sformatf("APB access to %h waited (apb_pready %b)", address, apb_pready_seen));
      end
      @(negedge apb_clk);
      if (apb_pready_seen === 1'b1)
        break;
    end
    apb_read_data = apb_prdata_seen;
    error = apb_pslverr_seen === 1'b1;
    apb_psel = 0;
    apb_penable = 0;
    if (apb_pslverr_seen !== 1'b0 && apb_pslverr_seen !== 1'b1)
      fail("apb_pslverr unknown");
    if (error != apb_error_expected(write, address, data))
      fail($sformatf("APB %s of %h with %h: apb_pslverr %b", write ? "write" : "read", address, data, error));
    if (write && !error) begin
      case (address)
        ADDRESS_LAMBDA: registers.lambda = int'(data[23:0]);
        ADDRESS_DISTANCE: begin
          registers.d0 = int'(data[6:0]);
          registers.d1 = int'(data[14:8]);
        end
        default: registers.passes = int'(data[3:0]);
      endcase
      log_settings();
    end
    if (!write)
      apb_check_read(address, apb_read_data);
  endtask

  // Asserted between edges and released at an edge, where the next command starts
  task automatic apb_reset_pulse(int cycles);
    #(APB_PERIOD * 0.3);
    apb_rst_n = 0;
    apb_reset_active = 1;
    apb_assert_time = $realtime;
    apb_reset_start.push_back($realtime);
    registers = reset_settings();
    log_settings();
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1;
    apb_reset_active = 0;
    apb_release_time = $realtime;
    apb_reset_end.push_back($realtime);
  endtask

  task automatic core_reset_pulse(realtime hold);
    int releases;
    releases = core_releases;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    #(hold);
    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1;
    wait (core_releases > releases);
  endtask

  // Clocks
  task automatic run_clocks();
    int period_ps;
    realtime high;
    realtime low;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(low);
        core_clk = 1;
        #(high);
        core_clk = 0;
      end
      forever begin
        #(APB_PERIOD / 2);
        apb_clk = 1;
        #(APB_PERIOD / 2);
        apb_clk = 0;
      end
    join_none
  endtask

  // APB driver. Programs queue commands and wait for them, so that the transfer task has
  // one caller. A command that follows a reset starts in the first cycle after it ends.
  function automatic void apb_push(apb_kind_t kind, logic [11:0] address, logic [31:0] data);
    apb_command_t command;
    command.kind = kind;
    command.address = address;
    command.data = data;
    apb_commands.push_back(command);
    apb_issued++;
  endfunction

  function automatic void apb_push_settings(config_t settings);
    apb_push(APB_WRITE, ADDRESS_LAMBDA, 32'(settings.lambda));
    apb_push(APB_WRITE, ADDRESS_DISTANCE, {17'b0, 7'(settings.d1), 1'b0, 7'(settings.d0)});
    apb_push(APB_WRITE, ADDRESS_PASSES, 32'(settings.passes));
  endfunction

  task automatic apb_wait();
    wait (apb_finished == apb_issued);
  endtask

  task automatic apb_driver();
    apb_command_t command;
    @(negedge apb_clk);
    forever begin
      if (apb_commands.size() == 0) begin
        @(negedge apb_clk);
      end else begin
        command = apb_commands.pop_front();
        case (command.kind)
          APB_IDLE: begin
            apb_idle_start = $realtime;
            apb_idles++;
            repeat (command.data) @(negedge apb_clk);
          end
          APB_RESET: apb_reset_pulse(int'(command.data));
          APB_RELEASE: begin
            apb_rst_n = 1;
            apb_reset_active = 0;
            apb_release_time = $realtime;
            apb_reset_end.push_back($realtime);
          end
          default: apb_transfer(command.kind == APB_WRITE, command.address, command.data);
        endcase
        apb_finished++;
      end
    end
  endtask

  // APB programs
  task automatic release_rows(bit polls);
    int next;
    next = 0;
    while (!traffic_done) begin
      while (next < rows.size() && rows[next].released)
        next++;
      if (next < rows.size() && (next == 0 || expect_known && expect_row >= next)) begin
        apb_push_settings(rows[next].settings);
        apb_push(APB_READ, ADDRESS_DISTANCE, 0);
        apb_push(APB_IDLE, 0, 5);
        apb_wait();
        rows[next].released = 1;
      end else if (polls && $urandom_range(15) == 0) begin
        apb_push(APB_READ, $urandom_range(1) == 1 ? ADDRESS_STATUS : 12'($urandom_range(3) << 2), 0);
        apb_wait();
      end else begin
        @(negedge apb_clk);
      end
    end
    apb_program_done = 1;
  endtask

  task automatic register_program();
    logic [11:0] address;

    // Errors change nothing
    apb_push(APB_WRITE, ADDRESS_LAMBDA, 32'hFF12_3456);
    apb_push(APB_WRITE, ADDRESS_DISTANCE, 32'hFFFF_8583);
    apb_push(APB_WRITE, ADDRESS_PASSES, 32'h0000_00F4);
    apb_push(APB_WRITE, ADDRESS_ID, 32'h1234_5678);
    apb_push(APB_WRITE, ADDRESS_STATUS, 32'h0000_0007);
    apb_push(APB_WRITE, ADDRESS_DISTANCE, 32'h0000_0300);
    apb_push(APB_WRITE, ADDRESS_DISTANCE, 32'h0000_0005);
    apb_push(APB_WRITE, ADDRESS_DISTANCE, 32'h0000_8080);
    apb_push(APB_WRITE, ADDRESS_PASSES, 32'h0000_0000);
    apb_push(APB_WRITE, ADDRESS_PASSES, 32'h0000_0010);
    apb_push(APB_WRITE, 12'h014, 32'h0000_0001);
    apb_push(APB_WRITE, 12'hFFC, 32'h0000_0001);
    apb_push(APB_WRITE, 12'h005, 32'h0000_0001);
    apb_push(APB_WRITE, 12'h00E, 32'h0000_0001);
    apb_push(APB_READ, 12'h014, 0);
    apb_push(APB_READ, 12'h800, 0);
    apb_push(APB_READ, 12'h006, 0);
    apb_push(APB_READ, 12'h001, 0);
    for (int k = 0; k <= 4; k++)
      apb_push(APB_READ, 12'(4 * k), 0);
    apb_wait();

    // Changes and reads during the search
    while (!traffic_done) begin
      apb_push(APB_IDLE, 0, random_between(1, 40));
      case ($urandom_range(7))
        0: apb_push(APB_WRITE, ADDRESS_LAMBDA, $urandom());
        1: apb_push(APB_WRITE, ADDRESS_DISTANCE, {$urandom_range(3) == 0 ? 16'h0000 : 16'(random_between(1, 9) << 8),
                                                  8'(random_between(1, 9))});
        2: apb_push(APB_WRITE, ADDRESS_PASSES, 32'($urandom_range(9) == 0 ? 0 : random_between(1, 15)));
        3: begin
          address = 12'($urandom_range(31) << 2) | 12'($urandom_range(3));
          apb_push($urandom_range(1) == 1 ? APB_WRITE : APB_READ, address, $urandom());
        end
        4: apb_push(APB_READ, ADDRESS_DISTANCE, 0);
        5: apb_push(APB_READ, ADDRESS_PASSES, 0);
        default: apb_push(APB_READ, ADDRESS_STATUS, 0);
      endcase
      apb_wait();
    end
    apb_program_done = 1;
  endtask

  task automatic apb_reset_program();
    config_t settings;
    int seen;

    // The APB side leaves reset with the first snapshot request waiting
    wait (first_seeds_taken > 0);
    #(2000.0);
    apb_push(APB_RELEASE, 0, 0);
    apb_push(APB_READ, ADDRESS_ID, 0);
    apb_wait();

    // APB resets while snapshots are in flight
    for (int k = 0; k < 3; k++) begin
      settings.lambda = random_between(1000, 300000);
      settings.d0 = random_between(2, 9);
      settings.d1 = random_between(2, 9);
      settings.passes = random_between(2, 8);
      apb_push_settings(settings);
      apb_wait();
      seen = first_seeds_taken;
      wait (first_seeds_taken > seen);
      apb_push(APB_IDLE, 0, $urandom_range(12));
      apb_push(APB_RESET, 0, random_between(4, 6));
      apb_push(APB_READ, ADDRESS_LAMBDA, 0);
      apb_push(APB_READ, ADDRESS_PASSES, 0);
      apb_wait();
    end

    // STATUS comes back after an APB reset while the core is idle
    wait (traffic_done);
    apb_push(APB_RESET, 0, 5);
    apb_push(APB_READ, ADDRESS_STATUS, 0);
    apb_wait();
    #(STATUS_LAG);
    apb_push(APB_READ, ADDRESS_STATUS, 0);
    apb_wait();
    if (apb_read_data != 32'(completed))
      fail($sformatf("STATUS %0d after an APB reset with the core idle, expected %0d", apb_read_data, completed));
    apb_program_done = 1;
  endtask

  task automatic status_program();
    while (!traffic_done) begin
      apb_push(APB_IDLE, 0, 15);
      apb_push(APB_READ, ADDRESS_STATUS, 0);
      apb_wait();
    end
    wait ($realtime >= last_result_time + STATUS_LAG);
    apb_push(APB_READ, ADDRESS_STATUS, 0);
    apb_wait();
    if (apb_read_data != 32'(results_checked))
      fail($sformatf("STATUS %0d once traffic stopped, expected %0d", apb_read_data, results_checked));
    $display("STATUS %0d read %0.0f ns after the last result", apb_read_data, $realtime - last_result_time);
    apb_program_done = 1;
  endtask

  task automatic idle_program();
    wait (traffic_done);
    apb_program_done = 1;
  endtask

  // Core reset programs
  task automatic mid_row_resets();
    int target;

    // Mid-row, senders running on, and a result waiting at the port
    target = rows[0].blocks + 1;
    wait (results_checked >= target);
    hold_results = 1;
    wait (res_valid_seen === 1'b1);
    repeat ($urandom_range(30)) @(posedge core_clk);
    core_reset_pulse(random_between(45, 80));
    hold_results = 0;
    apb_push(APB_READ, ADDRESS_STATUS, 0);

    // Anywhere, once the rows have met again, while every port still has a row marker to send
    wait (expect_known);
    target = results_checked + 2;
    wait (results_checked >= target);
    repeat ($urandom_range(600)) @(posedge core_clk);
    if (last_marker[0] + 1 >= rows.size())
      fail("the second core reset would leave no row to meet at");
    core_reset_pulse(random_between(45, 80));
    apb_push(APB_READ, ADDRESS_LAMBDA, 0);

    // While the seeder forms new scale factors. First seeds wait until the blocks in flight are done, the
    // two distances are swapped, and the next first seed then meets an idle seeder and handshake. Its
    // snapshot is taken 30 to 45 cycles later, and the reset lands inside the 38 cycles of the factors that
    // follow. The first block after the reset must have its factors formed again.
    wait (expect_known);
    target = results_checked + 1;
    wait (results_checked >= target);
    hold_first_seeds = 1;
    repeat (2500) @(posedge core_clk);
    apb_push(APB_WRITE, ADDRESS_DISTANCE, {17'b0, 7'(registers.d0), 1'b0, 7'(registers.d1)});
    apb_wait();
    repeat (QUIET_CYCLES) @(posedge core_clk);
    target = first_seeds_taken + 1;
    hold_first_seeds = 0;
    wait (first_seeds_taken >= target);
    repeat (52) @(posedge core_clk);
    if (last_marker[0] + 1 >= rows.size() || last_marker[1] + 1 >= rows.size())
      fail("the third core reset would leave no row to meet at");
    core_reset_pulse(random_between(45, 80));
  endtask

  // A last core reset once every port is idle with ready high, where all ports must enter reset together
  task automatic idle_core_reset();
    int seen;
    wait (traffic_done);
    seen = idle_resets;
    core_reset_pulse(random_between(45, 80));
    if (idle_resets == seen)
      fail("the core reset with idle ports found a port with ready low");
    apb_program_done = 1;
  endtask

  task automatic row_boundary_resets();
    int target;
    for (int c = 1; c <= 2; c++) begin
      row_case = c;
      wait (row_case_met);
      repeat ($urandom_range(150)) @(posedge core_clk);
      if (!row_case_met)
        fail($sformatf("row boundary case %0d ended before the core reset", c));
      $display("core reset with markers of rows %0d %0d %0d taken", last_marker[0], last_marker[1], last_marker[2]);
      core_reset_pulse(random_between(45, 80));
      row_case = 0;

      // A result must come from the row where the streams met before the next reset
      wait (expect_known);
      target = results_checked + 1;
      wait (results_checked >= target);
    end
    row_case = 3;
  endtask

  // Core resets after which senders start again at later rows. The streams must meet at the row of the
  // sender that went furthest.
  task automatic restart_resets();
    int target;

    // The seed sender stops after the first seed of row 1's first block, so the reset finds the port
    // inside a block. The sender then starts again two rows on, at row 3.
    target = rows[0].blocks;
    wait (results_checked >= target);
    repeat (300) @(posedge core_clk);
    restart_row[2] = 3;
    core_reset_pulse(random_between(45, 80));
    hold_seed_row = -1;

    // The seed stream seven rows ahead, the most that row ids can tell apart. The current sender waits at
    // its marker, so the reference port must drop its row without it.
    restart_case(0, 0, 7, 1, 0);

    // The current stream ahead, with the seed sender waiting at its marker
    restart_case(0, random_between(1, 3), 0, 2, 0);

    // One stream behind two that agree, once the seed and once the current stream
    restart_case(1, 1, 0, -1, -1);
    restart_case(1, 0, 1, -1, -1);

    // The reference stream eight rows ahead, which leaves no stream behind. The current and seed streams
    // then drop rows until they reach it, and the current port must start while the seed sender waits.
    restart_case(8, 0, 0, 2, 1);

    // The reference stream ahead
    restart_case(random_between(1, 3), 0, 0, -1, -1);
  endtask

  // One restart: once the streams have met and a result of the next row is in, a core reset, after which
  // each sender starts again its offset past the first row that none of them has begun. A paused sender
  // waits at its first marker until the watched port has taken a later one.
  task automatic restart_case(int reference_offset, int current_offset, int seed_offset, int pause, int watch);
    int meet;
    wait (expect_known);
    meet = expect_row;
    wait (expect_row > meet);
    repeat ($urandom_range(300)) @(posedge core_clk);
    restart_offset[0] = reference_offset;
    restart_offset[1] = current_offset;
    restart_offset[2] = seed_offset;
    pause_stream = pause;
    watch_stream = watch;
    pause_release = core_releases + 1;
    core_reset_pulse(random_between(45, 80));
  endtask

  // Back-pressure that changes every few hundred cycles
  task automatic vary_pressure();
    int choices[4] = '{10, 40, 75, 100};
    int gaps[3] = '{1, 8, 40};
    while (!traffic_done) begin
      reference_stream.valid_percent = choices[$urandom_range(3)];
      reference_stream.longest_gap = gaps[$urandom_range(2)];
      current_stream.valid_percent = choices[$urandom_range(3)];
      current_stream.longest_gap = gaps[$urandom_range(2)];
      seed_stream.valid_percent = choices[$urandom_range(3)];
      seed_stream.longest_gap = gaps[$urandom_range(2)];
      result_ready_percent = choices[$urandom_range(3)];
      case ($urandom_range(2))
        0: result_longest_stall = 8;
        1: result_longest_stall = 120;
        default: result_longest_stall = 1200;
      endcase
      repeat (random_between(100, 400)) @(posedge core_clk);
    end
  endtask

  task automatic set_pressure(int valid_percent, int longest_gap, int ready_percent, int longest_stall);
    reference_stream.valid_percent = valid_percent;
    reference_stream.longest_gap = longest_gap;
    current_stream.valid_percent = valid_percent;
    current_stream.longest_gap = longest_gap;
    seed_stream.valid_percent = valid_percent;
    seed_stream.longest_gap = longest_gap;
    result_ready_percent = ready_percent;
    result_longest_stall = longest_stall;
  endtask

  // Run
  initial begin : main
    tb_generator generator;
    string cases;
    int seed;
    config_t settings;
    int row_count;
    int fewest;
    int most;
    bit write_settings;
    bit edge_vectors;

    core_clk = 0;
    apb_clk = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    ref_valid = 0;
    ref_data = '0;
    ref_row_start = 0;
    ref_row_id = 0;
    cur_valid = 0;
    cur_data = '0;
    cur_row_start = 0;
    cur_row_id = 0;
    seed_valid = 0;
    seed_data = '0;
    res_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    // The status run keeps scan_mode high, where the reset synchronizers are bypassed
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    cycle = 0;
    senders_on = 0;
    progress_cycle = 0;
    failed = 0;
    traffic_done = 0;
    apb_program_done = 0;
    core_low_edges = 0;
    core_releases = 0;
    expect_known = 0;
    results_checked = 0;
    longest_interval = 0;
    first_seeds_taken = 0;
    late_seeds = 0;
    late_block = -1;
    late_current_block = -1;
    hold_seed_row = -1;
    hold_seed_block = -1;
    row_case = 0;
    row_case_met = 0;
    row_gate_key = -1;
    strip_release = -1;
    strip_release_key = -1;
    apb_idles = 0;
    quiet_block = -1;
    result_offered_cycle = -1;
    pause_stream = -1;
    watch_stream = 0;
    pause_release = -1;
    pause_limit = 0;
    quiet_cycle = 0;
    idle_resets = 0;
    hold_results = 0;
    hold_first_seeds = 0;
    apb_reset_active = 1;
    apb_assert_time = 0;
    apb_reset_start.push_back(0);
    apb_release_time = -1.0e9;
    apb_issued = 0;
    apb_finished = 0;
    completed = 0;
    for (int s = 0; s < 3; s++) begin
      await_marker[s] = 0;
      take_pending[s] = 0;
      last_marker[s] = -1;
      restart_row[s] = -1;
      restart_offset[s] = -1;
      ready_before_reset[s] = 0;
      ready_fall_edge[s] = 0;
    end
    reference_stream = new();
    current_stream = new();
    seed_stream = new();
    result_ready_percent = 100;
    result_longest_stall = 0;
    result_stall = 0;
    registers = reset_settings();
    log_settings();
    last_settings_index = 0;
    log_count();

    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    core_period = 0.833;
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0)
      fail("bad +period_ns");
    $display("test %s, core_clk %0.3f ns, apb_clk %0.1f ns, %0d lanes", test, core_period, APB_PERIOD, LANES);

    // Rows of the run
    generator = new(LANES, RESET_PASSES);
    row_count = 0;
    write_settings = 0;
    edge_vectors = 0;
    case (test)
      "directed": begin
        if (!$value$plusargs("cases=%s", cases))
          cases = "tests/cases/directed.txt";
        generator.check_model(300);
        if (generator.error == "")
          generator.load_cases(cases, registers);
      end
      "random": begin
        set_pressure(85, 6, 85, 8);
        row_count = 6;
        fewest = 1;
        most = 5;
        write_settings = 1;
      end
      "workload": begin
        settings = registers;
        settings.lambda = 200000;
        generator.add_row(generator.random_row(24, settings, 0), 1);
      end
      "backpressure": begin
        row_count = 3;
        fewest = 2;
        most = 4;
      end
      "core_reset": begin
        row_count = 11;
        fewest = 3;
        most = 3;
      end
      "row_reset": begin
        row_count = 8;
        fewest = 2;
        most = 2;
      end
      "apb_reset": begin
        set_pressure(95, 3, 95, 4);
        row_count = 4;
        fewest = 3;
        most = 3;
      end
      "registers": begin
        set_pressure(90, 4, 90, 6);
        row_count = 4;
        fewest = 4;
        most = 4;
      end
      "range": begin
        row_count = 4;
        fewest = 3;
        most = 3;
        write_settings = 1;
        edge_vectors = 1;
      end
      "status": begin
        scan_mode = 1;
        row_count = 1;
        fewest = 3;
        most = 3;
      end
      "late_seeds": begin
        late_seeds = 1;
        row_count = 4;
        fewest = 4;
        most = 4;
      end
      "restart": begin
        row_count = 60;
        fewest = 1;
        most = 2;
        hold_seed_row = 1;
        hold_seed_block = 0;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    generator.add_random_rows(row_count, fewest, most, write_settings, edge_vectors, registers);
    if (generator.error != "")
      fail(generator.error);
    rows = generator.rows;
    if (test == "restart")
      rows[1].least_seeds(0, 2);
    foreach (rows[r])
      rows[r].push_beats(reference_stream.beats, current_stream.beats, seed_stream.beats);

    // Both resets from the start. The APB reset is released later in the apb_reset run.
    run_clocks();
    #(5 * APB_PERIOD);
    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1;
    if (test != "apb_reset") begin
      @(negedge apb_clk);
      apb_rst_n = 1;
      apb_reset_active = 0;
      apb_release_time = $realtime;
      apb_reset_end.push_back($realtime);
    end

    fork
      apb_driver();
      case (test)
        "registers": register_program();
        "apb_reset": apb_reset_program();
        "status": status_program();
        "core_reset": idle_core_reset();
        "backpressure", "row_reset", "late_seeds", "restart": idle_program();
        default: release_rows(test == "random");
      endcase
      case (test)
        "backpressure": vary_pressure();
        "core_reset": mid_row_resets();
        "row_reset": row_boundary_resets();
        "restart": restart_resets();
        default: ;
      endcase
    join_none

    wait (expect_known && expect_row >= rows.size());
    repeat (300) @(posedge core_clk);
    traffic_done = 1;
    wait (apb_program_done);

    if (test == "row_reset" && row_case != 3)
      fail("the row boundary cases were not reached");
    if (reference_stream.beats.size() != 0 || current_stream.beats.size() != 0 || seed_stream.beats.size() != 0)
      fail($sformatf("beats left unsent: ref %0d cur %0d seed %0d", reference_stream.beats.size(),
                     current_stream.beats.size(), seed_stream.beats.size()));
    $display("%0d results checked in %0d core cycles, %0d core resets after the first", results_checked, cycle,
             core_releases - 1);
    if (test == "workload") begin
      $display("FIGURE power_from_ns %0.0f", first_result_time);
      $display("FIGURE power_to_ns %0.0f", last_result_time);
      $display("FIGURE block_cycles %0d", longest_interval);
      if (longest_interval > BLOCK_CYCLE_LIMIT)
        fail($sformatf("block_cycles %0d is above %0d", longest_interval, BLOCK_CYCLE_LIMIT));

      // Every block of the row follows the one before without a stall, so the longest interval is the
      // pass rhythm exactly
      if (longest_interval > PASS_CYCLES * RESET_PASSES)
        fail($sformatf("block_cycles %0d is above %0d passes of %0d cycles", longest_interval, RESET_PASSES,
                       PASS_CYCLES));
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
