// Build record writer

module hje_build #(
  parameter int STAGE_LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         build_valid,
  output logic         build_ready,
  input  logic [31:0]  build_row_id,
  input  logic [7:0]   build_len_m1,
  input  logic [255:0] build_beat0,
  input  logic [6:0]   build_stage_base,
  input  logic [10:0]  build_pointer,
  input  logic         build_store,

  output logic         stage_read_valid,
  output logic [6:0]   stage_read_row,
  input  logic         stage_read_grant,
  input  logic [255:0] stage_read_data,

  output logic         heap_write_valid,
  output logic [10:0]  heap_write_segment,
  output logic [255:0] heap_write_data,
  input  logic         heap_write_ready,

  output logic         free_valid,
  output logic [2:0]   free_beats,
  output logic         idle
);

  // Record in progress after its first segment
  logic                     record_active;
  logic [3:0]               record_segment;
  logic [3:0]               record_last;
  logic [2:0]               record_beats;
  logic [10:0]              record_pointer;
  logic [6:0]               record_row;
  logic [31:0]              record_tail;
  logic [STAGE_LATENCY-1:0] fetch_pending;

  logic [3:0]               build_segments;
  logic                     write_free;
  logic                     accept;
  logic                     need_beat;
  logic                     in_flight;
  logic                     arrival;
  logic                     tail_load;
  logic                     record_step;
  logic                     record_done;
  logic                     write_load;
  logic                     record_clk;
  logic                     fetch_clk;
  logic                     write_clk;

  assign write_free = ~heap_write_valid | heap_write_ready;
  assign build_ready = ~record_active & write_free;
  assign accept = build_valid & build_ready;
  assign build_segments = 4'(({1'b0, build_len_m1} + 9'd36) >> 5);

  // Fetch the next key beat once the write register frees, so that the beat finds it free
  assign need_beat = record_segment <= {1'b0, record_beats};
  assign in_flight = |fetch_pending;
  assign arrival = fetch_pending[STAGE_LATENCY-1];
  assign stage_read_valid = record_active & need_beat & write_free & ~in_flight;
  assign stage_read_row = record_row;

  hje_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (stage_read_valid | in_flight | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= STAGE_LATENCY'({fetch_pending, stage_read_valid & stage_read_grant});
    end
  end

  // The last segment holds only the tail of the previous beat when the key ends in it
  assign tail_load = record_active & ~need_beat & write_free;
  assign record_step = arrival | tail_load;
  assign record_done = record_step & (record_segment == record_last);

  hje_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept | record_step | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record_active <= 1'b0;
    end else if (accept) begin
      record_active <= build_store & (build_segments != 4'd1);
    end else begin
      record_active <= ~record_done;
    end
    if (accept) begin
      record_segment <= 4'd1;
      record_last <= build_segments - 4'd1;
      record_beats <= build_len_m1[7:5];
      record_pointer <= build_pointer + 11'd1;
      record_row <= build_stage_base;
      record_tail <= build_beat0[255:224];
    end else begin
      record_segment <= record_segment + 4'd1;
      record_pointer <= record_pointer + 11'd1;
      record_row <= record_row + 7'd1;
      record_tail <= stage_read_data[255:224];
    end
  end

  // Give back the staging beats of a dropped key at once and of a stored key when copied
  assign free_valid = (accept & ~build_store) | record_done;
  assign free_beats = accept ? build_len_m1[7:5] : record_beats;

  // Segment register of the heap write port
  assign write_load = (accept & build_store) | record_step;

  hje_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | (heap_write_valid & heap_write_ready) | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      heap_write_valid <= 1'b0;
    end else begin
      heap_write_valid <= write_load | (heap_write_valid & ~heap_write_ready);
    end
    if (write_load) begin
      if (accept) begin
        heap_write_segment <= build_pointer;
        heap_write_data <= {build_beat0[223:0], build_row_id};
      end else begin
        heap_write_segment <= record_pointer;
        heap_write_data <= {stage_read_data[223:0] & {224{arrival}}, record_tail};
      end
    end
  end

  assign idle = ~record_active & ~heap_write_valid;

endmodule
