// Probe dispatch

module hje_dispatch #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             probe_valid,
  output logic             probe_ready,
  input  logic [31:0]      probe_row_id,
  input  logic [7:0]       probe_len_m1,
  input  logic [255:0]     probe_beat0,
  input  logic [6:0]       probe_stage_base,
  input  logic [1:0]       probe_candidate,
  input  logic [10:0]      probe_pointer0,
  input  logic [10:0]      probe_pointer1,

  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_idle,
  output logic [LANES-1:0] dispatch_valid,
  output logic [4:0]       dispatch_tag,
  output logic [31:0]      dispatch_row_id,
  output logic [7:0]       dispatch_len_m1,
  output logic [255:0]     dispatch_beat0,
  output logic [6:0]       dispatch_stage_base,
  output logic [1:0]       dispatch_candidate,
  output logic [10:0]      dispatch_pointer0,
  output logic [10:0]      dispatch_pointer1,

  output logic             empty_done_valid,
  output logic [4:0]       empty_done_tag,

  input  logic             reorder_retire,
  output logic             retire_valid,
  output logic [2:0]       retire_stage_beats,

  output logic             back_empty
);

  logic [5:0]           allocate_pointer;
  logic [5:0]           retire_pointer;
  logic                 tag_free;
  logic                 has_candidate;
  logic                 accept;
  logic [LANES-1:0]     lane_mask;
  logic [LANES-1:0]     lane_masked;
  logic [LANES-1:0]     lane_pick;
  logic [LANES-1:0]     lane_choice;
  logic                 lane_any;
  logic [31:0][2:0]     stage_beats;
  logic                 allocate_clk;
  logic                 lane_clk;
  logic                 empty_clk;
  logic                 retire_clk;

  // Descriptor fields go to every lane
  assign dispatch_tag = allocate_pointer[4:0];
  assign dispatch_row_id = probe_row_id;
  assign dispatch_len_m1 = probe_len_m1;
  assign dispatch_beat0 = probe_beat0;
  assign dispatch_stage_base = probe_stage_base;
  assign dispatch_candidate = probe_candidate;
  assign dispatch_pointer0 = probe_pointer0;
  assign dispatch_pointer1 = probe_pointer1;

  // Hold probes while all 32 sequence tags are in flight
  assign tag_free = (allocate_pointer[5] == retire_pointer[5]) | (allocate_pointer[4:0] != retire_pointer[4:0]);
  assign has_candidate = |probe_candidate;
  assign probe_ready = tag_free & (lane_any | ~has_candidate);
  assign accept = probe_valid & probe_ready;

  // Pick the lowest ready lane above the last one used, else the lowest
  assign lane_masked = lane_ready & lane_mask;
  assign lane_pick = (|lane_masked) ? lane_masked : lane_ready;
  assign lane_choice = lane_pick & ~(lane_pick - 1'b1);
  assign lane_any = |lane_ready;
  assign dispatch_valid = lane_choice & {LANES{accept & has_candidate}};

  hje_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((accept & has_candidate) | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      lane_mask <= '0;
    end else begin
      lane_mask <= ~((lane_choice << 1) - 1'b1);
    end
  end

  // Allocate tags in probe order and note each probe's staging beats
  hje_clock_gate u_allocate_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    if (rst) begin
      allocate_pointer <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + 6'd1;
    end
  end

  always_ff @(posedge allocate_clk) begin
    stage_beats[allocate_pointer[4:0]] <= probe_len_m1[7:5];
  end

  // Complete probes without candidates at once
  hje_clock_gate u_empty_gate (
    .clk         (clk),
    .enable      ((accept & ~has_candidate) | empty_done_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (empty_clk)
  );

  always_ff @(posedge empty_clk) begin
    if (rst) begin
      empty_done_valid <= 1'b0;
    end else begin
      empty_done_valid <= accept & ~has_candidate;
    end
  end

  always_ff @(posedge empty_clk) begin
    empty_done_tag <= allocate_pointer[4:0];
  end

  // Report retirement to staging in probe order
  hje_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (reorder_retire | retire_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (rst) begin
      retire_pointer <= '0;
      retire_valid <= 1'b0;
    end else begin
      retire_pointer <= retire_pointer + {5'd0, reorder_retire};
      retire_valid <= reorder_retire;
    end
  end

  always_ff @(posedge retire_clk) begin
    retire_stage_beats <= stage_beats[retire_pointer[4:0]];
  end

  assign back_empty = (&lane_idle) & ~empty_done_valid;

endmodule
