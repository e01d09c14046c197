// Top level of the Hawkfish-FLS retroreflector flare suppressor.
module hawkfish (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        hist_in_valid,
  input  logic [95:0] hist_in_data,
  input  logic        hist_in_sof,
  input  logic        hist_in_sol,
  input  logic        hist_in_eol,
  input  logic        hist_in_eof,

  output logic        hist_out_valid,
  output logic [95:0] hist_out_data,
  output logic        hist_out_sof,
  output logic        hist_out_sol,
  output logic        hist_out_eol,
  output logic        hist_out_eof,

  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,          // chains 8 to 11 are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // RESETS
  // Registers that the other clock domain reads take these resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic axi_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  hf_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  hf_reset_sync u_axi_reset (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  // INPUT AND RASTER TIMER
  logic [95:0] beat_data;
  logic        hist_valid;
  logic [2:0]  hist_beat;
  logic [8:0]  hist_addr;
  logic        running;
  logic [11:0] line_cycle;
  logic [2:0]  line_slot;
  logic [2:0]  line_count;
  logic        frame_start;
  logic        frame_stop;
  logic        raster_error;
  logic        dropped;
  logic        ctl_valid;
  logic [2:0]  ctl_beat;
  logic        ctl_sof;
  logic        ctl_sol;
  logic        ctl_eol;
  logic        ctl_eof;
  logic [11:0] line_period;

  hf_input u_input (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .hist_in_valid (hist_in_valid),
    .hist_in_data  (hist_in_data),
    .hist_in_sof   (hist_in_sof),
    .hist_in_sol   (hist_in_sol),
    .hist_in_eol   (hist_in_eol),
    .hist_in_eof   (hist_in_eof),
    .line_period   (line_period),
    .beat_data     (beat_data),
    .hist_valid    (hist_valid),
    .hist_beat     (hist_beat),
    .hist_addr     (hist_addr),
    .running       (running),
    .line_cycle    (line_cycle),
    .line_slot     (line_slot),
    .line_count    (line_count),
    .frame_start   (frame_start),
    .frame_stop    (frame_stop),
    .raster_error  (raster_error),
    .dropped       (dropped),
    .ctl_valid     (ctl_valid),
    .ctl_beat      (ctl_beat),
    .ctl_sof       (ctl_sof),
    .ctl_sol       (ctl_sol),
    .ctl_eol       (ctl_eol),
    .ctl_eof       (ctl_eof)
  );

  // SEEDS
  logic [11:0]  sat_threshold;
  logic [287:0] pileup;
  logic [15:0]  record;
  logic         win_valid;
  logic [79:0]  win_col;

  hf_seed_detect u_seed_detect (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_data     (beat_data),
    .beat_accepted (hist_valid),
    .running       (running),
    .phase         (line_cycle[2:0]),
    .sat_threshold (sat_threshold),
    .pileup        (pileup),
    .record        (record)
  );

  hf_seed_buffer u_seed_buffer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .record     (record),
    .running    (running),
    .line_cycle (line_cycle),
    .line_slot  (line_slot),
    .line_count (line_count),
    .win_valid  (win_valid),
    .win_col    (win_col)
  );

  // REGISTERS AND CONFIGURATION
  logic [11:0]  table_line_period;
  logic [11:0]  table_threshold;
  logic [3:0]   table_halo_shift;
  logic [287:0] table_pileup;
  logic [383:0] table_kernel;
  logic         commit_pending;
  logic         commit_ack;
  logic [2:0]   clear_mask;
  logic         clear_toggle;
  logic [2:0]   status_flags;
  logic         status_defaults;
  logic         status_busy;
  logic         cfg_valid;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_data;

  hf_regs u_regs (
    .clk               (clk_axi),
    .rst_n             (axi_rst_n),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .status_flags      (status_flags),
    .status_defaults   (status_defaults),
    .status_busy       (status_busy),
    .commit_ack        (commit_ack),
    .table_line_period (table_line_period),
    .table_threshold   (table_threshold),
    .table_halo_shift  (table_halo_shift),
    .table_pileup      (table_pileup),
    .table_kernel      (table_kernel),
    .commit_pending    (commit_pending),
    .clear_mask        (clear_mask),
    .clear_toggle      (clear_toggle)
  );

  hf_config u_config (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .table_line_period (table_line_period),
    .table_threshold   (table_threshold),
    .table_halo_shift  (table_halo_shift),
    .table_pileup      (table_pileup),
    .table_kernel      (table_kernel),
    .commit_pending    (commit_pending),
    .clear_mask        (clear_mask),
    .clear_toggle      (clear_toggle),
    .running           (running),
    .frame_start       (frame_start),
    .frame_stop        (frame_stop),
    .raster_error      (raster_error),
    .dropped           (dropped),
    .line_period       (line_period),
    .sat_threshold     (sat_threshold),
    .pileup            (pileup),
    .commit_ack        (commit_ack),
    .status_flags      (status_flags),
    .status_defaults   (status_defaults),
    .status_busy       (status_busy),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data)
  );

  // BIN SLICES
  // Slices 1 to 3 give the same valid and markers as slice 0, which alone is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  out_valid;
  logic [3:0]  out_sof;
  logic [3:0]  out_sol;
  logic [3:0]  out_eol;
  logic [3:0]  out_eof;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [95:0] out_bins;

  for (genvar q = 0; q < 4; q++) begin : g_slice
    bin_slice u_slice (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .slice_id  (2'(q)),
      .hist_valid(hist_valid),
      .hist_beat (hist_beat),
      .hist_addr (hist_addr),
      .hist_bins (beat_data[24 * q +: 24]),
      .win_valid (win_valid),
      .win_col   (win_col),
      .ctl_valid (ctl_valid),
      .ctl_beat  (ctl_beat),
      .ctl_sof   (ctl_sof),
      .ctl_sol   (ctl_sol),
      .ctl_eol   (ctl_eol),
      .ctl_eof   (ctl_eof),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .out_valid (out_valid[q]),
      .out_bins  (out_bins[24 * q +: 24]),
      .out_sof   (out_sof[q]),
      .out_sol   (out_sol[q]),
      .out_eol   (out_eol[q]),
      .out_eof   (out_eof[q]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[2 * q +: 2]),
      .scan_out  (scan_out[2 * q +: 2])
    );
  end

  // OUTPUT
  hf_merge u_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slice_valid    (out_valid[0]),
    .slice_sof      (out_sof[0]),
    .slice_sol      (out_sol[0]),
    .slice_eol      (out_eol[0]),
    .slice_eof      (out_eof[0]),
    .slice_bins     (out_bins),
    .hist_out_valid (hist_out_valid),
    .hist_out_data  (hist_out_data),
    .hist_out_sof   (hist_out_sof),
    .hist_out_sol   (hist_out_sol),
    .hist_out_eol   (hist_out_eol),
    .hist_out_eof   (hist_out_eof)
  );

  // SCAN
  assign scan_out[11:8] = 4'd0;

endmodule
