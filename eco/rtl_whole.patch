--- a/rtl/hawkfish.sv
+++ b/rtl/hawkfish.sv
@@ -80,7 +80,7 @@
   logic [11:0] line_cycle;
   logic [2:0]  line_slot;
   logic [2:0]  line_count;
-  logic        frame_start;
+  logic        sof_accepted;
   logic        frame_stop;
   logic        raster_error;
   logic        dropped;
@@ -110,7 +110,7 @@
     .line_cycle    (line_cycle),
     .line_slot     (line_slot),
     .line_count    (line_count),
-    .frame_start   (frame_start),
+    .sof_accepted  (sof_accepted),
     .frame_stop    (frame_stop),
     .raster_error  (raster_error),
     .dropped       (dropped),
@@ -223,7 +223,7 @@
     .clear_mask        (clear_mask),
     .clear_toggle      (clear_toggle),
     .running           (running),
-    .frame_start       (frame_start),
+    .sof_accepted      (sof_accepted),
     .frame_stop        (frame_stop),
     .raster_error      (raster_error),
     .dropped           (dropped),
--- a/rtl/hf_config.sv
+++ b/rtl/hf_config.sv
@@ -15,7 +15,7 @@
   input  logic         clear_toggle,
 
   input  logic         running,
-  input  logic         frame_start,
+  input  logic         sof_accepted,       // a start of frame accepted at the last edge
   input  logic         frame_stop,
   input  logic         raster_error,
   input  logic         dropped,
@@ -46,7 +46,7 @@
   logic [3:0]   halo_shift_copy;
   logic [383:0] kernel_copy;
 
-  assign copy = frame_start && commit_pending && !commit_ack;
+  assign copy = sof_accepted && commit_pending && !commit_ack;
 
   hf_clock_gate u_copy_gate (
     .clk         (clk),
@@ -95,7 +95,7 @@
       if (copy) begin
         status_defaults <= 1'b0;
       end
-      if (frame_start) begin
+      if (sof_accepted) begin
         status_busy <= 1'b1;
       end else if (frame_stop) begin
         status_busy <= 1'b0;
--- a/rtl/hf_input.sv
+++ b/rtl/hf_input.sv
@@ -22,7 +22,7 @@
   output logic [2:0]  line_slot,      // line slot modulo 6
   output logic [2:0]  line_count,     // line slots since the start of frame, held at 4
 
-  output logic        frame_start,
+  output logic        sof_accepted,
   output logic        frame_stop,
   output logic        raster_error,
   output logic        dropped,
@@ -73,6 +73,8 @@
   logic last_row_complete;     // row L - 1
   logic output_row_complete;   // row L - 2, the row that leaves in this line slot
   logic line_start;
+  logic frame_start;
+  logic running_next;
   logic line_last_beat;
   logic expecting;
   logic markers_ok;
@@ -99,6 +101,19 @@
   assign line_end = line_cycle == line_period - 12'd1;
   assign frame_stop = line_end && (line_count != 3'd0) && !last_row_complete;
 
+  // START OF FRAME FOR THE STATUS AND THE COPY
+  // sof_accepted is frame_start from a register of its own, which the reset does not clear at once,
+  // so a start of frame accepted at an edge before the reset falls reaches the status bits, the
+  // copy and the commit acknowledge whole. The reset gates its input, so no start is taken while it
+  // lasts; edges 1 and 2 after the release are ignored as by the input register.
+  assign running_next = !frame_stop && (running || frame_start);
+
+  /* verilator lint_off SYNCASYNCNET */
+  always_ff @(posedge clk) begin
+    sof_accepted <= rst_n && hist_in_valid && hist_in_sof && !running_next;
+  end
+  /* verilator lint_on SYNCASYNCNET */
+
   // RASTER TIMER
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/hf_regs.sv
+++ b/rtl/hf_regs.sv
@@ -50,37 +50,50 @@
   localparam logic [1:0] DecodeError = 2'b11;
 
   // WRITE CHANNELS
+  // The write is decided from address_full, data_full and response_full, which take the clocked
+  // reset and so change only at clock edges. A write that meets the fall of the AXI reset is then
+  // performed at one edge in every register that it writes, or in none, while the readies and the
+  // response fall at once. A request is held from its handshake until the write is performed, and
+  // the response from then until the B handshake.
   logic       address_full;
   logic       data_full;
+  logic       response_full;
   logic       address_full_next;
   logic       data_full_next;
+  logic       response_full_next;
   logic       write_now;
-  logic       write_done;
   logic [1:0] write_response;
 
-  assign write_now = address_full && data_full && !s_axi_bvalid;
-  assign write_done = s_axi_bvalid && s_axi_bready;
-  assign address_full_next = (address_full || (s_axi_awready && s_axi_awvalid)) && !write_done;
-  assign data_full_next = (data_full || (s_axi_wready && s_axi_wvalid)) && !write_done;
+  assign write_now = address_full && data_full;
+  assign address_full_next = (address_full && !write_now) || (s_axi_awready && s_axi_awvalid);
+  assign data_full_next = (data_full && !write_now) || (s_axi_wready && s_axi_wvalid);
+  assign response_full_next = write_now || (response_full && !s_axi_bready);
 
-  always_ff @(posedge clk or negedge arst_n) begin
-    if (!arst_n) begin
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       address_full <= 1'b0;
       data_full <= 1'b0;
+      response_full <= 1'b0;
+    end else begin
+      address_full <= address_full_next;
+      data_full <= data_full_next;
+      response_full <= response_full_next;
+    end
+  end
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
       s_axi_awready <= 1'b0;
       s_axi_wready <= 1'b0;
       s_axi_bvalid <= 1'b0;
       s_axi_bresp <= Okay;
     end else begin
-      address_full <= address_full_next;
-      data_full <= data_full_next;
-      s_axi_awready <= !address_full_next;
-      s_axi_wready <= !data_full_next;
+      s_axi_awready <= !address_full_next && !response_full_next;
+      s_axi_wready <= !data_full_next && !response_full_next;
+      s_axi_bvalid <= response_full_next;
       if (write_now) begin
-        s_axi_bvalid <= 1'b1;
         s_axi_bresp <= write_response;
-      end else if (write_done) begin
-        s_axi_bvalid <= 1'b0;
+      end else if (response_full && s_axi_bready) begin
         s_axi_bresp <= Okay;
       end
     end
@@ -126,16 +139,18 @@
   logic        data_clk;
   logic        read_clk;
 
+  // The write's holding registers load while their request is free, from the registers above, so
+  // that a handshake that the write channel takes always has its address and data.
   hf_clock_gate u_address_gate (
     .clk         (clk),
-    .enable      (s_axi_awready),
+    .enable      (!address_full && !response_full),
     .test_enable (scan_en),
     .clk_gated   (address_clk)
   );
 
   hf_clock_gate u_data_gate (
     .clk         (clk),
-    .enable      (s_axi_wready),
+    .enable      (!data_full && !response_full),
     .test_enable (scan_en),
     .clk_gated   (data_clk)
   );
