--- a/rtl/hawkfish.sv
+++ b/rtl/hawkfish.sv
@@ -47,7 +47,8 @@
 );
 
   // RESETS
-  // Registers that the other clock domain reads take these resets synchronously.
+  // Registers that the other clock domain reads take these resets synchronously. The commit
+  // acknowledge takes none, and the AXI reset clears it through commit_pending.
   /* verilator lint_off SYNCASYNCNET */
   logic core_rst_n;
   logic axi_rst_n;
--- a/rtl/hf_config.sv
+++ b/rtl/hf_config.sv
@@ -89,7 +89,6 @@
       status_flags <= 3'd0;
       status_defaults <= 1'b1;
       status_busy <= 1'b0;
-      commit_ack <= 1'b0;
     end else begin
       status_flags <= (status_flags & ~clear) | {dropped, raster_error, copy};
       if (copy) begin
@@ -100,10 +99,15 @@
       end else if (frame_stop) begin
         status_busy <= 1'b0;
       end
-      commit_ack <= copy || (commit_ack && commit_pending);
     end
   end
 
+  // A core reset leaves the acknowledge running, so that a commit copied before the reset
+  // always finishes its handshake, whatever the phase of clk_axi.
+  always_ff @(posedge clk) begin
+    commit_ack <= copy || (commit_ack && commit_pending);
+  end
+
   // CONFIGURATION BUS
   logic [4:0]  bus_word;
   logic [15:0] bus_data;
