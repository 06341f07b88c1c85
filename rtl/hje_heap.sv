// Key heap banks

module hje_heap #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   heap_write_valid,
  input  logic [10:0]            heap_write_segment,
  input  logic [255:0]           heap_write_data,
  output logic                   heap_write_ready,

  input  logic [LANES-1:0]       heap_read_valid,
  input  logic [LANES-1:0][10:0] heap_read_segment,
  output logic [LANES-1:0]       heap_read_grant,

  output logic [7:0][255:0]      bank_data,
  output logic [7:0][LANES-1:0]  bank_select
);

  logic [7:0]            write_hit;
  logic [7:0][LANES-1:0] lane_grant;
  logic [3:0][255:0]     pair_write_data;
  logic [3:0]            pair_clk;
  logic [11*LANES-1:0]   segment_flat;

  // Flatten the segments for simulators without variable selects of packed arrays
  assign segment_flat = heap_read_segment;

  // The build writer always wins its bank. Build and probe phases never overlap,
  // so a lane never waits on it in operation.
  assign heap_write_ready = 1'b1;

  // Register write data at each bank pair
  for (genvar p = 0; p < 4; p++) begin : g_pair
    hje_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_hit[2 * p] | write_hit[2 * p + 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p]) begin
      pair_write_data[p] <= heap_write_data;
    end
  end

  // Collect each lane's grant from its bank
  always_comb begin
    heap_read_grant = '0;
    for (int b = 0; b < 8; b++) begin
      heap_read_grant = heap_read_grant | lane_grant[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [LANES-1:0]     request;
    logic [LANES-1:0]     priority_mask;
    logic [LANES-1:0]     masked;
    logic [LANES-1:0]     pick;
    logic [LANES-1:0]     grant;
    logic                 grant_any;
    logic [7:0]           read_row;
    logic                 command_enable;
    logic                 command_write;
    logic [7:0]           command_row;
    logic [LANES-1:0]     command_lane;
    logic [LANES-1:0]     select;
    logic                 arbiter_clk;
    logic                 command_clk;
    logic                 select_clk;

    // Decode requests for this bank
    assign write_hit[b] = heap_write_valid & (heap_write_segment[2:0] == 3'(b));

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        request[i] = heap_read_valid[i] & (segment_flat[11 * i +: 3] == 3'(b));
      end
    end

    // Grant the lowest requesting lane above the last winner, else the lowest
    assign masked = request & priority_mask;
    assign pick = (|masked) ? masked : request;
    assign grant = pick & ~(pick - 1'b1);
    assign grant_any = (|request) & ~write_hit[b];
    assign lane_grant[b] = grant & {LANES{~write_hit[b]}};

    always_comb begin
      read_row = '0;
      for (int i = 0; i < LANES; i++) begin
        read_row = read_row | (segment_flat[11 * i + 3 +: 8] & {8{grant[i]}});
      end
    end

    // Move priority past the granted lane
    hje_clock_gate u_arbiter_gate (
      .clk         (clk),
      .enable      (grant_any | rst),
      .test_enable (scan_en),
      .gated_clk   (arbiter_clk)
    );

    always_ff @(posedge arbiter_clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else begin
        priority_mask <= ~((grant << 1) - 1'b1);
      end
    end

    // Register the bank command next to the macro
    hje_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (write_hit[b] | grant_any | command_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      if (rst) begin
        command_enable <= 1'b0;
        command_write <= 1'b0;
        command_lane <= '0;
      end else begin
        command_enable <= write_hit[b] | grant_any;
        command_write <= write_hit[b];
        command_lane <= lane_grant[b];
      end
    end

    always_ff @(posedge command_clk) begin
      command_row <= write_hit[b] ? heap_write_segment[10:3] : read_row;
    end

    hje_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (command_enable),
      .we    (command_write),
      .addr  (command_row),
      .wdata (pair_write_data[b / 2]),
      .rdata (bank_data[b])
    );

    // Steer the read data to its lane in the cycle it leaves the macro
    hje_clock_gate u_select_gate (
      .clk         (clk),
      .enable      ((|command_lane) | (|select) | rst),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (rst) begin
        select <= '0;
      end else begin
        select <= command_lane;
      end
    end

    assign bank_select[b] = select;
  end

endmodule
