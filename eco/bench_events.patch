--- a/tb/hawkfish_reset_edge_tb.sv
+++ b/tb/hawkfish_reset_edge_tb.sv
@@ -27,6 +27,9 @@
   logic [2:0] held_flags;
   logic       held_defaults;
   logic       held_busy;
+  logic [4:0] input_markers;      // beat_valid, beat_sof, beat_sol, beat_eol, beat_eof
+  logic [4:0] late_markers;
+  logic       late_start;
 
   always @(posedge bench.clk_axi)
     axi_rise_time = $realtime;
@@ -156,6 +159,72 @@
         late_core();
     end
 
+  // LATE ARRIVAL AT THE INPUT REGISTER
+  // The raster timer takes the fall at once, as the simulation gives. The input register keeps its
+  // value from before the fall up to the next clk_core edge and clears there, and sof_accepted reads
+  // its reset gate as high at that edge.
+  always @(posedge bench.clk_core) begin
+    #0.001;
+    input_markers = {bench.dut.u_input.beat_valid, bench.dut.u_input.beat_sof, bench.dut.u_input.beat_sol,
+                     bench.dut.u_input.beat_eol, bench.dut.u_input.beat_eof};
+  end
+
+  task automatic late_input();
+    logic [4:0] cleared;
+    late_markers = input_markers;
+    #0.001;
+    cleared = {bench.dut.u_input.beat_valid, bench.dut.u_input.beat_sof, bench.dut.u_input.beat_sol,
+               bench.dut.u_input.beat_eol, bench.dut.u_input.beat_eof};
+    if (cleared !== late_markers) begin
+      $display("edge %0d: input register reads %b (valid, sof, sol, eol, eof) from before the reset",
+               bench.cycle + 1, late_markers);
+      force bench.dut.u_input.beat_valid = late_markers[4];
+      force bench.dut.u_input.beat_sof = late_markers[3];
+      force bench.dut.u_input.beat_sol = late_markers[2];
+      force bench.dut.u_input.beat_eol = late_markers[1];
+      force bench.dut.u_input.beat_eof = late_markers[0];
+    end
+
+    #(core_rise_time + bench.period_ns - 0.01 - $realtime);
+    late_start = bench.dut.u_input.hist_in_valid && bench.dut.u_input.hist_in_sof && !bench.dut.u_input.running_next;
+    @(posedge bench.clk_core);
+    #0.001;
+
+    // A released variable keeps the forced value until its next assignment, so the clear is given here.
+    if (cleared !== late_markers) begin
+      release bench.dut.u_input.beat_valid;
+      release bench.dut.u_input.beat_sof;
+      release bench.dut.u_input.beat_sol;
+      release bench.dut.u_input.beat_eol;
+      release bench.dut.u_input.beat_eof;
+      if (bench.dut.u_input.rst_n === 1'b0) begin
+        force bench.dut.u_input.beat_valid = 1'b0;
+        force bench.dut.u_input.beat_sof = 1'b0;
+        force bench.dut.u_input.beat_sol = 1'b0;
+        force bench.dut.u_input.beat_eol = 1'b0;
+        force bench.dut.u_input.beat_eof = 1'b0;
+        release bench.dut.u_input.beat_valid;
+        release bench.dut.u_input.beat_sof;
+        release bench.dut.u_input.beat_sol;
+        release bench.dut.u_input.beat_eol;
+        release bench.dut.u_input.beat_eof;
+      end
+    end
+
+    if (bench.dut.u_input.sof_accepted !== late_start) begin
+      $display("edge %0d: sof_accepted takes %b from before the reset", bench.cycle, late_start);
+      force bench.dut.u_input.sof_accepted = late_start;
+      release bench.dut.u_input.sof_accepted;
+    end
+  endtask
+
+  initial
+    forever begin
+      @(negedge bench.dut.u_input.rst_n);
+      if ($realtime != core_rise_time && bench.late_register == bench.LATE_TIMER_FIRST)
+        late_input();
+    end
+
   // CLOCKED RESETS
   always @(bench.dut.u_regs.rst_n)
     if (bench.reset_monitor && $realtime != axi_rise_time)
--- a/tb/hawkfish_tb.sv
+++ b/tb/hawkfish_tb.sv
@@ -1612,7 +1612,7 @@
   // which runs this bench; they do nothing here.
 
   typedef enum int {LATE_NONE, LATE_CLEAR_MASK, LATE_COMMIT_PENDING, LATE_CLEAR_TOGGLE, LATE_COMMIT_ACK,
-                    LATE_CORE_STATUS} late_t;
+                    LATE_CORE_STATUS, LATE_TIMER_FIRST} late_t;
 
   bit    reset_monitor;
   late_t late_register;
@@ -1811,6 +1811,150 @@
       fail($sformatf("STATUS read at core edge a + 8 gave %h, expected 200", late_status));
   endtask
 
+  // A start-of-frame beat at core edge r, on a clk_axi edge, with a commit pending and a core reset
+  // that falls 1 ns before r and acts there: inside line 1 of a running frame, or in the flush of a
+  // frame. The beat is ignored, no copy is made and the commit is taken by the next frame.
+  task automatic reset_edge_sof(inout tables_t last, inout longint start, input bit in_flush);
+    tables_t     t;
+    tables_t     pending;
+    frame_plan   f;
+    frame_plan   attempt;
+    longint      r;
+    longint      next_start;
+    bit          irq_seen;
+    logic [31:0] data;
+    logic [1:0]  resp;
+
+    // both domains from reset, so that the case starts from one known state in the block and the model
+    rst_core_n = 0;
+    axi_reset_assert();
+    wait_cycles(8);
+    rst_core_n = 1;
+    rst_axi_n = 1;
+    wait_cycles(16);
+
+    // running frame on committed tables
+    t = random_tables(rng, 2080);
+    write_tables(t);
+    write_reg(ADDR_IRQ_ENABLE, 32'h1);
+    commit();
+    if (start < cycle + 12)
+      start = cycle + 12;
+    r = in_flush ? start + 2 * longint'(t.line_period) + 100 : start + longint'(t.line_period) + 200;
+    if (!is_axi_edge(r))
+      r++;
+    $display("edge %0d: start-of-frame beat at edge %0d %s, core reset 1 ns before it, commit pending", start, r,
+             in_flush ? "in the flush" : "in line 1");
+    if (in_flush) begin
+      f = frame_for(start, t, 1);
+      attempt = frame_for(r, t, 1);
+      attempt.stop_after = 1;
+    end else begin
+      f = frame_for(start, t, 2);
+      f.error = ERR_MARKER;
+      f.error_marker = MARK_SOF;
+      f.error_line = 1;
+      f.error_offset = int'(r - start - longint'(t.line_period));
+      f.stop_after = r - start + 1;
+    end
+
+    // a further commit, pending at the reset
+    wait_edge(start + 16);
+    clear_status(3'b111);
+    pending = random_tables(rng, 2080);
+    write_tables(pending);
+    commit();
+    expect_reg(ADDR_STATUS, 32'h500, 32'h707);
+    if (cycle + 8 > r)
+      fail($sformatf("bench schedule: start-of-frame beat at edge %0d planned too late", r));
+
+    irq_seen = 0;
+    late_register = LATE_TIMER_FIRST;
+    fork
+      core_reset_before(r, 6);
+      axi_read(ADDR_STATUS, data, resp, r + 2);
+      begin
+        wait_edge(r - 2);
+        repeat (8) begin
+          axi_cycle();
+          irq_seen |= irq === 1'b1;
+        end
+      end
+    join
+    late_register = LATE_NONE;
+    if ((data & 32'h707) !== 32'h500)
+      fail($sformatf("STATUS read at r + 2 gave %h, expected 500", data));
+    if (irq_seen)
+      fail("irq high after the ignored start of frame");
+
+    // the commit stays pending and the next frame takes it
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, 32'h300, 32'h707);
+    next_start = cycle + 12;
+    f = frame_for(next_start, pending, 1);
+    wait_edge(next_start + 24);
+    expect_reg(ADDR_STATUS, 32'h401, 32'h707);
+    wait_edge(idle_after(f, 1));
+    clear_status(3'b111);
+    last = pending;
+    start = cycle + 12;
+  endtask
+
+  // A frame on reset tables with every beat accepted, and a core reset that falls 1 ns before core
+  // edge a in its line 0, with an accepted beat in the input register. STATUS is read at the
+  // clk_axi edge a + 1 or a + 2, before the status bits' reset edge.
+  task automatic reset_edge_line(input bit on_axi_edge);
+    frame_plan   f;
+    longint      start;
+    longint      a;
+    longint      read_edge;
+    bit          irq_seen;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    write_reg(ADDR_IRQ_ENABLE, 32'h7);
+    clear_status(3'b111);
+    start = cycle + 12;
+    a = start + 300;
+    if (is_axi_edge(a) != on_axi_edge)
+      a++;
+    read_edge = axi_edge_from(a + 1);
+    $display("edge %0d: core reset 1 ns before edge %0d in line 0, STATUS read at a + %0d", start, a, read_edge - a);
+    f = frame_for(start, reset_tables(), 1);
+    f.stop_after = a - start + 2;
+    wait_edge(start + 24);
+    expect_reg(ADDR_STATUS, 32'h600, 32'h707);
+    if (irq !== 1'b0)
+      fail("irq high in a frame without events");
+
+    irq_seen = 0;
+    late_register = LATE_TIMER_FIRST;
+    fork
+      core_reset_before(a, 8);
+      axi_read(ADDR_STATUS, data, resp, read_edge);
+      begin
+        wait_edge(a - 2);
+        repeat (8) begin
+          axi_cycle();
+          irq_seen |= irq === 1'b1;
+        end
+      end
+    join
+    late_register = LATE_NONE;
+    if ((data & 32'h707) !== 32'h600)
+      fail($sformatf("STATUS read at a + %0d gave %h, expected 600", read_edge - a, data));
+    if (irq_seen)
+      fail("irq high at a core reset across a line");
+
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, 32'h200, 32'h707);
+    start = cycle + 12;
+    f = frame_for(start, reset_tables(), 1);
+    wait_edge(start + 24);
+    expect_reg(ADDR_STATUS, 32'h600, 32'h707);
+    wait_edge(idle_after(f, 1));
+    expect_reg(ADDR_STATUS, 32'h200, 32'h707);
+  endtask
+
   task automatic test_reset_edge();
     tables_t last;
     longint  start;
@@ -1836,6 +1980,12 @@
     reset_edge_commit(last, start, 0, 0, LATE_NONE);
 
     reset_edge_core();
+    reset_edge_line(1);
+    reset_edge_line(0);
+
+    start = cycle + 12;
+    reset_edge_sof(last, start, 0);
+    reset_edge_sof(last, start, 1);
     wait_cycles(40);
   endtask
 
@@ -1932,7 +2082,7 @@
         test_commit_reset();
       end
       "reset_edge": begin
-        watchdog = 100000;
+        watchdog = 140000;
         test_reset_edge();
       end
       default: fail($sformatf("unknown test %s", test_name));
