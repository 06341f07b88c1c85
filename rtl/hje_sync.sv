// Reset synchronizer

module hje_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst
);

  logic [1:0] stage;

  // Assert and release on the clock, because no scan flip-flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  // Follow the port directly in test mode so that scan controls the reset
  assign rst = test_mode ? ~rst_n_in : ~stage[1];

endmodule
