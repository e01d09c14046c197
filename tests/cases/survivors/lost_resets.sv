// Copies of strip registers without their reset, beside the real ones.
module lost_resets_proof #(
  parameter int VARIANT          = 0,
  parameter bit LINE_PERIOD_FREE = 0,
  parameter bit CTL_START_FIRST  = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  localparam int OUTPUT_STAGE = 24;

  // LINE PERIOD
  // With the proof flow's cut point on the copy of LINE_PERIOD, the raster timer gets any period
  // that the register file can hold, changing at any edge.
  if (LINE_PERIOD_FREE) begin : g_free_line_period
    always_comb begin
      assume (dut.u_config.line_period >= 12'd2080);
    end
  end

  // PROCESSING STARTS WITH A START OF FRAME
  // Proved for the same top by the ctl_start proof, and taken here as given.
  if (CTL_START_FIRST) begin : g_ctl_start_first
    logic core_rst_n;
    logic started;

    assign core_rst_n = dut.core_rst_n;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        started <= 1'b0;
      end else if (dut.ctl_valid && dut.ctl_sof) begin
        started <= 1'b1;
      end
    end

    always_comb begin
      if (dut.ctl_valid) begin
        assume (dut.ctl_sof || started);
      end
    end
  end

  // MUTATED COPIES
  // A register that lost its reset takes its D input at every edge, in reset too. The mutated
  // strip behaves as the real one as long as the copy agrees with the real register in every cycle
  // in which something reads it:
  //   out_eof      the top's output register, slice 0 only, while out of reset and enabled
  //   cfg_valid_q  the kernel's staging registers, while out of reset
  //   active_words the coefficient register, when it loads
  //   halo_shift   lane stage C, when it loads
  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic             rst_n;
    logic             frame_start;
    logic [5:0][15:0] staged_words;
    logic [3:0]       staged_shift;
    logic [5:0][15:0] active_words;
    logic [3:0]       halo_shift;
    logic             coefficient_load;
    logic             stage_c_load;
    logic             eof_d;
    logic             out_eof;
    logic             cfg_valid;
    logic             cfg_valid_q;
    logic             eof_copy;
    logic             cfg_valid_copy;
    logic [5:0][15:0] active_copy;
    logic [3:0]       shift_copy;

    assign rst_n            = dut.g_slice[q].u_slice.rst_n;
    assign frame_start      = dut.g_slice[q].u_slice.u_kernel.frame_start;
    assign staged_words     = dut.g_slice[q].u_slice.u_kernel.staged_words;
    assign staged_shift     = dut.g_slice[q].u_slice.u_kernel.staged_shift;
    assign active_words     = dut.g_slice[q].u_slice.u_kernel.active_words;
    assign halo_shift       = dut.g_slice[q].u_slice.u_kernel.halo_shift;
    assign coefficient_load = dut.g_slice[q].u_slice.u_kernel.coefficient_load;
    assign stage_c_load     = dut.g_slice[q].u_slice.lane_enable[2];
    assign eof_d            = dut.g_slice[q].u_slice.ctl_valid_delay[OUTPUT_STAGE]
                              && dut.g_slice[q].u_slice.ctl_marker_delay[OUTPUT_STAGE][0];
    assign out_eof          = dut.g_slice[q].u_slice.out_eof;
    assign cfg_valid        = dut.g_slice[q].u_slice.cfg_valid;
    assign cfg_valid_q      = dut.g_slice[q].u_slice.cfg_valid_q;

    always_ff @(posedge clk_core) begin
      eof_copy       <= eof_d;
      cfg_valid_copy <= VARIANT == 8 ? 1'b0 : cfg_valid;   // fault case: stuck at 0
    end

    // The fault case keeps the reset and never loads, as with frame_start stuck at 0.
    if (VARIANT == 9) begin : g_never_loaded
      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          active_copy <= '0;
        end else begin
          active_copy <= active_copy;
        end
      end
    end else begin : g_no_reset
      always_ff @(posedge clk_core) begin
        if (frame_start) begin
          active_copy <= staged_words;
          shift_copy  <= staged_shift;
        end
      end
    end

    // Lemmas for induction on the active copy: every processing beat in the slice's delay line came
    // after a start of frame reached the slice, and from then on the copy and the real register agree.
    // The fault case leaves them out, so that it must fail on the read check itself.
    if (CTL_START_FIRST && VARIANT != 9) begin : g_lemmas
      logic started;

      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          started <= 1'b0;
        end else if (frame_start) begin
          started <= 1'b1;
        end
      end

      always_comb begin
        for (int stage = 1; stage <= OUTPUT_STAGE; stage++) begin
          assert (!dut.g_slice[q].u_slice.ctl_valid_delay[stage] || started);
        end
        assert (!dut.g_slice[q].u_slice.ctl_valid_delay[0] || started || dut.g_slice[q].u_slice.ctl_marker_delay[0][3]);
        assert (!g_ctl_start_first.started || started || frame_start);
        if (VARIANT == 3) begin
          assert (!started || active_copy == active_words);
        end
        if (VARIANT == 4) begin
          assert (!started || shift_copy == halo_shift);
        end
      end
    end

    always_comb begin
      case (VARIANT)
        1: if (q == 0 && rst_n && (dut.u_merge.slice_valid || dut.u_merge.hist_out_valid))
             assert (eof_copy == out_eof);
        2, 8: if (rst_n)
                assert (cfg_valid_copy == cfg_valid_q);
        3, 9: if (coefficient_load)
                assert (active_copy == active_words);
        4: if (stage_c_load)
             assert (shift_copy == halo_shift);
        default: ;
      endcase
    end
  end

endmodule
