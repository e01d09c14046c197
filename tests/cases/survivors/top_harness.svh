  // TOP IN FUNCTIONAL MODE
  // clk_axi is clk_core divided by two; the proof flow moves its registers onto clk_core with
  // axi_edge as their enable.
  (* keep *) logic axi_edge;
  logic [2:0]  reset_cycles = 3'd0;
  logic        hist_out_valid;
  logic [95:0] hist_out_data;
  logic        hist_out_sof;
  logic        hist_out_sol;
  logic        hist_out_eol;
  logic        hist_out_eof;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [11:0] scan_out;

  always_ff @(posedge clk_core) begin
    axi_edge    <= !axi_edge;
    if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // Both resets start low for four clk_core cycles, two clk_axi edges, the shortest reset that the
  // integration notes allow, so that the clocked resets reach their registers too.
  always_comb begin
    if (reset_cycles != 3'd4) begin
      assume (!rst_core_n);
      assume (!rst_axi_n);
    end
  end

  hawkfish dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hist_in_valid  (hist_in_valid),
    .hist_in_data   (hist_in_data),
    .hist_in_sof    (hist_in_sof),
    .hist_in_sol    (hist_in_sol),
    .hist_in_eol    (hist_in_eol),
    .hist_in_eof    (hist_in_eof),
    .hist_out_valid (hist_out_valid),
    .hist_out_data  (hist_out_data),
    .hist_out_sof   (hist_out_sof),
    .hist_out_sol   (hist_out_sol),
    .hist_out_eol   (hist_out_eol),
    .hist_out_eof   (hist_out_eof),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );
