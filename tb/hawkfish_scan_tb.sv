// Shift check of every scan chain on the routed netlists.
`timescale 1ns/1ps

module hawkfish_scan_tb;

  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 64;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // CLOCKS
  // Both domains shift at 25 MHz with their rising edges together.
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;

  always begin
    #(SHIFT_PERIOD_NS / 2.0);
    clk_core = ~clk_core;
    clk_axi = ~clk_axi;
  end

  // PORTS
  logic [11:0] scan_in = '0;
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

  hawkfish dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .hist_in_valid  (1'b0),
    .hist_in_data   (96'd0),
    .hist_in_sof    (1'b0),
    .hist_in_sol    (1'b0),
    .hist_in_eol    (1'b0),
    .hist_in_eof    (1'b0),
    .hist_out_valid (hist_out_valid),
    .hist_out_data  (hist_out_data),
    .hist_out_sof   (hist_out_sof),
    .hist_out_sol   (hist_out_sol),
    .hist_out_eol   (hist_out_eol),
    .hist_out_eof   (hist_out_eof),
    .clk_axi        (clk_axi),
    .rst_axi_n      (1'b1),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .irq            (irq),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  // SHIFT AND COMPARE
  // Bit k of the pattern goes in before shift edge k + 1 and must leave the chain after edge k + length.
  logic [CHAINS-1:0] driven [$];
  int errors = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN CHECK FAIL");
        $fatal(1, "no length given for chain %0d", c);
      end
      longest = length[c] > longest ? length[c] : longest;
    end

    for (int shift = 1; shift <= longest + PATTERN_BITS; shift++) begin
      @(negedge clk_core);
      driven.push_back(CHAINS'($urandom()));
      scan_in = driven[shift - 1];
      @(posedge clk_core);
      #(SHIFT_PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        int bit_index;
        bit_index = shift - length[c];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== driven[bit_index][c]) begin
            wrong[c]++;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong, %0d unknown", c, length[c], checked[c],
               wrong[c], unknown[c]);
      if (checked[c] != PATTERN_BITS || wrong[c] > 0 || unknown[c] > 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $display("SCAN CHECK FAIL");
      $error("%0d chains do not shift their pattern through", errors);
    end
    $finish;
  end

endmodule
