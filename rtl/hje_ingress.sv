// Key stream ingress

module hje_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] s_key_tdata,
  input  logic [31:0]  s_key_tkeep,
  input  logic         s_key_tlast,
  input  logic [31:0]  s_key_tuser,
  input  logic         s_key_tvalid,
  output logic         s_key_tready,

  input  logic         stop,
  output logic         halted,

  output logic [255:0] raw_data,
  output logic [31:0]  raw_keep,
  output logic         raw_first,
  output logic         raw_load,

  input  logic         beat_ready,
  input  logic         stage_full,
  output logic         beat_valid,
  output logic         beat_take,
  output logic         beat_first,
  output logic         beat_last,
  output logic [7:0]   beat_len_m1,
  output logic [31:0]  beat_row_id,

  output logic         stage_write,
  output logic         key_start,
  output logic         key_drop,
  output logic         key_event,
  output logic         drop_event,
  output logic         empty
);

  // Skid buffer and port state
  logic         tready_q;
  logic         in_packet;
  logic         main_valid;
  logic [255:0] main_data;
  logic [31:0]  main_keep;
  logic         main_last;
  logic [31:0]  main_user;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [31:0]  skid_user;

  // Packet state and the beat stage
  logic [3:0]   beat_count;
  logic         bad_sticky;
  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic         s1_bad;
  logic         s1_write;
  logic [7:0]   s1_len_m1;
  logic [31:0]  s1_row_id;

  logic         accept;
  logic         advance;
  logic         out_ready;
  logic         main_move;
  logic         in_packet_next;
  logic         halted_next;
  logic         skid_valid_next;

  logic         keep_full;
  logic         keep_contiguous;
  logic [31:0]  keep_edge;
  logic [4:0]   last_byte;
  logic         beat_bad;

  logic         main_enable;
  logic         main_clk;
  logic         skid_clk;
  logic         packet_enable;
  logic         packet_clk;
  logic         s1_enable;
  logic         s1_clk;
  logic         row_clk;

  assign accept = s_key_tvalid & tready_q;
  assign s_key_tready = tready_q;

  // Move the head beat when the beat stage frees
  assign advance = s1_valid & beat_ready & ~(s1_write & stage_full);
  assign out_ready = ~s1_valid | advance;
  assign main_move = main_valid & out_ready;

  // Stop only between packets
  assign in_packet_next = accept ? ~s_key_tlast : in_packet;
  assign halted_next = stop & ~in_packet_next;
  assign skid_valid_next = skid_valid ? ~out_ready : (accept & main_valid & ~out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      in_packet <= 1'b0;
      halted <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q <= ~skid_valid_next & ~halted_next;
      in_packet <= in_packet_next;
      halted <= halted_next;
      main_valid <= skid_valid | accept | (main_valid & ~out_ready);
      skid_valid <= skid_valid_next;
    end
  end

  // Load the head register from the skid or the port
  assign main_enable = (tready_q | skid_valid) & (~main_valid | out_ready);

  hje_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
      main_keep <= skid_keep;
      main_last <= skid_last;
      main_user <= skid_user;
    end else begin
      main_data <= s_key_tdata;
      main_keep <= s_key_tkeep;
      main_last <= s_key_tlast;
      main_user <= s_key_tuser;
    end
  end

  // Capture the port into the skid while it is empty
  hje_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (tready_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_key_tdata;
    skid_keep <= s_key_tkeep;
    skid_last <= s_key_tlast;
    skid_user <= s_key_tuser;
  end

  // Check the packet rules on the head beat
  assign keep_full = &main_keep;

  always_comb begin
    keep_contiguous = main_keep[0];
    for (int i = 0; i < 31; i++) begin
      keep_contiguous = keep_contiguous & (main_keep[i] | ~main_keep[i + 1]);
    end
  end

  // Encode the last kept byte of a contiguous mask
  assign keep_edge = main_keep & ~{1'b0, main_keep[31:1]};

  always_comb begin
    last_byte = '0;
    for (int i = 0; i < 32; i++) begin
      last_byte = last_byte | ({5{keep_edge[i]}} & 5'(i));
    end
  end

  assign beat_bad = beat_count[3] | (main_last ? ~keep_contiguous : ~keep_full);

  // Count beats and hold the verdict within a packet
  assign packet_enable = main_move | rst;

  hje_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_enable),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (rst) begin
      beat_count <= '0;
      bad_sticky <= 1'b0;
    end else if (main_last) begin
      beat_count <= '0;
      bad_sticky <= 1'b0;
    end else begin
      beat_count <= beat_count[3] ? beat_count : beat_count + 4'd1;
      bad_sticky <= bad_sticky | beat_bad;
    end
  end

  // Beat stage
  assign s1_enable = main_move | advance | rst;

  hje_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_enable),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= main_valid;
    end
    s1_first <= beat_count == 4'd0;
    s1_last <= main_last;
    s1_bad <= bad_sticky | beat_bad;
    s1_write <= beat_count != 4'd0 && !beat_count[3];
    s1_len_m1 <= {beat_count[2:0], last_byte};
  end

  // Row ID of the first beat
  hje_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (main_move & raw_first),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    s1_row_id <= main_user;
  end

  // Head beat to the normalizer
  assign raw_data = main_data;
  assign raw_keep = main_keep;
  assign raw_first = beat_count == 4'd0;
  assign raw_load = main_move;

  // Beat stage outputs
  assign beat_valid = s1_valid & ~(s1_last & s1_bad) & ~(s1_write & stage_full);
  assign beat_take = beat_valid & beat_ready;
  assign beat_first = s1_first;
  assign beat_last = s1_last;
  assign beat_len_m1 = s1_len_m1;
  assign beat_row_id = s1_row_id;

  assign stage_write = advance & s1_write;
  assign key_start = advance & s1_first;
  assign key_drop = advance & s1_last & s1_bad & ~s1_first;
  assign key_event = advance & s1_last & ~s1_bad;
  assign drop_event = advance & s1_last & s1_bad;

  assign empty = ~main_valid & ~skid_valid & ~s1_valid;

endmodule
