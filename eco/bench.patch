--- a/tb/hawkfish_tb.sv
+++ b/tb/hawkfish_tb.sv
@@ -1428,6 +1428,183 @@
     expect_reg(ADDR_STATUS, 32'h101, 32'h707);
   endtask
 
+  // CORE RESET IN THE COMMIT HANDSHAKE
+  // A core reset at each edge of the handshake, then a frame that shows which tables the core runs.
+
+  // COMMIT write and STATUS read presented in the first cycle after a core reset; both are taken at
+  // the next clk_axi edge, so the read returns STATUS from before the write
+  task automatic access_after_reset(input logic [31:0] commit_value, output logic [1:0] write_resp,
+                                    output logic [31:0] status);
+    longint     taken;
+    logic [1:0] read_resp;
+    write_busy = 1;
+    read_busy = 1;
+    taken = axi_edge_from(cycle + 1);
+    s_axi_awaddr = ADDR_COMMIT;
+    s_axi_awvalid = 1;
+    s_axi_wdata = commit_value;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1;
+    s_axi_araddr = ADDR_STATUS;
+    s_axi_arvalid = 1;
+    fork
+      begin
+        axi_handshake(0);
+        s_axi_awvalid = 0;
+      end
+      begin
+        axi_handshake(1);
+        s_axi_wvalid = 0;
+      end
+      begin
+        axi_handshake(3);
+        s_axi_arvalid = 0;
+      end
+    join
+    if (cycle != taken)
+      fail($sformatf("requests after the core reset taken at edge %0d, expected %0d", cycle, taken));
+
+    s_axi_bready = 1;
+    s_axi_rready = 1;
+    fork
+      begin
+        axi_handshake(2);
+        write_resp = seen_axi.bresp;
+        s_axi_bready = 0;
+      end
+      begin
+        axi_handshake(4);
+        status = seen_axi.rdata;
+        read_resp = seen_axi.rresp;
+        s_axi_rready = 0;
+      end
+    join
+    if (read_resp !== RESP_OKAY)
+      fail($sformatf("STATUS read after the core reset: response %b", read_resp));
+    write_busy = 0;
+    read_busy = 0;
+  endtask
+
+  // A committing start of frame at edge start and a core reset that acts at start + offset for
+  // length edges. With traffic the frame's beats run on through the reset and are dropped after it.
+  // The next frame is planned with the tables that the rule gives and returned in next.
+  task automatic reset_in_commit(input tables_t t, input longint start, input int offset, input int length,
+                                 input bit traffic, input bit probe, output frame_plan next);
+    frame_plan   f;
+    bit          copied;
+    bit          pending;
+    longint      settled;
+    longint      next_start;
+    logic [1:0]  resp;
+    logic [31:0] status;
+    logic [31:0] expected;
+    string       phase;
+    string       outcome;
+    string       traffic_text;
+
+    copied = offset > 1;
+    settled = axi_edge_from(start + 2) + 2;
+    phase = is_axi_edge(start) ? "on a clk_axi edge" : "between clk_axi edges";
+    outcome = copied ? "copy made" : "copy stopped";
+    traffic_text = traffic ? " in traffic" : "";
+    $display("edge %0d: start of frame %s, core reset at n0 + %0d for %0d edges%s, %s", start, phase, offset,
+             length, traffic_text, outcome);
+    f = frame_for(start, t, 1);
+    if (!traffic)
+      f.stop_after = offset + length;
+
+    // reset, with STATUS reads while it lasts
+    fork
+      begin
+        wait_edge(start + offset - 1);
+        core_reset(length);
+      end
+      for (longint at = axi_edge_from(start + offset); at + 2 < start + offset + length; at += 6) begin
+        logic [31:0] data;
+        logic [1:0]  read_resp;
+        axi_read(ADDR_STATUS, data, read_resp, at);
+        expected = copied ? 32'h200 : 32'h300;
+        if (at > settled && at > start + offset && ((data ^ expected) & 32'h707) !== 32'h0)
+          fail($sformatf("STATUS read at edge %0d in the core reset gave %h, expected %h", at, data, expected));
+      end
+    join
+
+    // first cycle after the reset
+    access_after_reset(probe ? 32'h0 : 32'h1, resp, status);
+    if (resp !== (copied ? RESP_OKAY : RESP_SLVERR))
+      fail($sformatf("COMMIT write after the core reset: response %b, expected %b", resp,
+                     copied ? RESP_OKAY : RESP_SLVERR));
+    expected = copied ? 32'h200 : 32'h300;
+    if (((status ^ expected) & (traffic ? 32'h703 : 32'h707)) !== 32'h0)
+      fail($sformatf("STATUS after the core reset %h, expected %h", status, expected));
+    pending = !copied || !probe;
+
+    // next frame, with the pending commit or the reset tables
+    next_start = cycle + 8 + rng.below(2);
+    if (traffic && next_start < start + LINE_BEATS + 8)
+      next_start = start + LINE_BEATS + 8;
+    next = frame_for(next_start, pending ? t : reset_tables(), 1);
+    wait_edge(next_start + 24);
+    expected = (pending ? 32'h401 : 32'h600) | (traffic ? 32'h4 : 32'h0);
+    expect_reg(ADDR_STATUS, expected, 32'h707);
+    clear_status(3'b111);
+  endtask
+
+  typedef struct {
+    bit on_axi_edge;     // start of frame accepted on a clk_axi edge
+    int offset;          // edge at which the reset acts, from n0
+    int length;
+    bit traffic;
+    bit probe;           // COMMIT write with bit 0 low after the reset
+  } reset_case_t;
+
+  // one case; new tables are then committed for the next, which starts after the frame that checks them
+  task automatic commit_reset_case(inout tables_t t, inout longint start, input reset_case_t reset_case);
+    frame_plan f;
+    if (is_axi_edge(start) != reset_case.on_axi_edge)
+      start++;
+    reset_in_commit(t, start, reset_case.offset, reset_case.length, reset_case.traffic, reset_case.probe, f);
+    t = random_tables(rng, 2080);
+    write_tables(t);
+    commit();
+    start = idle_after(f, 1);
+  endtask
+
+  task automatic test_commit_reset();
+    reset_case_t cases [$];
+    tables_t     t;
+    longint      start;
+
+    // Every edge from n0 to two clk_axi edges after COMMIT_PENDING falls, in both phases. A reset
+    // after the copy lasts until the first clk_axi edge after it at least, because a COMMIT write
+    // performed where COMMIT_PENDING may still fall has an open outcome.
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = 0; offset <= 8 + phase; offset++)
+        cases.push_back('{phase == 0, offset, 1 + (offset + phase) % 4, 0, (offset + phase) % 2 == 1});
+
+    // held across the whole handshake
+    cases.push_back('{1, 1, 28, 0, 0});
+    cases.push_back('{0, 2, 28, 0, 0});
+    cases.push_back('{1, 2, 28, 0, 1});
+
+    // mid-traffic, the frame's beats running on through the reset
+    cases.push_back('{1, 1, 3, 1, 1});
+    cases.push_back('{0, 2, 2, 1, 1});
+    cases.push_back('{0, 1, 4, 1, 0});
+    cases.push_back('{1, 3, 2, 1, 0});
+
+    start_run();
+    write_reg(ADDR_IRQ_ENABLE, 32'h7);
+    t = random_tables(rng, 2080);
+    write_tables(t);
+    commit();
+    start = cycle + 12;
+    foreach (cases[i])
+      commit_reset_case(t, start, cases[i]);
+    wait_edge(start + 40);
+    expect_reg(ADDR_STATUS, 32'h100, 32'h707);
+  endtask
+
   // TEST SELECTION
 
   initial begin
@@ -1516,6 +1693,10 @@
         watchdog = 80000;
         test_beats();
       end
+      "commit_reset": begin
+        watchdog = 240000;
+        test_commit_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
