// Bench run reset_edge with the late arrival that a reset input falling close to a clock edge can
// give in silicon, where its fall reaches two synchronously reset registers on different edges.
// Zero-delay simulation never shows that, so when the reset that hf_regs takes synchronously falls
// between clk_axi edges, the register that the run names keeps its value over the next edge. A
// reset taken from flip-flops changes in the time step of a clock edge and is left alone. Both
// synchronous resets must change only at edges of their own clock.
`timescale 1ns/1ps

module hawkfish_reset_edge_tb;

  hawkfish_tb bench ();

  realtime    axi_rise_time;
  realtime    core_rise_time;
  logic [2:0] held_mask;
  logic       held_pending;

  always @(posedge bench.clk_axi)
    axi_rise_time = $realtime;

  always @(posedge bench.clk_core)
    core_rise_time = $realtime;

  // returns between the clk_core edge that follows the next clk_axi edge and the clk_axi edge after
  task automatic pass_axi_edge();
    @(posedge bench.clk_axi);
    #(bench.period_ns * 1.5);
  endtask

  task automatic hold_late();
    case (bench.late_register)
      bench.LATE_CLEAR_MASK: begin
        held_mask = bench.dut.u_regs.clear_mask;
        force bench.dut.u_regs.clear_mask = held_mask;
        pass_axi_edge();
        release bench.dut.u_regs.clear_mask;
      end
      bench.LATE_COMMIT_PENDING: begin
        held_pending = bench.dut.u_regs.commit_pending;
        force bench.dut.u_regs.commit_pending = held_pending;
        pass_axi_edge();
        release bench.dut.u_regs.commit_pending;
      end
      default: ;
    endcase
  endtask

  initial
    forever begin
      @(bench.dut.u_regs.rst_n);
      if (bench.reset_monitor && $realtime != axi_rise_time) begin
        bench.fail($sformatf("u_regs.rst_n changed to %b between clk_axi edges", bench.dut.u_regs.rst_n));
        if (bench.dut.u_regs.rst_n === 1'b0)
          hold_late();
      end
    end

  always @(bench.dut.u_config.rst_n)
    if (bench.reset_monitor && $realtime != core_rise_time)
      bench.fail($sformatf("u_config.rst_n changed to %b between clk_core edges", bench.dut.u_config.rst_n));

endmodule
