// Lane stage C and the result buffer of slice 1 with their enables held open, beside the real ones.
module lane_loads_proof #(
  parameter int VARIANT = 1
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  localparam int OUTPUT_STAGE = 24;
  localparam int STAGE_C      = 23;

  // MUTATED COPIES
  //   1  stage C loads whenever its beat is 0 to 3, with ctl_valid_delay[23] stuck at 1
  //   2  the result buffer also loads in beat 7, with 'result_beat != 3'd7' stuck at 1
  // Both registers are read only while ctl_valid_delay[24] is high, where the copy must agree.
  // The fault case (9) asks that of stage C in every cycle.
  logic                  output_valid;
  logic [2:0]            output_beat;
  logic [2:0]            stage_c_beat;
  logic [3:0][11:0]      corrected;
  logic [3:0][11:0]      corrected_copy;
  logic [3:0][1:0][11:0] result_pairs;
  logic [3:0][1:0][11:0] pairs_copy;

  assign output_valid = dut.g_slice[1].u_slice.ctl_valid_delay[OUTPUT_STAGE];
  assign output_beat  = dut.g_slice[1].u_slice.ctl_beat_delay[OUTPUT_STAGE];
  assign stage_c_beat = dut.g_slice[1].u_slice.ctl_beat_delay[STAGE_C];
  assign result_pairs = dut.g_slice[1].u_slice.gen_four_lanes.result_pairs;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [21:0] halo;
    logic [11:0] count;

    assign halo             = dut.g_slice[1].u_slice.gen_lane[lane].u_lane.halo;
    assign count            = dut.g_slice[1].u_slice.gen_lane[lane].u_lane.count;
    assign corrected[lane]  = dut.g_slice[1].u_slice.gen_lane[lane].u_lane.corrected;

    always_ff @(posedge clk_core) begin
      if (!stage_c_beat[2]) begin
        corrected_copy[lane] <= (halo > 22'(count)) ? 12'd0 : count - halo[11:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_valid) begin
      for (int position = 0; position < 3; position++) begin
        if (output_beat == 3'(position + 1)) begin
          pairs_copy[position] <= corrected[1:0];
        end else if (output_beat == 3'(position)) begin
          pairs_copy[position] <= corrected[3:2];
        end else begin
          pairs_copy[position] <= pairs_copy[position + 1];
        end
      end
      pairs_copy[3] <= corrected[3:2];
    end
  end

  always_comb begin
    case (VARIANT)
      1: if (output_valid)
           assert (corrected_copy == corrected);
      2: if (output_valid && output_beat != 3'd0)
           assert (pairs_copy[0] == result_pairs[0]);
      9: assert (corrected_copy == corrected);
      default: ;
    endcase
  end

  // LEMMAS
  // A processing beat after beat 0 follows the previous beat of its pixel through the timer's
  // control register and every stage of the slice's delay line. From beat 2 on the buffer and its
  // copy hold the same pairs, and in beat 1 the two positions that were loaded in beat 0.
  logic                       ctl_valid;
  logic [2:0]                 ctl_beat;
  logic [OUTPUT_STAGE:0]      valid_line;
  logic [OUTPUT_STAGE:0][2:0] beat_line;

  assign ctl_valid  = dut.u_input.ctl_valid;
  assign ctl_beat   = dut.u_input.ctl_beat;
  assign valid_line = dut.g_slice[1].u_slice.ctl_valid_delay;
  assign beat_line  = dut.g_slice[1].u_slice.ctl_beat_delay;

  always_comb begin
    if (reset_cycles == 3'd4) begin
      assert (dut.u_config.line_period >= 12'd2080);  // the copy holds its power-up value until reset
    end
    if (ctl_valid) begin
      assert (dut.u_input.running && dut.u_input.output_row_complete);
      assert (dut.u_input.line_cycle >= 12'd6 && dut.u_input.line_cycle <= 12'd2053);
      assert (ctl_beat == 3'(dut.u_input.line_cycle + 12'd2));
    end
    if (ctl_valid && ctl_beat != 3'd0) begin
      assert (valid_line[0] && beat_line[0] == ctl_beat - 3'd1);
    end
    for (int stage = 0; stage < OUTPUT_STAGE; stage++) begin
      if (valid_line[stage] && beat_line[stage] != 3'd0) begin
        assert (valid_line[stage + 1] && beat_line[stage + 1] == beat_line[stage] - 3'd1);
      end
    end
    if (VARIANT == 2 && output_valid && output_beat >= 3'd2) begin
      assert (pairs_copy == result_pairs);
    end
    if (VARIANT == 2 && output_valid && output_beat == 3'd1) begin
      assert (pairs_copy[0] == result_pairs[0] && pairs_copy[3] == result_pairs[3]);
    end
  end

endmodule
