  // RASTER LEMMAS
  // The processing stream and every slice's delay line follow the raster timer. A beat at slice
  // stage k left the timer k + 2 cycles ago, in the processing window of a complete row, and no
  // line ends while it travels, because LINE_PERIOD is at least 2,080. The lemmas are proved
  // together with each harness's own check, and let induction start from any such state. Fault
  // cases leave them out, so that the search for a counterexample has the check alone.
  localparam int LAST_STAGE = 24;

  logic        running;
  logic [11:0] line_cycle;
  logic [2:0]  line_count;
  logic        row_ready;
  logic        last_row_ready;

  assign running        = dut.running;
  assign line_cycle     = dut.line_cycle;
  assign line_count     = dut.line_count;
  assign row_ready      = dut.u_input.output_row_complete;
  assign last_row_ready = dut.u_input.last_row_complete;

  if (LEMMAS) begin : g_raster_lemmas
    always_comb begin
      if (!running) begin
        assert (line_cycle == 12'd0 && line_count == 3'd0 && !row_ready && !last_row_ready);
      end
      assert (line_count <= 3'd4);
      assert (!last_row_ready || line_count >= 3'd1);
      assert (!row_ready || line_count >= 3'd2);
      assert (!(running && line_count >= 3'd2) || row_ready);
      assert (dut.ctl_valid == (running && row_ready && line_cycle >= 12'd6 && line_cycle <= 12'd2053));
      if (dut.ctl_valid) begin
        assert (dut.ctl_beat == 3'(line_cycle + 12'd2));
        assert (dut.ctl_sof == (line_count == 3'd2 && line_cycle == 12'd6));
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_delay_line
      for (genvar stage = 0; stage <= LAST_STAGE; stage++) begin : g_stage
        logic       valid;
        logic [2:0] beat;
        logic       sof;

        assign valid = dut.g_slice[q].u_slice.ctl_valid_delay[stage];
        assign beat  = dut.g_slice[q].u_slice.ctl_beat_delay[stage];
        assign sof   = dut.g_slice[q].u_slice.ctl_marker_delay[stage][3];

        always_comb begin
          assert (valid == (running && row_ready
                            && line_cycle >= 12'(7 + stage) && line_cycle <= 12'(2054 + stage)));
          if (valid) begin
            assert (beat == 3'(line_cycle + 12'd1 - 12'(stage)));
            assert (sof == (line_count == 3'd2 && line_cycle == 12'(7 + stage)));
          end
        end
      end
    end
  end
