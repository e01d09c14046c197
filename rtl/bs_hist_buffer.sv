// Two-line histogram buffer of the slice's 16 bins with a three-pixel look-ahead.
module bs_hist_buffer #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [2:0]  beat,
  input  logic [8:0]  write_address,
  input  logic [23:0] beat_bins,
  input  logic        read_request,       // beat 0 of an output pixel
  input  logic        line_start,
  input  logic        frame_start,
  input  logic        read_capture,
  input  logic        lookahead2_load,
  input  logic        pair_load,
  input  logic        pair_enable,        // pair load and the shifts that follow it
  output logic [NUM_LANES-1:0][11:0] lane_bins  // bins L*m to L*m+L-1, m cycles after a pair load
);

  localparam int PAIRS_PER_LANE_CYCLE = NUM_LANES / 2;

  wire  [191:0]     write_data;
  logic [7:0][23:0] read_word;
  logic [7:0][23:0] lookahead1_word;
  logic [7:0][23:0] lookahead2_word;
  logic [7:0][23:0] pair_shift;
  logic [191:0]     read_data;
  logic             beats_intact;
  logic             write_request;
  logic             row_parity;
  logic [7:0]       next_column;
  logic             read_parity;
  logic [7:0]       read_column;
  logic             sram_enable;
  logic             sram_write;
  logic             sram_read;
  logic [8:0]       sram_address;
  logic             lookahead_clk;
  logic             pair_clk;

  // WRITE ASSEMBLY
  for (genvar slot = 0; slot < 8; slot++) begin : gen_assembly
    logic        slot_clk;
    logic [23:0] slot_bins;

    hf_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (beat_valid && beat == 3'(slot)),
      .test_enable(scan_en),
      .clk_gated  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bins <= beat_bins;
    end

    assign write_data[24 * slot +: 24] = slot_bins;
  end

  // A pixel is written only when its eight beats arrived on consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_intact <= 1'b0;
    end else begin
      beats_intact <= beat_valid && (beat == 3'd0 || beats_intact);
    end
  end

  assign write_request = beat_valid && beat == 3'd7 && beats_intact;

  // READ ADDRESS
  always_comb begin
    if (line_start) begin
      read_parity = frame_start ? 1'b0 : !row_parity;
      read_column = '0;
    end else begin
      read_parity = row_parity;
      read_column = next_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_parity  <= 1'b0;
      next_column <= '0;
    end else if (read_request) begin
      row_parity  <= read_parity;
      next_column <= read_column + 8'd1;
    end
  end

  // SRAM REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
    end else begin
      sram_enable <= read_request || write_request;
      sram_write  <= write_request;
      sram_read   <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= read_request ? {read_parity, read_column} : write_address;
  end

  // Read requests come with ctl beat 0 and write requests with hist beat 7, one cycle apart in
  // every pixel slot, so they never meet.
  assert property (@(posedge clk) !(read_request && write_request));

  for (genvar macro = 0; macro < 3; macro++) begin : gen_sram
    hf_sram_512x64 u_sram (
      .clk         (clk),
      .mem_enable  (sram_enable),
      .write_enable(sram_write),
      .read_enable (sram_read),
      .address     (sram_address),
      .write_data  (write_data[64 * macro +: 64]),
      .read_data   (read_data[64 * macro +: 64])
    );
  end

  // READ REGISTER AND LOOK-AHEAD
  // Within a line the three loads fall on the same edge, once per pixel slot, so the words shift as
  // one register on one gate. The extra shifts at the ends of a line move words that are never read.
  // Every line runs all its pixel slots, so the reads and the last look-ahead cover every edge.
  hf_clock_gate u_lookahead_gate (
    .clk        (clk),
    .enable     (read_capture || lookahead2_load),
    .test_enable(scan_en),
    .clk_gated  (lookahead_clk)
  );

  always_ff @(posedge lookahead_clk) begin
    read_word       <= read_data;
    lookahead1_word <= read_word;
    lookahead2_word <= lookahead1_word;
  end

  // BIN PAIR SHIFT REGISTER
  hf_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (pair_enable),
    .test_enable(scan_en),
    .clk_gated  (pair_clk)
  );

  // The top pairs need no select: they reload at every enabled edge, and only their values at a
  // pair load reach the lanes.
  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 8 - PAIRS_PER_LANE_CYCLE; pair++) begin
      pair_shift[pair] <= pair_load ? lookahead2_word[pair] : pair_shift[pair + PAIRS_PER_LANE_CYCLE];
    end
    for (int pair = 8 - PAIRS_PER_LANE_CYCLE; pair < 8; pair++) begin
      pair_shift[pair] <= lookahead2_word[pair];
    end
  end

  assign lane_bins = pair_shift[PAIRS_PER_LANE_CYCLE-1:0];

endmodule
