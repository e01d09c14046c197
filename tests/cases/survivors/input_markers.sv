// An end-of-line input register without its reset, beside the real one.
module input_markers_proof #(
  parameter int VARIANT = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // MUTATED COPY OF beat_eol
  // Without its reset the register loads hist_in_eol at every edge, in reset too. It is read only
  // by the marker check, so the copy's check must give the real acceptance and raster error in
  // every cycle. The fault case asks the copy to equal the register in every cycle.
  logic eol_copy;
  logic markers_copy;
  logic accepted_copy;
  logic error_copy;

  always_ff @(posedge clk_core) begin
    eol_copy <= hist_in_eol;
  end

  assign markers_copy = (dut.u_input.beat_sof == !dut.u_input.running)
                     && (dut.u_input.beat_sol == dut.u_input.line_start)
                     && (eol_copy == dut.u_input.line_last_beat)
                     && (!dut.u_input.beat_eof || dut.u_input.line_last_beat);
  assign accepted_copy = dut.u_input.expecting && dut.u_input.beat_valid && markers_copy;
  assign error_copy = dut.u_input.expecting ? !(dut.u_input.beat_valid && markers_copy)
                                            : (dut.u_input.running && dut.u_input.beat_valid);

  always_comb begin
    if (VARIANT == 9) begin
      assert (eol_copy == dut.u_input.beat_eol);
    end else begin
      assert (accepted_copy == dut.u_input.hist_valid);
      assert (error_copy == dut.u_input.raster_error);
    end
  end

endmodule
