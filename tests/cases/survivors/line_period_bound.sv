// The core's copy of LINE_PERIOD never goes below the bound that the register file enforces.
module line_period_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  localparam logic [11:0] BOUND = VARIANT == 9 ? 12'd2081 : 12'd2080;  // fault case: one above the bound

  always_comb begin
    assert (dut.u_config.line_period >= BOUND);
  end

endmodule
