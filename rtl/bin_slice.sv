// Halo correction of one quarter of the histogram range.
module bin_slice #(
  parameter int NUM_LANES = 4              // 2 or 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        hist_valid,
  input  logic [2:0]  hist_beat,
  input  logic [8:0]  hist_addr,
  input  logic [23:0] hist_bins,
  input  logic        win_valid,
  input  logic [79:0] win_col,
  input  logic        ctl_valid,
  input  logic [2:0]  ctl_beat,
  input  logic        ctl_sof,
  input  logic        ctl_sol,
  input  logic        ctl_eol,
  input  logic        ctl_eof,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        out_valid,
  output logic [23:0] out_bins,
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_eof,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,           // scan only
  input  logic [1:0]  scan_in,             // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Delay-line stages count cycles from the slice input register, which holds ctl beat 0 of
  // output pixel c at U+8c+8. A pixel start at a stage loads its register at the next edge.
  localparam int READ_STAGE           = 2;   // read register at U+8c+11
  localparam int LOOKAHEAD2_STAGE     = 18;  // look-ahead 2 at U+8c+27
  localparam int LANE_STAGE           = 21;  // bin index in stage A, zone in the coefficient register
  localparam int PAIR_STAGE           = 22;  // bin pair shift register at U+8c+31
  localparam int OUTPUT_STAGE         = 24;  // slice output register at U+8c+33+k
  localparam int LANE_CYCLES          = 16 / NUM_LANES;
  localparam int BEAT_STAGES          = (NUM_LANES == 4) ? OUTPUT_STAGE + 1 : PAIR_STAGE + 1;
  localparam int SOF                  = 3;   // marker positions in the delay line
  localparam int SOL                  = 2;

  logic [1:0]                     slice_id_q;
  logic                           hist_valid_q;
  logic [2:0]                     hist_beat_q;
  logic [8:0]                     hist_addr_q;
  logic [23:0]                    hist_bins_q;
  logic                           win_valid_q;
  logic [4:0][15:0]               win_col_q;
  logic                           cfg_valid_q;
  logic [5:0]                     cfg_addr_q;
  logic [15:0]                    cfg_data_q;
  logic [OUTPUT_STAGE:0]          ctl_valid_delay;
  logic [BEAT_STAGES-1:0][2:0]    ctl_beat_delay;
  logic [OUTPUT_STAGE:0][3:0]     ctl_marker_delay;  // sof, sol, eol, eof
  logic                           read_request;
  logic                           read_capture;
  logic                           lookahead2_load;
  logic                           pair_load;
  logic                           frame_start;
  logic [NUM_LANES-1:0][11:0]     lane_bins;
  logic [4:0][4:0][15:0]          records;
  logic [5:0][7:0]                coefficients;
  logic [3:0]                     halo_shift;
  logic [NUM_LANES-1:0][11:0]     corrected;
  logic [2:0]                     lane_cycle;
  logic                           upper_zone;
  logic [1:0][11:0]               output_pair;
  logic [2:0]                     lane_enable;       // lane stages A, B, C
  logic                           line_clk;
  logic                           marker_clk;

  // SLICE INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid_q       <= 1'b0;
      win_valid_q        <= 1'b0;
      ctl_valid_delay[0] <= 1'b0;
      cfg_valid_q        <= 1'b0;
    end else begin
      hist_valid_q       <= hist_valid;
      win_valid_q        <= win_valid;
      ctl_valid_delay[0] <= ctl_valid;
      cfg_valid_q        <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q          <= slice_id;
    hist_beat_q         <= hist_beat;
    hist_addr_q         <= hist_addr;
    hist_bins_q         <= hist_bins;
    win_col_q           <= win_col;
    ctl_beat_delay[0]   <= ctl_beat;
    ctl_marker_delay[0] <= {ctl_sof, ctl_sol, ctl_eol, ctl_eof};
    cfg_addr_q          <= cfg_addr;
    cfg_data_q          <= cfg_data;
  end

  // CTL DELAY LINE
  // The valid and marker lines only shift zeros while no stage holds a one. A beat is read only
  // in a valid stage, and it came from a stage that was valid in the cycle before.
  hf_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (|ctl_valid_delay),
    .test_enable(scan_en),
    .clk_gated  (line_clk)
  );

  hf_clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (|ctl_marker_delay),
    .test_enable(scan_en),
    .clk_gated  (marker_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_valid_delay[OUTPUT_STAGE:1] <= '0;
    end else begin
      ctl_valid_delay[OUTPUT_STAGE:1] <= ctl_valid_delay[OUTPUT_STAGE-1:0];
    end
  end

  always_ff @(posedge line_clk) begin
    ctl_beat_delay[BEAT_STAGES-1:1] <= ctl_beat_delay[BEAT_STAGES-2:0];
  end

  // The marker line is reset so that its own enable starts known.
  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_marker_delay[OUTPUT_STAGE:1] <= '0;
    end else begin
      ctl_marker_delay[OUTPUT_STAGE:1] <= ctl_marker_delay[OUTPUT_STAGE-1:0];
    end
  end

  assign read_request    = ctl_valid_delay[0] && ctl_beat_delay[0] == 3'd0;
  assign read_capture    = ctl_valid_delay[READ_STAGE] && ctl_beat_delay[READ_STAGE] == 3'd0;
  assign lookahead2_load = ctl_valid_delay[LOOKAHEAD2_STAGE] && ctl_beat_delay[LOOKAHEAD2_STAGE] == 3'd0;
  assign pair_load       = ctl_valid_delay[PAIR_STAGE] && ctl_beat_delay[PAIR_STAGE] == 3'd0;
  assign frame_start     = ctl_valid_delay[0] && ctl_marker_delay[0][SOF];

  // HISTOGRAM LINE BUFFER
  bs_hist_buffer #(
    .NUM_LANES(NUM_LANES)
  ) u_hist_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (hist_valid_q),
    .beat           (hist_beat_q),
    .write_address  (hist_addr_q),
    .beat_bins      (hist_bins_q),
    .read_request   (read_request),
    .line_start     (ctl_marker_delay[0][SOL]),
    .frame_start    (ctl_marker_delay[0][SOF]),
    .read_capture   (read_capture),
    .lookahead2_load(lookahead2_load),
    .pair_load      (pair_load),
    .pair_enable    (lane_enable[1]),
    .lane_bins      (lane_bins)
  );

  // SEED WINDOW
  bs_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .column_valid(win_valid_q),
    .column      (win_col_q),
    .records     (records)
  );

  // KERNEL
  bs_kernel u_kernel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id_q),
    .cfg_valid       (cfg_valid_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_data        (cfg_data_q),
    .frame_start     (frame_start),
    .upper_zone      (upper_zone),
    .coefficient_load(lane_enable[0]),
    .coefficients    (coefficients),
    .halo_shift      (halo_shift)
  );

  // LANES
  // Lane j takes bin L*m + j in lane cycle m, which enters stage A with beat m. With four lanes
  // the stages are clocked only in beats 0 to 3, and hold lane cycle 3 through beats 4 to 7.
  if (NUM_LANES == 4) begin : gen_four_lane_cycle
    assign lane_cycle = {1'b0, ctl_beat_delay[LANE_STAGE][1:0]};

    for (genvar stage = 0; stage < 3; stage++) begin : gen_lane_enable
      assign lane_enable[stage] = ctl_valid_delay[LANE_STAGE + stage] && !ctl_beat_delay[LANE_STAGE + stage][2];
    end
  end else begin : gen_two_lane_cycle
    assign lane_cycle = ctl_beat_delay[LANE_STAGE];

    for (genvar stage = 0; stage < 3; stage++) begin : gen_lane_enable
      assign lane_enable[stage] = ctl_valid_delay[LANE_STAGE + stage];
    end
  end

  assign upper_zone = lane_cycle >= 3'(LANE_CYCLES / 2);

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    logic [3:0] local_bin;

    assign local_bin = 4'(lane_cycle) * 4'(NUM_LANES) + 4'(lane);

    bs_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .stage_enable(lane_enable),
      .records     (records),
      .bin_index   ({slice_id_q, local_bin}),
      .coefficients(coefficients),
      .halo_shift  (halo_shift),
      .count       (lane_bins[lane]),
      .corrected   (corrected[lane])
    );
  end

  // RESULT BUFFER AND SLICE OUTPUT REGISTER
  if (NUM_LANES == 4) begin : gen_four_lanes
    logic [2:0]            result_beat;
    logic [3:0][1:0][11:0] result_pairs;
    logic                  result_clk;

    // The lanes deliver pairs 2m and 2m+1 in beat m. Those enter the buffer at positions m-1 and m,
    // and the buffer moves on one pair a beat, so pair k reaches position 0 in beat k. Position 3
    // is read only after it takes pair 7, so it needs no select.
    assign result_beat = ctl_beat_delay[OUTPUT_STAGE];

    // Loads in beat 7 would only be read in the next pixel's beat 0, which takes the lanes.
    hf_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (ctl_valid_delay[OUTPUT_STAGE] && result_beat != 3'd7),
      .test_enable(scan_en),
      .clk_gated  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      for (int position = 0; position < 3; position++) begin
        if (result_beat == 3'(position + 1)) begin
          result_pairs[position] <= corrected[1:0];
        end else if (result_beat == 3'(position)) begin
          result_pairs[position] <= corrected[3:2];
        end else begin
          result_pairs[position] <= result_pairs[position + 1];
        end
      end
      result_pairs[3] <= corrected[3:2];
    end

    assign output_pair = result_beat == 3'd0 ? corrected[1:0] : result_pairs[0];
  end else begin : gen_two_lanes
    assign output_pair = corrected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bins  <= '0;
      out_sof   <= 1'b0;
      out_sol   <= 1'b0;
      out_eol   <= 1'b0;
      out_eof   <= 1'b0;
    end else begin
      out_valid <= ctl_valid_delay[OUTPUT_STAGE];
      out_bins  <= ctl_valid_delay[OUTPUT_STAGE] ? output_pair : '0;
      {out_sof, out_sol, out_eol, out_eof} <= ctl_valid_delay[OUTPUT_STAGE] ? ctl_marker_delay[OUTPUT_STAGE] : 4'd0;
    end
  end

  assign scan_out = '0;

endmodule
