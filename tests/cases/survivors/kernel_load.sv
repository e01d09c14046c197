// Copies of the strip's active kernel registers with a mutated load enable, beside the real ones.
module kernel_load_proof #(
  parameter int VARIANT          = 1,
  parameter bit LINE_PERIOD_FREE = 0
) (
`include "top_ports.svh"
);

`include "top_harness.svh"

  // LINE PERIOD
  if (LINE_PERIOD_FREE) begin : g_free_line_period
    always_comb begin
      assume (dut.u_config.line_period >= 12'd2080);
    end
  end

  localparam bit LEMMAS = VARIANT != 9;

`include "raster_lemmas.svh"

  // CONFIGURATION BUS
  // The bus and the slices' bus registers are busy only in line cycles 1 to 27 of a frame's first
  // line slot, because the tables are copied at the input's start of frame.
  logic [4:0] bus_word;

  assign bus_word = dut.u_config.bus_word;

  always_comb begin
    if (LEMMAS && bus_word != 5'd31) begin
      assert (running && line_count == 3'd0 && bus_word <= 5'd24 && line_cycle == 12'(bus_word) + 12'd1);
    end
    if (LEMMAS && dut.cfg_valid) begin
      assert (running && line_count == 3'd0 && dut.cfg_addr <= 6'd24 && line_cycle == 12'(dut.cfg_addr) + 12'd2);
    end
  end

  // MUTATED COPIES OF active_words AND halo_shift
  // The active registers load at the slice's start of frame. The mutants load them instead:
  //   1  in every cycle (frame_start stuck at 1)
  //   2  in every cycle but the start of frame (frame_start inverted)
  //   3  with every processing beat but the start of frame (the marker term inverted)
  //   9  fault case: never, as with frame_start stuck at 0
  // The coefficient register reads active_words when it loads, and lane stage C reads halo_shift
  // when it loads. Both come after the start of frame of the slice's first row, and the staged
  // words change only in the next frame's first line slot, so the copies agree at every read.
  localparam int FIRST_CYCLE = VARIANT == 3 ? 9 : 8;  // line cycle of row 0 from which the copy holds the staged words

  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic             rst_n;
    logic             frame_start;
    logic             beat_valid;
    logic             beat_sof;
    logic [5:0][15:0] staged_words;
    logic [3:0]       staged_shift;
    logic [5:0][15:0] active_words;
    logic [3:0]       halo_shift;
    logic             coefficient_load;
    logic             stage_c_load;
    logic             cfg_valid;
    logic [5:0]       cfg_addr;
    logic             load;
    logic [5:0][15:0] active_copy;
    logic [3:0]       shift_copy;

    assign rst_n            = dut.g_slice[q].u_slice.rst_n;
    assign frame_start      = dut.g_slice[q].u_slice.u_kernel.frame_start;
    assign beat_valid       = dut.g_slice[q].u_slice.ctl_valid_delay[0];
    assign beat_sof         = dut.g_slice[q].u_slice.ctl_marker_delay[0][3];
    assign staged_words     = dut.g_slice[q].u_slice.u_kernel.staged_words;
    assign staged_shift     = dut.g_slice[q].u_slice.u_kernel.staged_shift;
    assign active_words     = dut.g_slice[q].u_slice.u_kernel.active_words;
    assign halo_shift       = dut.g_slice[q].u_slice.u_kernel.halo_shift;
    assign coefficient_load = dut.g_slice[q].u_slice.u_kernel.coefficient_load;
    assign stage_c_load     = dut.g_slice[q].u_slice.lane_enable[2];
    assign cfg_valid        = dut.g_slice[q].u_slice.cfg_valid_q;
    assign cfg_addr         = dut.g_slice[q].u_slice.cfg_addr_q;

    always_comb begin
      case (VARIANT)
        1:       load = 1'b1;
        2:       load = !frame_start;
        3:       load = beat_valid && !beat_sof;
        default: load = 1'b0;
      endcase
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        active_copy <= '0;
        shift_copy  <= '0;
      end else if (load) begin
        active_copy <= staged_words;
        shift_copy  <= staged_shift;
      end
    end

    // Lemmas: the staged words are written only on the bus, and from the slice's start of frame to
    // the next frame's bus they equal the active words.
    logic in_frame;
    logic copy_loaded;

    assign in_frame    = running && (line_count > 3'd2 || (line_count == 3'd2 && line_cycle >= 12'd8));
    assign copy_loaded = running && (line_count > 3'd2 || (line_count == 3'd2 && line_cycle >= 12'(FIRST_CYCLE)));

    always_comb begin
      if (LEMMAS && cfg_valid) begin
        assert (running && line_count == 3'd0 && cfg_addr <= 6'd24 && line_cycle == 12'(cfg_addr) + 12'd3);
      end
      if (LEMMAS && in_frame) begin
        assert (staged_words == active_words && staged_shift == halo_shift);
      end
      if (LEMMAS && copy_loaded) begin
        assert (active_copy == staged_words && shift_copy == staged_shift);
      end
    end

    // READS
    always_comb begin
      if (coefficient_load) begin
        assert (active_copy == active_words);
      end
      if (stage_c_load) begin
        assert (shift_copy == halo_shift);
      end
    end
  end

endmodule
