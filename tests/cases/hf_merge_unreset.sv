// Output merge with its valid register left out of reset, a deliberate fault for the reset check.
module hf_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  logic data_clk;

  // OUTPUT REGISTER
  // The slices' output registers send zeros while their valid is low, so the data and markers
  // need a clock only while valid is high and in the cycle after, which clears them.
  hf_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (slice_valid || hist_out_valid),
    .test_enable(scan_en),
    .clk_gated  (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      hist_out_valid <= slice_valid;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_out_data <= 96'd0;
      hist_out_sof <= 1'b0;
      hist_out_sol <= 1'b0;
      hist_out_eol <= 1'b0;
      hist_out_eof <= 1'b0;
    end else begin
      hist_out_data <= slice_bins;
      hist_out_sof <= slice_sof;
      hist_out_sol <= slice_sol;
      hist_out_eol <= slice_eol;
      hist_out_eof <= slice_eof;
    end
  end

endmodule
