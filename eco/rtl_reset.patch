--- a/rtl/hawkfish.sv
+++ b/rtl/hawkfish.sv
@@ -47,25 +47,28 @@
 );
 
   // RESETS
-  // Registers that the other clock domain reads take these resets synchronously. The commit
-  // acknowledge takes none, and the AXI reset clears it through commit_pending.
-  /* verilator lint_off SYNCASYNCNET */
+  // core_rst_n and axi_rst_n clear registers at once. Registers that the other clock domain reads
+  // take their domain's clocked reset synchronously, so that all of them change at one edge. The
+  // commit acknowledge takes none, and the AXI reset clears it through commit_pending.
   logic core_rst_n;
   logic axi_rst_n;
-  /* verilator lint_on SYNCASYNCNET */
+  logic core_rst_clocked_n;
+  logic axi_rst_clocked_n;
 
   hf_reset_sync u_core_reset (
-    .clk        (clk_core),
-    .rst_n      (rst_core_n),
-    .test_mode  (test_mode),
-    .rst_sync_n (core_rst_n)
+    .clk           (clk_core),
+    .rst_n         (rst_core_n),
+    .test_mode     (test_mode),
+    .rst_sync_n    (core_rst_n),
+    .rst_clocked_n (core_rst_clocked_n)
   );
 
   hf_reset_sync u_axi_reset (
-    .clk        (clk_axi),
-    .rst_n      (rst_axi_n),
-    .test_mode  (test_mode),
-    .rst_sync_n (axi_rst_n)
+    .clk           (clk_axi),
+    .rst_n         (rst_axi_n),
+    .test_mode     (test_mode),
+    .rst_sync_n    (axi_rst_n),
+    .rst_clocked_n (axi_rst_clocked_n)
   );
 
   // INPUT AND RASTER TIMER
@@ -171,7 +174,8 @@
 
   hf_regs u_regs (
     .clk               (clk_axi),
-    .rst_n             (axi_rst_n),
+    .arst_n            (axi_rst_n),
+    .rst_n             (axi_rst_clocked_n),
     .scan_en           (scan_en),
     .s_axi_awaddr      (s_axi_awaddr),
     .s_axi_awvalid     (s_axi_awvalid),
@@ -207,7 +211,8 @@
 
   hf_config u_config (
     .clk               (clk_core),
-    .rst_n             (core_rst_n),
+    .arst_n            (core_rst_n),
+    .rst_n             (core_rst_clocked_n),
     .scan_en           (scan_en),
     .table_line_period (table_line_period),
     .table_threshold   (table_threshold),
--- a/rtl/hf_config.sv
+++ b/rtl/hf_config.sv
@@ -1,7 +1,8 @@
 // Core copies of the tables, commit acknowledge, core status and the configuration bus.
 module hf_config (
   input  logic         clk,
-  input  logic         rst_n,
+  input  logic         arst_n,             // clears at once
+  input  logic         rst_n,              // changes at a clk edge; taken synchronously
   input  logic         scan_en,
 
   input  logic [11:0]  table_line_period,
@@ -54,8 +55,8 @@
     .clk_gated   (copy_clk)
   );
 
-  always_ff @(posedge copy_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge copy_clk or negedge arst_n) begin
+    if (!arst_n) begin
       line_period <= LinePeriodReset;
       threshold_copy <= ThresholdReset;
       halo_shift_copy <= 4'd0;
@@ -112,8 +113,8 @@
   logic [4:0]  bus_word;
   logic [15:0] bus_data;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
       bus_word <= BusIdle;
     end else if (copy) begin
       bus_word <= 5'd0;
@@ -134,8 +135,8 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
       cfg_valid <= 1'b0;
       cfg_addr <= 6'd0;
       cfg_data <= 16'd0;
--- a/rtl/hf_regs.sv
+++ b/rtl/hf_regs.sv
@@ -1,7 +1,8 @@
 // AXI4-Lite slave and register file in the clk_axi domain.
 module hf_regs (
   input  logic         clk,
-  input  logic         rst_n,
+  input  logic         arst_n,             // clears at once
+  input  logic         rst_n,              // changes at a clk edge; taken synchronously
   input  logic         scan_en,
 
   /* verilator lint_off UNUSEDSIGNAL */
@@ -62,8 +63,8 @@
   assign address_full_next = (address_full || (s_axi_awready && s_axi_awvalid)) && !write_done;
   assign data_full_next = (data_full || (s_axi_wready && s_axi_wvalid)) && !write_done;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
       address_full <= 1'b0;
       data_full <= 1'b0;
       s_axi_awready <= 1'b0;
@@ -95,8 +96,8 @@
   assign read_full_next = s_axi_arready && s_axi_arvalid;
   assign read_valid_next = read_full || (s_axi_rvalid && !s_axi_rready);
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
       read_full <= 1'b0;
       s_axi_arready <= 1'b0;
       s_axi_rvalid <= 1'b0;
@@ -336,8 +337,8 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
       irq_enable <= 3'd0;
       irq <= 1'b0;
     end else begin
--- a/rtl/hf_reset_sync.sv
+++ b/rtl/hf_reset_sync.sv
@@ -1,12 +1,17 @@
-// Reset synchronizer with asynchronous assertion and a test-mode bypass.
+// Reset synchronizer with asynchronous assertion and a test-mode bypass. rst_sync_n is asserted
+// at once and released through two flip-flops with a clear. rst_clocked_n passes both edges of
+// the reset through two flip-flops without one, so it changes only at a clock edge; registers that
+// take the reset synchronously read it.
 module hf_reset_sync (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
-  output logic rst_sync_n
+  output logic rst_sync_n,
+  output logic rst_clocked_n
 );
 
   logic [1:0] stages;
+  logic [1:0] clocked;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -16,6 +21,11 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    clocked <= {clocked[0], rst_n};
+  end
+
   assign rst_sync_n = test_mode ? rst_n : stages[1];
+  assign rst_clocked_n = test_mode ? rst_n : clocked[1];
 
 endmodule
