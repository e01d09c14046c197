// Every word that the seed line buffer reads from its SRAMs is an empty record or a valid one.
module seed_words_proof #(
  parameter int VARIANT          = 0,
  parameter bit LINE_PERIOD_FREE = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  if (LINE_PERIOD_FREE) begin : g_free_line_period
    always_comb begin
      assume (dut.u_config.line_period >= 12'd2080);
    end
  end

  // ONE TRACKED WORD PER SRAM
  // The address and the word have no initial value, so the proof covers every address and any
  // content at power-up. The fault case drops writes of empty records, as a buffer would that
  // left them unwritten, and must then read a word from before the frame.
  for (genvar x = 0; x < 4; x++) begin : g_memory
    logic        enable;
    logic        write;
    logic        read;
    logic [8:0]  address;
    logic [15:0] data;
    logic [8:0]  tracked;
    logic [15:0] word;

    assign enable  = dut.u_seed_buffer.mem_enable[x];
    assign write   = dut.u_seed_buffer.write_enable[x];
    assign read    = dut.u_seed_buffer.read_enable[x];
    assign address = dut.u_seed_buffer.address;
    assign data    = dut.u_seed_buffer.record;

    always_ff @(posedge clk_core) begin
      tracked <= tracked;
      if (enable && write && address == tracked && !(VARIANT == 9 && data == 16'd0)) begin
        word <= data;
      end
    end

    always_comb begin
      if (enable && read && address == tracked) begin
        assert (word[15] || word[14:0] == 15'd0);
      end
    end
  end

endmodule
