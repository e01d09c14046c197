// Deliberate test bug for make reset-edge-fault: the clocked reset falls with the asynchronous
// synchronizer output, between clock edges, as the registers' synchronous reset did before it had
// flip-flops of its own.
module hf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_clocked_n
);

  logic [1:0] stages;
  logic [1:0] clocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    clocked <= {clocked[0], rst_n};
  end

  assign rst_sync_n = test_mode ? rst_n : stages[1];
  assign rst_clocked_n = test_mode ? rst_n : stages[1] && clocked[1];

endmodule
