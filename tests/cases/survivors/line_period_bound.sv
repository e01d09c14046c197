// The core's copy of LINE_PERIOD never goes below the bound that the register file enforces.
module line_period_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  localparam logic [11:0] BOUND = VARIANT == 9 ? 12'd2081 : 12'd2080;  // fault case: one above the bound

  // From the end of the first reset on: the copy takes the core reset at the clock, so it holds its
  // power-up value until an edge in reset.
  always_comb begin
    if (reset_cycles == 3'd4) begin
      assert (dut.u_config.line_period >= BOUND);
    end
  end

endmodule
