// Bank to lane crossbar

module hje_xbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [7:0][255:0]       bank_data,
  input  logic [7:0][LANES-1:0]   bank_select,

  output logic [LANES-1:0][255:0] lane_data
);

  // Flatten the select for simulators without variable selects of packed arrays
  logic [8*LANES-1:0] select_flat;

  assign select_flat = bank_select;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [255:0] bus;
    logic [7:0]   selected;
    logic [255:0] data;
    logic         data_clk;

    // Collect the granted bank on this lane's bus
    always_comb begin
      bus = '0;
      for (int b = 0; b < 8; b++) begin
        selected[b] = select_flat[LANES * b + i];
        bus = bus | (bank_data[b] & {256{selected[b]}});
      end
    end

    // Register the segment at the lane
    hje_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((|selected) | rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= bus;
    end

    assign lane_data[i] = data;
  end

endmodule
