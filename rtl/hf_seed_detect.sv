// Saturation test of every beat and seed record of every pixel.
module hf_seed_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [95:0]  beat_data,
  input  logic         beat_accepted,
  input  logic         running,
  input  logic [2:0]   phase,

  input  logic [11:0]  sat_threshold,
  input  logic [287:0] pileup,

  output logic [15:0]  record
);

  // THRESHOLD COMPARES
  logic [1:0] saturated [4];
  logic [3:0] saturated_count;

  always_comb begin
    saturated_count = 4'd0;
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 2; j++) begin
        saturated[q][j] = beat_data[24 * q + 12 * j +: 12] >= sat_threshold;
        saturated_count = saturated_count + {3'd0, saturated[q][j]};
      end
    end
  end

  // ACCUMULATION OVER THE PIXEL
  logic       first_beat;
  logic [3:0] found;
  logic [3:0] position [4];   // {beat, bin of the pair} of the first saturated bin of a quarter
  logic [5:0] count;
  logic       all_accepted;

  assign first_beat = phase == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 4'd0;
      for (int q = 0; q < 4; q++) begin
        position[q] <= 4'd0;
      end
      count <= 6'd0;
      all_accepted <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (first_beat || !found[q]) begin
          found[q] <= |saturated[q];
          position[q] <= {phase, !saturated[q][0]};
        end
      end
      if (first_beat) begin
        count <= {2'd0, saturated_count};
      end else if (!count[5]) begin
        count <= count + {2'd0, saturated_count};
      end
      all_accepted <= (first_beat || all_accepted) && beat_accepted;
    end
  end

  // RETURN BIN AND AMPLITUDE
  logic [5:0] lowest_bin;
  logic [4:0] pileup_index;
  logic [8:0] amplitude;
  logic       record_valid;

  always_comb begin
    if (found[0]) begin
      lowest_bin = {2'd0, position[0]};
    end else if (found[1]) begin
      lowest_bin = {2'd1, position[1]};
    end else if (found[2]) begin
      lowest_bin = {2'd2, position[2]};
    end else begin
      lowest_bin = {2'd3, position[3]};
    end
  end

  assign pileup_index = count[5] ? 5'd31 : count[4:0];
  assign amplitude = pileup[9 * pileup_index +: 9];
  assign record_valid = all_accepted && (found != 4'd0);

  // SEED RECORD
  logic record_load;
  logic record_clk;

  assign record_load = running && first_beat;

  hf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .clk_gated   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= record_valid ? {1'b1, lowest_bin, amplitude} : 16'd0;
  end

endmodule
