// A write-assembly slot that also loads on beats that were not accepted, beside the real one.
module slot_load_proof #(
  parameter int VARIANT = 4
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // The fault case also loads the slot on the next beat's edge.
  localparam int SLOT = VARIANT == 9 ? 0 : VARIANT;

  // MUTATED COPY OF ONE WRITE-ASSEMBLY SLOT
  // With beat_valid stuck at 1 in its gate enable, slot SLOT loads on every beat SLOT. The slots
  // are read only by the SRAMs, at the edge of a write, where the copy must agree.
  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic        valid;
    logic [2:0]  beat;
    logic [23:0] incoming;
    logic [23:0] slot_bins;
    logic        sram_write;
    logic [23:0] copy;

    assign valid      = dut.g_slice[q].u_slice.u_hist_buffer.beat_valid;
    assign beat       = dut.g_slice[q].u_slice.u_hist_buffer.beat;
    assign incoming   = dut.g_slice[q].u_slice.u_hist_buffer.beat_bins;
    assign slot_bins  = dut.g_slice[q].u_slice.u_hist_buffer.gen_assembly[SLOT].slot_bins;
    assign sram_write = dut.g_slice[q].u_slice.u_hist_buffer.sram_enable
                        && dut.g_slice[q].u_slice.u_hist_buffer.sram_write;

    always_ff @(posedge clk_core) begin
      if (beat == 3'(SLOT) || (VARIANT == 9 && valid && beat == 3'd7)) begin
        copy <= incoming;
      end
    end

    always_comb begin
      if (sram_write) begin
        assert (copy == slot_bins);
      end
    end
  end

endmodule
