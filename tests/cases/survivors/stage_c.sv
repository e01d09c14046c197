// Copies of the strip's lane stage C registers on an ungated clock, beside the real ones.
module stage_c_proof #(
  parameter int VARIANT          = 1,
  parameter bit LINE_PERIOD_FREE = 0,
  parameter int CHECKED          = -1   // one lane, or all lanes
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

  // MUTATED COPIES OF corrected
  // With lane_enable[2] stuck at 1, stage C of every lane loads in every cycle instead of in beats
  // 0 to 3 at stage 23. Its inputs are the products of stage B, the lowest bin pairs and halo_shift.
  // Stage B and the pairs load only in beats 0 to 3 at stage 22, and halo_shift only at a start of
  // frame, so from beat 3 at stage 23 to the next pixel's beat 0 the extra loads take the value that
  // stage C already holds. The result buffer and the output register read stage C at stage 24, in
  // beats 0 to 6, and beat 0 follows a load in both.
  // The fault case loads the copy one stage late.
  // Each proof checks one lane (CHECKED = 4q + j), as induction over all 16 lanes at once was still
  // undecided after 13 minutes, while one lane takes seconds.
  localparam int LOAD_STAGE = VARIANT == 9 ? 24 : 23;

  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic       load_valid;
    logic [2:0] load_beat;
    logic       read_valid;
    logic [2:0] read_beat;

    assign load_valid = dut.g_slice[q].u_slice.ctl_valid_delay[LOAD_STAGE];
    assign load_beat  = dut.g_slice[q].u_slice.ctl_beat_delay[LOAD_STAGE];
    assign read_valid = dut.g_slice[q].u_slice.ctl_valid_delay[24];
    assign read_beat  = dut.g_slice[q].u_slice.ctl_beat_delay[24];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [21:0] halo;
      logic [11:0] count;
      logic [11:0] corrected;
      logic [11:0] copy;

      assign halo      = dut.g_slice[q].u_slice.gen_lane[lane].u_lane.halo;
      assign count     = dut.g_slice[q].u_slice.gen_lane[lane].u_lane.count;
      assign corrected = dut.g_slice[q].u_slice.gen_lane[lane].u_lane.corrected;

      always_ff @(posedge clk_core) begin
        if (VARIANT != 9 || (load_valid && !load_beat[2])) begin
          if (halo > 22'(count)) begin
            copy <= '0;
          end else begin
            copy <= count - halo[11:0];
          end
        end
      end

      if (CHECKED < 0 || CHECKED == 4 * q + lane) begin : g_checked
        // Lemma: at stage 24 the copy holds what stage C holds, in all eight beats.
        always_comb begin
          if (LEMMAS && read_valid) begin
            assert (copy == corrected);
          end
        end

        // READS
        always_comb begin
          if (read_valid && read_beat != 3'd7) begin
            assert (copy == corrected);
          end
        end
      end
    end
  end

endmodule
