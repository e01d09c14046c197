// No start of frame meets a commit whose acknowledge is still high.
module commit_copy_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // COPY CONDITION
  // With '!commit_ack' stuck at 1 the copy would follow frame_start && commit_pending, which
  // differs from the real copy only in such a cycle. The fault case leaves out the acknowledge,
  // so any commit fails it.
  logic frame_start;
  logic commit_pending;
  logic commit_ack;

  assign frame_start    = dut.u_config.frame_start;
  assign commit_pending = dut.u_config.commit_pending;
  assign commit_ack     = dut.u_config.commit_ack;

  always_comb begin
    assert (!(frame_start && commit_pending && (commit_ack || VARIANT == 9)));
  end

  // LEMMAS
  // The acknowledge rises with the copy at line cycle 1 of a frame and falls within three cycles,
  // unless a core reset cuts it short.
  always_comb begin
    assert (dut.u_config.line_period >= 12'd2080);
    if (commit_ack && dut.core_rst_n) begin
      assert (dut.u_input.running && dut.u_input.line_count == 3'd0 && dut.u_input.line_cycle <= 12'd3);
    end
    if (commit_ack && commit_pending && dut.core_rst_n) begin
      assert (dut.u_input.line_cycle <= 12'd2);
    end
  end

endmodule
