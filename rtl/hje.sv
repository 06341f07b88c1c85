// Hash join engine

module hje #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [255:0] s_key_tdata,
  input  logic [31:0]  s_key_tkeep,
  input  logic         s_key_tlast,
  input  logic [31:0]  s_key_tuser,
  input  logic         s_key_tvalid,
  output logic         s_key_tready,

  output logic [63:0]  m_match_tdata,
  output logic         m_match_tvalid,
  input  logic         m_match_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic [543:0] ring_in,
  output logic [543:0] ring_out,

  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Staging read data follows its grant by two cycles
  localparam int STAGE_LATENCY = 2;

  logic core_rst;
  logic ctl_rst;
  logic ring_rst;

  // Reset synchronizers
  hje_sync u_core_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst       (core_rst)
  );

  hje_sync u_ctl_sync (
    .clk       (ctl_clk),
    .test_mode (test_mode),
    .rst_n_in  (ctl_rst_n),
    .rst       (ctl_rst)
  );

  hje_sync u_ring_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_n_in  (ring_rst_n),
    .rst       (ring_rst)
  );

  assign scan_out = '0;

  // Control state
  logic         stop;
  logic         halted;
  logic         phase;
  logic [11:0]  format;
  logic         apply_ready;
  logic         clear_start;
  logic         clear_active;
  logic [7:0]   clear_row;
  logic         ctl_phase;
  logic [11:0]  ctl_format;
  logic         cmd_request;
  logic         grant_toggle;
  logic         grant_clear;
  logic [31:0]  build_count;
  logic [31:0]  probe_count;
  logic [31:0]  match_count;
  logic [31:0]  drop_count;
  logic [31:0]  overflow_count;
  logic [11:0]  heap_used;
  logic         status_idle;
  logic         status_overflow;

  // Front end
  logic [255:0] raw_data;
  logic [31:0]  raw_keep;
  logic         raw_first;
  logic         raw_load;
  logic         beat_ready;
  logic         beat_valid;
  logic         beat_take;
  logic         beat_first;
  logic         beat_last;
  logic [7:0]   beat_len_m1;
  logic [31:0]  beat_row_id;
  logic [255:0] next_data;
  logic [255:0] beat_data;
  logic         stage_write;
  logic         key_start;
  logic         key_drop;
  logic         key_event;
  logic         drop_event;
  logic         ingress_empty;
  logic         bucket_empty;
  logic         build_idle;
  logic         front_empty;

  logic         key_valid;
  logic         key_ready;
  logic [2:0]   key_bank;
  logic [7:0]   key_row;
  logic [11:0]  key_tag;
  logic [7:0]   key_len_m1;
  logic [31:0]  key_row_id;
  logic [255:0] key_beat0;
  logic [6:0]   key_stage_base;

  logic         build_event;
  logic         overflow_event;
  logic         match_event;

  // Staging
  logic [6:0]             stage_write_row;
  logic                   stage_full;
  logic                   build_free_valid;
  logic [2:0]             build_free_beats;
  logic                   retire_valid;
  logic [2:0]             retire_stage_beats;
  logic [LANES:0]         stage_read_valid;
  logic [(LANES+1)*7-1:0] stage_read_row;
  logic [LANES:0]         stage_read_grant;
  logic [255:0]           stage_read_data;

  // Probe and build descriptors
  logic         probe_valid;
  logic         probe_ready;
  logic [31:0]  probe_row_id;
  logic [7:0]   probe_len_m1;
  logic [255:0] probe_beat0;
  logic [6:0]   probe_stage_base;
  logic [1:0]   probe_candidate;
  logic [10:0]  probe_pointer0;
  logic [10:0]  probe_pointer1;

  logic         build_valid;
  logic         build_ready;
  logic [31:0]  build_row_id;
  logic [7:0]   build_len_m1;
  logic [255:0] build_beat0;
  logic [6:0]   build_stage_base;
  logic [10:0]  build_pointer;
  logic         build_store;

  // Heap ports
  logic                   heap_write_valid;
  logic [10:0]            heap_write_segment;
  logic [255:0]           heap_write_data;
  logic                   heap_write_ready;
  logic [LANES-1:0]       heap_read_valid;
  logic [LANES-1:0][10:0] heap_read_segment;
  logic [LANES-1:0]       heap_read_grant;
  logic [7:0][255:0]      bank_data;
  logic [7:0][LANES-1:0]  bank_select;
  logic [LANES-1:0][255:0] lane_data;

  // Dispatch to the lanes
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] dispatch_valid;
  logic [4:0]       dispatch_tag;
  logic [31:0]      dispatch_row_id;
  logic [7:0]       dispatch_len_m1;
  logic [255:0]     dispatch_beat0;
  logic [6:0]       dispatch_stage_base;
  logic [1:0]       dispatch_candidate;
  logic [10:0]      dispatch_pointer0;
  logic [10:0]      dispatch_pointer1;
  logic             empty_done_valid;
  logic [4:0]       empty_done_tag;
  logic             reorder_retire;
  logic             back_empty;
  logic             reorder_empty;

  // Lane results
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0]       result_ready;
  logic [LANES-1:0][4:0]  result_tag;
  logic [LANES-1:0]       result_match;
  logic [LANES-1:0]       result_index;
  logic [LANES-1:0]       result_done;
  logic [LANES-1:0][63:0] result_data;

  // Ingress, normalizer and hasher
  hje_ingress u_ingress (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .s_key_tdata  (s_key_tdata),
    .s_key_tkeep  (s_key_tkeep),
    .s_key_tlast  (s_key_tlast),
    .s_key_tuser  (s_key_tuser),
    .s_key_tvalid (s_key_tvalid),
    .s_key_tready (s_key_tready),
    .stop         (stop),
    .halted       (halted),
    .raw_data     (raw_data),
    .raw_keep     (raw_keep),
    .raw_first    (raw_first),
    .raw_load     (raw_load),
    .beat_ready   (beat_ready),
    .stage_full   (stage_full),
    .beat_valid   (beat_valid),
    .beat_take    (beat_take),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_len_m1  (beat_len_m1),
    .beat_row_id  (beat_row_id),
    .stage_write  (stage_write),
    .key_start    (key_start),
    .key_drop     (key_drop),
    .key_event    (key_event),
    .drop_event   (drop_event),
    .empty        (ingress_empty)
  );

  hje_normalize u_normalize (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .format    (format),
    .load      (raw_load),
    .first     (raw_first),
    .raw_data  (raw_data),
    .raw_keep  (raw_keep),
    .next_data (next_data),
    .beat_data (beat_data)
  );

  hje_hash u_hash (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .beat_load       (raw_load),
    .next_data       (next_data),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_len_m1     (beat_len_m1),
    .beat_row_id     (beat_row_id),
    .beat_data       (beat_data),
    .beat_stage_base (stage_write_row),
    .beat_ready      (beat_ready),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_bank        (key_bank),
    .key_row         (key_row),
    .key_tag         (key_tag),
    .key_len_m1      (key_len_m1),
    .key_row_id      (key_row_id),
    .key_beat0       (key_beat0),
    .key_stage_base  (key_stage_base)
  );

  // Staging, shared by the lanes and the build writer, which asks last
  hje_staging #(
    .REQUESTERS (LANES + 1)
  ) u_staging (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .write_valid        (stage_write),
    .write_data         (beat_data),
    .key_start          (key_start),
    .key_drop           (key_drop),
    .write_row          (stage_write_row),
    .full               (stage_full),
    .build_free_valid   (build_free_valid),
    .build_free_beats   (build_free_beats),
    .retire_valid       (retire_valid),
    .retire_stage_beats (retire_stage_beats),
    .read_valid         (stage_read_valid),
    .read_row           (stage_read_row),
    .read_grant         (stage_read_grant),
    .read_data          (stage_read_data)
  );

  // Bucket table
  hje_bucket u_bucket (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .phase            (phase),
    .clear_start      (clear_start),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_bank         (key_bank),
    .key_row          (key_row),
    .key_tag          (key_tag),
    .key_len_m1       (key_len_m1),
    .key_row_id       (key_row_id),
    .key_beat0        (key_beat0),
    .key_stage_base   (key_stage_base),
    .probe_valid      (probe_valid),
    .probe_ready      (probe_ready),
    .probe_row_id     (probe_row_id),
    .probe_len_m1     (probe_len_m1),
    .probe_beat0      (probe_beat0),
    .probe_stage_base (probe_stage_base),
    .probe_candidate  (probe_candidate),
    .probe_pointer0   (probe_pointer0),
    .probe_pointer1   (probe_pointer1),
    .build_valid      (build_valid),
    .build_ready      (build_ready),
    .build_row_id     (build_row_id),
    .build_len_m1     (build_len_m1),
    .build_beat0      (build_beat0),
    .build_stage_base (build_stage_base),
    .build_pointer    (build_pointer),
    .build_store      (build_store),
    .heap_used        (heap_used),
    .build_counted    (build_event),
    .overflow_counted (overflow_event),
    .empty            (bucket_empty)
  );

  // Build writer
  hje_build #(
    .STAGE_LATENCY (STAGE_LATENCY)
  ) u_build (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .build_valid        (build_valid),
    .build_ready        (build_ready),
    .build_row_id       (build_row_id),
    .build_len_m1       (build_len_m1),
    .build_beat0        (build_beat0),
    .build_stage_base   (build_stage_base),
    .build_pointer      (build_pointer),
    .build_store        (build_store),
    .stage_read_valid   (stage_read_valid[LANES]),
    .stage_read_row     (stage_read_row[7 * LANES +: 7]),
    .stage_read_grant   (stage_read_grant[LANES]),
    .stage_read_data    (stage_read_data),
    .heap_write_valid   (heap_write_valid),
    .heap_write_segment (heap_write_segment),
    .heap_write_data    (heap_write_data),
    .heap_write_ready   (heap_write_ready),
    .free_valid         (build_free_valid),
    .free_beats         (build_free_beats),
    .idle               (build_idle)
  );

  // Heap and crossbar
  hje_heap #(
    .LANES (LANES)
  ) u_heap (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .heap_write_valid   (heap_write_valid),
    .heap_write_segment (heap_write_segment),
    .heap_write_data    (heap_write_data),
    .heap_write_ready   (heap_write_ready),
    .heap_read_valid    (heap_read_valid),
    .heap_read_segment  (heap_read_segment),
    .heap_read_grant    (heap_read_grant),
    .bank_data          (bank_data),
    .bank_select        (bank_select)
  );

  hje_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .bank_data   (bank_data),
    .bank_select (bank_select),
    .lane_data   (lane_data)
  );

  // Dispatch and compare lanes
  hje_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .probe_valid         (probe_valid),
    .probe_ready         (probe_ready),
    .probe_row_id        (probe_row_id),
    .probe_len_m1        (probe_len_m1),
    .probe_beat0         (probe_beat0),
    .probe_stage_base    (probe_stage_base),
    .probe_candidate     (probe_candidate),
    .probe_pointer0      (probe_pointer0),
    .probe_pointer1      (probe_pointer1),
    .lane_ready          (lane_ready),
    .lane_idle           (lane_idle),
    .dispatch_valid      (dispatch_valid),
    .dispatch_tag        (dispatch_tag),
    .dispatch_row_id     (dispatch_row_id),
    .dispatch_len_m1     (dispatch_len_m1),
    .dispatch_beat0      (dispatch_beat0),
    .dispatch_stage_base (dispatch_stage_base),
    .dispatch_candidate  (dispatch_candidate),
    .dispatch_pointer0   (dispatch_pointer0),
    .dispatch_pointer1   (dispatch_pointer1),
    .empty_done_valid    (empty_done_valid),
    .empty_done_tag      (empty_done_tag),
    .reorder_retire      (reorder_retire),
    .retire_valid        (retire_valid),
    .retire_stage_beats  (retire_stage_beats),
    .back_empty          (back_empty)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    hje_lane #(
      .STAGE_LATENCY (STAGE_LATENCY)
    ) u_lane (
      .clk               (core_clk),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .load_valid        (dispatch_valid[i]),
      .load_tag          (dispatch_tag),
      .load_row_id       (dispatch_row_id),
      .load_len_m1       (dispatch_len_m1),
      .load_beat0        (dispatch_beat0),
      .load_stage_base   (dispatch_stage_base),
      .load_candidate    (dispatch_candidate),
      .load_pointer0     (dispatch_pointer0),
      .load_pointer1     (dispatch_pointer1),
      .lane_ready        (lane_ready[i]),
      .lane_idle         (lane_idle[i]),
      .heap_read_valid   (heap_read_valid[i]),
      .heap_read_segment (heap_read_segment[i]),
      .heap_read_grant   (heap_read_grant[i]),
      .lane_data         (lane_data[i]),
      .stage_read_valid  (stage_read_valid[i]),
      .stage_read_row    (stage_read_row[7 * i +: 7]),
      .stage_read_grant  (stage_read_grant[i]),
      .stage_read_data   (stage_read_data),
      .result_valid      (result_valid[i]),
      .result_ready      (result_ready[i]),
      .result_tag        (result_tag[i]),
      .result_match      (result_match[i]),
      .result_index      (result_index[i]),
      .result_done       (result_done[i]),
      .result_data       (result_data[i])
    );
  end

  // Reorder buffer and match output
  hje_reorder #(
    .LANES (LANES)
  ) u_reorder (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_tag       (result_tag),
    .result_match     (result_match),
    .result_index     (result_index),
    .result_done      (result_done),
    .result_data      (result_data),
    .empty_done_valid (empty_done_valid),
    .empty_done_tag   (empty_done_tag),
    .reorder_retire   (reorder_retire),
    .m_match_tdata    (m_match_tdata),
    .m_match_tvalid   (m_match_tvalid),
    .m_match_tready   (m_match_tready),
    .match_event      (match_event),
    .reorder_empty    (reorder_empty)
  );

  // Core control and counters
  assign front_empty = ingress_empty & ~key_valid & bucket_empty & build_idle;

  hje_control u_control (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ctl_rst         (ctl_rst),
    .cmd_request     (cmd_request),
    .grant_toggle    (grant_toggle),
    .grant_clear     (grant_clear),
    .ctl_phase       (ctl_phase),
    .ctl_format      (ctl_format),
    .halted          (halted),
    .front_empty     (front_empty),
    .back_empty      (back_empty),
    .reorder_empty   (reorder_empty),
    .key_event       (key_event),
    .drop_event      (drop_event),
    .build_event     (build_event),
    .overflow_event  (overflow_event),
    .match_event     (match_event),
    .stop            (stop),
    .phase           (phase),
    .format          (format),
    .apply_ready     (apply_ready),
    .clear_start     (clear_start),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .build_count     (build_count),
    .probe_count     (probe_count),
    .match_count     (match_count),
    .drop_count      (drop_count),
    .overflow_count  (overflow_count),
    .status_idle     (status_idle),
    .status_overflow (status_overflow)
  );

  // Register slave on the control clock
  hje_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk             (ctl_clk),
    .rst             (ctl_rst),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .build_count     (build_count),
    .probe_count     (probe_count),
    .match_count     (match_count),
    .drop_count      (drop_count),
    .overflow_count  (overflow_count),
    .heap_used       (heap_used),
    .status_idle     (status_idle),
    .status_clearing (clear_active),
    .status_overflow (status_overflow),
    .status_phase    (phase),
    .apply_ready     (apply_ready),
    .ctl_phase       (ctl_phase),
    .ctl_format      (ctl_format),
    .cmd_request     (cmd_request),
    .grant_toggle    (grant_toggle),
    .grant_clear     (grant_clear)
  );

  // Ring segment
  hje_ring u_ring (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

endmodule
