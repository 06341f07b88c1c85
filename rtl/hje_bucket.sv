// Bucket table

module hje_bucket (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         clear_start,
  input  logic         clear_active,
  input  logic [7:0]   clear_row,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [2:0]   key_bank,
  input  logic [7:0]   key_row,
  input  logic [11:0]  key_tag,
  input  logic [7:0]   key_len_m1,
  input  logic [31:0]  key_row_id,
  input  logic [255:0] key_beat0,
  input  logic [6:0]   key_stage_base,

  output logic         probe_valid,
  input  logic         probe_ready,
  output logic [31:0]  probe_row_id,
  output logic [7:0]   probe_len_m1,
  output logic [255:0] probe_beat0,
  output logic [6:0]   probe_stage_base,
  output logic [1:0]   probe_candidate,
  output logic [10:0]  probe_pointer0,
  output logic [10:0]  probe_pointer1,

  output logic         build_valid,
  input  logic         build_ready,
  output logic [31:0]  build_row_id,
  output logic [7:0]   build_len_m1,
  output logic [255:0] build_beat0,
  output logic [6:0]   build_stage_base,
  output logic [10:0]  build_pointer,
  output logic         build_store,

  output logic [11:0]  heap_used,
  output logic         build_counted,
  output logic         overflow_counted,
  output logic         empty
);

  // Lookup stage, one cycle behind the bank read
  logic         lookup_valid;
  logic [2:0]   lookup_bank;
  logic [7:0]   lookup_row;
  logic [11:0]  lookup_tag;
  logic [7:0]   lookup_len_m1;
  logic [31:0]  lookup_row_id;
  logic [255:0] lookup_beat0;
  logic [6:0]   lookup_stage_base;
  logic [3:0]   lookup_segments;
  logic [7:0]   lookup_forward;
  logic [7:0]   lookup_select;
  logic         lookup_room_with;
  logic         lookup_room_without;
  logic         last_store;
  logic [63:0]  claimed_word;

  // Descriptor register and its skid
  logic         out_probe_valid;
  logic         out_build_valid;
  logic [31:0]  out_row_id;
  logic [7:0]   out_len_m1;
  logic [255:0] out_beat0;
  logic [6:0]   out_stage_base;
  logic [1:0]   out_candidate;
  logic [10:0]  out_pointer0;
  logic [10:0]  out_pointer1;
  logic         skid_valid;
  logic [31:0]  skid_row_id;
  logic [7:0]   skid_len_m1;
  logic [255:0] skid_beat0;
  logic [6:0]   skid_stage_base;
  logic [1:0]   skid_candidate;
  logic [10:0]  skid_pointer0;
  logic [10:0]  skid_pointer1;

  logic [63:0]  bank_data [8];
  logic [63:0]  bank_new_word [8];
  logic [7:0]   bank_store;
  logic [1:0]   bank_candidate [8];
  logic [63:0]  word;
  logic [31:0]  entry;
  logic [63:0]  new_word;
  logic [11:0]  heap_next;
  logic         room;
  logic         store;
  logic         lookup_write;
  logic         build_event;
  logic         overflow_event;
  logic [1:0]   candidate;
  logic [10:0]  pointer0;
  logic         same_bank;
  logic         conflict;
  logic         issue;
  logic         issue_ok;
  logic         pop;
  logic         out_valid;
  logic [1:0]   occupancy;
  logic [3:0]   key_segments;
  logic         lookup_clk;
  logic         event_clk;
  logic         claimed_clk;
  logic         heap_clk;
  logic         out_clk;
  logic         skid_clk;

  // Issue a key when the descriptor stage will have a free slot
  assign out_valid = out_probe_valid | out_build_valid;
  assign pop = (out_probe_valid & probe_ready) | (out_build_valid & build_ready);
  assign occupancy = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, lookup_valid};
  assign issue_ok = occupancy <= {1'b0, pop} + 2'd1;

  // Hold a key back while its bank takes the previous build's write
  assign lookup_write = lookup_valid & ~phase;
  assign same_bank = lookup_write & (key_bank == lookup_bank);
  assign conflict = same_bank & (key_row != lookup_row);
  assign key_ready = issue_ok & ~conflict;
  assign issue = key_valid & key_ready;

  // Record of 4 + len bytes in 32-byte segments
  assign key_segments = 4'(({1'b0, key_len_m1} + 9'd36) >> 5);

  hje_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (issue | lookup_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
    lookup_bank <= key_bank;
    lookup_row <= key_row;
    lookup_tag <= key_tag;
    lookup_len_m1 <= key_len_m1;
    lookup_row_id <= key_row_id;
    lookup_beat0 <= key_beat0;
    lookup_stage_base <= key_stage_base;
    lookup_segments <= key_segments;
    lookup_forward <= {8{same_bank}} & (8'b1 << key_bank);
    lookup_select <= 8'b1 << key_bank;
    lookup_room_with <= ({1'b0, heap_used} + {9'b0, lookup_segments} + {9'b0, key_segments}) <= 13'd2048;
    lookup_room_without <= ({1'b0, heap_used} + {9'b0, key_segments}) <= 13'd2048;
    last_store <= build_event;
  end

  // Find the heap's room before the bank read
  // The build ahead of this key may still claim segments in the cycle that this key is issued, so both
  // outcomes are computed then and the claim picks one, to keep the adder off the bank read path.
  assign room = last_store ? lookup_room_with : lookup_room_without;
  assign entry = {1'b1, lookup_tag, heap_used[10:0], lookup_len_m1};

  // Eight banks, cleared together, read or written one at a time
  // Each bank compares and claims on its own read data next to its pins. Only the chosen bank's results
  // are merged, so the bank select never fans out across the whole bank field.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        write_here;
    logic        read_here;
    logic [7:0]  address;
    logic [63:0] local_word;
    logic        local_store;

    assign write_here = clear_active | (lookup_write & lookup_select[b]);
    assign read_here = issue & ~same_bank & (key_bank == 3'(b));
    assign address = clear_active ? clear_row : ((lookup_write & lookup_select[b]) ? lookup_row : key_row);

    hje_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (address),
      .wdata (clear_active ? 64'd0 : bank_new_word[b]),
      .rdata (bank_data[b])
    );

    // Take the read bucket, or the claim written in the cycle before
    // Each bank has its own copy of the forward select, so that no one register drives all 512 read data muxes.
    assign local_word = lookup_forward[b] ? claimed_word : bank_data[b];

    // Claim the first free entry when the heap has room for the record
    assign local_store = room & ~(local_word[31] & local_word[63]);
    assign bank_store[b] = lookup_select[b] & local_store;

    always_comb begin
      bank_new_word[b] = local_word;
      if (local_store) begin
        if (local_word[31]) begin
          bank_new_word[b][63:32] = entry;
        end else begin
          bank_new_word[b][31:0] = entry;
        end
      end
    end

    // Compare tag and length of both entries for a probe
    assign bank_candidate[b][0] = lookup_select[b] & local_word[31] & (local_word[30:19] == lookup_tag) & (local_word[7:0] == lookup_len_m1);
    assign bank_candidate[b][1] = lookup_select[b] & local_word[63] & (local_word[62:51] == lookup_tag) & (local_word[39:32] == lookup_len_m1);
  end

  // Merge the chosen bank's results
  always_comb begin
    word = '0;
    new_word = '0;
    candidate = '0;
    for (int b = 0; b < 8; b++) begin
      word = word | ({64{lookup_select[b]}} & bank_data[b]);
      new_word = new_word | ({64{lookup_select[b]}} & bank_new_word[b]);
      candidate = candidate | bank_candidate[b];
    end
    if (|lookup_forward) begin
      word = claimed_word;
    end
    if (!phase) begin
      candidate = {1'b0, store};
    end
  end

  assign store = |bank_store;

  hje_clock_gate u_claimed_gate (
    .clk         (clk),
    .enable      (lookup_write),
    .test_enable (scan_en),
    .gated_clk   (claimed_clk)
  );

  always_ff @(posedge claimed_clk) begin
    claimed_word <= new_word;
  end

  assign build_event = lookup_write & store;
  assign overflow_event = lookup_write & ~store;

  // Register the events for the counters
  hje_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (lookup_write | build_counted | overflow_counted | rst),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      build_counted <= 1'b0;
      overflow_counted <= 1'b0;
    end else begin
      build_counted <= build_event;
      overflow_counted <= overflow_event;
    end
  end

  // Bump allocator of heap segments
  // The gate opens for every build, so the claim only selects the register's data.
  assign heap_next = heap_used + {8'b0, lookup_segments};

  hje_clock_gate u_heap_gate (
    .clk         (clk),
    .enable      (lookup_write | clear_start | rst),
    .test_enable (scan_en),
    .gated_clk   (heap_clk)
  );

  always_ff @(posedge heap_clk) begin
    if (rst | clear_start) begin
      heap_used <= '0;
    end else if (store) begin
      heap_used <= heap_next;
    end
  end

  assign pointer0 = phase ? word[18:8] : heap_used[10:0];

  // Descriptor register, refilled from the skid first
  hje_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop | (~out_valid & lookup_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_probe_valid <= 1'b0;
      out_build_valid <= 1'b0;
    end else begin
      out_probe_valid <= (skid_valid | lookup_valid) & phase;
      out_build_valid <= (skid_valid | lookup_valid) & ~phase;
    end
    if (skid_valid) begin
      out_row_id <= skid_row_id;
      out_len_m1 <= skid_len_m1;
      out_beat0 <= skid_beat0;
      out_stage_base <= skid_stage_base;
      out_candidate <= skid_candidate;
      out_pointer0 <= skid_pointer0;
      out_pointer1 <= skid_pointer1;
    end else begin
      out_row_id <= lookup_row_id;
      out_len_m1 <= lookup_len_m1;
      out_beat0 <= lookup_beat0;
      out_stage_base <= lookup_stage_base;
      out_candidate <= candidate;
      out_pointer0 <= pointer0;
      out_pointer1 <= word[50:40];
    end
  end

  hje_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((lookup_valid & out_valid & ~pop) | (skid_valid & pop) | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= lookup_valid;
    end
    skid_row_id <= lookup_row_id;
    skid_len_m1 <= lookup_len_m1;
    skid_beat0 <= lookup_beat0;
    skid_stage_base <= lookup_stage_base;
    skid_candidate <= candidate;
    skid_pointer0 <= pointer0;
    skid_pointer1 <= word[50:40];
  end

  // Both descriptors share one register
  assign probe_valid = out_probe_valid;
  assign probe_row_id = out_row_id;
  assign probe_len_m1 = out_len_m1;
  assign probe_beat0 = out_beat0;
  assign probe_stage_base = out_stage_base;
  assign probe_candidate = out_candidate;
  assign probe_pointer0 = out_pointer0;
  assign probe_pointer1 = out_pointer1;

  assign build_valid = out_build_valid;
  assign build_row_id = out_row_id;
  assign build_len_m1 = out_len_m1;
  assign build_beat0 = out_beat0;
  assign build_stage_base = out_stage_base;
  assign build_pointer = out_pointer0;
  assign build_store = out_candidate[0];

  assign empty = ~lookup_valid & ~out_valid & ~skid_valid & ~build_counted & ~overflow_counted;

endmodule
