// Stimulus for the bme testbench: rows of blocks, their beats and the case files
package bme_tb_pkg;

  import bme_model_pkg::*;

  // The longest row has more than 256 blocks, for the start check of block 256 and later. A case-file
  // row is as wide as CASE_BLOCKS unless its line asks for more.
  localparam int MAX_BLOCKS = 258;
  localparam int MAX_COLUMNS = 16 * (MAX_BLOCKS + 6);
  localparam int CASE_BLOCKS = 26;
  localparam int GRID = 8;

  typedef struct {
    logic [255:0] data;
    bit marker;
    int row;
    int block;
    bit first;
  } beat_t;

  typedef string words_t[$];

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int clip_sample(int value);
    return int'(clip3(0, 255, value));
  endfunction

  // One picture row of blocks: its reference strips, blocks and settings
  class tb_row;
    int number;
    int blocks;
    byte unsigned picture[2][WINDOW_ROWS][MAX_COLUMNS];
    bme_block block[$];
    realtime first_seed_time[MAX_BLOCKS];
    bit write_settings;
    config_t settings;
    bit released;

    // Timing cases: strips that the reference sender holds back, first seeds sent only to an idle
    // search, and a first result that the receiver holds. A timed block may follow a DISTANCE write,
    // and is marked when its distances differ from the block before.
    bit hold_strip[int];
    bit quiet;
    bit timed;
    int hold_first_result;
    config_t distance_write[int];
    bit new_distances[int];
    config_t around_write[int];
    int around_offset[int];

    function new(int number, int blocks);
      this.number = number;
      this.blocks = blocks;
      write_settings = 0;
      released = 1;
      quiet = 0;
      timed = 0;
      hold_first_result = 0;
    endfunction

    function int strips();
      return blocks + 6;
    endfunction

    function int row_id();
      return number % 16;
    endfunction

    function void note_first_seed(int n, realtime moment);
      first_seed_time[n] = moment;
    endfunction

    // Window content
    function void fill_flat(int reference, int level);
      for (int y = 0; y < WINDOW_ROWS; y++)
        for (int x = 0; x < 16 * strips(); x++)
          picture[reference][y][x] = 8'(level);
    endfunction

    function void fill_noise(int reference);
      for (int y = 0; y < WINDOW_ROWS; y++)
        for (int x = 0; x < 16 * strips(); x++)
          picture[reference][y][x] = 8'($urandom_range(255));
    endfunction

    // Bilinear surface through a random grid, with a little noise, quantized to step. The grid spans
    // CASE_BLOCKS blocks, so smooth rows are no wider.
    function void fill_smooth(int reference, int low, int high, int step);
      int grid[WINDOW_ROWS / GRID + 1][16 * (CASE_BLOCKS + 6) / GRID + 1];
      int gx;
      int gy;
      int fx;
      int fy;
      int value;
      foreach (grid[i, j])
        grid[i][j] = random_between(low, high);
      for (int y = 0; y < WINDOW_ROWS; y++) begin
        for (int x = 0; x < 16 * strips(); x++) begin
          gy = y / GRID;
          gx = x / GRID;
          fy = y % GRID;
          fx = x % GRID;
          value = (grid[gy][gx] * (GRID - fx) * (GRID - fy) + grid[gy][gx + 1] * fx * (GRID - fy)
                   + grid[gy + 1][gx] * (GRID - fx) * fy + grid[gy + 1][gx + 1] * fx * fy
                   + GRID * GRID / 2) / (GRID * GRID);
          value += random_between(-2, 2);
          value = int'(clip3(low, high, value));
          picture[reference][y][x] = 8'(value - value % step);
        end
      end
    endfunction

    // Flat with scattered samples a little off the level, about count of them in every 16x16
    // area, so that lanes see small fit denominators
    function void fill_sparse(int reference, int level, int count);
      int y;
      int x;
      fill_flat(reference, level);
      for (int k = 0; k < count * strips() * 4; k++) begin
        y = $urandom_range(WINDOW_ROWS - 1);
        x = $urandom_range(16 * strips() - 1);
        picture[reference][y][x] = 8'(clip_sample(level + random_between(-2, 2)));
      end
    endfunction

    function void copy_window(int from, int to);
      for (int y = 0; y < WINDOW_ROWS; y++)
        for (int x = 0; x < 16 * strips(); x++)
          picture[to][y][x] = picture[from][y][x];
    endfunction

    // Blocks take their seven strips once the picture is complete
    function bme_block add_block();
      bme_block item;
      int n;
      item = new();
      n = block.size();
      for (int w = 0; w < 2; w++)
        for (int y = 0; y < WINDOW_ROWS; y++)
          for (int x = 0; x < WINDOW_COLUMNS; x++)
            item.window[w][y][x] = picture[w][y][16 * n + x];
      block.push_back(item);
      return item;
    endfunction

    // Seeds as sent, with random filler in the bits that the format leaves unused. The row id
    // counts only on a row's first seed and the row-start bit only on a block's first seed, so
    // every other seed carries the next row's id, and every later seed the row-start bit too.
    // They then look like the next marker to a port that loses track of its blocks.
    function void add_seed(bme_block item, int mvx, int mvy, int reference);
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      word[15:0] = 16'(mvx);
      word[31:16] = 16'(mvy);
      word[32] = 1'(reference);
      word[33] = 0;
      word[34] = item.seeds.size() > 0;
      word[39:36] = 4'(number + 1);
      item.seeds.push_back(word);
    endfunction

    // Adds seeds near the first one until block n has at least count of them
    function void least_seeds(int n, int count);
      bme_block item;
      item = block[n];
      while (item.seeds.size() < count) begin
        item.seeds[item.seeds.size() - 1][33] = 0;
        add_seed(item, int'($signed(item.seeds[0][15:0])) + random_between(-3, 3),
                 int'($signed(item.seeds[0][31:16])) + random_between(-2, 2), int'(item.seeds[0][32]));
      end
      close_seeds(n);
    endfunction

    function void close_seeds(int n);
      bme_block item;
      item = block[n];
      item.seeds[item.seeds.size() - 1][33] = 1;
      if (n == 0) begin
        item.seeds[0][34] = 1;
        item.seeds[0][39:36] = 4'(row_id());
      end
    endfunction

    // Beats of the three input ports
    function logic [255:0] reference_beat(int strip, int beat);
      logic [255:0] data;
      int w;
      int y;
      w = beat / 32;
      y = 2 * (beat % 32);
      for (int j = 0; j < 16; j++) begin
        data[8 * j +: 8] = picture[w][y][16 * strip + j];
        data[8 * (16 + j) +: 8] = picture[w][y + 1][16 * strip + j];
      end
      return data;
    endfunction

    function logic [255:0] current_beat(int n, int i);
      logic [255:0] data;
      data = '0;
      for (int j = 0; j < BLOCK_SIZE; j++)
        data[8 * j +: 8] = block[n].current[i][j];
      return data;
    endfunction

    function void push_beats(ref beat_t reference_beats[$], ref beat_t current_beats[$],
                             ref beat_t seed_beats[$]);
      beat_t beat;
      for (int k = 0; k < strips(); k++) begin
        for (int t = 0; t < 64; t++) begin
          beat.data = reference_beat(k, t);
          beat.marker = k == 0 && t == 0;
          beat.row = number;
          beat.block = k;
          beat.first = t == 0;
          reference_beats.push_back(beat);
        end
      end
      for (int n = 0; n < blocks; n++) begin
        for (int i = 0; i < BLOCK_SIZE; i++) begin
          beat.data = current_beat(n, i);
          beat.marker = n == 0 && i == 0;
          beat.row = number;
          beat.block = n;
          beat.first = i == 0;
          current_beats.push_back(beat);
        end
        for (int s = 0; s < block[n].seeds.size(); s++) begin
          beat.data = {192'(0), block[n].seeds[s]};
          beat.marker = n == 0 && s == 0;
          beat.row = number;
          beat.block = n;
          beat.first = s == 0;
          seed_beats.push_back(beat);
        end
      end
    endfunction
  endclass

  // Current block content
  function automatic void current_flat(bme_block item, int level);
    foreach (item.current[i, j])
      item.current[i][j] = 8'(level);
  endfunction

  function automatic void current_noise(bme_block item);
    foreach (item.current[i, j])
      item.current[i][j] = 8'($urandom_range(255));
  endfunction

  // c = gain * p / 64 + offset + noise at the given pair
  function automatic void current_fit(bme_block item, pair_t truth, int gain, int offset, int noise);
    int value;
    foreach (item.current[i, j]) begin
      value = ((gain * item.average(truth, i, j) + 32) >>> 6) + offset;
      if (noise > 0)
        value += random_between(-noise, noise);
      item.current[i][j] = 8'(clip_sample(value));
    end
  endfunction

  // One input port's sender
  class tb_stream;
    beat_t beats[$];
    int valid_percent;
    int longest_gap;
    int idle;

    function new();
      valid_percent = 100;
      longest_gap = 4;
      idle = 0;
    endfunction

    // Whether the head beat is offered in the next cycle. A beat once offered stays until taken.
    function bit offer(bit holding, bit allowed);
      if (holding)
        return 1;
      if (idle > 0) begin
        idle--;
        return 0;
      end
      if (beats.size() == 0 || !allowed)
        return 0;
      if (int'($urandom_range(99)) >= valid_percent) begin
        idle = int'($urandom_range(longest_gap));
        return 0;
      end
      return 1;
    endfunction
  endclass

  // Case files
  function automatic words_t split(string line);
    words_t words;
    string word;
    byte character;
    word = "";
    for (int k = 0; k < line.len(); k++) begin
      character = line.getc(k);
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, $sformatf("%c", character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  function automatic int number_at(words_t words, int index);
    int value;
    value = 0;
    if (index < words.size())
      void'($sscanf(words[index], "%d", value));
    return value;
  endfunction

  // Rows of a run, random or read from a case file
  class tb_generator;
    int lanes;
    int reset_passes;
    tb_row rows[$];
    string error;

    function new(int lanes, int reset_passes);
      this.lanes = lanes;
      this.reset_passes = reset_passes;
      error = "";
    endfunction

    function config_t random_settings(bit edge_distances);
      config_t settings;
      case ($urandom_range(3))
        0: settings.lambda = 0;
        1: settings.lambda = random_between(1, 16777215);
        default: settings.lambda = random_between(20000, 400000);
      endcase
      if (edge_distances && $urandom_range(1) == 1) begin
        settings.d0 = $urandom_range(1) == 1 ? 127 : 1;
        settings.d1 = $urandom_range(1) == 1 ? 127 : random_between(1, 3);
      end else begin
        settings.d0 = random_between(1, 8);
        settings.d1 = random_between(1, 8);
      end
      settings.passes = $urandom_range(2) == 0 ? random_between(1, 15) : reset_passes;
      return settings;
    endfunction

    function int edge_component(int limit);
      case ($urandom_range(5))
        0: return random_between(limit - 2, limit);
        1: return -random_between(limit - 2, limit);
        2: return random_between(limit + 1, limit + 12) * ($urandom_range(1) == 1 ? 1 : -1);
        3: return $urandom_range(1) == 1 ? 32767 : -32768;
        default: return random_between(-limit, limit);
      endcase
    endfunction

    function void random_block(tb_row row, bme_block item, config_t settings, bit edge_vectors);
      pair_t truth;
      int seeds;
      int moving;
      int mvx;
      int mvy;
      int reference;

      // First seed and the pair that the block was made from
      reference = $urandom_range(1);
      mvx = edge_vectors ? edge_component(MVX_LIMIT) : random_between(-24, 24);
      mvy = edge_vectors ? edge_component(MVY_LIMIT) : random_between(-12, 12);
      row.add_seed(item, mvx, mvy, reference);
      truth = seed_pair(item.seeds[0], settings);
      moving = $urandom_range(1);
      truth[2 * moving] += random_between(-5, 5);
      truth[2 * moving + 1] += random_between(-2, 2);
      truth = clamp_pair(truth);

      case ($urandom_range(9))
        0: current_flat(item, $urandom_range(255));
        1: current_noise(item);
        2: current_fit(item, truth, -random_between(20, 80), random_between(150, 250), random_between(0, 4));
        default: current_fit(item, truth, random_between(30, 110), random_between(-30, 30), random_between(0, 5));
      endcase

      // Further seeds, now and then more than the block may use
      seeds = $urandom_range(19) == 0 ? random_between(5, 6) : random_between(1, 4);
      for (int s = 1; s < seeds; s++) begin
        if ($urandom_range(1) == 1) begin
          reference = $urandom_range(1);
          row.add_seed(item, truth[2 * reference] + random_between(-3, 3),
                       truth[2 * reference + 1] + random_between(-2, 2), reference);
        end else if (edge_vectors) begin
          row.add_seed(item, edge_component(MVX_LIMIT), edge_component(MVY_LIMIT), $urandom_range(1));
        end else begin
          row.add_seed(item, random_between(-40, 40), random_between(-20, 20), $urandom_range(1));
        end
      end
    endfunction

    function tb_row random_row(int blocks, config_t settings, bit edge_vectors);
      tb_row row;
      int low;
      int high;
      row = new(rows.size(), blocks);
      low = random_between(0, 100);
      high = random_between(low + 60, 255);
      case ($urandom_range(10))
        0: begin
          row.fill_flat(0, $urandom_range(255));
          row.fill_flat(1, $urandom_range(255));
        end
        1: begin
          row.fill_noise(0);
          row.fill_noise(1);
        end
        2, 3: begin
          row.fill_smooth(0, low, high, 1);
          row.copy_window(0, 1);
        end
        10: begin
          row.fill_sparse(0, random_between(20, 235), random_between(1, 3));
          row.fill_sparse(1, random_between(20, 235), random_between(1, 3));
        end
        default: begin
          row.fill_smooth(0, low, high, 1);
          row.fill_smooth(1, low, high, 1);
        end
      endcase
      for (int n = 0; n < blocks; n++) begin
        random_block(row, row.add_block(), settings, edge_vectors);
        row.close_seeds(n);
      end
      row.settings = settings;
      return row;
    endfunction

    // Rows whose settings are written before their first seed, once the rows before them are done
    function void add_row(tb_row row, bit write_settings);
      row.write_settings = write_settings;
      row.released = !write_settings;
      rows.push_back(row);
    endfunction

    function void add_random_rows(int count, int fewest, int most, bit write_settings, bit edge_vectors,
                                  config_t settings);
      for (int r = 0; r < count; r++) begin
        if (write_settings)
          settings = random_settings(edge_vectors);
        add_row(random_row(random_between(fewest, most), settings, edge_vectors), write_settings);
      end
    endfunction

    // Directed cases, in the line format given at the top of the case file. An expected
    // result worked out by hand is checked against the model here, before the run.
    function void load_cases(string path, config_t settings);
      int file;
      string line;
      words_t words;
      tb_row row;
      bme_block item;
      bit pending_settings;
      int position;
      pair_t truth;
      result_t expected;
      result_t model;
      int cases;
      int copies;
      int width;
      config_t current;
      bit write_pending;
      int last_d0;
      int last_d1;

      file = $fopen(path, "r");
      if (file == 0) begin
        error = $sformatf("cannot read %s", path);
        return;
      end
      pending_settings = 0;
      cases = 0;
      copies = 1;
      row = null;
      write_pending = 0;
      last_d0 = 0;
      last_d1 = 0;
      while ($fgets(line, file) > 0) begin
        words = split(line);
        if (words.size() == 0 || words[0].getc(0) == "#")
          continue;
        if (words[0] == "settings") begin
          settings.lambda = number_at(words, 1);
          settings.d0 = number_at(words, 2);
          settings.d1 = number_at(words, 3);
          settings.passes = number_at(words, 4);
          pending_settings = 1;
        end else if (words[0] == "row") begin
          if (row != null)
            add_row(row, row.write_settings);
          row = new(rows.size(), 0);
          row.settings = settings;
          row.write_settings = pending_settings;
          pending_settings = 0;
          current = settings;

          // The picture covers CASE_BLOCKS blocks, or the count after a closing "blocks"
          width = CASE_BLOCKS;
          if (words.size() >= 4 && words[words.size() - 2] == "blocks")
            width = number_at(words, words.size() - 1);
          if (width < 1 || width > (words[1] == "flat" || words[1] == "noise" ? MAX_BLOCKS : CASE_BLOCKS)) begin
            error = $sformatf("%s: row width out of range: %s", path, line);
            return;
          end
          row.blocks = width;
          if (words[1] == "flat") begin
            row.fill_flat(0, number_at(words, 2));
            row.fill_flat(1, number_at(words, 3));
          end else if (words[1] == "noise") begin
            row.fill_noise(0);
            row.fill_noise(1);
          end else begin
            row.fill_smooth(0, number_at(words, 2), number_at(words, 3), number_at(words, 4));
            if (words[1] == "same")
              row.copy_window(0, 1);
            else
              row.fill_smooth(1, number_at(words, 2), number_at(words, 3), number_at(words, 4));
          end
          row.blocks = 0;
        end else if (words[0] == "spot") begin
          row.picture[number_at(words, 1) % 2][number_at(words, 2) % WINDOW_ROWS][number_at(words, 3) % MAX_COLUMNS]
            = 8'(number_at(words, 4));
        end else if (words[0] == "repeat") begin
          copies = number_at(words, 1);
        end else if (words[0] == "hold_strip") begin
          row.hold_strip[number_at(words, 1)] = 1;
        end else if (words[0] == "timed") begin
          row.quiet = 1;
          row.timed = 1;
        end else if (words[0] == "quiet") begin
          row.quiet = 1;
        end else if (words[0] == "write_distances_around") begin
          current.d0 = number_at(words, 2);
          current.d1 = number_at(words, 3);
          settings.d0 = current.d0;
          settings.d1 = current.d1;
          row.around_write[row.block.size()] = current;
          row.around_offset[row.block.size()] = number_at(words, 1);
        end else if (words[0] == "write_distances") begin
          current.d0 = number_at(words, 1);
          current.d1 = number_at(words, 2);
          settings.d0 = current.d0;
          settings.d1 = current.d1;
          write_pending = 1;
        end else if (words[0] == "hold_first_result") begin
          row.hold_first_result = number_at(words, 1);
        end else if (words[0] == "block") begin
          for (int copy = 0; copy < copies; copy++) begin
            if (write_pending)
              row.distance_write[row.block.size()] = current;
            write_pending = 0;
            row.new_distances[row.block.size()] = current.d0 != last_d0 || current.d1 != last_d1;
            last_d0 = current.d0;
            last_d1 = current.d1;
            item = row.add_block();
            row.blocks = row.block.size();
            position = 2;
            if (words[1] == "flat") begin
              current_flat(item, number_at(words, 2));
              position = 3;
            end else if (words[1] == "band") begin
              current_flat(item, number_at(words, 2));
              for (int i = BLOCK_SIZE - number_at(words, 3); i < BLOCK_SIZE; i++)
                for (int j = 0; j < BLOCK_SIZE; j++)
                  item.current[i][j] = 8'(clip_sample(number_at(words, 2) + number_at(words, 4)));
              position = 5;
            end else if (words[1] == "noise") begin
              current_noise(item);
            end else begin
              for (int k = 0; k < 4; k++)
                truth[k] = number_at(words, 5 + k);
              current_fit(item, truth, number_at(words, 2), number_at(words, 3), number_at(words, 4));
              position = 9;
            end
            if (words[position] != "seeds") begin
              error = $sformatf("%s: no seeds in: %s", path, line);
              return;
            end
            for (int k = position + 1; k + 2 < words.size(); k += 3)
              row.add_seed(item, number_at(words, k), number_at(words, k + 1), number_at(words, k + 2));
            row.close_seeds(row.blocks - 1);
            cases++;
          end
          copies = 1;
        end else if (words[0] == "expect") begin
          for (int k = 0; k < 4; k++)
            expected.pair[k] = number_at(words, 1 + k);
          expected.gain = number_at(words, 5);
          expected.offset = number_at(words, 6);
          expected.cost = longint'(number_at(words, 7));
          model = item.search(current, lanes);
          if (pack_result(model) !== pack_result(expected)) begin
            error = $sformatf("model gives %s where the case expects %s", result_text(model), result_text(expected));
            return;
          end
        end else begin
          error = $sformatf("%s: cannot read: %s", path, line);
          return;
        end
      end
      $fclose(file);
      if (row != null)
        add_row(row, row.write_settings);
      $display("%0d directed blocks in %0d rows from %s", cases, rows.size(), path);
    endfunction

    // Closed-form energy against the direct sum, and the rounding of a and b
    function void check_model(int blocks);
      bme_block item;
      pair_t pair;
      sums_t sums;
      fit_t result;
      longint sc;
      longint scc;
      longint num;
      longint den;
      longint direct;
      real exact;
      item = new();
      for (int k = 0; k < blocks; k++) begin
        foreach (item.window[w, y, x])
          item.window[w][y][x] = 8'(k % 4 == 0 ? 100 + w * 7 : $urandom_range(255));
        for (int c = 0; c < 4; c++)
          pair[c] = c % 2 == 0 ? random_between(-MVX_LIMIT, MVX_LIMIT) : random_between(-MVY_LIMIT, MVY_LIMIT);
        if (k % 3 == 0)
          current_noise(item);
        else
          current_fit(item, pair, random_between(-140, 140), random_between(-60, 60), random_between(0, 40));
        sums = item.pair_sums(pair);
        sc = item.current_sum();
        scc = item.current_square_sum();
        result = fit(sums, sc, scc);
        direct = item.direct_energy(pair, result.gain, result.offset);
        if (result.energy != direct || result.energy < 0) begin
          error = $sformatf("model: closed-form energy %0d, direct sum %0d", result.energy, direct);
          return;
        end
        num = 256 * sums.spc - sums.sp * sc;
        den = 256 * sums.spp - sums.sp * sums.sp;
        if (den == 0 && result.gain != 64) begin
          error = "model: gain is not 64 with a zero denominator";
          return;
        end
        if (den > 0) begin
          exact = 64.0 * num / den;
          if (exact > 0.0 && exact < 126.5 && (result.gain - exact > 0.5 || exact - result.gain >= 0.5)) begin
            error = $sformatf("model: gain %0d for %f", result.gain, exact);
            return;
          end
        end
        exact = (64.0 * sc - result.gain * sums.sp) / 16384.0;
        if (result.offset - exact > 0.5 || exact - result.offset > 0.5) begin
          error = $sformatf("model: offset %0d for %f", result.offset, exact);
          return;
        end
      end
      $display("model: closed-form fit checked against direct sums on %0d blocks", blocks);
    endfunction
  endclass

endpackage
