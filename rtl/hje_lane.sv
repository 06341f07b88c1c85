// Compare lane

module hje_lane #(
  parameter int STAGE_LATENCY = 2,
  parameter int RESULT_PLACES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic [4:0]   load_tag,
  input  logic [31:0]  load_row_id,
  input  logic [7:0]   load_len_m1,
  input  logic [255:0] load_beat0,
  input  logic [6:0]   load_stage_base,
  input  logic [1:0]   load_candidate,
  input  logic [10:0]  load_pointer0,
  input  logic [10:0]  load_pointer1,
  output logic         lane_ready,
  output logic         lane_idle,

  output logic         heap_read_valid,
  output logic [10:0]  heap_read_segment,
  input  logic         heap_read_grant,
  input  logic [255:0] lane_data,

  output logic         stage_read_valid,
  output logic [6:0]   stage_read_row,
  input  logic         stage_read_grant,
  input  logic [255:0] stage_read_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [4:0]   result_tag,
  output logic         result_match,
  output logic         result_index,
  output logic         result_done,
  output logic [63:0]  result_data
);

  // Probe slots
  logic [1:0]         slot_valid;
  logic [1:0]         slot_pending;
  logic [1:0][4:0]    slot_tag;
  logic [1:0][31:0]   slot_row_id;
  logic [1:0][255:0]  slot_beat0;
  logic [1:0][6:0]    slot_stage_base;
  logic [1:0][2:0]    slot_beats;
  logic [1:0][3:0]    slot_last_segment;
  logic [1:0][4:0]    slot_last_byte;
  logic [1:0][10:0]   slot_first_pointer;
  logic [1:0][10:0]   slot_second_pointer;
  logic [1:0]         slot_two;
  logic               load_slot;
  logic [8:0]         load_extent;

  // Fetch state
  logic               fetch_slot;
  logic               fetch_second;
  logic [3:0]         fetch_index;
  logic [2:0]         fetch_staged;
  logic [10:0]        fetch_segment;
  logic [10:0]        load_first_pointer;
  logic               fetch_last;
  logic               fetch_probe_last;
  logic               fetch_done;
  logic               fetch_request;
  logic               stage_request;
  logic [6:0]         stage_row;
  logic               next_slot;
  logic               next_second;
  logic [3:0]         next_index;
  logic [2:0]         next_staged;
  logic               next_load;
  logic               next_pending;
  logic [2:0]         next_beats;
  logic [3:0]         next_last_segment;
  logic [6:0]         next_stage_base;
  logic [3:0]         step_request;
  logic [3:0]         step_stage_request;
  logic [1:0]         step_select;
  logic               last_after_step;
  logic               result_space;
  logic               fetch_clk;

  // Read pipeline, aligned with the heap latency of three cycles
  logic               request_valid;
  logic               request_slot;
  logic               request_first;
  logic               request_last;
  logic               request_parity;
  logic               request_probe_last;
  logic [4:0]         request_last_byte;
  logic               read_valid;
  logic               read_slot;
  logic               read_first;
  logic               read_last;
  logic               read_parity;
  logic               read_probe_last;
  logic [4:0]         read_last_byte;
  logic               compare_valid;
  logic               compare_slot;
  logic               compare_first;
  logic               compare_last;
  logic               compare_probe_last;
  logic [31:0]        compare_ignore;
  logic               pipe_clk;

  // Staged key beats
  logic [STAGE_LATENCY-1:0] stage_pending;
  logic [STAGE_LATENCY-1:0] stage_parity;
  logic [1:0][255:0]        stage_beat;
  logic                     stage_clk;

  // Compare
  logic [255:0]       read_beat;
  logic [255:0]       expected;
  logic [31:0]        byte_ok;
  logic               segment_ok;
  logic               candidate_ok;
  logic               match_so_far;
  logic               has_match;
  logic [31:0]        tail;
  logic [31:0]        build_id;
  logic [31:0]        build_row_id;
  logic               compare_clk;

  // Result queue
  logic               result_push;
  logic               compare_done;
  logic               result_pop;
  logic               result_open;
  logic [4:0]         new_tag;
  logic [63:0]        new_data;
  logic               judge_valid;
  logic               judge_queued;
  logic               judge_keep;
  logic [2:0]         claim_count;
  logic [2:0]         claim_kept;
  logic [2:0]         claim_next;
  logic               claim_drop;
  logic [1:0]         waiting_head;
  logic [1:0]         waiting_tail;
  logic [1:0]         waiting_write;
  logic [2:0]         waiting_count;
  logic               waiting_any;
  logic               waiting_push;
  logic               waiting_pop;
  logic [RESULT_PLACES-2:0][4:0]  waiting_tag;
  logic [RESULT_PLACES-2:0]       waiting_match;
  logic [RESULT_PLACES-2:0]       waiting_index;
  logic [RESULT_PLACES-2:0]       waiting_done;
  logic [RESULT_PLACES-2:0][63:0] waiting_data;
  logic               result_load;
  logic               queue_clk;
  logic               result_clk;

  // Slot descriptor reset
  // The descriptor gates take the reset from this register and not from the core reset tree. Their gate
  // copies lead their registers by a subtree, and the tree's depth left no room for it in their enables.
  logic               descriptor_reset;

  always_ff @(posedge clk) begin
    descriptor_reset <= rst;
  end

  // Load the free slot, or the fetch slot when both are free
  assign lane_ready = ~&slot_valid;
  assign load_slot = slot_valid[fetch_slot] ? ~fetch_slot : fetch_slot;
  assign load_extent = {1'b0, load_len_m1} + 9'd4;
  assign load_first_pointer = load_candidate[0] ? load_pointer0 : load_pointer1;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         load_here;
    logic         finish_here;
    logic         free_here;
    logic         valid;
    logic         pending;
    logic [4:0]   tag;
    logic [31:0]  row_id;
    logic [255:0] beat0;
    logic [6:0]   stage_base;
    logic [2:0]   beats;
    logic [3:0]   last_segment;
    logic [4:0]   last_byte;
    logic [10:0]  first_pointer;
    logic [10:0]  second_pointer;
    logic         two;
    logic         slot_clk;
    logic         data_clk;

    assign load_here = load_valid & (load_slot == 1'(s));
    assign finish_here = fetch_done & (fetch_slot == 1'(s));
    assign free_here = compare_valid & compare_last & compare_probe_last & (compare_slot == 1'(s));

    hje_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_here | finish_here | free_here | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Load, finish and free never meet on one slot
    always_ff @(posedge slot_clk) begin
      if (rst) begin
        valid <= 1'b0;
        pending <= 1'b0;
      end else begin
        valid <= ~free_here;
        pending <= load_here;
      end
    end

    // Keep the first candidate's pointer first, so that entry order is fetch order.
    // The descriptor has a gate of its own to keep the load enable off its data pins.
    hje_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_here | descriptor_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      tag <= load_tag;
      row_id <= load_row_id;
      beat0 <= load_beat0;
      stage_base <= load_stage_base;
      beats <= load_len_m1[7:5];
      last_segment <= load_extent[8:5];
      last_byte <= load_extent[4:0];
      first_pointer <= load_first_pointer;
      second_pointer <= load_pointer1;
      two <= &load_candidate;
    end

    assign slot_valid[s] = valid;
    assign slot_pending[s] = pending;
    assign slot_tag[s] = tag;
    assign slot_row_id[s] = row_id;
    assign slot_beat0[s] = beat0;
    assign slot_stage_base[s] = stage_base;
    assign slot_beats[s] = beats;
    assign slot_last_segment[s] = last_segment;
    assign slot_last_byte[s] = last_byte;
    assign slot_first_pointer[s] = first_pointer;
    assign slot_second_pointer[s] = second_pointer;
    assign slot_two[s] = two;
  end

  // Request segments in order, each after its key beat has been granted
  assign fetch_probe_last = fetch_second | ~slot_two[fetch_slot];
  assign fetch_done = heap_read_grant & fetch_last & fetch_probe_last;

  assign heap_read_valid = fetch_request & (~fetch_last | result_space);
  assign heap_read_segment = fetch_segment;
  assign stage_read_valid = stage_request;
  assign stage_read_row = stage_row;

  // Step the fetch state
  always_comb begin
    if (heap_read_grant & fetch_last) begin
      next_slot = fetch_slot ^ fetch_probe_last;
      next_second = ~fetch_probe_last;
      next_index = '0;
      next_staged = '0;
    end else begin
      next_slot = fetch_slot;
      next_second = fetch_second;
      next_index = fetch_index + {3'd0, heap_read_grant};
      next_staged = fetch_staged + {2'd0, stage_read_grant};
    end
  end

  // Evaluate the requests one cycle ahead, so that the bank and staging arbiters
  // start from registers. The grants arrive late and only select among values
  // prepared from registers.
  assign next_load = load_valid & (load_slot == next_slot);
  assign next_pending = next_load | slot_pending[next_slot];
  assign next_beats = next_load ? load_len_m1[7:5] : slot_beats[next_slot];
  assign next_last_segment = next_load ? load_extent[8:5] : slot_last_segment[next_slot];
  assign next_stage_base = next_load ? load_stage_base : slot_stage_base[next_slot];

  // Read beat k from staging after the grant of segment k - 2, because beat k
  // lands in the register that still holds beat k - 2, and before the grant of
  // segment k, so that it is there two cycles after that grant
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      logic [3:0] index;
      logic [3:0] staged;
      index = fetch_index + 4'(step / 2);
      staged = {1'b0, fetch_staged} + 4'(step % 2);
      step_request[step] = (staged == {1'b0, slot_beats[fetch_slot]}) | (staged >= index);
      step_stage_request[step] = (staged < {1'b0, slot_beats[fetch_slot]}) & (staged <= index);
    end
  end

  assign step_select = {heap_read_grant, stage_read_grant};
  assign last_after_step = (fetch_index + 4'd1) == slot_last_segment[fetch_slot];

  hje_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (heap_read_grant | stage_read_grant | load_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_slot <= 1'b0;
      fetch_second <= 1'b0;
      fetch_index <= '0;
      fetch_staged <= '0;
      fetch_request <= 1'b0;
      stage_request <= 1'b0;
    end else begin
      fetch_slot <= next_slot;
      fetch_second <= next_second;
      fetch_index <= next_index;
      fetch_staged <= next_staged;
      if (heap_read_grant & fetch_last) begin
        fetch_request <= next_pending;
        stage_request <= next_pending & (next_beats != 3'd0);
      end else if (heap_read_grant | stage_read_grant) begin
        fetch_request <= step_request[step_select];
        stage_request <= step_stage_request[step_select];
      end else if (next_load) begin
        fetch_request <= 1'b1;
        stage_request <= load_len_m1[7:5] != 3'd0;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (heap_read_grant & fetch_last) begin
      fetch_last <= next_last_segment == 4'd0;
      stage_row <= next_stage_base;
    end else if (heap_read_grant | stage_read_grant) begin
      if (heap_read_grant) begin
        fetch_last <= last_after_step;
      end
      if (stage_read_grant) begin
        stage_row <= stage_row + 7'd1;
      end
    end else if (next_load) begin
      fetch_last <= load_extent[8:5] == 4'd0;
      stage_row <= load_stage_base;
    end
  end

  // Hold the segment number ready for the bank arbiters. A probe that arrives as
  // the fetch moves on goes to the new fetch slot, and so does a probe that finds
  // the fetch slot idle.
  always_ff @(posedge fetch_clk) begin
    if (fetch_done) begin
      fetch_segment <= load_valid ? load_first_pointer : slot_first_pointer[~fetch_slot];
    end else if (heap_read_grant & fetch_last) begin
      fetch_segment <= slot_second_pointer[fetch_slot];
    end else if (heap_read_grant) begin
      fetch_segment <= fetch_segment + 11'd1;
    end else if (~slot_pending[fetch_slot]) begin
      fetch_segment <= load_first_pointer;
    end
  end

  // Follow each granted segment until its data reaches the lane
  hje_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (heap_read_grant | request_valid | read_valid | compare_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      request_valid <= heap_read_grant;
      read_valid <= request_valid;
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    request_slot <= fetch_slot;
    request_first <= fetch_index == 4'd0;
    request_last <= fetch_last;
    request_parity <= fetch_index[0];
    request_probe_last <= fetch_probe_last;
    request_last_byte <= slot_last_byte[fetch_slot];
    read_slot <= request_slot;
    read_first <= request_first;
    read_last <= request_last;
    read_parity <= request_parity;
    read_probe_last <= request_probe_last;
    read_last_byte <= request_last_byte;
    compare_slot <= read_slot;
    compare_first <= read_first;
    compare_last <= read_last;
    compare_probe_last <= read_probe_last;
  end

  // Skip the build row ID and the bytes past the key
  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 32; j++) begin
      compare_ignore[j] <= (read_first & (j < 4)) | (read_last & (5'(j) > read_last_byte));
    end
  end

  // Catch each staged beat in the register of its parity
  hje_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_read_grant | (|stage_pending) | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_pending <= '0;
    end else begin
      stage_pending <= {stage_pending[STAGE_LATENCY-2:0], stage_read_grant};
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_parity <= {stage_parity[STAGE_LATENCY-2:0], ~fetch_staged[0]};
  end

  // A beat gate's enable comes straight from a register, computed a cycle ahead: the stage registers shift on
  // every edge that changes them, and hold all zeros when their gate is shut, so the capture of the next cycle
  // is stage bit STAGE_LATENCY-2 now. The gate copies sit with their registers across the lane band, and the
  // enable must reach them ahead of their registers' clock.
  for (genvar p = 0; p < 2; p++) begin : g_beat
    logic         capture_next;
    logic         beat_open;
    logic [255:0] beat;
    logic         beat_clk;

    assign capture_next = ~rst & stage_pending[STAGE_LATENCY-2] & (stage_parity[STAGE_LATENCY-2] == 1'(p));

    always_ff @(posedge clk) begin
      beat_open <= capture_next | rst;
    end

    hje_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_open),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= stage_read_data;
    end

    assign stage_beat[p] = beat;
  end

  // Line up key bytes 32k - 4 to 32k + 27 one cycle ahead of the segment
  assign read_beat = read_first ? slot_beat0[read_slot] : stage_beat[read_parity];

  always_ff @(posedge pipe_clk) begin
    expected <= {read_beat[223:0], tail};
    if (read_valid) begin
      tail <= read_beat[255:224];
    end
  end

  // Compare one segment
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      byte_ok[j] = (lane_data[8 * j +: 8] == expected[8 * j +: 8]) | compare_ignore[j];
    end
  end

  assign segment_ok = &byte_ok;
  assign candidate_ok = segment_ok & (compare_first | match_so_far);
  assign build_row_id = compare_first ? lane_data[31:0] : build_id;

  hje_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (rst) begin
      has_match <= 1'b0;
    end else if (compare_last) begin
      has_match <= candidate_ok & ~compare_probe_last;
    end
  end

  always_ff @(posedge compare_clk) begin
    match_so_far <= candidate_ok;
    build_id <= build_row_id;
  end

  // Queue results, a match or the end of a probe
  assign result_push = compare_valid & compare_last & (candidate_ok | compare_probe_last);
  assign result_pop = result_valid & result_ready;
  assign new_tag = slot_tag[compare_slot];
  assign new_data = {slot_row_id[compare_slot], build_row_id};
  assign compare_done = compare_valid & compare_last;

  // Judge each last segment's compare one cycle after it, from registers, so that the byte compare
  // reaches only the output place and the entry data, and never the counters or the space flag.
  // judge_queued marks a compare whose entry was written at the tail in the waiting queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      judge_valid <= 1'b0;
      judge_queued <= 1'b0;
    end else begin
      judge_valid <= compare_done;
      judge_queued <= compare_done & (waiting_any | ~result_open);
    end
  end

  always_ff @(posedge compare_clk) begin
    judge_keep <= candidate_ok | compare_probe_last;
  end

  // Request a last segment only while a queue place is left for it, because the read pipeline cannot
  // stall. Each last segment claims a place from its grant until the cycle after it compares without a
  // result, or until its result leaves. The count and the space flag are registers, to keep them off the
  // bank arbiters, and the flag takes a pop into account one cycle late.
  assign claim_drop = judge_valid & ~judge_keep;
  assign claim_kept = claim_count - {2'd0, claim_drop};

  always_comb begin
    case ({heap_read_grant & fetch_last, result_pop})
      2'b10:   claim_next = claim_kept + 3'd1;
      2'b01:   claim_next = claim_kept - 3'd1;
      default: claim_next = claim_kept;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_count <= '0;
      result_space <= 1'b1;
    end else begin
      claim_count <= claim_next;
      if (heap_read_grant & fetch_last) begin
        result_space <= claim_kept < 3'(RESULT_PLACES - 1);
      end else begin
        result_space <= claim_kept < 3'(RESULT_PLACES);
      end
    end
  end

  // Hold results behind the output place in order. Every last segment writes the entry behind the
  // queued ones, and the tail moves on past that entry in the next cycle, only if it holds a result.
  // A judged entry that moves the tail counts as waiting in that cycle already. The claims keep the
  // written entry free whenever a last segment compares.
  assign waiting_push = judge_queued & judge_keep;
  assign waiting_any = (waiting_count != '0) | waiting_push;
  assign waiting_write = ~waiting_push ? waiting_tail :
                         (waiting_tail == 2'(RESULT_PLACES - 2)) ? 2'd0 : waiting_tail + 2'd1;
  assign result_open = result_pop | ~result_valid;
  assign waiting_pop = result_open & waiting_any;

  for (genvar w = 0; w < RESULT_PLACES - 1; w++) begin : g_waiting
    logic        entry_clk;
    logic [4:0]  tag;
    logic        match;
    logic        index;
    logic        done;
    logic [63:0] data;

    hje_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((compare_done & (waiting_write == 2'(w))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= new_tag;
      match <= candidate_ok;
      index <= has_match;
      done <= compare_probe_last;
      data <= new_data;
    end

    assign waiting_tag[w] = tag;
    assign waiting_match[w] = match;
    assign waiting_index[w] = index;
    assign waiting_done[w] = done;
    assign waiting_data[w] = data;
  end

  hje_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (compare_done | judge_valid | result_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      waiting_head <= '0;
      waiting_tail <= '0;
      waiting_count <= '0;
    end else begin
      if (result_open) begin
        result_valid <= waiting_any | result_push;
      end
      if (waiting_pop) begin
        waiting_head <= (waiting_head == 2'(RESULT_PLACES - 2)) ? 2'd0 : waiting_head + 2'd1;
      end
      waiting_tail <= waiting_write;
      waiting_count <= waiting_count + {1'b0, waiting_push} - {1'b0, waiting_pop};
    end
  end

  // Keep the handshake off the data pins, because the ready comes late from the reorder buffer
  assign result_load = result_open & (waiting_any | compare_done);

  hje_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tag <= waiting_any ? waiting_tag[waiting_head] : new_tag;
    result_match <= waiting_any ? waiting_match[waiting_head] : candidate_ok;
    result_index <= waiting_any ? waiting_index[waiting_head] : has_match;
    result_done <= waiting_any ? waiting_done[waiting_head] : compare_probe_last;
    result_data <= waiting_any ? waiting_data[waiting_head] : new_data;
  end

  assign lane_idle = ~|slot_valid & ~result_valid;

endmodule
