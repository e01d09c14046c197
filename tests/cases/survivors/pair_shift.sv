// A copy of the strip's bin pair shift register on an ungated clock, beside the real one.
module pair_shift_proof #(
  parameter int VARIANT          = 1,
  parameter bit LINE_PERIOD_FREE = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // LINE PERIOD
  if (LINE_PERIOD_FREE) begin : g_free_line_period
    always_comb begin
      assume (dut.u_config.line_period >= 12'd2080);
    end
  end

  localparam bit LEMMAS = VARIANT != 9;

`include "raster_lemmas.svh"

  // MUTATED COPY OF pair_shift
  // With the test enable of its clock gate inverted, the shift register loads in every cycle
  // instead of in beats 0 to 3 at stage 22. Lane stage C reads its two lowest pairs in beats 0 to 3
  // at stage 23, each after the load or shift of the cycle before, which happens in both. The extra
  // shifts in beats 4 to 7 and between lines are overwritten by the next pixel's load.
  // The fault case takes the load select one stage late.
  localparam int LOAD_STAGE = VARIANT == 9 ? 23 : 22;

  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic             load_valid;
    logic [2:0]       load_beat;
    logic             read_valid;
    logic [2:0]       read_beat;
    logic             stage_c_load;
    logic [7:0][23:0] lookahead;
    logic [7:0][23:0] pairs;
    logic [7:0][23:0] copy;

    assign load_valid   = dut.g_slice[q].u_slice.ctl_valid_delay[LOAD_STAGE];
    assign load_beat    = dut.g_slice[q].u_slice.ctl_beat_delay[LOAD_STAGE];
    assign read_valid   = dut.g_slice[q].u_slice.ctl_valid_delay[23];
    assign read_beat    = dut.g_slice[q].u_slice.ctl_beat_delay[23];
    assign stage_c_load = dut.g_slice[q].u_slice.lane_enable[2];
    assign lookahead    = dut.g_slice[q].u_slice.u_hist_buffer.lookahead2_word;
    assign pairs        = dut.g_slice[q].u_slice.u_hist_buffer.pair_shift;

    always_ff @(posedge clk_core) begin
      for (int pair = 0; pair < 6; pair++) begin
        copy[pair] <= (load_valid && load_beat == 3'd0) ? lookahead[pair] : copy[pair + 2];
      end
      copy[7:6] <= lookahead[7:6];
    end

    // Lemma: in beats 0 to 3 at stage 23 the copy and the real register agree in every pair.
    always_comb begin
      if (read_valid && !read_beat[2] && VARIANT != 9) begin
        assert (copy == pairs);
      end
    end

    // READ
    always_comb begin
      if (stage_c_load) begin
        assert (copy[1:0] == pairs[1:0]);
      end
    end
  end

endmodule
