// Key beat staging store

module hje_staging #(
  parameter int REQUESTERS = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      write_valid,
  input  logic [255:0]              write_data,
  input  logic                      key_start,
  input  logic                      key_drop,
  output logic [6:0]                write_row,
  output logic                      full,

  input  logic                      build_free_valid,
  input  logic [2:0]                build_free_beats,
  input  logic                      retire_valid,
  input  logic [2:0]                retire_stage_beats,

  input  logic [REQUESTERS-1:0]     read_valid,
  input  logic [REQUESTERS*7-1:0]   read_row,
  output logic [REQUESTERS-1:0]     read_grant,
  output logic [255:0]              read_data
);

  localparam int POINTER_BITS = $clog2(REQUESTERS);

  logic [7:0]              write_pointer;
  logic [7:0]              key_base;
  logic [7:0]              free_pointer;
  logic [7:0]              free_count;
  logic [POINTER_BITS-1:0] priority_pointer;
  logic [POINTER_BITS-1:0] grant_index;
  logic                    grant_any;
  logic [6:0]              grant_row;
  logic                    read_issued;
  logic [255:0]            macro_data;
  logic                    pointer_clk;
  logic                    base_clk;
  logic                    free_clk;
  logic                    arbiter_clk;
  logic                    data_clk;

  // Full when all 128 rows hold beats
  assign write_row = write_pointer[6:0];
  assign full = (write_pointer[7] != free_pointer[7]) && (write_pointer[6:0] == free_pointer[6:0]);

  // Allocate rows in key order and give back a dropped key
  hje_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (write_valid | key_drop | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (key_drop) begin
      write_pointer <= key_base;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  hje_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (key_start),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    key_base <= write_pointer;
  end

  // Free rows in order
  assign free_count = ({5'b0, build_free_beats} & {8{build_free_valid}}) + ({5'b0, retire_stage_beats} & {8{retire_valid}});

  hje_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (build_free_valid | retire_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      free_pointer <= '0;
    end else begin
      free_pointer <= free_pointer + free_count;
    end
  end

  // Grant the first requester at or after the priority pointer
  always_comb begin
    grant_any = 1'b0;
    grant_index = '0;
    for (int j = 2 * REQUESTERS - 1; j >= 0; j--) begin
      if (read_valid[j % REQUESTERS] && j >= int'(priority_pointer)) begin
        grant_any = 1'b1;
        grant_index = POINTER_BITS'(j % REQUESTERS);
      end
    end
  end

  always_comb begin
    read_grant = '0;
    read_grant[grant_index] = grant_any;
  end

  assign grant_row = read_row[7 * grant_index +: 7];

  hje_clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (grant_any | read_issued | rst),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (rst) begin
      priority_pointer <= '0;
      read_issued <= 1'b0;
    end else begin
      if (grant_any) begin
        priority_pointer <= (grant_index == POINTER_BITS'(REQUESTERS - 1)) ? '0 : grant_index + 1'b1;
      end
      read_issued <= grant_any;
    end
  end

  // Four register files side by side, 64 bits each
  for (genvar m = 0; m < 4; m++) begin : g_macro
    hje_sram_128x64 u_sram (
      .clk   (clk),
      .ren   (grant_any),
      .raddr (grant_row),
      .rdata (macro_data[64 * m +: 64]),
      .wen   (write_valid),
      .waddr (write_pointer[6:0]),
      .wdata (write_data[64 * m +: 64])
    );
  end

  // Register the read beat, two cycles after its grant (STAGE_LATENCY)
  hje_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
