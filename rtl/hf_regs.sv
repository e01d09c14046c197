// AXI4-Lite slave and register file in the clk_axi domain.
module hf_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,       // bits 1:0 are ignored
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,       // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic [2:0]   status_flags,
  input  logic         status_defaults,
  input  logic         status_busy,
  input  logic         commit_ack,

  output logic [11:0]  table_line_period,
  output logic [11:0]  table_threshold,
  output logic [3:0]   table_halo_shift,
  output logic [287:0] table_pileup,
  output logic [383:0] table_kernel,
  output logic         commit_pending,
  output logic [2:0]   clear_mask,
  output logic         clear_toggle
);

  localparam logic [31:0] Identifier = 32'h4846_4C53;
  localparam logic [11:0] LinePeriodReset = 12'd2400;
  localparam logic [11:0] LinePeriodMinimum = 12'd2080;
  localparam logic [11:0] ThresholdReset = 12'd4095;
  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;
  localparam logic [1:0] DecodeError = 2'b11;

  // WRITE CHANNELS
  logic       address_full;
  logic       data_full;
  logic       address_full_next;
  logic       data_full_next;
  logic       write_now;
  logic       write_done;
  logic [1:0] write_response;

  assign write_now = address_full && data_full && !s_axi_bvalid;
  assign write_done = s_axi_bvalid && s_axi_bready;
  assign address_full_next = (address_full || (s_axi_awready && s_axi_awvalid)) && !write_done;
  assign data_full_next = (data_full || (s_axi_wready && s_axi_wvalid)) && !write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= Okay;
    end else begin
      address_full <= address_full_next;
      data_full <= data_full_next;
      s_axi_awready <= !address_full_next;
      s_axi_wready <= !data_full_next;
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_response;
      end else if (write_done) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp <= Okay;
      end
    end
  end

  // READ CHANNELS
  logic        read_full;
  logic        read_full_next;
  logic        read_valid_next;
  logic [31:0] read_value;
  logic        read_known;

  assign read_full_next = s_axi_arready && s_axi_arvalid;
  assign read_valid_next = read_full || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_full <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= Okay;
    end else begin
      read_full <= read_full_next;
      s_axi_arready <= !read_full_next && !read_valid_next;
      s_axi_rvalid <= read_valid_next;
      if (read_full) begin
        s_axi_rdata <= read_value;
        s_axi_rresp <= read_known ? Okay : DecodeError;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rdata <= 32'd0;
        s_axi_rresp <= Okay;
      end
    end
  end

  // REQUEST HOLDING REGISTERS
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_index;
  logic        address_clk;
  logic        data_clk;
  logic        read_clk;

  hf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (s_axi_awready),
    .test_enable (scan_en),
    .clk_gated   (address_clk)
  );

  hf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s_axi_wready),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  hf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s_axi_arready),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge address_clk) begin
    write_index <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  always_ff @(posedge read_clk) begin
    read_index <= s_axi_araddr[11:2];
  end

  // WRITE DECODE
  logic        write_id;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_commit;
  logic        write_line_period;
  logic        write_threshold;
  logic        write_halo_shift;
  logic        write_pileup;
  logic        write_kernel;
  logic        write_table;
  logic        write_known;
  logic        write_refused;
  logic        write_accept;
  logic        pending_flag;
  logic [11:0] line_period_merged;

  assign write_id = write_index == 10'h000;
  assign write_status = write_index == 10'h001;
  assign write_irq_enable = write_index == 10'h002;
  assign write_commit = write_index == 10'h003;
  assign write_line_period = write_index == 10'h004;
  assign write_threshold = write_index == 10'h005;
  assign write_halo_shift = write_index == 10'h006;
  assign write_pileup = write_index[9:5] == 5'b00001;
  assign write_kernel = write_index[9:4] == 6'b000100;

  assign pending_flag = commit_pending || commit_ack;
  assign write_table = write_line_period || write_threshold || write_halo_shift || write_pileup || write_kernel;
  assign write_known = write_table || write_id || write_status || write_irq_enable || write_commit;

  assign line_period_merged[7:0] = write_strobe[0] ? write_data[7:0] : table_line_period[7:0];
  assign line_period_merged[11:8] = write_strobe[1] ? write_data[11:8] : table_line_period[11:8];

  assign write_refused = (pending_flag && (write_table || write_commit))
                      || (write_line_period && (line_period_merged < LinePeriodMinimum));
  assign write_response = !write_known ? DecodeError : (write_refused ? SlaveError : Okay);
  assign write_accept = write_now && write_known && !write_refused;

  // TABLE REGISTERS
  // Each byte has its own clock gate, which also opens during reset so that the synchronous
  // reset reaches the registers the core copies from.
  logic [31:0] table_data;
  logic [11:0] line_period_data;
  logic [11:0] threshold_data;
  logic [7:0]  line_period_low;
  logic [3:0]  line_period_high;
  logic [7:0]  threshold_low;
  logic [3:0]  threshold_high;
  logic [1:0]  line_period_clk;
  logic [1:0]  threshold_clk;
  logic        halo_shift_clk;

  assign table_data = rst_n ? write_data : 32'd0;
  assign line_period_data = rst_n ? write_data[11:0] : LinePeriodReset;
  assign threshold_data = rst_n ? write_data[11:0] : ThresholdReset;

  for (genvar b = 0; b < 2; b++) begin : g_short_table
    hf_clock_gate u_line_period_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_accept && write_line_period && write_strobe[b])),
      .test_enable (scan_en),
      .clk_gated   (line_period_clk[b])
    );

    hf_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_accept && write_threshold && write_strobe[b])),
      .test_enable (scan_en),
      .clk_gated   (threshold_clk[b])
    );
  end

  always_ff @(posedge line_period_clk[0]) begin
    line_period_low <= line_period_data[7:0];
  end

  always_ff @(posedge line_period_clk[1]) begin
    line_period_high <= line_period_data[11:8];
  end

  always_ff @(posedge threshold_clk[0]) begin
    threshold_low <= threshold_data[7:0];
  end

  always_ff @(posedge threshold_clk[1]) begin
    threshold_high <= threshold_data[11:8];
  end

  assign table_line_period = {line_period_high, line_period_low};
  assign table_threshold = {threshold_high, threshold_low};

  hf_clock_gate u_halo_shift_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_accept && write_halo_shift && write_strobe[0])),
    .test_enable (scan_en),
    .clk_gated   (halo_shift_clk)
  );

  always_ff @(posedge halo_shift_clk) begin
    table_halo_shift <= table_data[3:0];
  end

  // Pile-up table
  for (genvar n = 0; n < 32; n++) begin : g_pileup
    logic       entry_write;
    logic [1:0] entry_clk;
    logic [7:0] entry_low;
    logic       entry_high;

    assign entry_write = write_accept && write_pileup && (write_index[4:0] == 5'(n));

    for (genvar b = 0; b < 2; b++) begin : g_byte
      hf_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (entry_write && write_strobe[b])),
        .test_enable (scan_en),
        .clk_gated   (entry_clk[b])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      entry_low <= table_data[7:0];
    end

    always_ff @(posedge entry_clk[1]) begin
      entry_high <= table_data[8];
    end

    assign table_pileup[9 * n +: 9] = {entry_high, entry_low};
  end

  // Kernels in bus word order
  for (genvar z = 0; z < 8; z++) begin : g_kernel
    for (genvar c = 0; c < 6; c++) begin : g_byte
      logic       byte_write;
      logic       byte_clk;
      logic [7:0] byte_value;

      assign byte_write = write_accept && write_kernel && (write_index[3:0] == 4'(2 * z + c / 4));

      hf_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (byte_write && write_strobe[c % 4])),
        .test_enable (scan_en),
        .clk_gated   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_value <= table_data[8 * (c % 4) +: 8];
      end

      assign table_kernel[48 * z + 8 * c +: 8] = byte_value;
    end
  end

  // COMMIT, STATUS CLEAR AND INTERRUPT
  logic [2:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      clear_mask <= 3'd0;
      clear_toggle <= 1'b0;
    end else begin
      if (commit_ack) begin
        commit_pending <= 1'b0;
      end else if (write_accept && write_commit && write_strobe[0] && write_data[0]) begin
        commit_pending <= 1'b1;
      end
      if (write_accept && write_status) begin
        clear_mask <= write_data[2:0] & {3{write_strobe[0]}};
        clear_toggle <= !clear_toggle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      if (write_accept && write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end
      irq <= (status_flags & irq_enable) != 3'd0;
    end
  end

  // READ DECODE
  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    if (read_index[9:5] == 5'b00001) begin
      read_value[8:0] = table_pileup[9 * read_index[4:0] +: 9];
    end else if (read_index[9:4] == 6'b000100) begin
      if (read_index[0]) begin
        read_value[15:0] = table_kernel[48 * read_index[3:1] + 32 +: 16];
      end else begin
        read_value = table_kernel[48 * read_index[3:1] +: 32];
      end
    end else begin
      case (read_index)
        10'h000: read_value = Identifier;
        10'h001: read_value[10:0] = {status_busy, status_defaults, pending_flag, 5'd0, status_flags};
        10'h002: read_value[2:0] = irq_enable;
        10'h003: read_value[0] = pending_flag;
        10'h004: read_value[11:0] = table_line_period;
        10'h005: read_value[11:0] = table_threshold;
        10'h006: read_value[3:0] = table_halo_shift;
        default: read_known = 1'b0;
      endcase
    end
  end

endmodule
