// Four-state check that every control output is known from reset on.
`timescale 1ns/1ps

module hawkfish_reset_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;

  always #4.34 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_axi <= ~clk_axi;
  end

  // PORTS
  logic        rst_core_n;
  logic        rst_axi_n;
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
    .rst_core_n     (rst_core_n),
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
    .rst_axi_n      (rst_axi_n),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Data buses are left out: they are qualified by their valids.
  logic [12:0] control;

  assign control = {hist_out_valid, hist_out_sof, hist_out_sol, hist_out_eol, hist_out_eof,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                    irq, s_axi_bresp[1], s_axi_rresp[1]};

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        errors++;
        $display("unknown control output at %0t ns: %b", $time, control);
      end
    end
  end

  // SEQUENCE
  initial begin
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (6) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (200) @(posedge clk_core);
    checking = 1'b0;
    $display("checked %0d edges, %0d with an unknown control output", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
