// A staged halo shift that loads on every configuration word, beside the real one.
module shift_staging_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // MUTATED COPY OF staged_shift
  // With the address compare stuck at 1 the staged shift takes bits 3:0 of every word. It is read
  // only by the active copy, at a start of frame in the slice, where the copy must agree. The fault
  // case asks that in every cycle.
  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic       rst_n;
    logic       frame_start;
    logic [3:0] shift_copy;

    assign rst_n       = dut.g_slice[q].u_slice.rst_n;
    assign frame_start = dut.g_slice[q].u_slice.u_kernel.frame_start;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        shift_copy <= 4'd0;
      end else if (dut.g_slice[q].u_slice.cfg_valid_q) begin
        shift_copy <= dut.g_slice[q].u_slice.cfg_data_q[3:0];
      end
    end

    always_comb begin
      if (frame_start || VARIANT == 9) begin
        assert (shift_copy == dut.g_slice[q].u_slice.u_kernel.staged_shift);
      end
    end
  end

endmodule
