`timescale 1ns/1ps

module hawkfish_tb;

  import hf_model::*;
  import hawkfish_tb_pkg::*;

  // CLOCKS
  real    period_ns;
  logic   clk_core;
  logic   clk_axi;
  longint cycle;

  // PORTS
  logic        rst_core_n;
  logic        hist_in_valid;
  logic [95:0] hist_in_data;
  logic        hist_in_sof;
  logic        hist_in_sol;
  logic        hist_in_eol;
  logic        hist_in_eof;
  wire         hist_out_valid;
  wire  [95:0] hist_out_data;
  wire         hist_out_sof;
  wire         hist_out_sol;
  wire         hist_out_eol;
  wire         hist_out_eof;
  logic        rst_axi_n;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         irq;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  hawkfish dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hist_in_valid  (hist_in_valid),
    .hist_in_data   (hist_in_data),
    .hist_in_sof    (hist_in_sof),
    .hist_in_sol    (hist_in_sol),
    .hist_in_eol    (hist_in_eol),
    .hist_in_eof    (hist_in_eof),
    .hist_out_valid (hist_out_valid),
    .hist_out_data  (hist_out_data),
    .hist_out_sof   (hist_out_sof),
    .hist_out_sol   (hist_out_sol),
    .hist_out_eol   (hist_out_eol),
    .hist_out_eof   (hist_out_eof),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 24;

  hf_block   model;
  tb_random  rng;                  // test sequence
  tb_random  rng_drive;            // histogram driver
  tb_random  rng_aw;               // AXI channels, one each so that parallel threads draw in a fixed order
  tb_random  rng_w;
  tb_random  rng_read;
  string     test_name;
  int        errors;
  int        max_errors;
  longint    watchdog;
  longint    reset_cycle;
  bit        checking;
  bit        garbage;
  bit        verbose;
  int        frames_reported;
  frame_plan plans [$];
  longint    strays [$];
  bit        write_busy;
  bit        read_busy;
  beat_t     early_hist;
  axi_out_t  early_axi;
  logic      early_irq;
  axi_out_t  seen_axi;
  longint    beats_checked;
  longint    axi_checked;
  longint    latency_start [$];
  int        latency_period [$];
  int        latency_index;
  longint    latency_min;
  longint    latency_max;
  longint    latency_count;
  longint    slice_latency_min [SLICES];
  longint    slice_latency_max [SLICES];
  longint    slice_latency_count [SLICES];
  longint    slice_beats_off [SLICES];  // valid beats whose slice bits differ from the model at their edge
  longint    line_first;
  int        line_beats;
  real       cycles_per_pixel_max;
  int        lines_measured;

  // CLOCK GENERATION
  // clk_axi toggles on every rising edge of clk_core, so both rise together on odd core edges.
  initial begin
    period_ns = 8.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #(period_ns / 2.0);
      clk_axi = !clk_axi;
      clk_core = 1;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  function automatic bit is_axi_edge(longint e);
    return e % 2 == 1;
  endfunction

  // ERRORS AND END OF RUN

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR t=%0t edge %0d: %s", $time, cycle, message);
    if (errors == max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("run %s: %0d edges, %0d output beats checked, %0d AXI cycles checked, %0d writes, %0d reads, %0d frames, %0d rows",
             test_name, cycle, beats_checked, axi_checked, model.regs.writes, model.regs.reads,
             model.core.frames_started, model.core.rows_completed);
    while (model.core.leaving.size() > 0)
      model.core.retire(model.core.leaving.pop_front());
    $display("run %s: %0d seeds, %0d output bins corrected, %0d of them cleared to zero", test_name,
             model.core.total_seeds, model.core.total_corrected, model.core.total_cleared);
    if (lines_measured > 0)
      $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel_max);
    if (latency_count > 0) begin
      if (latency_min == latency_max)
        $display("FIGURE latency_cycles %0d", latency_min);
      else
        fail($sformatf("latency not constant: %0d to %0d cycles over %0d bins", latency_min, latency_max, latency_count));
    end
    for (int q = 0; q < SLICES; q++) begin
      if (slice_latency_count[q] == 0)
        continue;
      if (slice_beats_off[q] > 0)
        fail($sformatf("slice %0d: %0d output beats differ from the model at their edge", q, slice_beats_off[q]));
      else if (slice_latency_min[q] == slice_latency_max[q])
        $display("slice %0d latency_cycles %0d", q, slice_latency_min[q]);
      else
        fail($sformatf("slice %0d latency not constant: %0d to %0d cycles", q, slice_latency_min[q], slice_latency_max[q]));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // MODEL STEP

  function automatic beat_t input_beat();
    beat_t b;
    b.valid = hist_in_valid;
    b.data = hist_in_data;
    b.sof = hist_in_sof;
    b.sol = hist_in_sol;
    b.eol = hist_in_eol;
    b.eof = hist_in_eof;
    return b;
  endfunction

  function automatic axi_in_t input_axi();
    axi_in_t a;
    a.awaddr = s_axi_awaddr;
    a.awvalid = s_axi_awvalid;
    a.wdata = s_axi_wdata;
    a.wstrb = s_axi_wstrb;
    a.wvalid = s_axi_wvalid;
    a.bready = s_axi_bready;
    a.araddr = s_axi_araddr;
    a.arvalid = s_axi_arvalid;
    a.rready = s_axi_rready;
    return a;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    model.step(rst_core_n, rst_axi_n, clk_axi, input_beat(), input_axi());
    while (model.core.row_starts.size() > 0) begin
      latency_start.push_back(model.core.row_starts.pop_front());
      latency_period.push_back(model.core.row_periods.pop_front());
    end
    if (!rst_core_n) begin
      latency_start.delete();
      latency_period.delete();
      latency_index = 0;
      line_beats = -1;
    end
    if (verbose && model.core.frames_started > frames_reported) begin
      frames_reported = model.core.frames_started;
      $display("edge %0d: start of frame accepted, line period %0d", cycle, model.core.frame.line_period);
    end
    if (model.regs.ambiguous_write) begin
      fail("bench schedule: a table or COMMIT write was performed while COMMIT_PENDING may fall");
      model.regs.ambiguous_write = 0;
    end
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run %s exceeded %0d edges", test_name, watchdog));
      finish_run();
    end
  end

  // CHECKS

  function automatic beat_t output_beat();
    beat_t b;
    b.valid = hist_out_valid;
    b.data = hist_out_data;
    b.sof = hist_out_sof;
    b.sol = hist_out_sol;
    b.eol = hist_out_eol;
    b.eof = hist_out_eof;
    return b;
  endfunction

  function automatic axi_out_t output_axi();
    axi_out_t a;
    a.awready = s_axi_awready;
    a.wready = s_axi_wready;
    a.bvalid = s_axi_bvalid;
    a.bresp = s_axi_bresp;
    a.arready = s_axi_arready;
    a.rvalid = s_axi_rvalid;
    a.rdata = s_axi_rdata;
    a.rresp = s_axi_rresp;
    return a;
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("valid %b sof %b sol %b eol %b eof %b data %h", b.valid, b.sof, b.sol, b.eol, b.eof, b.data);
  endfunction

  function automatic void check_hist(beat_t got);
    beat_t expected;
    expected = rst_core_n ? model.core.out : '0;
    beats_checked++;
    if (got !== expected)
      fail($sformatf("hist_out\n  expected %s\n  seen     %s", beat_text(expected), beat_text(got)));
  endfunction

  function automatic void check_axi(axi_out_t got, logic got_irq);
    axi_out_t expected;
    expected = model.regs.out;
    if (!rst_axi_n) begin
      expected.awready = 0;
      expected.wready = 0;
      expected.bvalid = 0;
      expected.arready = 0;
      expected.rvalid = 0;
    end
    axi_checked++;
    if (got.awready !== expected.awready)
      fail($sformatf("s_axi_awready %b, expected %b", got.awready, expected.awready));
    if (got.wready !== expected.wready)
      fail($sformatf("s_axi_wready %b, expected %b", got.wready, expected.wready));
    if (got.arready !== expected.arready)
      fail($sformatf("s_axi_arready %b, expected %b", got.arready, expected.arready));
    if (got.bvalid !== expected.bvalid)
      fail($sformatf("s_axi_bvalid %b, expected %b", got.bvalid, expected.bvalid));
    if (got.rvalid !== expected.rvalid)
      fail($sformatf("s_axi_rvalid %b, expected %b", got.rvalid, expected.rvalid));
    if (expected.bvalid && got.bresp !== expected.bresp)
      fail($sformatf("s_axi_bresp %b, expected %b (write to %h)", got.bresp, expected.bresp, model.regs.aw_addr));
    if (expected.rvalid && got.rresp !== expected.rresp)
      fail($sformatf("s_axi_rresp %b, expected %b (read of %h)", got.rresp, expected.rresp, model.regs.ar_addr));
    if (expected.rvalid && ((got.rdata ^ expected.rdata) & ~model.regs.rdata_mask) !== 32'h0)
      fail($sformatf("s_axi_rdata %h, expected %h (mask %h, read of %h)", got.rdata, expected.rdata,
                     model.regs.rdata_mask, model.regs.ar_addr));
    if (model.regs.irq_known && !(!rst_axi_n && model.regs.released >= 3) && got_irq !== model.regs.irq)
      fail($sformatf("irq %b, expected %b", got_irq, model.regs.irq));
  endfunction

  function automatic void measure(beat_t got);
    beat_t expected;
    if (got.valid !== 1'b1)
      return;
    expected = rst_core_n ? model.core.out : '0;
    if (latency_start.size() > 0) begin
      longint latency;
      // The receiver samples a beat one edge after it leaves.
      latency = cycle + 1 - (latency_start[0] + latency_index) - 2 * longint'(latency_period[0]);
      if (latency_count == 0 || latency < latency_min)
        latency_min = latency;
      if (latency_count == 0 || latency > latency_max)
        latency_max = latency;
      latency_count++;
      // A slice's latency counts the beats in which its own bins are those expected at this edge.
      for (int q = 0; q < SLICES; q++) begin
        if (got.data[SLICE_BITS * q +: SLICE_BITS] !== expected.data[SLICE_BITS * q +: SLICE_BITS])
          slice_beats_off[q]++;
        else begin
          if (slice_latency_count[q] == 0 || latency < slice_latency_min[q])
            slice_latency_min[q] = latency;
          if (slice_latency_count[q] == 0 || latency > slice_latency_max[q])
            slice_latency_max[q] = latency;
          slice_latency_count[q]++;
        end
      end
      latency_index++;
      if (latency_index == LINE_BEATS) begin
        void'(latency_start.pop_front());
        void'(latency_period.pop_front());
        latency_index = 0;
      end
    end
    if (verbose && got.sof === 1'b1)
      $display("edge %0d: output start of frame", cycle);
    if (got.sol === 1'b1) begin
      line_first = cycle;
      line_beats = 0;
    end
    if (line_beats >= 0)
      line_beats++;
    if (got.eol === 1'b1 && line_beats == LINE_BEATS) begin
      real value;
      value = real'(cycle - line_first + 1) / real'(PIXELS);
      if (lines_measured == 0 || value > cycles_per_pixel_max)
        cycles_per_pixel_max = value;
      lines_measured++;
      line_beats = -1;
    end
  endfunction

  initial begin
    wait (model != null);
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.2);
      early_hist = output_beat();
      early_axi = output_axi();
      early_irq = irq;
      #(period_ns * 0.55);
      if (checking) begin
        beat_t    got_hist;
        axi_out_t got_axi;
        got_hist = output_beat();
        got_axi = output_axi();
        check_hist(got_hist);
        check_axi(got_axi, irq);
        if (reset_cycle != cycle) begin
          if (got_hist !== early_hist)
            fail("hist_out changed between clock edges");
          if (got_axi !== early_axi || irq !== early_irq)
            fail("an AXI output or irq changed between clock edges");
        end
        measure(got_hist);
      end
      seen_axi = output_axi();
    end
  end

  // HISTOGRAM DRIVER

  task automatic drive_hist(longint m);
    beat_t b;
    bit    found;
    found = 0;
    b = '0;
    for (int i = plans.size() - 1; i >= 0; i--)
      if (plans[i].end_edge() + 16 < m)
        plans.delete(i);
    for (int i = plans.size() - 1; i >= 0 && !found; i--)
      found = plans[i].beat_at(m, b);
    foreach (strays[i])
      if (strays[i] == m && !found) begin
        logic [63:0] x;
        x = rng_drive.next();
        b.valid = 1;
        b.data = {rng_drive.next(), rng_drive.next()};
        b.sol = x[0];
        b.eol = x[1];
        b.eof = x[2];
        found = 1;
      end
    for (int i = strays.size() - 1; i >= 0; i--)
      if (strays[i] <= m)
        strays.delete(i);
    if (!found && garbage) begin
      logic [63:0] x;
      x = rng_drive.next();
      b.data = {rng_drive.next(), x[31:0]};
      b.sof = x[40];
      b.sol = x[41];
      b.eol = x[42];
      b.eof = x[43];
    end
    hist_in_valid = b.valid;
    hist_in_data = b.data;
    hist_in_sof = b.sof;
    hist_in_sol = b.sol;
    hist_in_eol = b.eol;
    hist_in_eof = b.eof;
  endtask

  always @(posedge clk_core) begin
    #(period_ns * 0.25);
    drive_hist(cycle + 1);
  end

  // SCHEDULING

  // returns at the drive point of edge e, a quarter period after it
  task automatic wait_edge(longint e);
    while (cycle < e) begin
      @(posedge clk_core);
      #(period_ns * 0.25);
    end
  endtask

  task automatic wait_cycles(int n);
    wait_edge(cycle + n);
  endtask

  function automatic longint axi_edge_from(longint e);
    return is_axi_edge(e) ? e : e + 1;
  endfunction

  function automatic frame_plan add_frame(longint start, int line_period, int height, int sat);
    frame_plan f;
    if (start <= cycle + 1)
      fail($sformatf("bench schedule: frame at edge %0d planned too late", start));
    f = new(start, line_period, height, rng.next(), sat);
    plans.push_back(f);
    return f;
  endfunction

  function automatic void add_stray(longint e);
    if (e <= cycle + 1)
      fail($sformatf("bench schedule: stray beat at edge %0d planned too late", e));
    strays.push_back(e);
  endfunction

  // RESETS

  task automatic core_reset(int edges);
    rst_core_n = 0;
    reset_cycle = cycle;
    wait_cycles(edges);
    rst_core_n = 1;
  endtask

  task automatic axi_reset_assert();
    rst_axi_n = 0;
    reset_cycle = cycle;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    write_busy = 0;
    read_busy = 0;
  endtask

  // AXI MASTER

  task automatic axi_cycle();
    @(posedge clk_axi);
    #(period_ns * 0.25);
  endtask

  function automatic int pick_wait(tb_random g);
    int x;
    x = g.below(16);
    return x < 10 ? 0 : x < 14 ? 1 : x - 12;
  endfunction

  // waits for a handshake at a clk_axi edge; gives up when the slave stalls or is reset
  task automatic axi_handshake(input int channel);
    int guard;
    guard = 0;
    do begin
      axi_cycle();
      guard++;
    end while (!(channel == 0 ? seen_axi.awready : channel == 1 ? seen_axi.wready : channel == 2 ? seen_axi.bvalid :
                 channel == 3 ? seen_axi.arready : seen_axi.rvalid) && guard < 64 && rst_axi_n);
    if (guard == 64)
      fail($sformatf("AXI channel %0d stalled for 64 clk_axi edges", channel));
  endtask

  // a write at a random pace, or with both handshakes at clk_axi edge at - 2 so that it is performed at edge at
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input longint at = -1);
    int aw_wait;
    int w_wait;
    int b_wait;
    while (write_busy)
      axi_cycle();
    write_busy = 1;
    if (at >= 0) begin
      if (!is_axi_edge(at) || at - 4 < cycle)
        fail($sformatf("bench schedule: write at edge %0d", at));
      wait_edge(at - 4);
      aw_wait = 0;
      w_wait = 0;
      b_wait = 0;
    end else begin
      axi_cycle();
      aw_wait = pick_wait(rng_aw);
      w_wait = pick_wait(rng_aw);
      b_wait = rng_aw.chance(50) ? 0 : pick_wait(rng_aw) + 1;
    end

    fork
      begin
        repeat (aw_wait)
          axi_cycle();
        s_axi_awaddr = addr;
        s_axi_awvalid = 1;
        axi_handshake(0);
        s_axi_awvalid = 0;
        s_axi_awaddr = 12'(rng_aw.next());
      end
      begin
        repeat (w_wait)
          axi_cycle();
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1;
        axi_handshake(1);
        s_axi_wvalid = 0;
        s_axi_wdata = 32'(rng_w.next());
        s_axi_wstrb = 4'(rng_w.next());
      end
    join
    if (at >= 0 && cycle != at - 2)
      fail($sformatf("write handshake at edge %0d, planned %0d", cycle, at - 2));

    if (b_wait > 0) begin
      while (!s_axi_bvalid && rst_axi_n && cycle < watchdog)
        axi_cycle();
      repeat (b_wait - 1)
        axi_cycle();
    end
    s_axi_bready = 1;
    axi_handshake(2);
    resp = seen_axi.bresp;
    s_axi_bready = 0;
    write_busy = 0;
  endtask

  // a read at a random pace, or with the AR handshake at clk_axi edge at - 2 so that its data are loaded at edge at
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input longint at = -1);
    int ar_wait;
    int r_wait;
    while (read_busy)
      axi_cycle();
    read_busy = 1;
    if (at >= 0) begin
      if (!is_axi_edge(at) || at - 4 < cycle)
        fail($sformatf("bench schedule: read at edge %0d", at));
      wait_edge(at - 4);
      ar_wait = 0;
      r_wait = 0;
    end else begin
      axi_cycle();
      ar_wait = pick_wait(rng_read);
      r_wait = rng_read.chance(50) ? 0 : pick_wait(rng_read) + 1;
    end

    repeat (ar_wait)
      axi_cycle();
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    axi_handshake(3);
    s_axi_arvalid = 0;
    s_axi_araddr = 12'(rng_read.next());
    if (at >= 0 && cycle != at - 2)
      fail($sformatf("read handshake at edge %0d, planned %0d", cycle, at - 2));

    if (r_wait > 0) begin
      while (!s_axi_rvalid && rst_axi_n && cycle < watchdog)
        axi_cycle();
      repeat (r_wait - 1)
        axi_cycle();
    end
    s_axi_rready = 1;
    axi_handshake(4);
    data = seen_axi.rdata;
    resp = seen_axi.rresp;
    s_axi_rready = 0;
    read_busy = 0;
  endtask

  // REGISTER ACCESS

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [1:0] expect_resp = RESP_OKAY,
                           logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expect_resp)
      fail($sformatf("write %h to %h: response %b, test expects %b", data, addr, resp, expect_resp));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(addr, data);
    if (((data ^ value) & mask) !== 32'h0)
      fail($sformatf("read of %h gave %h, test expects %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic write_tables(tables_t t);
    write_reg(ADDR_LINE_PERIOD, 32'(t.line_period));
    write_reg(ADDR_SAT_THRESHOLD, 32'(t.sat_threshold));
    write_reg(ADDR_HALO_SHIFT, 32'(t.halo_shift));
    for (int n = 0; n < 32; n++)
      write_reg(ADDR_PILEUP + 12'(4 * n), 32'(t.pileup[n]));
    for (int z = 0; z < 8; z++) begin
      write_reg(ADDR_KERNEL + 12'(8 * z), {t.kernel[z][3], t.kernel[z][2], t.kernel[z][1], t.kernel[z][0]});
      write_reg(ADDR_KERNEL + 12'(8 * z + 4), {16'h0, t.kernel[z][5], t.kernel[z][4]});
    end
  endtask

  task automatic commit();
    write_reg(ADDR_COMMIT, 32'h1);
  endtask

  task automatic clear_status(logic [2:0] bits);
    write_reg(ADDR_STATUS, 32'(bits));
  endtask

  // START OF RUN
  // Both resets are held from time zero; checks start once every register has seen a clock edge in reset.

  task automatic start_run();
    rst_core_n = 0;
    rst_axi_n = 0;
    wait_edge(4);
    checking = 1;
    wait_edge(8);
    rst_core_n = 1;
    rst_axi_n = 1;
    wait_edge(16);
  endtask

  function automatic frame_plan frame_for(longint start, tables_t t, int height);
    frame_plan f;
    f = add_frame(start, int'(t.line_period), height, int'(t.sat_threshold));
    f.seed_percent = rng.range(10, 45);
    f.border_percent = rng.range(10, 60);
    f.bin_mode = bin_mode_t'(rng.below(3));
    f.ramp_step = rng.range(0, 9);
    f.ramp_base = rng.below(64);
    f.max_count = rng.range(1, 64);
    return f;
  endfunction

  function automatic longint idle_after(frame_plan f, int height);
    return f.start + longint'(height + 2) * f.line_period;
  endfunction

  // WORKLOAD
  // Back-to-back frames at the shortest line period, each with new tables committed during the frame before.

  task automatic test_workload();
    tables_t   t;
    tables_t   next;
    frame_plan f;
    longint    start;
    int        height;
    int        heights [5];
    int        periods [5];
    heights = '{3, 4, 2, 4, 3};
    periods = '{2080, 2527, 2080, 2093, 2080};
    start_run();
    write_reg(ADDR_IRQ_ENABLE, 32'h6);
    t = random_tables(rng, periods[0]);
    write_tables(t);
    commit();
    start = cycle + 24;
    f = frame_for(start, t, heights[0]);
    for (int i = 0; i < 5; i++) begin
      height = heights[i];
      wait_edge(start + 24);
      expect_reg(ADDR_STATUS, 32'h1, 32'h307);
      clear_status(3'b001);
      if (i < 4) begin
        next = random_tables(rng, periods[i + 1]);
        if (i == 2)
          next.halo_shift = 0;
        write_tables(next);
        commit();
      end
      wait_cycles(rng.range(1000, 3000));
      expect_reg(ADDR_STATUS, 32'h100 * (i < 4), 32'h307);
      start = idle_after(f, height);
      if (i < 4) begin
        f = frame_for(start, next, heights[i + 1]);
        t = next;
      end
    end
    wait_edge(start + 40);
    expect_reg(ADDR_STATUS, 32'h0, 32'h707);
  endtask

  // RESETS
  // Each reset alone in mid-traffic, with an access in the first cycle after it ends.

  task automatic test_resets();
    tables_t     t1;
    tables_t     t2;
    tables_t     t3;
    tables_t     t4;
    tables_t     t5;
    tables_t     t6;
    frame_plan   f;
    longint      start;
    longint      e;
    longint      edge1;
    logic [31:0] data;
    logic [1:0]  resp;
    start_run();
    write_reg(ADDR_IRQ_ENABLE, 32'h7);
    t1 = random_tables(rng, 2080);
    write_tables(t1);
    commit();

    // core reset while row 0 leaves and line 2 arrives
    start = cycle + 20;
    f = frame_for(start, t1, 4);
    e = start + 2 * 2080 + 700;
    fork
      axi_read(ADDR_STATUS, data, resp, axi_edge_from(e + 2));
      begin
        wait_edge(e);
        f.stop_after = e + 300 - f.start;
        core_reset(6);
      end
    join
    if ((data & 32'h607) !== 32'h200)
      fail($sformatf("STATUS read in core reset gave %h", data));
    axi_read(ADDR_STATUS, data, resp, axi_edge_from(e + 12));
    wait_edge(e + 200);
    expect_reg(ADDR_STATUS, 32'h204, 32'h707);
    clear_status(3'b111);

    // start of frame at edge 1, then 2, after the release: ignored, later beats dropped
    for (int k = 1; k <= 2; k++) begin
      e = cycle + 20;
      if (is_axi_edge(e + 1) != (k == 1))
        e++;
      f = frame_for(e + 4 + k, t1, 2);
      f.stop_after = 80;
      add_stray(e - 6);
      fork
        axi_read(ADDR_STATUS, data, resp, axi_edge_from(e + 1));
        begin
          wait_edge(e);
          core_reset(4);
        end
      join
      if ((data & 32'h607) !== (k == 1 ? 32'h204 : 32'h200))
        fail($sformatf("STATUS read at the first clk_axi edge of a core reset gave %h", data));
      wait_edge(e + 200);
      expect_reg(ADDR_STATUS, 32'h204, 32'h707);
      clear_status(3'b111);
    end

    // start of frame at edge 3: accepted with the reset tables
    e = cycle + 20;
    start = e + 4 + 3;
    f = frame_for(start, reset_tables(), 1);
    f.seed_percent = 40;
    wait_edge(e);
    core_reset(4);
    wait_edge(start + 30);
    expect_reg(ADDR_STATUS, 32'h200, 32'h307);
    expect_reg(ADDR_LINE_PERIOD, 32'(t1.line_period));
    t2 = random_tables(rng, 2080);
    write_tables(t2);
    commit();
    wait_edge(idle_after(f, 1) + 40);
    expect_reg(ADDR_STATUS, 32'h300, 32'h707);

    // a pending commit survives a core reset and is taken at edge 3
    e = cycle + 20;
    start = e + 4 + 3;
    f = frame_for(start, t2, 2);
    wait_edge(e);
    core_reset(4);
    wait_edge(start + 30);
    expect_reg(ADDR_STATUS, 32'h1, 32'h307);

    // AXI reset in mid-traffic with a commit pending, a read waiting and a write half taken
    t3 = random_tables(rng, 2080);
    write_tables(t3);
    commit();
    wait_edge(axi_edge_from(start + 2080 + 300));
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1;
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_awvalid = 1;
    axi_cycle();
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    axi_cycle();
    if (s_axi_rvalid !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_awready !== 1'b0)
      fail("AXI reset set-up: read not waiting or write address not taken");
    axi_reset_assert();
    wait_cycles(9);
    rst_axi_n = 1;
    edge1 = axi_edge_from(cycle + 1);
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_awvalid = 1;
    s_axi_wdata = 32'h5;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_araddr = ADDR_LINE_PERIOD;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
    do
      axi_cycle();
    while (!seen_axi.awready && cycle < edge1 + 20);
    if (cycle != edge1 + 6 || !seen_axi.wready || !seen_axi.arready)
      fail($sformatf("handshake after AXI reset at edge %0d, expected %0d (edge 4)", cycle, edge1 + 6));
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    axi_cycle();
    axi_cycle();
    s_axi_bready = 0;
    s_axi_rready = 0;
    expect_reg(ADDR_STATUS, 32'h1, 32'h307);
    expect_reg(ADDR_IRQ_ENABLE, 32'h5);
    expect_reg(ADDR_LINE_PERIOD, 32'd2400);
    expect_reg(ADDR_KERNEL, 32'h0);

    // the cancelled commit is not taken: the next frame runs the last committed tables
    clear_status(3'b111);
    start = idle_after(f, 2);
    f = frame_for(start, t2, 1);
    wait_edge(start + 30);
    expect_reg(ADDR_STATUS, 32'h0, 32'h307);

    // AXI reset at the copy edge: the copy takes the values from before the reset
    t4 = random_tables(rng, 2080);
    write_tables(t4);
    commit();
    start = idle_after(f, 1);
    if (is_axi_edge(start))
      start++;
    f = frame_for(start, t4, 1);
    wait_edge(start);
    axi_reset_assert();
    wait_cycles(7);
    rst_axi_n = 1;
    wait_cycles(10);
    expect_reg(ADDR_STATUS, 32'h1, 32'h307);
    expect_reg(ADDR_HALO_SHIFT, 32'h0);
    wait_edge(idle_after(f, 1) + 40);

    // core reset while the slices hold the last beat of a frame, one edge before it reaches the port
    start = cycle + 12;
    f = frame_for(start, t4, 1);
    f.seed_percent = 40;
    wait_edge(start + LINE_BEATS - 1 + 2 * longint'(t4.line_period) + LATENCY - 1);
    core_reset(4);
    wait_cycles(20);
    expect_reg(ADDR_STATUS, 32'h200, 32'h707);

    // core reset in the configuration words that follow a commit
    t5 = random_tables(rng, 2080);
    write_tables(t5);
    commit();
    start = cycle + 12;
    f = frame_for(start, t5, 2);
    f.stop_after = 13;
    wait_edge(start + 12);
    core_reset(4);
    wait_cycles(20);
    expect_reg(ADDR_STATUS, 32'h200, 32'h707);

    // core reset late in a frame of seeds; the next frame starts over their records in the seed buffer
    t6 = random_tables(rng, 2080);
    t6.halo_shift = 4'(rng.range(4, 6));
    write_tables(t6);
    commit();
    start = cycle + 12;
    f = frame_for(start, t6, 6);
    f.seed_percent = 100;
    f.border_percent = 100;
    e = start + 5 * 2080 + 1000;
    f.stop_after = e + 1 - start;
    wait_edge(e);
    core_reset(4);
    wait_cycles(20);
    commit();
    start = cycle + 12;
    f = frame_for(start, t6, 2);
    f.seed_percent = 5;
    f.border_percent = 0;
    wait_edge(idle_after(f, 2) + 40);
    expect_reg(ADDR_STATUS, 32'h1, 32'h707);
  endtask

  // REGISTERS

  // W1C write performed at clk_axi edge w, with a STATUS read loaded at w or at the next clk_axi edge
  task automatic clear_at(logic [2:0] clear_bits, longint w, bit late);
    logic [31:0] data;
    logic [1:0]  resp;
    fork
      axi_write(ADDR_STATUS, 32'(clear_bits), 4'h1, resp, w);
      axi_read(ADDR_STATUS, data, resp, late ? w + 2 : w);
    join
  endtask

  task automatic test_registers();
    logic [11:0] addresses [$];
    logic [31:0] data;
    logic [1:0]  resp;
    tables_t     t;
    frame_plan   f;
    longint      w;
    longint      start;
    start_run();

    // reset values
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_STATUS, 32'h200);
    for (int a = 12'h008; a < 12'h140; a += 4)
      if (a < 12'h01C || a >= 12'h080)
        expect_reg(12'(a), a == 12'h010 ? 32'd2400 : a == 12'h014 ? 32'd4095 : 32'h0);

    // random values and strobes everywhere but COMMIT
    for (int a = 0; a < 12'h140; a += 4)
      if (a != 12'h00C)
        addresses.push_back(12'(a));
    addresses.push_back(12'h144);
    addresses.push_back(12'h7FC);
    addresses.push_back(12'hFFC);
    addresses.push_back(12'h800);
    for (int round = 0; round < 2; round++)
      foreach (addresses[i]) begin
        logic [31:0] value;
        value = 32'(rng.next());
        if (addresses[i] == ADDR_LINE_PERIOD && rng.chance(60))
          value[11:0] = 12'(rng.range(2080, 4095));
        axi_write(addresses[i] | 12'(rng.below(4)), value, round == 0 ? 4'hF : 4'(rng.next()), resp);
        read_reg(addresses[i] | 12'(rng.below(4)), data);
      end

    // every register again from the top of the map down, and read back once all are written
    for (int i = addresses.size() - 1; i >= 0; i--) begin
      logic [31:0] value;
      value = 32'(rng.next());
      if (addresses[i] == ADDR_LINE_PERIOD)
        value[11:0] = 12'(rng.range(2080, 4095));
      axi_write(addresses[i], value, 4'hF, resp);
    end
    foreach (addresses[i])
      read_reg(addresses[i], data);

    // LINE_PERIOD bound
    write_reg(ADDR_LINE_PERIOD, 32'd2400);
    write_reg(ADDR_LINE_PERIOD, 32'd2079, RESP_SLVERR);
    write_reg(ADDR_LINE_PERIOD, 32'd0, RESP_SLVERR);
    write_reg(ADDR_LINE_PERIOD, 32'h0000_0700, RESP_SLVERR, 4'b0010);
    expect_reg(ADDR_LINE_PERIOD, 32'd2400);
    write_reg(ADDR_LINE_PERIOD, 32'h0000_0800, RESP_OKAY, 4'b0010);
    expect_reg(ADDR_LINE_PERIOD, 32'h860);
    write_reg(ADDR_LINE_PERIOD, 32'h0000_001F, RESP_SLVERR, 4'b0001);
    write_reg(ADDR_LINE_PERIOD, 32'd2080);
    write_reg(ADDR_LINE_PERIOD, 32'hFFFF_F81F, RESP_SLVERR);
    write_reg(ADDR_LINE_PERIOD, 32'hFFFF_F820);
    expect_reg(ADDR_LINE_PERIOD, 32'd2080);
    write_reg(ADDR_LINE_PERIOD, 32'h0000_0FFF, RESP_OKAY, 4'b0000);
    write_reg(ADDR_LINE_PERIOD, 32'd4095);
    expect_reg(ADDR_LINE_PERIOD, 32'd4095);

    // address decoding
    write_reg(12'h01C, 32'h1, RESP_DECERR);
    write_reg(12'h140, 32'h1, RESP_DECERR);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFF8);
    expect_reg(ADDR_ID, ID_VALUE);
    read_reg(12'h07C, data);
    read_reg(12'hF00, data);

    // write and read of one register at the same edge, and at the next AXI edge
    foreach (addresses[i])
      if (i % 7 == 2 && addresses[i] < 12'h140) begin
        w = axi_edge_from(cycle + 8);
        fork
          axi_write(addresses[i], 32'(rng.next()), 4'hF, resp, w);
          axi_read(addresses[i], data, resp, (i % 2) ? w : w + 2);
        join
      end

    // tables for the frames below
    t = random_tables(rng, 2080);
    write_tables(t);

    // COMMIT at the edge of a read, then refusals while pending
    w = axi_edge_from(cycle + 8);
    fork
      axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, w);
      axi_read(ADDR_STATUS, data, resp, w);
    join
    if (data[8] !== 1'b0)
      fail("COMMIT_PENDING seen by a read loaded at the edge of the COMMIT write");
    expect_reg(ADDR_COMMIT, 32'h1);
    write_reg(ADDR_LINE_PERIOD, 32'd3000, RESP_SLVERR);
    write_reg(ADDR_SAT_THRESHOLD, 32'd7, RESP_SLVERR);
    write_reg(ADDR_HALO_SHIFT, 32'd7, RESP_SLVERR);
    write_reg(ADDR_PILEUP + 12'h04C, 32'h1FF, RESP_SLVERR);
    write_reg(ADDR_KERNEL + 12'h018, 32'hFFFF_FFFF, RESP_SLVERR);
    write_reg(ADDR_KERNEL + 12'h03C, 32'hFFFF_FFFF, RESP_SLVERR);
    write_reg(ADDR_COMMIT, 32'h1, RESP_SLVERR);
    write_reg(ADDR_COMMIT, 32'h0, RESP_SLVERR);
    write_reg(ADDR_IRQ_ENABLE, 32'h2);
    write_reg(ADDR_STATUS, 32'h7);
    write_reg(12'h020, 32'h7, RESP_DECERR);
    expect_reg(ADDR_LINE_PERIOD, 32'd2080);
    expect_reg(ADDR_PILEUP + 12'h04C, 32'(t.pileup[19]));

    // the commit is taken by a frame that ends at its second beat; reads follow COMMIT_PENDING down
    start = axi_edge_from(cycle + 12);
    f = frame_for(start, t, 1);
    f.stop_after = 1;
    for (int k = 0; k < 3; k++)
      axi_read(ADDR_STATUS, data, resp, start - 2 + 6 * k);
    for (int k = 0; k < 3; k++)
      axi_read(ADDR_COMMIT, data, resp, start + 20 + 6 * k);
    write_reg(ADDR_STATUS, 32'h7);

    // COMMIT_PENDING seen by a read at the next AXI edge
    w = axi_edge_from(cycle + 8);
    fork
      axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, w);
      axi_read(ADDR_STATUS, data, resp, w + 2);
    join
    if (data[8] !== 1'b1)
      fail("COMMIT_PENDING not seen by a read loaded one AXI edge after the COMMIT write");
    wait_edge(idle_after(f, 0));

    // RASTER_ERR and DROPPED against their clear during a flush
    write_reg(ADDR_IRQ_ENABLE, 32'h2);
    start = cycle + 12;
    f = frame_for(start, t, 1);
    f.stop_after = 2;
    wait_edge(start + 20);
    clear_status(3'b111);
    for (int offset = -4; offset <= 3; offset++)
      for (int late = 0; late < 2; late++) begin
        w = axi_edge_from(cycle + 10);
        add_stray(w + offset);
        clear_at(late ? 3'b110 : 3'b010, w, late);
        read_reg(ADDR_STATUS, data);
        clear_status(3'b111);
      end
    wait_edge(idle_after(f, 0));

    // DROPPED against its clear while idle
    write_reg(ADDR_IRQ_ENABLE, 32'h4);
    for (int offset = -4; offset <= 3; offset++)
      for (int late = 0; late < 2; late++) begin
        w = axi_edge_from(cycle + 10);
        add_stray(w + offset);
        if (offset == 1)
          add_stray(w + offset + 3);
        clear_at(3'b100, w, late);
        read_reg(ADDR_STATUS, data);
        clear_status(3'b100);
      end

    // COMMIT_DONE against its clear, start of frame on both phases of clk_axi
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    for (int offset = -2; offset <= 1; offset++) begin
      commit();
      clear_status(3'b111);
      w = axi_edge_from(cycle + 12);
      start = w + offset;
      f = frame_for(start, t, 1);
      f.stop_after = 1;
      clear_at(3'b001, w, offset % 2 == 0);
      read_reg(ADDR_STATUS, data);
      wait_edge(idle_after(f, 0));
    end
    expect_reg(ADDR_STATUS, 32'h3, 32'h707);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    wait_cycles(8);
  endtask

  // RASTER ERRORS

  task automatic error_frame(tables_t t, int plan_height, plan_error_t error, int line, int offset, int delta,
                             marker_t marker, int height);
    frame_plan f;
    longint    start;
    start = cycle + 12;
    f = frame_for(start, t, plan_height);
    f.seed_percent = 60;
    f.error = error;
    f.error_line = line;
    f.error_offset = offset;
    f.error_delta = delta;
    f.error_marker = marker;
    wait_edge(idle_after(f, height) - 30);
    expect_reg(ADDR_STATUS, 32'h402, 32'h402);
    wait_edge(idle_after(f, height));
    clear_status(3'b111);
  endtask

  task automatic test_raster();
    tables_t   t;
    frame_plan f;
    frame_plan attempt;
    longint    start;
    longint    idle;
    start_run();
    write_reg(ADDR_IRQ_ENABLE, 32'h2);
    t = random_tables(rng, 2080);
    write_tables(t);
    commit();

    error_frame(t, 2, ERR_SHIFT, 1, 0, -3, MARK_SOL, 1);
    error_frame(t, 2, ERR_SHIFT, 1, 0, 2, MARK_SOL, 1);
    error_frame(t, 2, ERR_MISSING, 1, 8 * 100 + 5, 0, MARK_SOL, 1);
    error_frame(t, 2, ERR_EXTRA, 0, LINE_BEATS, 0, MARK_SOL, 1);
    error_frame(t, 2, ERR_MARKER, 1, LINE_BEATS - 1, 0, MARK_EOL, 1);
    error_frame(t, 1, ERR_MARKER, 0, 800, 0, MARK_SOL, 0);
    error_frame(t, 2, ERR_MARKER, 0, 1000, 0, MARK_EOF, 0);
    error_frame(t, 2, ERR_MARKER, 1, 0, 0, MARK_SOF, 1);
    error_frame(t, 1, ERR_MARKER, 0, 7, 0, MARK_EOL, 0);

    // starts of frame during the flush at every pixel phase are refused
    start = cycle + 12;
    f = frame_for(start, t, 1);
    idle = idle_after(f, 1);
    for (int p = 0; p < 8; p++) begin
      attempt = frame_for(start + 2 * 2080 + 100 + 41 * p, t, 1);
      attempt.stop_after = 24;
    end
    attempt = frame_for(idle - 1, t, 1);
    attempt.stop_after = 1;
    f = frame_for(idle, t, 2);
    wait_edge(idle + 30);
    expect_reg(ADDR_STATUS, 32'h406, 32'h407);
    clear_status(3'b111);
    wait_edge(idle_after(f, 2) + 40);
    expect_reg(ADDR_STATUS, 32'h0, 32'h407);
  endtask

  // MISSING BEAT AT EACH BEAT OF A PIXEL
  // The pixel that loses beat k is picked with a saturated bin in beats 0 to k - 1, so that a seed
  // recorded from its accepted beats alone would change row 0.

  function automatic int first_saturated_beat(pixel_t p, int threshold);
    int first;
    first = BEATS;
    for (int b = 0; b < 64; b++)
      if (p[b] >= 12'(threshold) && (b % 16) / 2 < first)
        first = (b % 16) / 2;
    return first;
  endfunction

  task automatic test_beats();
    tables_t   t;
    frame_plan f;
    longint    start;
    int        c;
    start_run();
    write_reg(ADDR_IRQ_ENABLE, 32'h2);
    t = random_tables(rng, 2080);
    t.halo_shift = 4'(rng.range(5, 7));
    write_tables(t);
    commit();

    for (int k = 0; k < BEATS; k++) begin
      start = cycle + 12;
      f = frame_for(start, t, 2);
      f.seed_percent = 70;
      f.border_percent = 70;
      c = rng.range(2, 200);
      while (k > 0 && c < PIXELS - 3 && first_saturated_beat(f.pixel(1, c), int'(t.sat_threshold)) >= k)
        c++;
      f.error = ERR_MISSING;
      f.error_line = 1;
      f.error_offset = BEATS * c + k;
      wait_edge(idle_after(f, 1) - 30);
      expect_reg(ADDR_STATUS, 32'h406, 32'h406);
      wait_edge(idle_after(f, 1));
      clear_status(3'b111);
    end
    wait_cycles(40);
  endtask

  // FIRST AND LAST ROWS AND COLUMNS

  task automatic test_borders();
    tables_t   t;
    frame_plan f;
    longint    start;
    int        heights [4];
    heights = '{1, 2, 4, 2};
    start_run();
    start = 0;
    for (int i = 0; i < 4; i++) begin
      t = random_tables(rng, 2080);
      t.halo_shift = 4'(rng.range(7, 10));
      if (i == 3) begin
        t.sat_threshold = 0;
        t.halo_shift = 4'd12;
      end
      if (i == 2)
        t.sat_threshold = 4095;
      write_tables(t);
      commit();
      start = start == 0 ? cycle + 12 : start;
      f = frame_for(start, t, heights[i]);
      case (i)
        0: begin
          f.seed_percent = 50;
          f.border_percent = 100;
          f.bin_mode = BINS_RAMP;
          f.ramp_step = 0;
        end
        1: begin
          f.seed_percent = 100;
          f.bin_mode = BINS_RAMP;
          f.ramp_step = 0;
        end
        2: begin
          f.seed_percent = 30;
          f.border_percent = 100;
          f.bin_mode = BINS_RAMP;
          f.ramp_step = 17;
        end
        default: ;
      endcase
      wait_edge(start + 20);
      start = idle_after(f, heights[i]);
    end
    wait_edge(start + 40);
  endtask

  // HALO ARITHMETIC
  // Every pixel a seed, return bins bunched so that each bin sums many window positions.

  task automatic test_halo();
    tables_t   t;
    frame_plan f;
    longint    start;
    start_run();
    start = 0;
    for (int i = 0; i < 3; i++) begin
      t = random_tables(rng, 2080);
      case (i)
        0: t.halo_shift = 4'(rng.range(10, 11));
        1: begin
          for (int n = 0; n < 32; n++)
            t.pileup[n] = 9'h1FF - 9'(rng.below(4));
          for (int z = 0; z < 8; z++)
            for (int x = 0; x < 6; x++)
              t.kernel[z][x] = 8'hFF - 8'(rng.below(2));
          t.halo_shift = 4'd11;
        end
        default: t.halo_shift = 4'(rng.range(8, 9));
      endcase
      write_tables(t);
      commit();
      start = start == 0 ? cycle + 12 : start;
      f = frame_for(start, t, 2);
      f.seed_percent = 100;
      f.border_percent = 100;
      f.low_percent = 0;
      case (i)
        0: f.bin_mode = BINS_FEW;
        1: begin
          f.bin_mode = BINS_FEW;
          f.few_bins[1] = f.few_bins[0];
          f.few_bins[2] = f.few_bins[0] ^ 6'd8;
          f.few_bins[3] = f.few_bins[0];
        end
        default: begin
          f.bin_mode = BINS_RAMP;
          f.ramp_step = 3;
        end
      endcase
      wait_edge(start + 20);
      start = idle_after(f, 2);
    end
    wait_edge(start + 40);
  endtask

  // TABLES AND COMMIT

  task automatic test_tables();
    tables_t     t [8];
    frame_plan   f;
    longint      start;
    logic [1:0]  resp;
    logic [31:0] data;
    start_run();
    foreach (t[i])
      t[i] = random_tables(rng, i == 5 ? 3616 : 2080);
    t[1].halo_shift = 0;
    t[4].halo_shift = 15;

    // frame 0 with its commit; tables 1 written during it without one
    write_tables(t[0]);
    commit();
    start = cycle + 12;
    f = frame_for(start, t[0], 2);
    wait_edge(start + 20);
    write_tables(t[1]);
    wait_edge(idle_after(f, 2) - 40);
    clear_status(3'b001);

    // frame 1 runs tables 0; tables 2 half written during it, then committed
    start = idle_after(f, 2);
    f = frame_for(start, t[0], 1);
    wait_edge(start + 20);
    expect_reg(ADDR_STATUS, 32'h0, 32'h307);
    t[2].line_period = t[1].line_period;
    t[2].sat_threshold = t[1].sat_threshold;
    t[2].pileup = t[1].pileup;
    write_reg(ADDR_HALO_SHIFT, 32'(t[2].halo_shift));
    for (int z = 0; z < 8; z++) begin
      write_reg(ADDR_KERNEL + 12'(8 * z), {t[2].kernel[z][3], t[2].kernel[z][2], t[2].kernel[z][1], t[2].kernel[z][0]});
      write_reg(ADDR_KERNEL + 12'(8 * z + 4), {16'h0, t[2].kernel[z][5], t[2].kernel[z][4]});
    end
    commit();
    write_reg(ADDR_KERNEL, 32'h0101_0101, RESP_SLVERR);
    write_reg(ADDR_COMMIT, 32'h1, RESP_SLVERR);

    // frame 2 takes tables 2
    start = idle_after(f, 1);
    f = frame_for(start, t[2], 1);
    f.seed_percent = 45;
    wait_edge(start + 20);

    // COMMIT performed at the accepting edge (frame 3, on a clk_axi edge) applies
    write_tables(t[3]);
    start = axi_edge_from(idle_after(f, 1));
    f = frame_for(start, t[3], 1);
    axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, start);

    // COMMIT one AXI edge later (frame 4) waits for frame 5
    write_tables(t[4]);
    start = axi_edge_from(idle_after(f, 1));
    f = frame_for(start, t[3], 1);
    axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, start + 2);
    start = idle_after(f, 1) + 1;
    f = frame_for(start, t[4], 1);
    wait_edge(start + 20);
    expect_reg(ADDR_STATUS, 32'h1, 32'h307);

    // COMMIT one core edge before an accepting edge between clk_axi edges (frame 6) applies
    write_tables(t[5]);
    start = idle_after(f, 1);
    if (is_axi_edge(start))
      start++;
    f = frame_for(start, t[5], 1);
    axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, start - 1);

    // COMMIT one core edge after it (frame 7) waits
    write_tables(t[6]);
    start = idle_after(f, 1);
    if (is_axi_edge(start))
      start++;
    f = frame_for(start, t[5], 2);
    axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, start + 1);
    wait_edge(start + 20);
    read_reg(ADDR_STATUS, data);
    wait_edge(idle_after(f, 2) + 40);
    expect_reg(ADDR_STATUS, 32'h101, 32'h707);
  endtask

  // TEST SELECTION

  initial begin
    longint seed;
    model = new();
    errors = 0;
    max_errors = 10;
    cycle = 0;
    reset_cycle = -1;
    checking = 0;
    garbage = 1;
    verbose = 0;
    frames_reported = 0;
    write_busy = 0;
    read_busy = 0;
    latency_index = 0;
    latency_count = 0;
    foreach (slice_latency_count[q]) begin
      slice_latency_count[q] = 0;
      slice_beats_off[q] = 0;
    end
    line_beats = -1;
    lines_measured = 0;
    watchdog = 200000;
    rst_core_n = 0;
    rst_axi_n = 0;
    hist_in_valid = 0;
    hist_in_data = '0;
    hist_in_sof = 0;
    hist_in_sol = 0;
    hist_in_eol = 0;
    hist_in_eof = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    rng = new(64'(seed) ^ 64'(test_name.len()) ^ {test_name.getc(0), test_name.getc(1), test_name.getc(2)});
    rng_drive = new(rng.next());
    rng_aw = new(rng.next());
    rng_w = new(rng.next());
    rng_read = new(rng.next());
    case (test_name)
      "workload": begin
        watchdog = 80000;
        test_workload();
      end
      "resets": begin
        watchdog = 110000;
        test_resets();
      end
      "registers": begin
        watchdog = 60000;
        test_registers();
      end
      "raster": begin
        watchdog = 90000;
        test_raster();
      end
      "borders": begin
        watchdog = 60000;
        test_borders();
      end
      "halo": begin
        watchdog = 40000;
        test_halo();
      end
      "tables": begin
        watchdog = 70000;
        test_tables();
      end
      "beats": begin
        watchdog = 80000;
        test_beats();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
