// Halo of one bin per cycle from the seed window, subtracted and clamped at zero.
module bs_lane (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [2:0]            stage_enable,  // stages A, B, C
  input  logic [4:0][4:0][15:0] records,       // [row][column], centre at [2][2]
  input  logic [5:0]            bin_index,
  input  logic [5:0][7:0]       coefficients,  // k00, k01, k02, k11, k12, k22
  input  logic [3:0]            halo_shift,
  input  logic [11:0]           count,
  output logic [11:0]           corrected
);

  logic [4:0][4:0][8:0] amplitude;             // masked to seeds returning in bin_index
  logic [8:0]           sum_00;
  logic [10:0]          sum_01;
  logic [10:0]          sum_02;
  logic [10:0]          sum_11;
  logic [11:0]          sum_12;
  logic [10:0]          sum_22;
  logic [16:0]          product_00;
  logic [18:0]          product_01;
  logic [18:0]          product_02;
  logic [18:0]          product_11;
  logic [19:0]          product_12;
  logic [18:0]          product_22;
  logic [21:0]          halo_sum;
  logic [21:0]          halo;
  logic [2:0]           stage_clk;

  // STAGE CLOCKS
  for (genvar stage = 0; stage < 3; stage++) begin : gen_stage_gate
    hf_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .clk_gated  (stage_clk[stage])
    );
  end

  // STAGE A, MASKED CLASS SUMS
  for (genvar row = 0; row < 5; row++) begin : gen_row
    for (genvar column = 0; column < 5; column++) begin : gen_column
      logic [15:0] record;
      logic        match;

      assign record = records[row][column];
      assign match  = record[15] && record[14:9] == bin_index;
      assign amplitude[row][column] = match ? record[8:0] : 9'd0;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    sum_00 <= amplitude[2][2];
    sum_01 <= 11'(amplitude[1][2]) + 11'(amplitude[3][2]) + 11'(amplitude[2][1]) + 11'(amplitude[2][3]);
    sum_02 <= 11'(amplitude[0][2]) + 11'(amplitude[4][2]) + 11'(amplitude[2][0]) + 11'(amplitude[2][4]);
    sum_11 <= 11'(amplitude[1][1]) + 11'(amplitude[1][3]) + 11'(amplitude[3][1]) + 11'(amplitude[3][3]);
    sum_12 <= 12'(amplitude[1][0]) + 12'(amplitude[1][4]) + 12'(amplitude[3][0]) + 12'(amplitude[3][4])
            + 12'(amplitude[0][1]) + 12'(amplitude[0][3]) + 12'(amplitude[4][1]) + 12'(amplitude[4][3]);
    sum_22 <= 11'(amplitude[0][0]) + 11'(amplitude[0][4]) + 11'(amplitude[4][0]) + 11'(amplitude[4][4]);
  end

  // STAGE B, PRODUCTS
  always_ff @(posedge stage_clk[1]) begin
    product_00 <= 17'(sum_00) * 17'(coefficients[0]);
    product_01 <= 19'(sum_01) * 19'(coefficients[1]);
    product_02 <= 19'(sum_02) * 19'(coefficients[2]);
    product_11 <= 19'(sum_11) * 19'(coefficients[3]);
    product_12 <= 20'(sum_12) * 20'(coefficients[4]);
    product_22 <= 19'(sum_22) * 19'(coefficients[5]);
  end

  // STAGE C, HALO SUBTRACT AND CLAMP
  assign halo_sum = 22'(product_00) + 22'(product_01) + 22'(product_02)
                  + 22'(product_11) + 22'(product_12) + 22'(product_22);
  assign halo     = halo_sum >> halo_shift;

  always_ff @(posedge stage_clk[2]) begin
    if (halo > 22'(count)) begin
      corrected <= '0;
    end else begin
      corrected <= count - halo[11:0];
    end
  end

endmodule
