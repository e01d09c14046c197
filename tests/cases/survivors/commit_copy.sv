// No start of frame meets a commit whose acknowledge is still high.
module commit_copy_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // COPY CONDITION
  // With '!commit_ack' stuck at 1 the copy would follow sof_accepted && commit_pending, which
  // differs from the real copy only in such a cycle. The fault case leaves out the acknowledge,
  // so any commit fails it.
  logic sof_accepted;
  logic commit_pending;
  logic commit_ack;

  assign sof_accepted   = dut.u_config.sof_accepted;
  assign commit_pending = dut.u_config.commit_pending;
  assign commit_ack     = dut.u_config.commit_ack;

  // Checked from the end of the first reset on: sof_accepted has no reset of its own and takes 0
  // at the first edge in reset, so before that edge it holds its power-up value.
  always_comb begin
    if (reset_cycles == 3'd4) begin
      assert (!(sof_accepted && commit_pending && (commit_ack || VARIANT == 9)));
    end
  end

  // LEMMAS
  // The acknowledge rises with the copy at line cycle 1 of a frame and falls within three cycles,
  // unless a core reset meets it: the copy is also made at the edge where a core reset acts, with
  // the raster timer cleared. ack_met_reset is set while the acknowledge is high and a core reset
  // has met it since it rose.
  logic ack_met_reset = 1'b0;

  always_ff @(posedge clk_core) begin
    ack_met_reset <= (dut.u_config.copy || (commit_ack && commit_pending)) && (ack_met_reset || !dut.core_rst_n);
  end

  always_comb begin
    if (reset_cycles == 3'd4) begin
      assert (dut.u_config.line_period >= 12'd2080);  // the copy holds its power-up value until reset
    end
    if (commit_ack && dut.core_rst_n && !ack_met_reset) begin
      assert (dut.u_input.running && dut.u_input.line_count == 3'd0 && dut.u_input.line_cycle <= 12'd3);
    end
    if (commit_ack && commit_pending && dut.core_rst_n && !ack_met_reset) begin
      assert (dut.u_input.line_cycle <= 12'd2);
    end
  end

endmodule
