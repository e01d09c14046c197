--- a/model/hf_model.sv
+++ b/model/hf_model.sv
@@ -328,7 +328,7 @@
     endfunction
 
     // Status bits take the reset at edge a + 2 and until the domain is released. Before that they
-    // keep their values, and only the clears that software writes reach them.
+    // keep their values, and only the clears that software writes and a copy at edge a reach them.
     function void reset_status(longint n, logic [2:0] clear);
       if (n >= reset_edge + 2)
         clear_status();
@@ -346,9 +346,18 @@
           reset_edge = n;
         end
         released = 0;
+        copied = copy_edge == n;
         clear_state();
         reset_status(n, clear);
-        return 0;
+
+        // A start of frame accepted at edge a - 1 makes its copy at edge a, and the core then runs
+        // its reset tables.
+        if (copied) begin
+          status[COMMIT_DONE] = 1;
+          defaults = 0;
+          copies++;
+        end
+        return copied;
       end
       if (released < 3) begin
         released++;
@@ -555,7 +564,8 @@
       fall_count = 0;
     endfunction
 
-    // asynchronous part of the AXI reset, from the first clk_core edge at which it is seen
+    // asynchronous part of the AXI reset, from the first clk_core edge at which it is seen; a write
+    // with both handshakes made is kept for edge a
     function void assert_reset();
       if (!in_reset) begin
         in_reset = 1;
@@ -563,8 +573,10 @@
       end
       irq_enable = '0;
       irq = 0;
-      aw_taken = 0;
-      w_taken = 0;
+      if (!(aw_taken && w_taken)) begin
+        aw_taken = 0;
+        w_taken = 0;
+      end
       ar_taken = 0;
       out = '0;
       rdata_mask = '0;
@@ -705,6 +717,16 @@
       if (!reset_n || released < 2) begin
         released = reset_n ? released + 1 : 0;
         reset_age++;
+
+        // write performed at edge a without a response; IRQ_ENABLE stays in reset
+        if (aw_taken && w_taken) begin
+          void'(write_register(aw_addr, w_data, w_strb));
+          irq_enable = '0;
+          aw_taken = 0;
+          w_taken = 0;
+          writes++;
+        end
+
         if (reset_age >= 2)
           reset_registers();
         return;
--- a/tb/hawkfish_tb.sv
+++ b/tb/hawkfish_tb.sv
@@ -1502,7 +1502,7 @@
     string       outcome;
     string       traffic_text;
 
-    copied = offset > 1;
+    copied = offset > 0;
     settled = axi_edge_from(start + 2) + 2;
     phase = is_axi_edge(start) ? "on a clk_axi edge" : "between clk_axi edges";
     outcome = copied ? "copy made" : "copy stopped";
@@ -1576,8 +1576,8 @@
     longint      start;
 
     // Every edge from n0 to two clk_axi edges after COMMIT_PENDING falls, in both phases. A reset
-    // after the copy lasts until the first clk_axi edge after it at least, because a COMMIT write
-    // performed where COMMIT_PENDING may still fall has an open outcome.
+    // at or after the copy edge lasts until the first clk_axi edge after it at least, because a
+    // COMMIT write performed where COMMIT_PENDING may still fall has an open outcome.
     for (int phase = 0; phase < 2; phase++)
       for (int offset = 0; offset <= 8 + phase; offset++)
         cases.push_back('{phase == 0, offset, 1 + (offset + phase) % 4, 0, (offset + phase) % 2 == 1});
@@ -1606,11 +1606,13 @@
   endtask
 
   // RESET EDGE
-  // An AXI reset that falls just before a clk_axi edge, and a core reset between clk_axi edges.
+  // AXI and core resets that fall just before an edge of their own clock, with a write or a copy
+  // due at that edge, and a core reset between clk_axi edges.
   // late_register and reset_monitor steer the late-arrival emulation of hawkfish_reset_edge_tb,
   // which runs this bench; they do nothing here.
 
-  typedef enum int {LATE_NONE, LATE_CLEAR_MASK, LATE_COMMIT_PENDING} late_t;
+  typedef enum int {LATE_NONE, LATE_CLEAR_MASK, LATE_COMMIT_PENDING, LATE_CLEAR_TOGGLE, LATE_COMMIT_ACK,
+                    LATE_CORE_STATUS} late_t;
 
   bit    reset_monitor;
   late_t late_register;
@@ -1624,6 +1626,16 @@
     rst_axi_n = 1;
   endtask
 
+  // core reset that falls 1 ns before clk_core edge a and lasts the given clk_core edges
+  task automatic core_reset_before(longint a, int edges);
+    wait_edge(a - 1);
+    #(period_ns * 0.75 - 1.0);
+    rst_core_n = 0;
+    reset_cycle = cycle;
+    wait_edge(a + edges - 1);
+    rst_core_n = 1;
+  endtask
+
   // DROPPED cleared and set again, then an AXI reset, which must not apply the old clear
   task automatic reset_edge_clear();
     longint a;
@@ -1644,23 +1656,65 @@
     late_register = LATE_NONE;
   endtask
 
+  // COMMIT_DONE from a committed frame, DROPPED cleared and set again, then a clear of COMMIT_DONE
+  // whose handshakes are made before an AXI reset that falls 1 ns before the clk_axi edge at which
+  // it is performed. The clear is applied whole, and its response is lost.
+  task automatic reset_edge_write(tables_t t, late_t late);
+    frame_plan  f;
+    longint     a;
+    logic [1:0] resp;
+    write_tables(t);
+    commit();
+    f = frame_for(cycle + 12, t, 1);
+    wait_edge(idle_after(f, 1));
+    write_reg(ADDR_IRQ_ENABLE, 32'h5);
+    add_stray(cycle + 8);
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, 32'h005, 32'h707);
+    clear_status(3'b100);
+    expect_reg(ADDR_STATUS, 32'h001, 32'h707);
+    add_stray(cycle + 8);
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, 32'h005, 32'h707);
+
+    a = axi_edge_from(cycle + 8);
+    $display("edge %0d: STATUS write of 1 performed at clk_axi edge %0d, AXI reset 1 ns before it", cycle, a);
+    late_register = late;
+    fork
+      axi_write(ADDR_STATUS, 32'h1, 4'h1, resp, a);
+      axi_reset_before(a, 4);
+    join
+    late_register = LATE_NONE;
+    expect_reg(ADDR_STATUS, 32'h004, 32'h707);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
+    clear_status(3'b111);
+  endtask
+
   // A start of frame at a + offset with a commit pending and an AXI reset that falls just before
   // clk_axi edge a. The copy at core edge a + offset + 1 is made only up to a + 4 (clk_axi edge a + 2).
-  task automatic reset_edge_copy(inout tables_t last, inout longint start, input int offset);
-    tables_t   t;
-    frame_plan f;
-    longint    a;
-    bit        copied;
+  // With commit_at_fall the COMMIT write is performed at edge a, its handshakes made before the fall.
+  task automatic reset_edge_copy(inout tables_t last, inout longint start, input int offset,
+                                 input bit commit_at_fall = 0);
+    tables_t    t;
+    frame_plan  f;
+    longint     a;
+    bit         copied;
+    logic [1:0] resp;
     t = random_tables(rng, 2080);
     write_tables(t);
-    commit();
+    if (!commit_at_fall)
+      commit();
     a = axi_edge_from(start - offset > cycle + 8 ? start - offset : cycle + 8);
     copied = offset + 1 <= 4;
-    $display("edge %0d: AXI reset 1 ns before clk_axi edge %0d, start of frame at a + %0d, %s", cycle, a, offset,
-             copied ? "copy made" : "no copy");
+    $display("edge %0d: AXI reset 1 ns before clk_axi edge %0d, start of frame at a + %0d, %s%s", cycle, a, offset,
+             copied ? "copy made" : "no copy", commit_at_fall ? ", COMMIT performed at edge a" : "");
     f = frame_for(a + offset, copied ? t : last, 1);
     late_register = LATE_COMMIT_PENDING;
-    axi_reset_before(a, 4);
+    fork
+      if (commit_at_fall)
+        axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp, a);
+      axi_reset_before(a, 4);
+    join
     late_register = LATE_NONE;
     write_reg(ADDR_IRQ_ENABLE, 32'h1);
     expect_reg(ADDR_STATUS, copied ? 32'h401 : 32'h400, 32'h707);
@@ -1672,6 +1726,65 @@
     start = idle_after(f, 1) + 8;
   endtask
 
+  // A committing start of frame at n0 and a core reset that falls 1 ns before core edge n0 + offset
+  // and acts there. Acting at n0 + 1, the reset lets the copy be made with COMMIT_DONE, which reads
+  // and raises irq until the status bits' reset edge, and the core then runs its reset tables.
+  // Acting at n0, it stops the start of frame, and the next one takes the commit.
+  task automatic reset_edge_commit(inout tables_t last, inout longint start, input int offset,
+                                   input bit on_axi_edge, input late_t late);
+    tables_t     t;
+    frame_plan   f;
+    bit          copied;
+    bit          irq_seen;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    longint      next_start;
+    t = random_tables(rng, 2080);
+    write_tables(t);
+    write_reg(ADDR_IRQ_ENABLE, 32'h1);
+    clear_status(3'b111);
+    commit();
+    if (start < cycle + 12)
+      start = cycle + 12;
+    if (is_axi_edge(start) != on_axi_edge)
+      start++;
+    copied = offset > 0;
+    $display("edge %0d: start of frame %s, core reset 1 ns before n0 + %0d, %s", start,
+             on_axi_edge ? "on a clk_axi edge" : "between clk_axi edges", offset, copied ? "copy made" : "no copy");
+    f = frame_for(start, t, 1);
+    f.stop_after = offset + 8;
+
+    irq_seen = 0;
+    late_register = late;
+    fork
+      core_reset_before(start + offset, 8);
+      axi_read(ADDR_STATUS, data, resp, axi_edge_from(start + 2));
+      begin
+        wait_edge(start);
+        repeat (6) begin
+          axi_cycle();
+          irq_seen |= irq === 1'b1;
+        end
+      end
+    join
+    late_register = LATE_NONE;
+    if (data[0] !== copied)
+      fail($sformatf("STATUS read at n0 + 2 or n0 + 3 gave %h, COMMIT_DONE expected %b", data, copied));
+    if (irq_seen !== copied)
+      fail($sformatf("irq %s after the start of frame", copied ? "never high" : "high"));
+
+    wait_cycles(12);
+    expect_reg(ADDR_STATUS, copied ? 32'h200 : 32'h300, 32'h707);
+    next_start = cycle + 12;
+    f = frame_for(next_start, copied ? reset_tables() : t, 1);
+    wait_edge(next_start + 24);
+    expect_reg(ADDR_STATUS, copied ? 32'h600 : 32'h401, 32'h707);
+    wait_edge(idle_after(f, 1));
+    clear_status(3'b111);
+    last = copied ? reset_tables() : t;
+    start = cycle + 12;
+  endtask
+
   // STATUS from before a core reset up to a + 2, reset values after it
   task automatic reset_edge_core();
     longint      e;
@@ -1699,23 +1812,28 @@
   endtask
 
   task automatic test_reset_edge();
-    tables_t   last;
-    frame_plan f;
-    longint    start;
+    tables_t last;
+    longint  start;
     start_run();
     reset_monitor = 1;
     reset_edge_clear();
 
     last = random_tables(rng, 2080);
-    write_tables(last);
-    commit();
-    start = cycle + 12;
-    f = frame_for(start, last, 1);
-    wait_edge(start + 24);
-    start = idle_after(f, 1) + 8;
+    reset_edge_write(last, LATE_CLEAR_TOGGLE);
+    reset_edge_write(last, LATE_CLEAR_MASK);
+
+    start = cycle + 8;
     reset_edge_copy(last, start, 0);
     reset_edge_copy(last, start, 3);
     reset_edge_copy(last, start, 4);
+    reset_edge_copy(last, start, 2, 1);
+
+    reset_edge_commit(last, start, 1, 1, LATE_COMMIT_ACK);
+    reset_edge_commit(last, start, 1, 0, LATE_COMMIT_ACK);
+    reset_edge_commit(last, start, 1, 1, LATE_CORE_STATUS);
+    reset_edge_commit(last, start, 1, 0, LATE_CORE_STATUS);
+    reset_edge_commit(last, start, 0, 1, LATE_NONE);
+    reset_edge_commit(last, start, 0, 0, LATE_NONE);
 
     reset_edge_core();
     wait_cycles(40);
@@ -1814,7 +1932,7 @@
         test_commit_reset();
       end
       "reset_edge": begin
-        watchdog = 40000;
+        watchdog = 100000;
         test_reset_edge();
       end
       default: fail($sformatf("unknown test %s", test_name));
--- a/tb/hawkfish_reset_edge_tb.sv
+++ b/tb/hawkfish_reset_edge_tb.sv
@@ -1,9 +1,10 @@
 // Bench run reset_edge with the late arrival that a reset input falling close to a clock edge can
-// give in silicon, where its fall reaches two synchronously reset registers on different edges.
-// Zero-delay simulation never shows that, so when the reset that hf_regs takes synchronously falls
-// between clk_axi edges, the register that the run names keeps its value over the next edge. A
-// reset taken from flip-flops changes in the time step of a clock edge and is left alone. Both
-// synchronous resets must change only at edges of their own clock.
+// give in silicon, where its fall reaches two registers on different edges. Zero-delay simulation
+// never shows that, so when a reset that hf_regs or hf_config takes falls between edges of its
+// clock, the register that the run names takes at the next edge the value that its inputs gave
+// before the fall, and the others take what the simulation gives. A reset taken from flip-flops
+// changes in the time step of a clock edge and is left alone. Both synchronous resets must change
+// only at edges of their own clock.
 `timescale 1ns/1ps
 
 module hawkfish_reset_edge_tb;
@@ -12,8 +13,20 @@
 
   realtime    axi_rise_time;
   realtime    core_rise_time;
+  logic [2:0] next_mask;
+  logic       next_toggle;
+  logic       next_pending;
+  logic       next_ack;
+  logic [2:0] next_flags;
+  logic       next_defaults;
+  logic       next_busy;
   logic [2:0] held_mask;
+  logic       held_toggle;
   logic       held_pending;
+  logic       held_ack;
+  logic [2:0] held_flags;
+  logic       held_defaults;
+  logic       held_busy;
 
   always @(posedge bench.clk_axi)
     axi_rise_time = $realtime;
@@ -21,25 +34,116 @@
   always @(posedge bench.clk_core)
     core_rise_time = $realtime;
 
-  // returns between the clk_core edge that follows the next clk_axi edge and the clk_axi edge after
-  task automatic pass_axi_edge();
+  // NEXT VALUES
+  // Taken just after every clk_core edge, rising and falling, so that the last sample before a
+  // reset falls is from before the fall. Only signals that the copy without rtl_whole.patch also
+  // has are read, so that make reset-edge-whole-fault can run this bench on it.
+  task automatic sample_next();
+    logic status_write;
+    logic commit_write;
+    status_write = bench.dut.u_regs.write_accept && bench.dut.u_regs.write_status;
+    commit_write = bench.dut.u_regs.write_accept && bench.dut.u_regs.write_commit
+                && bench.dut.u_regs.write_strobe[0] && bench.dut.u_regs.write_data[0];
+    if (bench.dut.u_regs.rst_n !== 1'b1) begin
+      next_mask = 3'd0;
+      next_toggle = 1'b0;
+      next_pending = 1'b0;
+    end else begin
+      next_mask = status_write ? bench.dut.u_regs.write_data[2:0] & {3{bench.dut.u_regs.write_strobe[0]}}
+                               : bench.dut.u_regs.clear_mask;
+      next_toggle = bench.dut.u_regs.clear_toggle ^ status_write;
+      next_pending = !bench.dut.u_regs.commit_ack && (bench.dut.u_regs.commit_pending || commit_write);
+    end
+
+    next_ack = bench.dut.u_config.copy || (bench.dut.u_config.commit_ack && bench.dut.u_config.commit_pending);
+    if (bench.dut.u_config.rst_n !== 1'b1) begin
+      next_flags = 3'd0;
+      next_defaults = 1'b1;
+      next_busy = 1'b0;
+    end else begin
+      next_flags = (bench.dut.u_config.status_flags & ~bench.dut.u_config.clear)
+                 | {bench.dut.u_config.dropped, bench.dut.u_config.raster_error, bench.dut.u_config.copy};
+      next_defaults = bench.dut.u_config.status_defaults && !bench.dut.u_config.copy;
+      next_busy = bench.dut.u_input.frame_start || (bench.dut.u_config.status_busy && !bench.dut.u_config.frame_stop);
+    end
+  endtask
+
+  always @(bench.clk_core) begin
+    #0.001;
+    sample_next();
+  end
+
+  // LATE ARRIVAL IN THE REGISTER FILE
+  // A forced variable keeps its value after the release until its next assignment.
+  task automatic late_axi();
+    held_mask = next_mask;
+    held_toggle = next_toggle;
+    held_pending = next_pending;
     @(posedge bench.clk_axi);
-    #(bench.period_ns * 1.5);
+    #0.001;
+    case (bench.late_register)
+      bench.LATE_CLEAR_MASK:
+        if (bench.dut.u_regs.clear_mask !== held_mask) begin
+          $display("edge %0d: clear_mask takes %b from before the reset", bench.cycle, held_mask);
+          force bench.dut.u_regs.clear_mask = held_mask;
+          release bench.dut.u_regs.clear_mask;
+        end
+      bench.LATE_CLEAR_TOGGLE:
+        if (bench.dut.u_regs.clear_toggle !== held_toggle) begin
+          $display("edge %0d: clear_toggle takes %b from before the reset", bench.cycle, held_toggle);
+          force bench.dut.u_regs.clear_toggle = held_toggle;
+          release bench.dut.u_regs.clear_toggle;
+        end
+      bench.LATE_COMMIT_PENDING:
+        if (bench.dut.u_regs.commit_pending !== held_pending) begin
+          $display("edge %0d: commit_pending takes %b from before the reset", bench.cycle, held_pending);
+          force bench.dut.u_regs.commit_pending = held_pending;
+          release bench.dut.u_regs.commit_pending;
+        end
+      default: ;
+    endcase
   endtask
 
-  task automatic hold_late();
+  initial
+    forever begin
+      @(negedge bench.dut.u_regs.arst_n or negedge bench.dut.u_regs.rst_n);
+      if ($realtime != axi_rise_time)
+        late_axi();
+    end
+
+  // LATE ARRIVAL IN THE CORE
+  // Of the status bits only COMMIT_DONE is taken from before the fall, the bit that a copy sets.
+  task automatic late_core();
+    held_ack = next_ack;
+    held_flags = next_flags;
+    held_defaults = next_defaults;
+    held_busy = next_busy;
+    @(posedge bench.clk_core);
+    #0.001;
     case (bench.late_register)
-      bench.LATE_CLEAR_MASK: begin
-        held_mask = bench.dut.u_regs.clear_mask;
-        force bench.dut.u_regs.clear_mask = held_mask;
-        pass_axi_edge();
-        release bench.dut.u_regs.clear_mask;
-      end
-      bench.LATE_COMMIT_PENDING: begin
-        held_pending = bench.dut.u_regs.commit_pending;
-        force bench.dut.u_regs.commit_pending = held_pending;
-        pass_axi_edge();
-        release bench.dut.u_regs.commit_pending;
+      bench.LATE_COMMIT_ACK:
+        if (bench.dut.u_config.commit_ack !== held_ack) begin
+          $display("edge %0d: commit_ack takes %b from before the reset", bench.cycle, held_ack);
+          force bench.dut.u_config.commit_ack = held_ack;
+          release bench.dut.u_config.commit_ack;
+        end
+      bench.LATE_CORE_STATUS: begin
+        held_flags[2:1] = bench.dut.u_config.status_flags[2:1];
+        if (bench.dut.u_config.status_flags !== held_flags) begin
+          $display("edge %0d: status_flags take %b from before the reset", bench.cycle, held_flags);
+          force bench.dut.u_config.status_flags = held_flags;
+          release bench.dut.u_config.status_flags;
+        end
+        if (bench.dut.u_config.status_defaults !== held_defaults) begin
+          $display("edge %0d: status_defaults takes %b from before the reset", bench.cycle, held_defaults);
+          force bench.dut.u_config.status_defaults = held_defaults;
+          release bench.dut.u_config.status_defaults;
+        end
+        if (bench.dut.u_config.status_busy !== held_busy) begin
+          $display("edge %0d: status_busy takes %b from before the reset", bench.cycle, held_busy);
+          force bench.dut.u_config.status_busy = held_busy;
+          release bench.dut.u_config.status_busy;
+        end
       end
       default: ;
     endcase
@@ -47,14 +151,16 @@
 
   initial
     forever begin
-      @(bench.dut.u_regs.rst_n);
-      if (bench.reset_monitor && $realtime != axi_rise_time) begin
-        bench.fail($sformatf("u_regs.rst_n changed to %b between clk_axi edges", bench.dut.u_regs.rst_n));
-        if (bench.dut.u_regs.rst_n === 1'b0)
-          hold_late();
-      end
+      @(negedge bench.dut.u_config.arst_n);
+      if ($realtime != core_rise_time)
+        late_core();
     end
 
+  // CLOCKED RESETS
+  always @(bench.dut.u_regs.rst_n)
+    if (bench.reset_monitor && $realtime != axi_rise_time)
+      bench.fail($sformatf("u_regs.rst_n changed to %b between clk_axi edges", bench.dut.u_regs.rst_n));
+
   always @(bench.dut.u_config.rst_n)
     if (bench.reset_monitor && $realtime != core_rise_time)
       bench.fail($sformatf("u_config.rst_n changed to %b between clk_core edges", bench.dut.u_config.rst_n));
