// Seed line buffer of six line slots in four SRAMs, read out as one window column per pixel.
module hf_seed_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] record,
  input  logic        running,
  input  logic [11:0] line_cycle,
  input  logic [2:0]  line_slot,
  input  logic [2:0]  line_count,

  output logic        win_valid,
  output logic [79:0] win_col
);

  // ACCESS SCHEDULE
  logic [8:0] slot;
  logic [2:0] phase;
  logic [7:0] previous_column;
  logic       write_step;
  logic       read_step;
  logic [1:0] row;
  logic [3:0] row_sum;
  logic [2:0] row_slot;
  logic       row_valid;

  assign slot = line_cycle[11:3];
  assign phase = line_cycle[2:0];
  assign previous_column = slot[7:0] - 8'd1;

  // Record (L, s) is written in pixel slot s + 1, after rows L-4 to L-1 of column s were read in slot s.
  assign write_step = running && (phase == 3'd0) && (slot != 9'd0) && (slot <= 9'd256);
  assign read_step = running && (phase >= 3'd1) && (phase <= 3'd4) && (slot <= 9'd257);

  assign row = phase[1:0] - 2'd1;
  assign row_sum = {1'b0, line_slot} + {2'b00, row} + 4'd2;
  assign row_slot = (row_sum >= 4'd6) ? 3'(row_sum - 4'd6) : row_sum[2:0];
  assign row_valid = ({1'b0, line_count} + {2'b00, row} >= 4'd4) && (slot <= 9'd255);

  // SRAM PIN REGISTERS
  logic [3:0] write_select;
  logic [3:0] read_select;
  logic [3:0] mem_enable;
  logic [3:0] write_enable;
  logic [3:0] read_enable;
  logic [8:0] address;
  logic [3:0] read_done;
  logic [3:0] row_pick;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      write_select[x] = write_step && (line_slot[1:0] == 2'(x));
      read_select[x] = read_step && row_valid && (row_slot[1:0] == 2'(x));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 4'd0;
      write_enable <= 4'd0;
      read_enable <= 4'd0;
      read_done <= 4'd0;
      row_pick <= 4'd0;
    end else begin
      mem_enable <= write_select | read_select;
      write_enable <= write_select;
      read_enable <= read_select;
      read_done <= read_enable;
      row_pick <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    address <= write_step ? {line_slot[2], previous_column} : {row_slot[2], slot[7:0]};
  end

  // MEMORIES AND READ REGISTERS
  logic [15:0] pin_data [4];

  for (genvar x = 0; x < 4; x++) begin : g_memory
    logic [15:0] read_data;
    logic [15:0] pin_value;
    logic        pin_clk;

    hf_sram_512x16 u_sram (
      .clk          (clk),
      .mem_enable   (mem_enable[x]),
      .write_enable (write_enable[x]),
      .read_enable  (read_enable[x]),
      .address      (address),
      .write_data   (record),
      .read_data    (read_data)
    );

    hf_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (read_done[x]),
      .test_enable (scan_en),
      .clk_gated   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_value <= read_data;
    end

    assign pin_data[x] = pin_value;
  end

  // ROW SHIFT REGISTER
  logic [15:0] picked;
  logic [15:0] rows [4];
  logic        shift_enable;
  logic        shift_clk;

  always_comb begin
    picked = 16'd0;
    for (int x = 0; x < 4; x++) begin
      picked = picked | (pin_data[x] & {16{row_pick[x]}});
    end
  end

  // Rows with no read (before row 0 or past column 255) shift in as zero records.
  assign shift_enable = running && phase[2] && (slot <= 9'd257);

  hf_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .clk_gated   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    rows[3] <= picked;
    rows[2] <= rows[3];
    rows[1] <= rows[2];
    rows[0] <= rows[1];
  end

  // WINDOW COLUMN
  logic win_load;
  logic win_clk;

  assign win_load = running && (phase == 3'd1) && (slot != 9'd0) && (slot <= 9'd258);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= win_load;
    end
  end

  hf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_load),
    .test_enable (scan_en),
    .clk_gated   (win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_col <= {record, rows[3], rows[2], rows[1], rows[0]};
  end

endmodule
