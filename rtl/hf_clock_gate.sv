// Latch-based clock gate with scan test enable.
module hf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_gate (
    .GCLK(clk_gated),
    .GATE(enable),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
