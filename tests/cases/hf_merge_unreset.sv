// Output merge with its valid register left out of reset, a deliberate fault for the reset check.
module hf_merge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_valid,
  input  logic        slice_sof,
  input  logic        slice_sol,
  input  logic        slice_eol,
  input  logic        slice_eof,
  input  logic [95:0] slice_bins,

  output logic        hist_out_valid,
  output logic [95:0] hist_out_data,
  output logic        hist_out_sof,
  output logic        hist_out_sol,
  output logic        hist_out_eol,
  output logic        hist_out_eof
);

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin

      hist_out_data <= 96'd0;
      hist_out_sof <= 1'b0;
      hist_out_sol <= 1'b0;
      hist_out_eol <= 1'b0;
      hist_out_eof <= 1'b0;
    end else begin
      hist_out_valid <= slice_valid;
      hist_out_data <= slice_bins;
      hist_out_sof <= slice_sof;
      hist_out_sol <= slice_sol;
      hist_out_eol <= slice_eol;
      hist_out_eof <= slice_eof;
    end
  end

endmodule
