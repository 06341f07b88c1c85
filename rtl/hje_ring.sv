// Ring segment

module hje_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic [543:0] ring_in,
  output logic [543:0] ring_out
);

  logic [543:0] stage1;

  // Two register stages, cleared to zero by reset
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      ring_out <= '0;
    end else begin
      stage1 <= ring_in;
      ring_out <= stage1;
    end
  end

endmodule
