// Reference model of the bi-prediction motion search
package bme_model_pkg;

  localparam int MVX_LIMIT = 48;
  localparam int MVY_LIMIT = 24;
  localparam int BLOCK_SIZE = 16;
  localparam int WINDOW_ROWS = 64;
  localparam int WINDOW_COLUMNS = 112;
  localparam int BLOCK_TOP = 24;
  localparam int BLOCK_LEFT = 48;
  localparam int MAX_PAIRS = 4;

  // Components in the order of the result word: mv0x, mv0y, mv1x, mv1y
  typedef int pair_t[4];

  typedef struct {
    int lambda;
    int d0;
    int d1;
    int passes;
  } config_t;

  typedef struct {
    pair_t pair;
    int gain;
    int offset;
    longint cost;
  } result_t;

  typedef struct {
    longint sp;
    longint spp;
    longint spc;
  } sums_t;

  typedef struct {
    int gain;
    int offset;
    longint energy;
  } fit_t;

  function automatic longint clip3(longint low, longint high, longint value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Projection
  function automatic int scale_factor(int td, int tb);
    longint tx;
    tx = (16384 + (td >>> 1)) / td;
    return int'(clip3(-4096, 4095, (tb * tx + 32) >>> 6));
  endfunction

  function automatic int project(int factor, int mv);
    longint product;
    longint scaled;
    product = longint'(factor) * mv;
    scaled = (magnitude(product) + 127) >>> 8;
    if (product < 0)
      scaled = -scaled;
    return int'(clip3(-32768, 32767, scaled));
  endfunction

  function automatic int distance(config_t settings, int reference);
    return reference == 0 ? settings.d0 : settings.d1;
  endfunction

  function automatic pair_t clamp_pair(pair_t pair);
    pair_t clamped;
    for (int m = 0; m < 2; m++) begin
      clamped[2 * m] = int'(clip3(-MVX_LIMIT, MVX_LIMIT, pair[2 * m]));
      clamped[2 * m + 1] = int'(clip3(-MVY_LIMIT, MVY_LIMIT, pair[2 * m + 1]));
    end
    return clamped;
  endfunction

  function automatic pair_t seed_pair(logic [63:0] seed, config_t settings);
    pair_t pair;
    int mvx;
    int mvy;
    int reference;
    int factor;
    mvx = int'($signed(seed[15:0]));
    mvy = int'($signed(seed[31:16]));
    reference = int'(seed[32]);
    factor = scale_factor(distance(settings, reference), distance(settings, 1 - reference));
    pair[2 * reference] = mvx;
    pair[2 * reference + 1] = mvy;
    pair[2 * (1 - reference)] = project(factor, mvx);
    pair[2 * (1 - reference) + 1] = project(factor, mvy);
    return clamp_pair(pair);
  endfunction

  // Rate estimate
  function automatic int golomb_bits(int value);
    int code;
    int length;
    if (value == 0)
      return 1;
    code = value > 0 ? 2 * value - 1 : -2 * value;
    length = 0;
    while (((code + 1) >> (length + 1)) != 0)
      length++;
    return 2 * length + 1;
  endfunction

  function automatic int pair_bits(pair_t pair, pair_t predictor);
    int bits;
    bits = 0;
    for (int k = 0; k < 4; k++)
      bits += golomb_bits(pair[k] - predictor[k]);
    return bits;
  endfunction

  // Fit, exact integers
  function automatic fit_t fit(sums_t sums, longint sc, longint scc);
    fit_t result;
    longint num;
    longint den;
    longint gain;
    longint u;
    longint b;
    num = 256 * sums.spc - sums.sp * sc;
    den = 256 * sums.spp - sums.sp * sums.sp;
    if (den == 0)
      gain = 64;
    else if (num <= 0)
      gain = 0;
    else
      gain = clip3(0, 127, (128 * num + den) / (2 * den));
    u = 64 * sc - gain * sums.sp;
    b = (magnitude(u) + 8192) / 16384;
    if (u < 0)
      b = -b;
    result.gain = int'(gain);
    result.offset = int'(b);
    result.energy = 4096 * scc - 128 * gain * sums.spc + gain * (gain * sums.spp)
                    + 1048576 * b * b - 128 * b * u;
    return result;
  endfunction

  // Result word
  function automatic logic [127:0] pack_result(result_t result);
    logic [127:0] word;
    word[15:0] = 16'(result.pair[0]);
    word[31:16] = 16'(result.pair[1]);
    word[47:32] = 16'(result.pair[2]);
    word[63:48] = 16'(result.pair[3]);
    word[70:64] = 7'(result.gain);
    word[80:71] = 10'(result.offset);
    word[127:81] = 47'(result.cost);
    return word;
  endfunction

  function automatic result_t unpack_result(logic [127:0] word);
    result_t result;
    result.pair[0] = int'($signed(word[15:0]));
    result.pair[1] = int'($signed(word[31:16]));
    result.pair[2] = int'($signed(word[47:32]));
    result.pair[3] = int'($signed(word[63:48]));
    result.gain = int'(word[70:64]);
    result.offset = int'($signed(word[80:71]));
    result.cost = longint'(word[127:81]);
    return result;
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("mv0 (%0d,%0d) mv1 (%0d,%0d) a %0d b %0d cost %0d",
                     result.pair[0], result.pair[1], result.pair[2], result.pair[3],
                     result.gain, result.offset, result.cost);
  endfunction

  // One block: its seven strips of each window, the current block and its seeds.
  // Window column 0 is the left edge of the block's first strip, so the co-located
  // block sits at rows 24..39 and columns 48..63.
  class bme_block;
    byte unsigned window[2][WINDOW_ROWS][WINDOW_COLUMNS];
    byte unsigned current[BLOCK_SIZE][BLOCK_SIZE];
    logic [63:0] seeds[$];

    function int pixel(int reference, pair_t pair, int i, int j);
      return window[reference][BLOCK_TOP + i + pair[2 * reference + 1]][BLOCK_LEFT + j + pair[2 * reference]];
    endfunction

    function int average(pair_t pair, int i, int j);
      return (pixel(0, pair, i, j) + pixel(1, pair, i, j) + 1) >> 1;
    endfunction

    function sums_t pair_sums(pair_t pair);
      sums_t sums;
      int p;
      sums.sp = 0;
      sums.spp = 0;
      sums.spc = 0;
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          p = average(pair, i, j);
          sums.sp += p;
          sums.spp += p * p;
          sums.spc += p * int'(current[i][j]);
        end
      end
      return sums;
    endfunction

    function longint current_sum();
      longint sum;
      sum = 0;
      foreach (current[i, j])
        sum += int'(current[i][j]);
      return sum;
    endfunction

    function longint current_square_sum();
      longint sum;
      sum = 0;
      foreach (current[i, j])
        sum += int'(current[i][j]) * int'(current[i][j]);
      return sum;
    endfunction

    // Direct sum of (64c - ap - 64b)^2, against which the closed form is checked
    function longint direct_energy(pair_t pair, int gain, int offset);
      longint energy;
      longint residual;
      energy = 0;
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          residual = 64 * int'(current[i][j]) - gain * average(pair, i, j) - 64 * offset;
          energy += residual * residual;
        end
      end
      return energy;
    endfunction

    function int pair_count(config_t settings);
      int count;
      count = seeds.size();
      if (count > MAX_PAIRS)
        count = MAX_PAIRS;
      if (count > settings.passes)
        count = settings.passes;
      return count;
    endfunction

    function result_t search(config_t settings, int lanes);
      pair_t pairs[MAX_PAIRS];
      pair_t centre;
      pair_t candidate;
      result_t best;
      result_t winner;
      result_t lane_result;
      sums_t sums;
      fit_t lane_fit;
      longint sc;
      longint scc;
      int count;
      int moving;
      int dy;
      bit have_winner;
      bit have_best;
      count = pair_count(settings);
      for (int k = 0; k < count; k++)
        pairs[k] = seed_pair(seeds[k], settings);
      sc = current_sum();
      scc = current_square_sum();
      have_best = 0;

      for (int pass = 0; pass < settings.passes; pass++) begin

        // Centre, moving reference and vertical step
        if (pass < count) begin
          centre = pairs[pass];
          moving = 0;
          dy = 0;
        end else begin
          centre = best.pair;
          moving = ((pass - count) % 4) / 2;
          dy = ((pass - count) % 2) == 0 ? -1 : 1;
          if (centre[2 * moving + 1] + dy > MVY_LIMIT || centre[2 * moving + 1] + dy < -MVY_LIMIT)
            dy = -dy;
        end

        // Lanes
        have_winner = 0;
        for (int lane = 0; lane < lanes; lane++) begin
          candidate = centre;
          candidate[2 * moving] += lane - lanes / 2;
          candidate[2 * moving + 1] += dy;
          if (candidate[2 * moving] > MVX_LIMIT || candidate[2 * moving] < -MVX_LIMIT)
            continue;
          sums = pair_sums(candidate);
          lane_fit = fit(sums, sc, scc);
          lane_result.pair = candidate;
          lane_result.gain = lane_fit.gain;
          lane_result.offset = lane_fit.offset;
          lane_result.cost = lane_fit.energy
                             + longint'(settings.lambda) * pair_bits(candidate, pairs[0]);
          if (!have_winner || lane_result.cost < winner.cost) begin
            winner = lane_result;
            have_winner = 1;
          end
        end

        // Running best, where the earlier pass keeps a tie
        if (have_winner && (!have_best || winner.cost < best.cost)) begin
          best = winner;
          have_best = 1;
        end
      end
      return best;
    endfunction
  endclass

endpackage
