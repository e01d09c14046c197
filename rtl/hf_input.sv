// Input port registers, raster timer and schedule checks of the histogram stream.
module hf_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hist_in_valid,
  input  logic [95:0] hist_in_data,
  input  logic        hist_in_sof,
  input  logic        hist_in_sol,
  input  logic        hist_in_eol,
  input  logic        hist_in_eof,

  input  logic [11:0] line_period,

  output logic [95:0] beat_data,
  output logic        hist_valid,
  output logic [2:0]  hist_beat,
  output logic [8:0]  hist_addr,

  output logic        running,
  output logic [11:0] line_cycle,     // {pixel slot, phase} of the beat in the input register
  output logic [2:0]  line_slot,      // line slot modulo 6
  output logic [2:0]  line_count,     // line slots since the start of frame, held at 4

  output logic        frame_start,
  output logic        frame_stop,
  output logic        raster_error,
  output logic        dropped,

  output logic        ctl_valid,
  output logic [2:0]  ctl_beat,
  output logic        ctl_sof,
  output logic        ctl_sol,
  output logic        ctl_eol,
  output logic        ctl_eof
);

  localparam logic [11:0] LastBeatCycle = 12'd2047;
  localparam logic [11:0] ControlFirstCycle = 12'd5;
  localparam logic [11:0] ControlLastCycle = 12'd2052;

  // INPUT REGISTER
  logic beat_valid;
  logic beat_sof;
  logic beat_sol;
  logic beat_eol;
  logic beat_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_sol <= 1'b0;
      beat_eol <= 1'b0;
      beat_eof <= 1'b0;
    end else begin
      beat_valid <= hist_in_valid;
      beat_sof <= hist_in_sof;
      beat_sol <= hist_in_sol;
      beat_eol <= hist_in_eol;
      beat_eof <= hist_in_eof;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= hist_in_data;
  end

  // SCHEDULE CHECKS
  logic input_ended;           // no further beat belongs to the frame
  logic eof_accepted;
  logic row_complete;          // last beat of row L accepted
  logic last_row_complete;     // row L - 1
  logic output_row_complete;   // row L - 2, the row that leaves in this line slot
  logic line_start;
  logic line_last_beat;
  logic expecting;
  logic markers_ok;
  logic frame_end;
  logic line_end;

  // An idle timer rests at line cycle 0, so a start of frame is checked as beat 0 of line 0.
  assign line_start = line_cycle == 12'd0;
  assign line_last_beat = line_cycle == LastBeatCycle;
  assign frame_start = !running && beat_valid && beat_sof;
  assign expecting = frame_start || (running && !input_ended && !line_cycle[11]);

  assign markers_ok = (beat_sof == !running)
                   && (beat_sol == line_start)
                   && (beat_eol == line_last_beat)
                   && (!beat_eof || line_last_beat);

  assign hist_valid = expecting && beat_valid && markers_ok;
  assign raster_error = expecting ? !(beat_valid && markers_ok) : (running && beat_valid);
  assign dropped = beat_valid && !hist_valid;
  assign frame_end = raster_error || (hist_valid && beat_eof);

  // LINE AND FRAME END
  assign line_end = line_cycle == line_period - 12'd1;
  assign frame_stop = line_end && (line_count != 3'd0) && !last_row_complete;

  // RASTER TIMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_cycle <= 12'd0;
      line_slot <= 3'd0;
      line_count <= 3'd0;
      input_ended <= 1'b0;
      eof_accepted <= 1'b0;
      row_complete <= 1'b0;
      last_row_complete <= 1'b0;
      output_row_complete <= 1'b0;
    end else if (frame_stop) begin
      running <= 1'b0;
      line_cycle <= 12'd0;
      line_slot <= 3'd0;
      line_count <= 3'd0;
      input_ended <= 1'b0;
      eof_accepted <= 1'b0;
      row_complete <= 1'b0;
      last_row_complete <= 1'b0;
      output_row_complete <= 1'b0;
    end else if (running || frame_start) begin
      running <= 1'b1;
      if (line_end) begin
        line_cycle <= 12'd0;
        line_slot <= (line_slot == 3'd5) ? 3'd0 : line_slot + 3'd1;
        if (line_count != 3'd4) begin
          line_count <= line_count + 3'd1;
        end
        row_complete <= 1'b0;
        last_row_complete <= row_complete;
        output_row_complete <= last_row_complete;
      end else begin
        line_cycle <= line_cycle + 12'd1;
        if (hist_valid && line_last_beat) begin
          row_complete <= 1'b1;
        end
      end
      if (frame_end) begin
        input_ended <= 1'b1;
      end
      if (hist_valid && beat_eof) begin
        eof_accepted <= 1'b1;
      end
    end
  end

  // SLICE WRITE STREAM
  assign hist_beat = line_cycle[2:0];
  assign hist_addr = {line_slot[0], line_cycle[10:3]};

  // PROCESSING STREAM
  logic control_window;
  logic control_first;
  logic control_last;

  assign control_window = (line_cycle >= ControlFirstCycle) && (line_cycle <= ControlLastCycle);
  assign control_first = line_cycle == ControlFirstCycle;
  assign control_last = line_cycle == ControlLastCycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_beat <= 3'd0;
      ctl_sof <= 1'b0;
      ctl_sol <= 1'b0;
      ctl_eol <= 1'b0;
      ctl_eof <= 1'b0;
    end else begin
      ctl_valid <= output_row_complete && control_window;
      ctl_beat <= line_cycle[2:0] + 3'd3;
      ctl_sof <= output_row_complete && control_first && (line_count == 3'd2);
      ctl_sol <= output_row_complete && control_first;
      ctl_eol <= output_row_complete && control_last;
      ctl_eof <= output_row_complete && control_last && eof_accepted && !last_row_complete;
    end
  end

endmodule
