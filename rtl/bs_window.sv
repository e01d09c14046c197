// Five by five window of seed records around the output pixel.
module bs_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  column_valid,
  input  logic [4:0][15:0]      column,    // rows L-4 to L of the newest column
  output logic [4:0][4:0][15:0] records    // [row][column], centre at [2][2], newest column 4
);

  logic                  window_clk;
  logic [4:0][4:0]       seed_valid;
  logic [4:0][4:0][14:0] seed_fields;      // bin and amplitude

  // SHIFT ONCE PER PIXEL SLOT
  hf_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (column_valid),
    .test_enable(scan_en),
    .clk_gated  (window_clk)
  );

  for (genvar row = 0; row < 5; row++) begin : gen_row
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_valid[row] <= '0;
      end else begin
        seed_valid[row] <= {column[row][15], seed_valid[row][4:1]};
      end
    end

    always_ff @(posedge window_clk) begin
      seed_fields[row] <= {column[row][14:0], seed_fields[row][4:1]};
    end

    for (genvar position = 0; position < 5; position++) begin : gen_position
      assign records[row][position] = {seed_valid[row][position], seed_fields[row][position]};
    end
  end

endmodule
