// After a core reset the raster timer sends no processing beat to the slices before a start of frame.
module ctl_start_proof #(
  parameter int VARIANT          = 0,
  parameter bit LINE_PERIOD_FREE = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  if (LINE_PERIOD_FREE) begin : g_free_line_period
    always_comb begin
      assume (dut.u_config.line_period >= 12'd2080);
    end
  end

  logic core_rst_n;
  logic started;

  assign core_rst_n = dut.core_rst_n;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
    end else if (dut.ctl_valid && dut.ctl_sof) begin
      started <= 1'b1;
    end
  end

  // The fault case asks for a start of frame on every beat of the first row.
  always_comb begin
    if (dut.ctl_valid) begin
      assert (dut.ctl_sof || (started && VARIANT != 9));
    end
  end

endmodule
