--- a/rtl/hf_config.sv
+++ b/rtl/hf_config.sv
@@ -57,13 +57,11 @@
 
   always_ff @(posedge copy_clk or negedge arst_n) begin
     if (!arst_n) begin
-      line_period <= LinePeriodReset;
       threshold_copy <= ThresholdReset;
       halo_shift_copy <= 4'd0;
       pileup <= 288'd0;
       kernel_copy <= 384'd0;
     end else begin
-      line_period <= table_line_period;
       threshold_copy <= table_threshold;
       halo_shift_copy <= table_halo_shift;
       pileup <= table_pileup;
@@ -71,6 +69,20 @@
     end
   end
 
+  // The copy of LINE_PERIOD takes the reset synchronously, so that it changes only at clock edges:
+  // the start of frame and the status events are decided from it (hf_input, EDGE-ONLY COPIES). Its
+  // only reader, the raster timer, is cleared at once and held until the release, so the copy
+  // returns to its reset value at the first edge after the fall.
+  /* verilator lint_off SYNCASYNCNET */
+  always_ff @(posedge clk) begin
+    if (!arst_n) begin
+      line_period <= LinePeriodReset;
+    end else if (copy) begin
+      line_period <= table_line_period;
+    end
+  end
+  /* verilator lint_on SYNCASYNCNET */
+
   // The copy is made at the edge that ends the start-of-frame beat's cycle, so that beat is
   // compared with the register file's threshold whenever a commit is waiting.
   assign sat_threshold = (!running && commit_pending && !commit_ack) ? table_threshold : threshold_copy;
--- a/rtl/hf_input.sv
+++ b/rtl/hf_input.sv
@@ -22,8 +22,8 @@
   output logic [2:0]  line_slot,      // line slot modulo 6
   output logic [2:0]  line_count,     // line slots since the start of frame, held at 4
 
-  output logic        sof_accepted,
-  output logic        frame_stop,
+  output logic        sof_accepted,   // a start of frame accepted at the last edge
+  output logic        frame_stop,     // status events, decided from the edge-only copies below
   output logic        raster_error,
   output logic        dropped,
 
@@ -74,12 +74,13 @@
   logic output_row_complete;   // row L - 2, the row that leaves in this line slot
   logic line_start;
   logic frame_start;
-  logic running_next;
   logic line_last_beat;
   logic expecting;
   logic markers_ok;
+  logic timer_error;
   logic frame_end;
   logic line_end;
+  logic timer_stop;
 
   // An idle timer rests at line cycle 0, so a start of frame is checked as beat 0 of line 0.
   assign line_start = line_cycle == 12'd0;
@@ -93,26 +94,12 @@
                    && (!beat_eof || line_last_beat);
 
   assign hist_valid = expecting && beat_valid && markers_ok;
-  assign raster_error = expecting ? !(beat_valid && markers_ok) : (running && beat_valid);
-  assign dropped = beat_valid && !hist_valid;
-  assign frame_end = raster_error || (hist_valid && beat_eof);
+  assign timer_error = expecting ? !(beat_valid && markers_ok) : (running && beat_valid);
+  assign frame_end = timer_error || (hist_valid && beat_eof);
 
   // LINE AND FRAME END
   assign line_end = line_cycle == line_period - 12'd1;
-  assign frame_stop = line_end && (line_count != 3'd0) && !last_row_complete;
-
-  // START OF FRAME FOR THE STATUS AND THE COPY
-  // sof_accepted is frame_start from a register of its own, which the reset does not clear at once,
-  // so a start of frame accepted at an edge before the reset falls reaches the status bits, the
-  // copy and the commit acknowledge whole. The reset gates its input, so no start is taken while it
-  // lasts; edges 1 and 2 after the release are ignored as by the input register.
-  assign running_next = !frame_stop && (running || frame_start);
-
-  /* verilator lint_off SYNCASYNCNET */
-  always_ff @(posedge clk) begin
-    sof_accepted <= rst_n && hist_in_valid && hist_in_sof && !running_next;
-  end
-  /* verilator lint_on SYNCASYNCNET */
+  assign timer_stop = line_end && (line_count != 3'd0) && !last_row_complete;
 
   // RASTER TIMER
   always_ff @(posedge clk or negedge rst_n) begin
@@ -126,7 +113,7 @@
       row_complete <= 1'b0;
       last_row_complete <= 1'b0;
       output_row_complete <= 1'b0;
-    end else if (frame_stop) begin
+    end else if (timer_stop) begin
       running <= 1'b0;
       line_cycle <= 12'd0;
       line_slot <= 3'd0;
@@ -162,6 +149,117 @@
     end
   end
 
+  // EDGE-ONLY COPIES
+  // The input register's markers and the raster timer's state that the schedule checks read, again
+  // in registers that take the reset synchronously: they change only at clock edges, and equal the
+  // registers above whenever rst_n is high. The start of frame and the status events are decided
+  // from them and from line_period, the core's copy of LINE_PERIOD, which takes the reset in the same
+  // way (hf_config), and gated by rst_n, their only input that changes between edges. At the edge after a reset's fall every
+  // register that reads them therefore takes either the next state from before the fall or the one
+  // that the reset gives, whatever the order in which the fall reaches the registers above.
+  logic        beat_valid_e;
+  logic        beat_sof_e;
+  logic        beat_sol_e;
+  logic        beat_eol_e;
+  logic        beat_eof_e;
+  logic        running_e;
+  logic [11:0] line_cycle_e;
+  logic [2:0]  line_count_e;
+  logic        input_ended_e;
+  logic        row_complete_e;
+  logic        last_row_complete_e;
+  logic        frame_start_e;
+  logic        expecting_e;
+  logic        markers_ok_e;
+  logic        hist_valid_e;
+  logic        raster_error_e;
+  logic        frame_end_e;
+  logic        frame_stop_e;
+  logic        running_next;
+
+  assign frame_start_e = !running_e && beat_valid_e && beat_sof_e;
+  assign expecting_e = frame_start_e || (running_e && !input_ended_e && !line_cycle_e[11]);
+  assign markers_ok_e = (beat_sof_e == !running_e)
+                     && (beat_sol_e == (line_cycle_e == 12'd0))
+                     && (beat_eol_e == (line_cycle_e == LastBeatCycle))
+                     && (!beat_eof_e || (line_cycle_e == LastBeatCycle));
+  assign hist_valid_e = expecting_e && beat_valid_e && markers_ok_e;
+  assign raster_error_e = expecting_e ? !(beat_valid_e && markers_ok_e) : (running_e && beat_valid_e);
+  assign frame_end_e = raster_error_e || (hist_valid_e && beat_eof_e);
+  assign frame_stop_e = (line_cycle_e == line_period - 12'd1) && (line_count_e != 3'd0)
+                     && !last_row_complete_e;
+  assign running_next = !frame_stop_e && (running_e || frame_start_e);
+
+  /* verilator lint_off SYNCASYNCNET */
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_valid_e <= 1'b0;
+      beat_sof_e <= 1'b0;
+      beat_sol_e <= 1'b0;
+      beat_eol_e <= 1'b0;
+      beat_eof_e <= 1'b0;
+      running_e <= 1'b0;
+      line_cycle_e <= 12'd0;
+      line_count_e <= 3'd0;
+      input_ended_e <= 1'b0;
+      row_complete_e <= 1'b0;
+      last_row_complete_e <= 1'b0;
+    end else begin
+      beat_valid_e <= hist_in_valid;
+      beat_sof_e <= hist_in_sof;
+      beat_sol_e <= hist_in_sol;
+      beat_eol_e <= hist_in_eol;
+      beat_eof_e <= hist_in_eof;
+      if (frame_stop_e) begin
+        running_e <= 1'b0;
+        line_cycle_e <= 12'd0;
+        line_count_e <= 3'd0;
+        input_ended_e <= 1'b0;
+        row_complete_e <= 1'b0;
+        last_row_complete_e <= 1'b0;
+      end else if (running_e || frame_start_e) begin
+        running_e <= 1'b1;
+        if (line_cycle_e == line_period - 12'd1) begin
+          line_cycle_e <= 12'd0;
+          if (line_count_e != 3'd4) begin
+            line_count_e <= line_count_e + 3'd1;
+          end
+          row_complete_e <= 1'b0;
+          last_row_complete_e <= row_complete_e;
+        end else begin
+          line_cycle_e <= line_cycle_e + 12'd1;
+          if (hist_valid_e && (line_cycle_e == LastBeatCycle)) begin
+            row_complete_e <= 1'b1;
+          end
+        end
+        if (frame_end_e) begin
+          input_ended_e <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // START OF FRAME FOR THE STATUS AND THE COPY
+  // sof_accepted is the start of frame from a register of its own, which the reset does not clear
+  // at once, so a start of frame accepted at an edge before the reset falls reaches the status bits,
+  // the copy and the commit acknowledge whole. No start is taken while the reset lasts; edges 1 and
+  // 2 after the release are ignored as by the input register.
+  always_ff @(posedge clk) begin
+    sof_accepted <= rst_n && hist_in_valid && hist_in_sof && !running_next;
+  end
+
+  assign frame_stop = rst_n && frame_stop_e;
+  assign raster_error = rst_n && raster_error_e;
+  assign dropped = rst_n && beat_valid_e && !hist_valid_e;
+  /* verilator lint_on SYNCASYNCNET */
+
+  // The copies equal the registers that they repeat while the reset is high.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    {beat_valid_e, beat_sof_e, beat_sol_e, beat_eol_e, beat_eof_e, running_e, line_cycle_e, line_count_e,
+     input_ended_e, row_complete_e, last_row_complete_e}
+    == {beat_valid, beat_sof, beat_sol, beat_eol, beat_eof, running, line_cycle, line_count,
+        input_ended, row_complete, last_row_complete});
+
   // SLICE WRITE STREAM
   assign hist_beat = line_cycle[2:0];
   assign hist_addr = {line_slot[0], line_cycle[10:3]};
