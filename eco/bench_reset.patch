--- a/model/hf_model.sv
+++ b/model/hf_model.sv
@@ -270,6 +270,8 @@
     logic [2:0]    status;
     logic [2:0]    events;
     int            released;
+    bit            in_reset;
+    longint        reset_edge;      // edge a, the first edge of the present reset
     raster_state_t state;
     hf_frame       frame;
     hf_frame       leaving [$];
@@ -278,6 +280,7 @@
     tables_t       copy_tables;
     bit            busy;
     longint        busy_rise;
+    longint        busy_fall;
     beat_t         out;
     longint        row_starts [$];   // first edge of every completed row, for the latency figure
     int            row_periods [$];
@@ -290,13 +293,14 @@
 
     function new();
       clear_state();
+      clear_status();
       released = 0;
+      in_reset = 1;
+      reset_edge = -2;
     endfunction
 
     function void clear_state();
       tables = reset_tables();
-      defaults = 1;
-      status = '0;
       events = '0;
       state = IDLE;
       frame = null;
@@ -304,23 +308,32 @@
         retire(leaving.pop_front());
       idle_edge = 0;
       copy_edge = -1;
-      busy = 0;
-      busy_rise = -100;
       out = '0;
       row_starts.delete();
       row_periods.delete();
     endfunction
 
+    function void clear_status();
+      status = '0;
+      defaults = 1;
+      busy = 0;
+      busy_rise = -100;
+      busy_fall = 0;
+    endfunction
+
     function void retire(hf_frame f);
       total_seeds += f.seeds;
       total_corrected += f.bins_corrected;
       total_cleared += f.bins_cleared;
     endfunction
 
-    // the core's registers take the reset at the first clk_core edge after it is asserted
-    function void assert_reset();
-      clear_state();
-      released = 0;
+    // Status bits take the reset at edge a + 2 and until the domain is released. Before that they
+    // keep their values, and only the clears that software writes reach them.
+    function void reset_status(longint n, logic [2:0] clear);
+      if (n >= reset_edge + 2)
+        clear_status();
+      else
+        status = status & ~clear;
     endfunction
 
     // one clk_core edge; pending and registers are the AXI side's after this edge
@@ -328,15 +341,23 @@
       bit copied;
       copied = 0;
       if (!reset_n) begin
-        assert_reset();
+        if (!in_reset) begin
+          in_reset = 1;
+          reset_edge = n;
+        end
+        released = 0;
+        clear_state();
+        reset_status(n, clear);
         return 0;
       end
       if (released < 3) begin
         released++;
         if (released < 3) begin
           clear_state();
+          reset_status(n, clear);
           return 0;
         end
+        in_reset = 0;
       end
 
       status = (status & ~clear) | events;
@@ -358,6 +379,7 @@
       frame.height = height;
       frame.ended = 1;
       idle_edge = frame.n0 + longint'(height + 2) * frame.line_period;
+      busy_fall = idle_edge;
       state = FLUSH;
     endfunction
 
@@ -487,7 +509,7 @@
     function bit busy_known(longint n);
       if (n >= busy_rise && n <= busy_rise + 4)
         return 0;
-      if (idle_edge > 0 && n >= idle_edge - 2 && n <= idle_edge + 4)
+      if (busy_fall > 0 && n >= busy_fall - 2 && n <= busy_fall + 4)
         return 0;
       return 1;
     endfunction
@@ -500,6 +522,8 @@
     bit         pending;
     tables_t    tables;
     int         released;
+    bit         in_reset;            // from the first edge in reset to edge 3 after the release
+    int         reset_age;           // clk_axi edges since edge a
     bit         aw_taken;
     bit         w_taken;
     logic [11:0] aw_addr;
@@ -510,7 +534,6 @@
     axi_out_t   out;
     logic [31:0] rdata_mask;         // read data bits that the specification leaves open
     bit         irq;
-    bit         irq_known;           // low from an AXI reset until the next clk_axi edge
     logic [2:0] clear;               // W1C clear for the next core edge
     int         fall_count;          // AXI edges since a copy while pending
     bit         ambiguous_write;
@@ -518,34 +541,33 @@
     int         reads;
 
     function new();
+      assert_reset();
       reset_registers();
       released = 0;
+      reset_age = 2;
+      clear = '0;
     endfunction
 
+    // registers that the core reads, at edge a + 2
     function void reset_registers();
-      irq_enable = '0;
       pending = 0;
       tables = reset_tables();
+      fall_count = 0;
+    endfunction
+
+    // asynchronous part of the AXI reset, from the first clk_core edge at which it is seen
+    function void assert_reset();
+      if (!in_reset) begin
+        in_reset = 1;
+        reset_age = -1;
+      end
+      irq_enable = '0;
+      irq = 0;
       aw_taken = 0;
       w_taken = 0;
       ar_taken = 0;
       out = '0;
       rdata_mask = '0;
-      irq = 0;
-      irq_known = 1;
-      clear = '0;
-      fall_count = 0;
-    endfunction
-
-    // asynchronous part of the AXI reset
-    function void assert_reset();
-      if (released >= 3)
-        irq_known = 0;
-      out.awready = 0;
-      out.wready = 0;
-      out.bvalid = 0;
-      out.arready = 0;
-      out.rvalid = 0;
     endfunction
 
     function void copy_done();
@@ -680,20 +702,19 @@
       axi_out_t   previous;
       logic [2:0] enable_before;
       clear = '0;
-      irq_known = 1;
-      if (!reset_n) begin
-        reset_registers();
-        released = 0;
+      if (!reset_n || released < 2) begin
+        released = reset_n ? released + 1 : 0;
+        reset_age++;
+        if (reset_age >= 2)
+          reset_registers();
         return;
       end
-      if (released < 3) begin
-        released++;
-        reset_registers();
-        if (released == 3) begin
-          out.awready = 1;
-          out.wready = 1;
-          out.arready = 1;
-        end
+      if (released == 2) begin
+        released = 3;
+        in_reset = 0;
+        out.awready = 1;
+        out.wready = 1;
+        out.arready = 1;
         return;
       end
 
--- a/tb/hawkfish_tb.sv
+++ b/tb/hawkfish_tb.sv
@@ -320,7 +320,7 @@
     if (expected.rvalid && ((got.rdata ^ expected.rdata) & ~model.regs.rdata_mask) !== 32'h0)
       fail($sformatf("s_axi_rdata %h, expected %h (mask %h, read of %h)", got.rdata, expected.rdata,
                      model.regs.rdata_mask, model.regs.ar_addr));
-    if (model.regs.irq_known && !(!rst_axi_n && model.regs.released >= 3) && got_irq !== model.regs.irq)
+    if (!(!rst_axi_n && !model.regs.in_reset) && got_irq !== model.regs.irq)
       fail($sformatf("irq %b, expected %b", got_irq, model.regs.irq));
   endfunction
 
@@ -786,8 +786,8 @@
         core_reset(6);
       end
     join
-    if ((data & 32'h607) !== 32'h200)
-      fail($sformatf("STATUS read in core reset gave %h", data));
+    if ((data & 32'h607) !== 32'h401)
+      fail($sformatf("STATUS read at edge a + 2 of a core reset or before gave %h", data));
     axi_read(ADDR_STATUS, data, resp, axi_edge_from(e + 12));
     wait_edge(e + 200);
     expect_reg(ADDR_STATUS, 32'h204, 32'h707);
@@ -808,7 +808,7 @@
           core_reset(4);
         end
       join
-      if ((data & 32'h607) !== (k == 1 ? 32'h204 : 32'h200))
+      if ((data & 32'h607) !== 32'h204)
         fail($sformatf("STATUS read at the first clk_axi edge of a core reset gave %h", data));
       wait_edge(e + 200);
       expect_reg(ADDR_STATUS, 32'h204, 32'h707);
@@ -1524,7 +1524,7 @@
         logic [1:0]  read_resp;
         axi_read(ADDR_STATUS, data, read_resp, at);
         expected = copied ? 32'h200 : 32'h300;
-        if (at > settled && at > start + offset && ((data ^ expected) & 32'h707) !== 32'h0)
+        if (at > settled && at > start + offset + 2 && ((data ^ expected) & 32'h707) !== 32'h0)
           fail($sformatf("STATUS read at edge %0d in the core reset gave %h, expected %h", at, data, expected));
       end
     join
@@ -1605,6 +1605,122 @@
     expect_reg(ADDR_STATUS, 32'h100, 32'h707);
   endtask
 
+  // RESET EDGE
+  // An AXI reset that falls just before a clk_axi edge, and a core reset between clk_axi edges.
+  // late_register and reset_monitor steer the late-arrival emulation of hawkfish_reset_edge_tb,
+  // which runs this bench; they do nothing here.
+
+  typedef enum int {LATE_NONE, LATE_CLEAR_MASK, LATE_COMMIT_PENDING} late_t;
+
+  bit    reset_monitor;
+  late_t late_register;
+
+  // AXI reset that falls 1 ns before clk_axi edge a and lasts the given clk_axi cycles
+  task automatic axi_reset_before(longint a, int cycles);
+    wait_edge(a - 1);
+    #(period_ns * 0.75 - 1.0);
+    axi_reset_assert();
+    wait_edge(a + 2 * cycles - 1);
+    rst_axi_n = 1;
+  endtask
+
+  // DROPPED cleared and set again, then an AXI reset, which must not apply the old clear
+  task automatic reset_edge_clear();
+    longint a;
+    late_register = LATE_CLEAR_MASK;
+    write_reg(ADDR_IRQ_ENABLE, 32'h4);
+    add_stray(cycle + 8);
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, 32'h204);
+    clear_status(3'b100);
+    expect_reg(ADDR_STATUS, 32'h200);
+    add_stray(cycle + 8);
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, 32'h204);
+    a = axi_edge_from(cycle + 8);
+    axi_reset_before(a, 4);
+    expect_reg(ADDR_STATUS, 32'h204);
+    clear_status(3'b111);
+    late_register = LATE_NONE;
+  endtask
+
+  // A start of frame at a + offset with a commit pending and an AXI reset that falls just before
+  // clk_axi edge a. The copy at core edge a + offset + 1 is made only up to a + 4 (clk_axi edge a + 2).
+  task automatic reset_edge_copy(inout tables_t last, inout longint start, input int offset);
+    tables_t   t;
+    frame_plan f;
+    longint    a;
+    bit        copied;
+    t = random_tables(rng, 2080);
+    write_tables(t);
+    commit();
+    a = axi_edge_from(start - offset > cycle + 8 ? start - offset : cycle + 8);
+    copied = offset + 1 <= 4;
+    $display("edge %0d: AXI reset 1 ns before clk_axi edge %0d, start of frame at a + %0d, %s", cycle, a, offset,
+             copied ? "copy made" : "no copy");
+    f = frame_for(a + offset, copied ? t : last, 1);
+    late_register = LATE_COMMIT_PENDING;
+    axi_reset_before(a, 4);
+    late_register = LATE_NONE;
+    write_reg(ADDR_IRQ_ENABLE, 32'h1);
+    expect_reg(ADDR_STATUS, copied ? 32'h401 : 32'h400, 32'h707);
+    expect_reg(ADDR_SAT_THRESHOLD, 32'd4095);
+    wait_edge(idle_after(f, 1));
+    clear_status(3'b111);
+    if (copied)
+      last = t;
+    start = idle_after(f, 1) + 8;
+  endtask
+
+  // STATUS from before a core reset up to a + 2, reset values after it
+  task automatic reset_edge_core();
+    longint      e;
+    logic [31:0] early_status;
+    logic [31:0] late_status;
+    logic [1:0]  resp;
+    add_stray(cycle + 8);
+    e = cycle + 20;
+    if (is_axi_edge(e))
+      e++;
+    fork
+      begin
+        axi_read(ADDR_STATUS, early_status, resp, e + 3);
+        axi_read(ADDR_STATUS, late_status, resp, e + 9);
+      end
+      begin
+        wait_edge(e);
+        core_reset(12);
+      end
+    join
+    if ((early_status & 32'h707) !== 32'h004)
+      fail($sformatf("STATUS read at core edge a + 2 gave %h, expected 004", early_status));
+    if ((late_status & 32'h707) !== 32'h200)
+      fail($sformatf("STATUS read at core edge a + 8 gave %h, expected 200", late_status));
+  endtask
+
+  task automatic test_reset_edge();
+    tables_t   last;
+    frame_plan f;
+    longint    start;
+    start_run();
+    reset_monitor = 1;
+    reset_edge_clear();
+
+    last = random_tables(rng, 2080);
+    write_tables(last);
+    commit();
+    start = cycle + 12;
+    f = frame_for(start, last, 1);
+    wait_edge(start + 24);
+    start = idle_after(f, 1) + 8;
+    reset_edge_copy(last, start, 0);
+    reset_edge_copy(last, start, 3);
+    reset_edge_copy(last, start, 4);
+
+    reset_edge_core();
+    wait_cycles(40);
+  endtask
+
   // TEST SELECTION
 
   initial begin
@@ -1697,6 +1813,10 @@
         watchdog = 240000;
         test_commit_reset();
       end
+      "reset_edge": begin
+        watchdog = 40000;
+        test_reset_edge();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
