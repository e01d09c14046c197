// Core copies of the tables, commit acknowledge, core status and the configuration bus.
module hf_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  table_line_period,
  input  logic [11:0]  table_threshold,
  input  logic [3:0]   table_halo_shift,
  input  logic [287:0] table_pileup,
  input  logic [383:0] table_kernel,
  input  logic         commit_pending,
  input  logic [2:0]   clear_mask,
  input  logic         clear_toggle,

  input  logic         running,
  input  logic         frame_start,
  input  logic         frame_stop,
  input  logic         raster_error,
  input  logic         dropped,

  output logic [11:0]  line_period,
  output logic [11:0]  sat_threshold,
  output logic [287:0] pileup,

  output logic         commit_ack,
  output logic [2:0]   status_flags,
  output logic         status_defaults,
  output logic         status_busy,

  output logic         cfg_valid,
  output logic [5:0]   cfg_addr,
  output logic [15:0]  cfg_data
);

  localparam logic [11:0] LinePeriodReset = 12'd2400;
  localparam logic [11:0] ThresholdReset = 12'd4095;
  localparam logic [4:0] BusIdle = 5'd31;
  localparam logic [4:0] BusLastWord = 5'd24;

  // TABLE COPIES
  logic         copy;
  logic         copy_clk;
  logic [11:0]  threshold_copy;
  logic [3:0]   halo_shift_copy;
  logic [383:0] kernel_copy;

  assign copy = frame_start && commit_pending && !commit_ack;

  hf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .clk_gated   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_period <= LinePeriodReset;
      threshold_copy <= ThresholdReset;
      halo_shift_copy <= 4'd0;
      pileup <= 288'd0;
      kernel_copy <= 384'd0;
    end else begin
      line_period <= table_line_period;
      threshold_copy <= table_threshold;
      halo_shift_copy <= table_halo_shift;
      pileup <= table_pileup;
      kernel_copy <= table_kernel;
    end
  end

  // The copy is made at the edge that ends the start-of-frame beat's cycle, so that beat is
  // compared with the register file's threshold whenever a commit is waiting.
  assign sat_threshold = (!running && commit_pending && !commit_ack) ? table_threshold : threshold_copy;

  // STATUS
  logic       clear_seen;
  logic [2:0] clear;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = (clear_toggle != clear_seen) ? clear_mask : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 3'd0;
      status_defaults <= 1'b1;
      status_busy <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      status_flags <= (status_flags & ~clear) | {dropped, raster_error, copy};
      if (copy) begin
        status_defaults <= 1'b0;
      end
      if (frame_start) begin
        status_busy <= 1'b1;
      end else if (frame_stop) begin
        status_busy <= 1'b0;
      end
      commit_ack <= copy || (commit_ack && commit_pending);
    end
  end

  // CONFIGURATION BUS
  logic [4:0]  bus_word;
  logic [15:0] bus_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_word <= BusIdle;
    end else if (copy) begin
      bus_word <= 5'd0;
    end else if (bus_word == BusLastWord) begin
      bus_word <= BusIdle;
    end else if (bus_word != BusIdle) begin
      bus_word <= bus_word + 5'd1;
    end
  end

  always_comb begin
    if (bus_word < BusLastWord) begin
      bus_data = kernel_copy[16 * bus_word +: 16];
    end else if (bus_word == BusLastWord) begin
      bus_data = {12'd0, halo_shift_copy};
    end else begin
      bus_data = 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= 6'd0;
      cfg_data <= 16'd0;
    end else begin
      cfg_valid <= bus_word != BusIdle;
      cfg_addr <= {1'b0, bus_word};
      cfg_data <= bus_data;
    end
  end

endmodule
