// Match reorder buffer

module hje_reorder #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       result_valid,
  output logic [LANES-1:0]       result_ready,
  input  logic [LANES-1:0][4:0]  result_tag,
  input  logic [LANES-1:0]       result_match,
  input  logic [LANES-1:0]       result_index,
  input  logic [LANES-1:0]       result_done,
  input  logic [LANES-1:0][63:0] result_data,

  input  logic                   empty_done_valid,
  input  logic [4:0]             empty_done_tag,
  output logic                   reorder_retire,

  output logic [63:0]            m_match_tdata,
  output logic                   m_match_tvalid,
  input  logic                   m_match_tready,

  output logic                   match_event,
  output logic                   reorder_empty
);

  // Per-tag status
  logic [31:0]          tag_done;
  logic [31:0][1:0]     tag_count;
  logic                 status_clk;

  // Head of the probe order
  logic [4:0]           head;
  logic [31:0]          head_select;
  logic [1:0]           head_index;
  logic                 head_done;
  logic [1:0]           head_count;
  logic                 read;
  logic                 read_space;
  logic                 read_pending;
  logic                 drain_retire;
  logic                 head_clk;
  logic                 pending_clk;

  // Bypass and macro write
  logic                 head_clear;
  logic [LANES-1:0]     head_result;
  logic [LANES-1:0]     bypass;
  logic                 bypass_any;
  logic                 bypass_done;
  logic [63:0]          bypass_data;
  logic [LANES-1:0]     write_request;
  logic [LANES-1:0]     write_grant;
  logic [LANES-1:0]     write_mask;
  logic [LANES-1:0]     write_masked;
  logic [LANES-1:0]     write_pick;
  logic                 write_any;
  logic                 write_valid;
  logic [4:0]           write_tag;
  logic                 write_slot;
  logic                 write_done;
  logic [63:0]          write_data;
  logic [4:0]           grant_tag;
  logic                 grant_slot;
  logic                 grant_done;
  logic [63:0]          grant_data;
  logic [63:0]          read_data;
  logic                 write_clk;
  logic                 arbiter_clk;

  // Output stage
  logic                 arrive;
  logic [63:0]          arrive_data;
  logic                 pop;
  logic [1:0]           skid_valid;
  logic [1:0][63:0]     skid_data;
  logic                 output_clk;

  // Look up the head status through a one-hot copy of the head, which is faster
  // than a mux on the binary pointer
  always_comb begin
    head_done = 1'b0;
    head_count = 2'd0;
    for (int t = 0; t < 32; t++) begin
      head_done = head_done | (tag_done[t] & head_select[t]);
      head_count = head_count | (tag_count[t] & {2{head_select[t]}});
    end
  end

  // Read the head's next word when the output stage has a place for it
  assign read_space = read_pending ? ~skid_valid[0] : ~skid_valid[1];
  assign read = (head_count > head_index) & read_space;
  assign drain_retire = head_done & (head_count == (head_index + {1'b0, read}));

  // Send the head's matches straight out once nothing of the head waits ahead of
  // them. They go through the macro only while the output stage is full, so that
  // the write arbiter never waits for the head status and a stalled output still
  // lets every lane empty.
  assign head_clear = (head_count == head_index) & ~read_pending & ~(write_valid & (write_tag == head)) & ~skid_valid[1];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_result[i] = result_tag[i] == head;
      bypass[i] = result_valid[i] & result_match[i] & head_result[i] & head_clear;
      write_request[i] = result_valid[i] & result_match[i] & (~head_result[i] | skid_valid[1]);
    end
  end

  always_comb begin
    bypass_data = '0;
    bypass_done = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      bypass_data = bypass_data | (result_data[i] & {64{bypass[i]}});
      bypass_done = bypass_done | (bypass[i] & result_done[i]);
    end
  end

  assign bypass_any = |bypass;
  assign reorder_retire = drain_retire | bypass_done;

  // Take one other match a cycle into the macro, round robin
  assign write_masked = write_request & write_mask;
  assign write_pick = (|write_masked) ? write_masked : write_request;
  assign write_grant = write_pick & ~(write_pick - 1'b1);
  assign write_any = |write_request;

  assign result_ready = ~result_match | bypass | write_grant;

  hje_clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (write_any | rst),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (rst) begin
      write_mask <= '0;
    end else begin
      write_mask <= ~((write_grant << 1) - 1'b1);
    end
  end

  // Register the write next to the macro
  hje_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any | write_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_any;
    end
  end

  always_comb begin
    grant_tag = '0;
    grant_slot = 1'b0;
    grant_done = 1'b0;
    grant_data = '0;
    for (int i = 0; i < LANES; i++) begin
      grant_tag = grant_tag | (result_tag[i] & {5{write_grant[i]}});
      grant_slot = grant_slot | (result_index[i] & write_grant[i]);
      grant_done = grant_done | (result_done[i] & write_grant[i]);
      grant_data = grant_data | (result_data[i] & {64{write_grant[i]}});
    end
  end

  always_ff @(posedge write_clk) begin
    write_tag <= grant_tag;
    write_slot <= grant_slot;
    write_done <= grant_done;
    write_data <= grant_data;
  end

  hje_sram_64x64 u_sram (
    .clk   (clk),
    .ren   (read),
    .raddr ({head, head_index[0]}),
    .rdata (read_data),
    .wen   (write_valid),
    .waddr ({write_tag, write_slot}),
    .wdata (write_data)
  );

  // Count a word when its write lands, so that the drain never reads ahead of it
  hje_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (write_valid | empty_done_valid | (|(result_valid & ~result_match)) | bypass_any | reorder_retire | rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    for (int t = 0; t < 32; t++) begin
      if (rst) begin
        tag_done[t] <= 1'b0;
        tag_count[t] <= 2'd0;
      end else if (reorder_retire & head_select[t]) begin
        tag_done[t] <= 1'b0;
        tag_count[t] <= 2'd0;
      end else begin
        if (write_valid & (write_tag == 5'(t))) begin
          tag_count[t] <= {1'b0, write_slot} + 2'd1;
          tag_done[t] <= write_done;
        end
        if (bypass_any & head_select[t]) begin
          tag_count[t] <= head_index + 2'd1;
        end
        if (empty_done_valid & (empty_done_tag == 5'(t))) begin
          tag_done[t] <= 1'b1;
        end
        for (int i = 0; i < LANES; i++) begin
          if (result_valid[i] & ~result_match[i] & (result_tag[i] == 5'(t))) begin
            tag_done[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Advance the head
  hje_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read | bypass_any | reorder_retire | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head <= '0;
      head_select <= 32'd1;
      head_index <= '0;
    end else if (reorder_retire) begin
      head <= head + 5'd1;
      head_select <= {head_select[30:0], head_select[31]};
      head_index <= '0;
    end else begin
      head_index <= head_index + 2'd1;
    end
  end

  hje_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read | read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // Output register with two skid places behind it. Without a pop only an
  // arrival opens the gate, and the read space rule keeps a place free for it.
  assign arrive = read_pending | bypass_any;
  assign arrive_data = read_pending ? read_data : bypass_data;
  assign pop = m_match_tvalid & m_match_tready;

  hje_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (arrive | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_match_tvalid <= 1'b0;
      skid_valid <= '0;
    end else if (pop) begin
      m_match_tvalid <= skid_valid[0] | arrive;
      skid_valid <= {1'b0, skid_valid[1] | (skid_valid[0] & arrive)};
    end else if (m_match_tvalid) begin
      skid_valid <= {skid_valid[0], 1'b1};
    end else begin
      m_match_tvalid <= arrive;
    end
  end

  always_ff @(posedge output_clk) begin
    if (pop | ~m_match_tvalid) begin
      m_match_tdata <= skid_valid[0] ? skid_data[0] : arrive_data;
      skid_data[0] <= skid_valid[1] ? skid_data[1] : arrive_data;
    end else if (~skid_valid[0]) begin
      skid_data[0] <= arrive_data;
    end
    skid_data[1] <= arrive_data;
  end

  // Register the handshake strobe for the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      match_event <= 1'b0;
    end else begin
      match_event <= pop;
    end
  end

  assign reorder_empty = ~|tag_done & ~|tag_count & ~read_pending & ~write_valid & ~m_match_tvalid;

endmodule
