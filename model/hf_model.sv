package hf_model;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] ADDR_COMMIT        = 12'h00C;
  localparam logic [11:0] ADDR_LINE_PERIOD   = 12'h010;
  localparam logic [11:0] ADDR_SAT_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_HALO_SHIFT    = 12'h018;
  localparam logic [11:0] ADDR_PILEUP        = 12'h080;
  localparam logic [11:0] ADDR_KERNEL        = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4846_4C53;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // STATUS BITS
  localparam int COMMIT_DONE    = 0;
  localparam int RASTER_ERR     = 1;
  localparam int DROPPED        = 2;
  localparam int COMMIT_PENDING = 8;
  localparam int DEFAULTS       = 9;
  localparam int BUSY           = 10;

  // RASTER
  localparam int PIXELS            = 256;
  localparam int BEATS             = 8;
  localparam int LINE_BEATS        = PIXELS * BEATS;
  localparam int LINE_PERIOD_RESET = 2400;
  localparam int LINE_PERIOD_MIN   = 2080;
  localparam int LATENCY           = 33;   // accepted edge to the edge the output leaves, beyond 2 x LP

  typedef logic [63:0][11:0] pixel_t;

  // kernel[zone][class], classes k00 k01 k02 k11 k12 k22
  typedef struct packed {
    logic [11:0]          line_period;
    logic [11:0]          sat_threshold;
    logic [3:0]           halo_shift;
    logic [31:0][8:0]     pileup;
    logic [7:0][5:0][7:0] kernel;
  } tables_t;

  typedef struct packed {
    logic        valid;
    logic [95:0] data;
    logic        sof;
    logic        sol;
    logic        eol;
    logic        eof;
  } beat_t;

  typedef struct packed {
    logic [11:0] awaddr;
    logic        awvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        rready;
  } axi_in_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_out_t;

  // FUNCTION

  function automatic tables_t reset_tables();
    tables_t t;
    t = '0;
    t.line_period = 12'(LINE_PERIOD_RESET);
    t.sat_threshold = 12'd4095;
    return t;
  endfunction

  function automatic logic [95:0] pixel_beat(pixel_t p, int k);
    logic [95:0] d;
    for (int q = 0; q < 4; q++)
      for (int j = 0; j < 2; j++)
        d[24*q + 12*j +: 12] = p[16*q + 2*k + j];
    return d;
  endfunction

  function automatic pixel_t beats_pixel(logic [7:0][95:0] beats);
    pixel_t p;
    for (int k = 0; k < 8; k++)
      for (int q = 0; q < 4; q++)
        for (int j = 0; j < 2; j++)
          p[16*q + 2*k + j] = beats[k][24*q + 12*j +: 12];
    return p;
  endfunction

  function automatic logic [15:0] seed_record(pixel_t p, tables_t t);
    int count;
    int first;
    count = 0;
    first = -1;
    for (int b = 0; b < 64; b++)
      if (p[b] >= t.sat_threshold) begin
        count++;
        if (first < 0)
          first = b;
      end
    if (count == 0)
      return 16'h0000;
    if (count > 31)
      count = 31;
    return {1'b1, 6'(first), t.pileup[count]};
  endfunction

  function automatic int kernel_class(int dr, int dc);
    int a;
    int b;
    a = dr < 0 ? -dr : dr;
    b = dc < 0 ? -dc : dc;
    if (a > b) begin
      int swap;
      swap = a;
      a = b;
      b = swap;
    end
    case ({a[1:0], b[1:0]})
      4'b0000: return 0;
      4'b0001: return 1;
      4'b0010: return 2;
      4'b0101: return 3;
      4'b0110: return 4;
      default: return 5;
    endcase
  endfunction

  // window[i][j] holds the record at row offset i - 2, column offset j - 2
  function automatic pixel_t correct_pixel(pixel_t in, logic [4:0][4:0][15:0] window, tables_t t);
    longint amp_sum [64][6];
    pixel_t out;
    for (int b = 0; b < 64; b++)
      for (int x = 0; x < 6; x++)
        amp_sum[b][x] = 0;

    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        if (window[i][j][15]) begin
          int b;
          int x;
          b = int'(window[i][j][14:9]);
          x = kernel_class(i - 2, j - 2);
          amp_sum[b][x] = amp_sum[b][x] + longint'(window[i][j][8:0]);
        end

    for (int b = 0; b < 64; b++) begin
      longint halo;
      halo = 0;
      for (int x = 0; x < 6; x++)
        halo += longint'(t.kernel[b / 8][x]) * amp_sum[b][x];
      halo = halo >> t.halo_shift;
      out[b] = longint'(in[b]) > halo ? 12'(longint'(in[b]) - halo) : 12'd0;
    end
    return out;
  endfunction

  // FRAME STORE

  class hf_row;
    bit [95:0] beat [LINE_BEATS];
    bit [3:0]  accepted [PIXELS];
    bit [15:0] seed [PIXELS];
    bit        complete;
    bit        eof;
  endclass

  class hf_frame;
    longint  n0;
    int      line_period;
    tables_t tables;
    hf_row   rows [$];
    int      height;
    bit      ended;
    int      cache_row;
    int      cache_col;
    bit [7:0][95:0] cache;
    longint  seeds;
    longint  bins_corrected;
    longint  bins_cleared;

    function new(longint n0, tables_t tables);
      this.n0 = n0;
      this.tables = tables;
      this.line_period = int'(tables.line_period);
      this.height = 0;
      this.ended = 0;
      this.cache_row = -1;
      this.cache_col = -1;
    endfunction

    function bit [15:0] seed_at(int r, int c);
      if (r < 0 || c < 0 || c >= PIXELS || r >= rows.size())
        return 16'h0000;
      return rows[r].seed[c];
    endfunction

    function pixel_t input_pixel(int r, int c);
      logic [7:0][95:0] beats;
      for (int k = 0; k < 8; k++)
        beats[k] = rows[r].beat[8*c + k];
      return beats_pixel(beats);
    endfunction

    function void accept(int r, int offset, logic [95:0] data, bit eof);
      int c;
      c = offset / 8;
      rows[r].beat[offset] = data;
      rows[r].accepted[c]++;
      if (rows[r].accepted[c] == 8) begin
        rows[r].seed[c] = seed_record(input_pixel(r, c), tables);
        seeds += longint'(rows[r].seed[c][15]);
      end
      if (offset == LINE_BEATS - 1) begin
        rows[r].complete = 1;
        rows[r].eof = eof;
      end
    endfunction

    function logic [95:0] output_data(int r, int offset);
      int c;
      c = offset / 8;
      if (r != cache_row || c != cache_col) begin
        logic [4:0][4:0][15:0] window;
        pixel_t original;
        pixel_t corrected;
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            window[i][j] = seed_at(r + i - 2, c + j - 2);
        original = input_pixel(r, c);
        corrected = correct_pixel(original, window, tables);
        for (int b = 0; b < 64; b++) begin
          if (corrected[b] != original[b])
            bins_corrected++;
          if (corrected[b] == 0 && original[b] != 0)
            bins_cleared++;
        end
        for (int k = 0; k < 8; k++)
          cache[k] = pixel_beat(corrected, k);
        cache_row = r;
        cache_col = c;
      end
      return cache[offset % 8];
    endfunction
  endclass

  // CORE DOMAIN

  typedef enum int {IDLE, RUN, FLUSH} raster_state_t;

  class hf_core;
    tables_t       tables;
    bit            defaults;
    logic [2:0]    status;
    logic [2:0]    events;
    int            released;
    raster_state_t state;
    hf_frame       frame;
    hf_frame       leaving [$];
    longint        idle_edge;
    longint        copy_edge;
    tables_t       copy_tables;
    bit            busy;
    longint        busy_rise;
    beat_t         out;
    longint        row_starts [$];   // first edge of every completed row, for the latency figure
    int            row_periods [$];
    int            rows_completed;
    int            frames_started;
    int            copies;
    longint        total_seeds;
    longint        total_corrected;
    longint        total_cleared;

    function new();
      clear_state();
      released = 0;
    endfunction

    function void clear_state();
      tables = reset_tables();
      defaults = 1;
      status = '0;
      events = '0;
      state = IDLE;
      frame = null;
      while (leaving.size() > 0)
        retire(leaving.pop_front());
      idle_edge = 0;
      copy_edge = -1;
      busy = 0;
      busy_rise = -100;
      out = '0;
      row_starts.delete();
      row_periods.delete();
    endfunction

    function void retire(hf_frame f);
      total_seeds += f.seeds;
      total_corrected += f.bins_corrected;
      total_cleared += f.bins_cleared;
    endfunction

    // the core's registers take the reset at the first clk_core edge after it is asserted
    function void assert_reset();
      clear_state();
      released = 0;
    endfunction

    // one clk_core edge; pending and registers are the AXI side's after this edge
    function bit edge_step(longint n, bit reset_n, beat_t in, bit pending, tables_t registers, logic [2:0] clear);
      bit copied;
      copied = 0;
      if (!reset_n) begin
        assert_reset();
        return 0;
      end
      if (released < 3) begin
        released++;
        if (released < 3) begin
          clear_state();
          return 0;
        end
      end

      status = (status & ~clear) | events;
      events = '0;

      if (copy_edge == n) begin
        tables = copy_tables;
        defaults = 0;
        copied = 1;
        copies++;
      end

      check_input(n, in, pending, registers);
      out = output_beat(n);
      return copied;
    endfunction

    function void end_frame(longint n, int height);
      frame.height = height;
      frame.ended = 1;
      idle_edge = frame.n0 + longint'(height + 2) * frame.line_period;
      state = FLUSH;
    endfunction

    function void raster_error(longint n, int height);
      events[RASTER_ERR] = 1;
      end_frame(n, height);
    endfunction

    function void check_input(longint n, beat_t in, bit pending, tables_t registers);
      if (state == FLUSH && n >= idle_edge) begin
        state = IDLE;
        busy = 0;
        frame = null;
      end

      case (state)
        IDLE: begin
          if (in.valid && in.sof) begin
            tables_t frame_tables;
            frame_tables = tables;
            if (pending) begin
              frame_tables = registers;
              copy_tables = registers;
              copy_edge = n + 1;
              events[COMMIT_DONE] = 1;
            end
            frame = new(n, frame_tables);
            leaving.push_back(frame);
            state = RUN;
            busy = 1;
            busy_rise = n;
            frames_started++;
            check_beat(n, in);
          end else if (in.valid) begin
            events[DROPPED] = 1;
          end
        end
        RUN:
          check_beat(n, in);
        FLUSH:
          if (in.valid)
            events |= (3'b1 << RASTER_ERR) | (3'b1 << DROPPED);
        default: ;
      endcase
    endfunction

    function void check_beat(longint n, beat_t in);
      longint d;
      int line;
      int offset;
      d = n - frame.n0;
      line = int'(d / frame.line_period);
      offset = int'(d % frame.line_period);
      if (offset < LINE_BEATS) begin
        bit markers_ok;
        if (line >= frame.rows.size()) begin
          hf_row row;
          row = new();
          frame.rows.push_back(row);
        end
        if (!in.valid) begin
          raster_error(n, line);
          return;
        end
        markers_ok = in.sof == (line == 0 && offset == 0) &&
                     in.sol == (offset == 0) &&
                     in.eol == (offset == LINE_BEATS - 1) &&
                     !(in.eof && offset != LINE_BEATS - 1);
        if (!markers_ok) begin
          events[DROPPED] = 1;
          raster_error(n, line);
          return;
        end
        frame.accept(line, offset, in.data, in.eof);
        if (offset == LINE_BEATS - 1) begin
          row_starts.push_back(frame.n0 + longint'(line) * frame.line_period);
          row_periods.push_back(frame.line_period);
          rows_completed++;
          if (in.eof)
            end_frame(n, line + 1);
        end
      end else if (in.valid) begin
        events[DROPPED] = 1;
        raster_error(n, line + 1);
      end
    endfunction

    function beat_t output_beat(longint n);
      beat_t b;
      b = '0;
      while (leaving.size() > 0) begin
        hf_frame f;
        longint d;
        f = leaving[0];
        d = n - f.n0 - 2 * longint'(f.line_period) - LATENCY;
        if (f.ended && d >= longint'(f.height) * f.line_period)
          retire(leaving.pop_front());
        else
          break;
      end
      foreach (leaving[i]) begin
        hf_frame f;
        longint d;
        int r;
        int offset;
        f = leaving[i];
        d = n - f.n0 - 2 * longint'(f.line_period) - LATENCY;
        if (d < 0)
          continue;
        r = int'(d / f.line_period);
        offset = int'(d % f.line_period);
        if (offset >= LINE_BEATS || r >= f.rows.size() || !f.rows[r].complete)
          continue;
        if (f.ended && r >= f.height)
          continue;
        b.valid = 1;
        b.data = f.output_data(r, offset);
        b.sof = r == 0 && offset == 0;
        b.sol = offset == 0;
        b.eol = offset == LINE_BEATS - 1;
        b.eof = offset == LINE_BEATS - 1 && f.rows[r].eof;
      end
      return b;
    endfunction

    // BUSY for a read loaded at edge n; open for a few edges around each change
    function bit busy_known(longint n);
      if (n >= busy_rise && n <= busy_rise + 4)
        return 0;
      if (idle_edge > 0 && n >= idle_edge - 2 && n <= idle_edge + 4)
        return 0;
      return 1;
    endfunction
  endclass

  // AXI DOMAIN

  class hf_regs;
    logic [2:0] irq_enable;
    bit         pending;
    tables_t    tables;
    int         released;
    bit         aw_taken;
    bit         w_taken;
    logic [11:0] aw_addr;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    bit         ar_taken;
    logic [11:0] ar_addr;
    axi_out_t   out;
    logic [31:0] rdata_mask;         // read data bits that the specification leaves open
    bit         irq;
    bit         irq_known;           // low from an AXI reset until the next clk_axi edge
    logic [2:0] clear;               // W1C clear for the next core edge
    int         fall_count;          // AXI edges since a copy while pending
    bit         ambiguous_write;
    int         writes;
    int         reads;

    function new();
      reset_registers();
      released = 0;
    endfunction

    function void reset_registers();
      irq_enable = '0;
      pending = 0;
      tables = reset_tables();
      aw_taken = 0;
      w_taken = 0;
      ar_taken = 0;
      out = '0;
      rdata_mask = '0;
      irq = 0;
      irq_known = 1;
      clear = '0;
      fall_count = 0;
    endfunction

    // asynchronous part of the AXI reset
    function void assert_reset();
      if (released >= 3)
        irq_known = 0;
      out.awready = 0;
      out.wready = 0;
      out.bvalid = 0;
      out.arready = 0;
      out.rvalid = 0;
    endfunction

    function void copy_done();
      if (pending && fall_count == 0)
        fall_count = 1;
    endfunction

    function void read_register(logic [11:0] addr, hf_core core, longint n,
                                output logic [31:0] data, output logic [1:0] resp, output logic [31:0] mask);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      data = '0;
      resp = RESP_OKAY;
      mask = '0;
      if (a == ADDR_ID)
        data = ID_VALUE;
      else if (a == ADDR_STATUS) begin
        data[2:0] = core.status;
        data[COMMIT_PENDING] = pending;
        data[DEFAULTS] = core.defaults;
        data[BUSY] = core.busy;
        if (fall_count == 2)
          mask[COMMIT_PENDING] = 1;
        if (!core.busy_known(n))
          mask[BUSY] = 1;
      end else if (a == ADDR_IRQ_ENABLE)
        data[2:0] = irq_enable;
      else if (a == ADDR_COMMIT) begin
        data[0] = pending;
        if (fall_count == 2)
          mask[0] = 1;
      end else if (a == ADDR_LINE_PERIOD)
        data[11:0] = tables.line_period;
      else if (a == ADDR_SAT_THRESHOLD)
        data[11:0] = tables.sat_threshold;
      else if (a == ADDR_HALO_SHIFT)
        data[3:0] = tables.halo_shift;
      else if (a >= ADDR_PILEUP && a < ADDR_KERNEL)
        data[8:0] = tables.pileup[(a - ADDR_PILEUP) / 4];
      else if (a >= ADDR_KERNEL && a < ADDR_KERNEL + 12'h040) begin
        int z;
        z = (a - ADDR_KERNEL) / 8;
        if (a[2] == 0)
          data = {tables.kernel[z][3], tables.kernel[z][2], tables.kernel[z][1], tables.kernel[z][0]};
        else
          data[15:0] = {tables.kernel[z][5], tables.kernel[z][4]};
      end else
        resp = RESP_DECERR;
    endfunction

    function logic [1:0] write_register(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [11:0] a;
      logic [31:0] old;
      logic [31:0] merged;
      logic [31:0] unused_mask;
      logic [1:0]  unused_resp;
      bit table_register;
      a = {addr[11:2], 2'b00};
      table_register = a == ADDR_LINE_PERIOD || a == ADDR_SAT_THRESHOLD || a == ADDR_HALO_SHIFT ||
                       (a >= ADDR_PILEUP && a < ADDR_KERNEL + 12'h040);
      if (a == ADDR_ID)
        return RESP_OKAY;
      if (a == ADDR_STATUS) begin
        if (strb[0])
          clear = data[2:0];
        return RESP_OKAY;
      end
      if (a == ADDR_IRQ_ENABLE) begin
        if (strb[0])
          irq_enable = data[2:0];
        return RESP_OKAY;
      end
      if (a == ADDR_COMMIT || table_register) begin
        if (fall_count == 2)
          ambiguous_write = 1;
        if (pending)
          return RESP_SLVERR;
      end
      if (a == ADDR_COMMIT) begin
        if (strb[0] && data[0])
          pending = 1;
        return RESP_OKAY;
      end
      if (!table_register)
        return RESP_DECERR;

      old = '0;
      if (a == ADDR_LINE_PERIOD)
        old[11:0] = tables.line_period;
      else if (a == ADDR_SAT_THRESHOLD)
        old[11:0] = tables.sat_threshold;
      else if (a == ADDR_HALO_SHIFT)
        old[3:0] = tables.halo_shift;
      else if (a < ADDR_KERNEL)
        old[8:0] = tables.pileup[(a - ADDR_PILEUP) / 4];
      else if (a[2] == 0)
        old = {tables.kernel[(a - ADDR_KERNEL) / 8][3], tables.kernel[(a - ADDR_KERNEL) / 8][2],
               tables.kernel[(a - ADDR_KERNEL) / 8][1], tables.kernel[(a - ADDR_KERNEL) / 8][0]};
      else
        old[15:0] = {tables.kernel[(a - ADDR_KERNEL) / 8][5], tables.kernel[(a - ADDR_KERNEL) / 8][4]};
      for (int i = 0; i < 4; i++)
        merged[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];

      if (a == ADDR_LINE_PERIOD) begin
        if (merged[11:0] < 12'(LINE_PERIOD_MIN))
          return RESP_SLVERR;
        tables.line_period = merged[11:0];
      end else if (a == ADDR_SAT_THRESHOLD)
        tables.sat_threshold = merged[11:0];
      else if (a == ADDR_HALO_SHIFT)
        tables.halo_shift = merged[3:0];
      else if (a < ADDR_KERNEL)
        tables.pileup[(a - ADDR_PILEUP) / 4] = merged[8:0];
      else if (a[2] == 0) begin
        int z;
        z = (a - ADDR_KERNEL) / 8;
        tables.kernel[z][0] = merged[7:0];
        tables.kernel[z][1] = merged[15:8];
        tables.kernel[z][2] = merged[23:16];
        tables.kernel[z][3] = merged[31:24];
      end else begin
        int z;
        z = (a - ADDR_KERNEL) / 8;
        tables.kernel[z][4] = merged[7:0];
        tables.kernel[z][5] = merged[15:8];
      end
      return RESP_OKAY;
    endfunction

    // one clk_axi edge; core holds the core domain's values before this edge
    function void edge_step(longint n, bit reset_n, axi_in_t in, hf_core core);
      axi_out_t   previous;
      logic [2:0] enable_before;
      clear = '0;
      irq_known = 1;
      if (!reset_n) begin
        reset_registers();
        released = 0;
        return;
      end
      if (released < 3) begin
        released++;
        reset_registers();
        if (released == 3) begin
          out.awready = 1;
          out.wready = 1;
          out.arready = 1;
        end
        return;
      end

      previous = out;
      enable_before = irq_enable;

      if (ar_taken) begin
        read_register(ar_addr, core, n, out.rdata, out.rresp, rdata_mask);
        out.rvalid = 1;
        ar_taken = 0;
        reads++;
      end

      if (aw_taken && w_taken) begin
        out.bresp = write_register(aw_addr, w_data, w_strb);
        out.bvalid = 1;
        aw_taken = 0;
        w_taken = 0;
        writes++;
      end

      if (fall_count == 1)
        fall_count = 2;
      else if (fall_count == 2) begin
        pending = 0;
        fall_count = 0;
      end

      if (previous.awready && in.awvalid) begin
        aw_taken = 1;
        aw_addr = in.awaddr;
        out.awready = 0;
      end
      if (previous.wready && in.wvalid) begin
        w_taken = 1;
        w_data = in.wdata;
        w_strb = in.wstrb;
        out.wready = 0;
      end
      if (previous.bvalid && in.bready) begin
        out.bvalid = 0;
        out.awready = 1;
        out.wready = 1;
      end
      if (previous.arready && in.arvalid) begin
        ar_taken = 1;
        ar_addr = in.araddr;
        out.arready = 0;
      end
      if (previous.rvalid && in.rready) begin
        out.rvalid = 0;
        out.arready = 1;
      end

      irq = |(core.status & enable_before);
    endfunction
  endclass

  // BLOCK

  class hf_block;
    hf_core     core;
    hf_regs     regs;
    longint     n;
    logic [2:0] clear_next;

    function new();
      core = new();
      regs = new();
      n = 0;
      clear_next = '0;
    endfunction

    function void step(bit rst_core_n, bit rst_axi_n, bit axi_edge, beat_t in, axi_in_t axi);
      logic [2:0] clear_now;
      n++;
      if (!rst_axi_n)
        regs.assert_reset();

      clear_now = clear_next;
      clear_next = '0;
      if (axi_edge) begin
        regs.edge_step(n, rst_axi_n, axi, core);
        clear_next = regs.clear;
      end

      if (core.edge_step(n, rst_core_n, in, regs.pending, regs.tables, clear_now))
        regs.copy_done();
    endfunction
  endclass

endpackage
