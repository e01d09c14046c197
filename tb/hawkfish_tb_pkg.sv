package hawkfish_tb_pkg;

  import hf_model::*;

  // RANDOM NUMBERS
  // The bench keeps its own generator so that every simulator draws the same stimulus.

  function automatic logic [63:0] mix64(logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(state);
  endfunction

  class tb_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed ^ 64'h2545_F491_4F6C_DD1D);
    endfunction

    function logic [63:0] next();
      return next_random(state);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // FRAME PLAN

  typedef enum int {ERR_NONE, ERR_MISSING, ERR_EXTRA, ERR_SHIFT, ERR_MARKER} plan_error_t;
  typedef enum int {BINS_RANDOM, BINS_FEW, BINS_RAMP} bin_mode_t;
  typedef enum int {MARK_SOF, MARK_SOL, MARK_EOL, MARK_EOF} marker_t;

  class frame_plan;
    longint      start;
    int          line_period;
    int          height;
    logic [63:0] seed;
    int          sat;
    int          seed_percent;
    int          border_percent;
    bin_mode_t   bin_mode;
    logic [5:0]  few_bins [4];
    int          ramp_step;
    int          ramp_base;
    int          max_count;
    int          low_percent;      // share of small counts below the threshold
    plan_error_t error;
    int          error_line;
    int          error_offset;
    int          error_delta;
    marker_t     error_marker;
    longint      stop_after;       // edges from the start after which nothing is sent
    int          cache_row;
    int          cache_col;
    pixel_t      cache_pixel;

    function new(longint start, int line_period, int height, logic [63:0] seed, int sat);
      this.start = start;
      this.line_period = line_period;
      this.height = height;
      this.seed = seed;
      this.sat = sat;
      seed_percent = 25;
      border_percent = 25;
      bin_mode = BINS_RANDOM;
      for (int i = 0; i < 4; i++)
        few_bins[i] = 6'(mix64(seed + 64'(i)) % 64);
      ramp_step = 0;
      ramp_base = 0;
      max_count = 40;
      low_percent = 20;
      error = ERR_NONE;
      error_line = 0;
      error_offset = 0;
      error_delta = 0;
      error_marker = MARK_SOL;
      stop_after = -1;
      cache_row = -1;
      cache_col = -1;
    endfunction

    function longint end_edge();
      return start + longint'(height) * line_period + (error_delta > 0 ? error_delta : 0);
    endfunction

    function pixel_t make_pixel(int r, int c);
      logic [63:0] state;
      pixel_t      p;
      int          percent;
      logic [11:0] high_span;
      state = mix64(seed ^ (64'(r) << 40) ^ (64'(c) << 16));
      percent = seed_percent;
      if ((r < 2 || r >= height - 2 || c < 2 || c >= PIXELS - 2) && border_percent > percent)
        percent = border_percent;
      high_span = 12'(4096 - sat);

      for (int b = 0; b < 64; b++) begin
        logic [63:0] x;
        x = next_random(state);
        if (sat == 0)
          p[b] = x[11:0];
        else if (x[63:57] < 7'(low_percent * 128 / 100))
          p[b] = 12'(x[31:0] % 32'(sat < 64 ? sat : 64));
        else
          p[b] = 12'(x[31:0] % 32'(sat));
      end

      if (sat > 0 && sat <= 4095 && int'(next_random(state) % 100) < percent) begin
        int rb;
        int count;
        case (bin_mode)
          BINS_FEW:  rb = int'(few_bins[next_random(state) % 4]);
          BINS_RAMP: rb = (c + ramp_step * r + ramp_base) % 64;
          default:   rb = int'(next_random(state) % 64);
        endcase
        p[rb] = 12'(sat) + 12'(next_random(state) % 64'(high_span));
        count = 1 + int'(next_random(state) % 64'(max_count));
        for (int i = 1; i < count && rb < 63; i++)
          p[rb + 1 + int'(next_random(state) % 64'(63 - rb))] = 12'(sat) + 12'(next_random(state) % 64'(high_span));
      end
      return p;
    endfunction

    function pixel_t pixel(int r, int c);
      if (r != cache_row || c != cache_col) begin
        cache_pixel = make_pixel(r, c);
        cache_row = r;
        cache_col = c;
      end
      return cache_pixel;
    endfunction

    // the beat sent at edge m, if any
    function bit beat_at(longint m, output beat_t b);
      longint d;
      int     line;
      int     offset;
      b = '0;
      d = m - start;
      if (d < 0)
        return 0;
      if (stop_after >= 0 && d >= stop_after)
        return 0;

      line = -1;
      offset = 0;
      for (longint l = d / line_period - 1; l <= d / line_period + 1; l++) begin
        longint line_start;
        if (l < 0 || l >= height)
          continue;
        line_start = start + l * line_period;
        if (error == ERR_SHIFT && l == error_line)
          line_start += error_delta;
        if (m >= line_start && m < line_start + LINE_BEATS) begin
          line = int'(l);
          offset = int'(m - line_start);
        end
      end

      if (line < 0) begin
        if (error == ERR_EXTRA && d == longint'(error_line) * line_period + error_offset) begin
          b.valid = 1;
          b.data = {mix64(seed ^ 64'(m)), mix64(seed + 64'(m))};
          return 1;
        end
        return 0;
      end

      if (error == ERR_MISSING && line == error_line && offset == error_offset)
        return 0;

      b.valid = 1;
      b.data = pixel_beat(pixel(line, offset / BEATS), offset % BEATS);
      b.sof = line == 0 && offset == 0;
      b.sol = offset == 0;
      b.eol = offset == LINE_BEATS - 1;
      b.eof = offset == LINE_BEATS - 1 && line == height - 1;
      if (error == ERR_MARKER && line == error_line && offset == error_offset)
        case (error_marker)
          MARK_SOF: b.sof = !b.sof;
          MARK_SOL: b.sol = !b.sol;
          MARK_EOL: b.eol = !b.eol;
          default:  b.eof = !b.eof;
        endcase
      return 1;
    endfunction
  endclass

  // TABLES

  function automatic tables_t random_tables(tb_random g, int line_period);
    tables_t t;
    t.line_period = 12'(line_period);
    t.sat_threshold = 12'(g.range(1200, 4000));
    t.halo_shift = 4'(g.range(3, 9));
    for (int n = 0; n < 32; n++)
      t.pileup[n] = 9'(g.below(512));
    for (int z = 0; z < 8; z++)
      for (int x = 0; x < 6; x++)
        t.kernel[z][x] = 8'(g.range(1, 255));
    return t;
  endfunction

endpackage
