// Mutated copies of the strip's beats_intact register beside the real one.
module beats_intact_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // MUTATED COPY OF beats_intact
  // The register is read only by the write request, in a valid beat 7. Where the copy agrees with
  // the real register in every such beat, the mutated strip writes, and so does everything else,
  // exactly as the real one.
  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic       rst_n;
    logic       valid;
    logic [2:0] beat;
    logic       intact;
    logic       mutated;

    assign rst_n  = dut.g_slice[q].u_slice.u_hist_buffer.rst_n;
    assign valid  = dut.g_slice[q].u_slice.u_hist_buffer.beat_valid;
    assign beat   = dut.g_slice[q].u_slice.u_hist_buffer.beat;
    assign intact = dut.g_slice[q].u_slice.u_hist_buffer.beats_intact;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        mutated <= 1'b0;
      end else begin
        case (VARIANT)
          1:       mutated <= valid && (1'b1 || mutated);           // 'beat == 3'd0' stuck at 1
          2:       mutated <= valid && (beat == 3'd0 || 1'b1);      // beats_intact stuck at 1 in the OR
          3:       mutated <= valid && (beat != 3'd0 || mutated);   // 'beat == 3'd0' inverted
          4:       mutated <= 1'b1;                                 // the whole expression stuck at 1
          9:       mutated <= valid && (beat == 3'd7 || mutated);   // fault case: the chain starts at beat 7
          default: mutated <= valid && (beat == 3'd0 || mutated);
        endcase
      end
    end

    always_comb begin
      if (valid && beat == 3'd7) begin
        assert (mutated == intact);
      end
    end
  end

endmodule
