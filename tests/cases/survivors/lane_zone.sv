// The zone select of the lanes with bit 0 of the lane cycle inverted, beside the real one.
module lane_zone_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // MUTATED COPY OF upper_zone
  // The fault case inverts bit 1, which carries the zone.
  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic [2:0] lane_cycle;
    logic [2:0] mutated_cycle;

    assign lane_cycle    = dut.g_slice[q].u_slice.lane_cycle;
    assign mutated_cycle = VARIANT == 9 ? lane_cycle ^ 3'b010 : lane_cycle ^ 3'b001;

    always_comb begin
      assert ((mutated_cycle >= 3'd2) == dut.g_slice[q].u_slice.upper_zone);
    end
  end

endmodule
