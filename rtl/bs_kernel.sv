// Staged and active kernel coefficients of the slice's two range zones.
module bs_kernel (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      slice_id,
  input  logic            cfg_valid,
  input  logic [5:0]      cfg_addr,
  input  logic [15:0]     cfg_data,
  input  logic            frame_start,
  input  logic            upper_zone,      // zone 2q+1 for the next cycle
  input  logic            coefficient_load,
  output logic [5:0][7:0] coefficients,    // k00, k01, k02, k11, k12, k22 of the selected zone
  output logic [3:0]      halo_shift
);

  localparam logic [5:0] SHIFT_ADDRESS = 6'd24;

  logic [5:0][15:0] staged_words;          // words 3z to 3z+2 of zones 2q and 2q+1
  logic [3:0]       staged_shift;
  logic [5:0][15:0] active_words;
  logic [5:0]       base_address;
  logic             shift_write;
  logic             active_clk;
  logic             shift_clk;
  logic             coefficient_clk;

  // STAGING COPY
  assign base_address = 6'(slice_id) * 6'd6;

  for (genvar word = 0; word < 6; word++) begin : gen_staged_word
    logic word_write;
    logic word_clk;
    logic [15:0] word_value;

    assign word_write = cfg_valid && cfg_addr == base_address + 6'(word);

    hf_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (word_write),
      .test_enable(scan_en),
      .clk_gated  (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_value <= '0;
      end else begin
        word_value <= cfg_data;
      end
    end

    assign staged_words[word] = word_value;
  end

  assign shift_write = cfg_valid && cfg_addr == SHIFT_ADDRESS;

  hf_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (shift_write),
    .test_enable(scan_en),
    .clk_gated  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_shift <= '0;
    end else begin
      staged_shift <= cfg_data[3:0];
    end
  end

  // ACTIVE COPY
  hf_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (frame_start),
    .test_enable(scan_en),
    .clk_gated  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_words <= '0;
      halo_shift   <= '0;
    end else begin
      active_words <= staged_words;
      halo_shift   <= staged_shift;
    end
  end

  // ZONE SELECT
  hf_clock_gate u_coefficient_gate (
    .clk        (clk),
    .enable     (coefficient_load),
    .test_enable(scan_en),
    .clk_gated  (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficients <= upper_zone ? active_words[5:3] : active_words[2:0];
  end

endmodule
