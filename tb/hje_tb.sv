// Hash join engine testbench

`timescale 1ns/1ps

module hje_tb;

  // Operation codes of the case files
  localparam int OP_KEY        = 1;
  localparam int OP_WRITE      = 2;
  localparam int OP_READ       = 3;
  localparam int OP_CHECK      = 4;
  localparam int OP_AT_BEAT    = 5;
  localparam int OP_TREADY     = 6;
  localparam int OP_WAIT       = 7;
  localparam int OP_RESET      = 8;
  localparam int OP_SYNC       = 9;
  localparam int OP_FIGURES    = 10;
  localparam int OP_COUNT_READ = 11;
  localparam int OP_SPLIT      = 12;
  localparam int OP_WINDOW     = 13;
  localparam int OP_SPLIT_END  = 14;
  localparam int OP_STALL      = 15;
  localparam int OP_CTL_XFER   = 16;
  localparam int OP_CONFIG     = 17;
  localparam int OP_NOTE       = 18;
  localparam int OP_END        = 19;
  localparam int OP_MATCHES    = 20;
  localparam int OP_TEST_MODE  = 21;
  localparam int OP_POLL       = 22;
  localparam int OP_CORE_XFER  = 23;
  localparam int OP_HELD_B     = 24;
  localparam int OP_RATE_CHECK = 25;

  localparam logic [7:0] KEY_RATE      = 8'h01;
  localparam logic [7:0] KEY_LATENCY   = 8'h02;
  localparam logic [7:0] WRITE_DRAIN   = 8'h01;
  localparam logic [7:0] WRITE_APPLIED = 8'h02;
  localparam logic [7:0] RESET_CORE    = 8'h01;
  localparam logic [7:0] RESET_CONTROL = 8'h02;
  localparam logic [7:0] RESET_RING    = 8'h04;
  localparam logic [7:0] XFER_READ     = 8'h01;

  // Case file sizes
  localparam int OP_DEPTH    = 8192;
  localparam int BEAT_DEPTH  = 16384;
  localparam int MATCH_DEPTH = 8192;
  localparam int CHECK_DEPTH = 256;
  localparam int HISTORY     = 4096;

  // Limits in core cycles
  localparam longint QUIET_LIMIT = 20000;
  localparam longint OP_LIMIT    = 60000;
  localparam longint RUN_LIMIT   = 600000;
  localparam longint CLEAR_ROWS  = 256;
  localparam int     LATENCY_MAX = 20;
  localparam int     TAKE_EDGES  = 4;
  localparam real    LANE_RATE   = 0.225;

  // Register map
  localparam logic [11:0] ID_ADDR             = 12'h000;
  localparam logic [11:0] CONFIG_ADDR         = 12'h004;
  localparam logic [11:0] CTRL_ADDR           = 12'h008;
  localparam logic [11:0] KEY_FORMAT_ADDR     = 12'h00C;
  localparam logic [11:0] STATUS_ADDR         = 12'h010;
  localparam logic [11:0] BUILD_COUNT_ADDR    = 12'h020;
  localparam logic [11:0] PROBE_COUNT_ADDR    = 12'h024;
  localparam logic [11:0] MATCH_COUNT_ADDR    = 12'h028;
  localparam logic [11:0] DROP_COUNT_ADDR     = 12'h02C;
  localparam logic [11:0] OVERFLOW_COUNT_ADDR = 12'h030;
  localparam logic [11:0] HEAP_USED_ADDR      = 12'h034;
  localparam logic [31:0] ID_VALUE            = 32'h484A4501;

  // Design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ctl_clk;
  logic         ctl_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [255:0] s_key_tdata;
  logic [31:0]  s_key_tkeep;
  logic         s_key_tlast;
  logic [31:0]  s_key_tuser;
  logic         s_key_tvalid;
  logic         s_key_tready;
  logic [63:0]  m_match_tdata;
  logic         m_match_tvalid;
  logic         m_match_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [543:0] ring_in;
  logic [543:0] ring_out;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  hje dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_key_tdata    (s_key_tdata),
    .s_key_tkeep    (s_key_tkeep),
    .s_key_tlast    (s_key_tlast),
    .s_key_tuser    (s_key_tuser),
    .s_key_tvalid   (s_key_tvalid),
    .s_key_tready   (s_key_tready),
    .m_match_tdata  (m_match_tdata),
    .m_match_tvalid (m_match_tvalid),
    .m_match_tready (m_match_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  typedef struct {
    logic [31:0] row;
    int          beats;
    int          gap;
    int          first_beat;
    logic [7:0]  flags;
  } packet_t;

  // Case files
  logic [159:0] ops [OP_DEPTH];
  logic [287:0] beat_file [BEAT_DEPTH];
  logic [63:0]  expected [MATCH_DEPTH];
  logic [287:0] check_file [CHECK_DEPTH];
  int           expected_total;
  int           beat_total;
  int           check_total;

  // Run state
  string   test_name;
  real     period;
  bit      judging;
  longint  core_cycle;
  longint  last_progress;
  int      op_index;
  longint  op_start;
  int      beat_pointer;
  int      check_index;

  // Key port
  packet_t key_queue [$];
  packet_t current;
  bit      have_current;
  int      beat_index;
  int      gap_left;
  bit      key_valid;
  bit      key_handshake;
  bit      key_ready_seen;
  int      beats_taken;
  int      packets_done;
  int      packets_started;
  int      stall_run;
  bit      walk_guard;
  longint  release_cycle;

  // Match port
  int      match_pointer;
  int      received;
  int      match_history [HISTORY];
  int      tready_mode;
  int      tready_percent;
  bit      match_handshake;
  bit      match_valid_seen;
  logic [63:0] match_data_seen;
  bit      match_pending;
  logic [63:0] match_pending_data;

  // Split clear window
  bit      split_armed;
  int      split_left;
  int      split_trigger;
  int      split_first_beat;
  int      split_first_packet;
  int      split_size;
  int      split_low;
  int      split_high;
  bit      window_active;
  int      window_base;
  int      window_size;
  int      window_start;
  int      w_handshake_packets;

  // Figures
  longint  rate_first;
  longint  rate_last;
  int      rate_packets;
  bit      latency_armed;
  longint  latency_start;
  int      latency_length;
  int      latency_worst;
  int      latency_worst_length;
  int      latency_count;

  // Reset bookkeeping
  int      settle_edges;
  int      core_low_edges;
  int      ctl_low_edges;
  int      core_low_ctl_edges;
  int      ring_low_edges;
  int      ring_high_edges;
  int      ring_edges;
  logic [543:0] ring_history [4];

  // Slave readys across a core reset
  bit      slave_watch;
  int      slave_fall_edges;
  int      slave_low_edges;

  // AXI4-Lite transfer records
  realtime aw_taken_at;
  realtime w_taken_at;
  realtime core_fell_at;
  bit      core_reset_done;
  int      core_reset_offset;
  int      core_reset_length;
  bit      ar_check_busy;
  realtime ctl_released;
  longint  ar_cycle;
  longint  r_cycle;
  int      r_packets;

  // Report once, because code after $finish still runs to the end of its time step
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (operation %0d, core cycle %0d)", test_name, reason, op_index, core_cycle);
    $fflush();
    $finish;
  endtask

  task automatic pass();
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH PASS");
    $fflush();
    $finish;
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      fail("the plusarg +period_ns is missing");
    forever begin
      #(period / 2.0);
      core_clk = 1'b1;
      ctl_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      #(period / 2.0);
      core_clk = 1'b1;
      ctl_clk = 1'b0;
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Ring clock, asynchronous to both
  initial begin
    ring_clk = 1'b0;
    #0.137;
    forever begin
      #0.455 ring_clk = 1'b1;
      #0.454 ring_clk = 1'b0;
    end
  end

  // Progress and time limits
  initial begin
    forever begin
      @(posedge core_clk);
      if (judging && core_cycle - last_progress > QUIET_LIMIT)
        fail($sformatf("watchdog: nothing moved for %0d cycles", QUIET_LIMIT));
      if (core_cycle > RUN_LIMIT)
        fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
  end

  // Key port, one step per core cycle
  task automatic key_edge();
    if (key_handshake) begin
      last_progress = core_cycle;
      beats_taken++;
      if (beat_index == 0)
        packets_started++;
      if (walk_guard) begin
        if (core_cycle - release_cycle < CLEAR_ROWS)
          fail($sformatf("key beat taken %0d cycles after core reset, during the clear walk",
                         core_cycle - release_cycle));
        walk_guard = 1'b0;
      end
      if ((current.flags & KEY_RATE) != 0) begin
        if (rate_first < 0)
          rate_first = core_cycle;
        rate_last = core_cycle;
      end
      key_valid = 1'b0;
      beat_index++;
      if (beat_index == current.beats) begin
        have_current = 1'b0;
        packets_done++;
        if ((current.flags & KEY_RATE) != 0)
          rate_packets++;
        if ((current.flags & KEY_LATENCY) != 0) begin
          latency_armed = 1'b1;
          latency_start = core_cycle;
          latency_length = current.beats;
        end
      end else begin
        gap_left = current.gap;
      end
    end
    if (key_valid && !key_ready_seen)
      stall_run++;
    else
      stall_run = 0;
  endtask

  task automatic key_flush();
    if (have_current)
      beats_taken += current.beats - beat_index;
    foreach (key_queue[i])
      beats_taken += key_queue[i].beats;
    key_queue.delete();
    have_current = 1'b0;
    key_valid = 1'b0;
    latency_armed = 1'b0;
  endtask

  task automatic key_drive();
    logic [287:0] beat;
    if (!have_current && key_queue.size() > 0) begin
      current = key_queue.pop_front();
      have_current = 1'b1;
      beat_index = 0;
      gap_left = current.gap;
    end
    if (have_current && !key_valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        key_valid = 1'b1;
        beat = beat_file[current.first_beat + beat_index];
        s_key_tdata = beat[255:0];
        s_key_tkeep = beat[287:256];
        s_key_tlast = beat_index == current.beats - 1;
        s_key_tuser = beat_index == 0 ? current.row : $urandom;
      end
    end
    s_key_tvalid = key_valid;
    if (!key_valid) begin
      s_key_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      s_key_tkeep = $urandom;
      s_key_tlast = $urandom_range(1, 0) == 1;
      s_key_tuser = $urandom;
    end
  endtask

  // Match port, one step per core cycle
  task automatic take_match(input logic [63:0] word);
    last_progress = core_cycle;
    received++;
    if (window_active) begin
      if (window_start < 0) begin
        for (int i = 0; i < window_size; i++)
          if (expected[window_base + i] == word)
            window_start = i;
        if (window_start < 0)
          fail($sformatf("match word %h is not in the clear window", word));
        match_pointer = window_base + window_start;
      end
      if (match_pointer >= window_base + window_size)
        fail($sformatf("match word %h after the clear window", word));
    end
    if (match_pointer >= expected_total)
      fail($sformatf("unexpected match word %h after all %0d expected", word, expected_total));
    if (word !== expected[match_pointer])
      fail($sformatf("match word %0d: expected %h, got %h", match_pointer, expected[match_pointer], word));
    match_pointer++;
  endtask

  task automatic match_edge();
    if (match_handshake)
      take_match(match_data_seen);
    if (latency_armed && core_cycle > latency_start && match_valid_seen) begin
      int latency;
      latency = int'(core_cycle - latency_start);
      latency_count++;
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_worst_length = latency_length;
      end
      latency_armed = 1'b0;
    end
    match_history[int'(core_cycle % HISTORY)] = received;
  endtask

  task automatic match_drive();
    case (tready_mode)
      0: m_match_tready = 1'b1;
      1: m_match_tready = 1'b0;
      default: m_match_tready = $urandom_range(99, 0) < tready_percent;
    endcase
  endtask

  task automatic core_sample();
    if (match_pending && core_rst_n) begin
      if (!m_match_tvalid || m_match_tdata !== match_pending_data)
        fail($sformatf("m_match_tvalid or tdata changed before tready (held %h)", match_pending_data));
    end
    key_ready_seen = s_key_tready;
    key_handshake = s_key_tvalid && s_key_tready;
    match_valid_seen = m_match_tvalid;
    match_data_seen = m_match_tdata;
    match_handshake = m_match_tvalid && m_match_tready;
    match_pending = m_match_tvalid && !m_match_tready;
    match_pending_data = m_match_tdata;
  endtask

  initial begin : core_side
    @(posedge judging);
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (!core_rst_n)
        core_low_edges++;
      else
        core_low_edges = 0;
      key_edge();
      match_edge();
      #(0.1 * period);
      if (!core_rst_n) begin
        key_flush();
        match_pending = 1'b0;
      end
      if (core_low_edges >= settle_edges) begin
        if (s_key_tready)
          fail("s_key_tready high during core reset");
        if (m_match_tvalid)
          fail("m_match_tvalid high during core reset");
      end
      key_drive();
      match_drive();
      #(0.75 * period);
      core_sample();
    end
  end

  // Control side readiness during resets
  initial begin : ctl_side
    @(posedge judging);
    forever begin
      @(posedge ctl_clk);
      ctl_low_edges = ctl_rst_n ? 0 : ctl_low_edges + 1;
      core_low_ctl_edges = core_rst_n ? 0 : core_low_ctl_edges + 1;
      #(0.1 * period);

      // Allow a core reset one more control edge, except when test_mode bypasses its synchronizer
      if (ctl_low_edges >= settle_edges || core_low_ctl_edges >= settle_edges + (test_mode ? 0 : 1)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail("AXI4-Lite ready high while a reset is asserted");
      end
      if (ctl_low_edges >= settle_edges && (s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite response valid during control reset");
    end
  end

  // Start counting core edges when core_rst_n falls
  always @(negedge core_rst_n) begin
    if (judging) begin
      slave_watch = 1'b1;
      slave_fall_edges = 0;
      slave_low_edges = 0;
    end
  end

  // The slave can take a transfer up to the fourth core edge after core_rst_n falls, and then not
  // before the core leaves reset. Behind its two synchronizer flip-flops the core is still reset at
  // the second edge after the port rises, so the readys are held low from the fifth edge through
  // the third edge after the rise (the first in test mode, where the synchronizer is bypassed).
  initial begin : core_reset_slave
    bit ctl_next;
    logic [2:0] ready_next;
    ctl_next = 1'b0;
    ready_next = '0;
    @(posedge judging);
    forever begin
      @(posedge core_clk);
      if (slave_watch) begin
        slave_fall_edges++;
        if (!core_rst_n)
          slave_low_edges = slave_fall_edges;
        if (ctl_next && ready_next != 0 && slave_fall_edges > TAKE_EDGES
            && slave_fall_edges <= slave_low_edges + (test_mode ? 1 : 3))
          fail($sformatf("AXI4-Lite ready at core edge %0d after core_rst_n fell, %0d edges low (awready %b, wready %b, arready %b)",
                         slave_fall_edges, slave_low_edges, ready_next[2], ready_next[1], ready_next[0]));
        if (core_rst_n && slave_fall_edges > slave_low_edges + 3)
          slave_watch = 1'b0;
      end

      // Sample what the next core edge takes
      #(0.9 * period);
      ctl_next = !ctl_clk;
      ready_next = {s_axil_awready, s_axil_wready, s_axil_arready};
    end
  end

  // No write is taken while a write response waits
  initial begin : write_response_rule
    @(posedge judging);
    forever begin
      @(posedge ctl_clk);
      #(1.85 * period);
      if (ctl_rst_n && s_axil_bvalid && s_axil_awvalid && s_axil_awready)
        fail($sformatf("AW handshake (awaddr %h) while bvalid is high", s_axil_awaddr));
      if (ctl_rst_n && s_axil_bvalid && s_axil_wvalid && s_axil_wready)
        fail($sformatf("W handshake (wdata %h) while bvalid is high", s_axil_wdata));
    end
  end

  // Ring: random data in, the same data out two ring cycles later
  initial begin : ring_side
    int pass_edges;
    @(posedge judging);
    forever begin
      @(posedge ring_clk);
      ring_edges++;
      if (!ring_rst_n) begin
        ring_low_edges++;
        ring_high_edges = 0;
      end else begin
        ring_low_edges = 0;
        ring_high_edges++;
      end
      ring_history[ring_edges % 4] = ring_in;

      // Expect data through both stages 2 edges after release in test mode, else 6
      pass_edges = test_mode ? 2 : 6;
      #0.05;
      if (ring_low_edges >= settle_edges && ring_out !== '0)
        fail("ring_out not zero during ring reset");
      if (ring_high_edges >= pass_edges && ring_out !== ring_history[(ring_edges - 1) % 4])
        fail("ring_out is not ring_in of two ring cycles before");
      if (ring_high_edges >= 1 && ring_high_edges < pass_edges
          && ring_out !== '0 && (test_mode || ring_out !== ring_history[(ring_edges - 1) % 4]))
        fail("ring_out neither zero nor ring_in after ring reset");
      for (int i = 0; i < 17; i++)
        ring_in[32 * i +: 32] = $urandom;
    end
  end

  // Clock alignment for the operation thread
  task automatic at_ctl_step();
    while (ar_check_busy)
      @(posedge ctl_clk);
    if (ctl_released == $realtime) begin
      // Start in the first control cycle after a control reset
      #(0.05 * period);
      return;
    end
    @(posedge ctl_clk);
    #(0.1 * period);
  endtask

  task automatic op_timer(input string what);
    if (core_cycle - op_start > OP_LIMIT)
      fail($sformatf("time-out waiting for %s", what));
  endtask

  // AXI4-Lite write: order 0 together, 1 W after the AW handshake, 2 AW after the W handshake
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, input int bready_delay, output bit aborted);
    bit aw_done;
    bit w_done;
    bit aw_go;
    bit w_go;
    bit aw_before;
    bit w_before;
    int aw_wait;
    int w_wait;
    int b_cycles;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit b_seen;
    realtime edge_time;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    b_cycles = 0;
    aborted = 1'b0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    forever begin
      if (!ctl_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        aborted = 1'b1;
        return;
      end
      aw_go = order != 2 || (w_done && w_wait >= gap);
      w_go = order != 1 || (aw_done && aw_wait >= gap);
      s_axil_awvalid = !aw_done && aw_go;
      s_axil_wvalid = !w_done && w_go;
      s_axil_bready = s_axil_bvalid && b_cycles >= bready_delay;
      #(1.75 * period);
      aw_hs = s_axil_awvalid && s_axil_awready;
      w_hs = s_axil_wvalid && s_axil_wready;
      b_hs = s_axil_bvalid && s_axil_bready;
      b_seen = s_axil_bvalid;
      aw_before = aw_done;
      w_before = w_done;
      @(posedge ctl_clk);
      edge_time = $realtime;
      #(0.1 * period);
      if (aw_hs) begin
        aw_done = 1'b1;
        aw_taken_at = edge_time;
      end
      if (w_hs) begin
        w_done = 1'b1;
        w_taken_at = edge_time;
        w_handshake_packets = packets_started;
      end
      if (aw_done)
        aw_wait++;
      if (w_done)
        w_wait++;
      if (b_seen && !(aw_before && w_before) && ctl_rst_n)
        fail("bvalid before the AW and W handshakes");
      if (b_hs) begin
        if (s_axil_bresp !== 2'b00)
          fail($sformatf("bresp %b", s_axil_bresp));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      if (b_seen) begin
        b_cycles++;
        if (!s_axil_bvalid && ctl_rst_n && ctl_low_edges == 0)
          fail("bvalid fell before bready");
      end
      op_timer("an AXI4-Lite write");
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, input int rready_delay, output logic [31:0] data,
                          output bit aborted);
    bit ar_done;
    bit ar_hs;
    bit r_hs;
    bit r_seen;
    int r_cycles;
    logic [31:0] held;
    ar_done = 1'b0;
    held = '0;
    data = '0;
    r_seen = 1'b0;
    r_cycles = 0;
    aborted = 1'b0;
    s_axil_araddr = addr;
    forever begin
      if (!ctl_rst_n) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        aborted = 1'b1;
        return;
      end
      s_axil_arvalid = !ar_done;
      if (s_axil_rvalid && !r_seen) begin
        r_seen = 1'b1;
        r_cycle = core_cycle;
        r_packets = packets_done;
        held = s_axil_rdata;
      end
      if (r_seen && (!s_axil_rvalid || s_axil_rdata !== held))
        fail("rvalid or rdata changed before rready");
      if (s_axil_rvalid && !ar_done)
        fail("rvalid before the AR handshake");
      s_axil_rready = r_seen && r_cycles >= rready_delay;
      #(1.75 * period);
      ar_hs = s_axil_arvalid && s_axil_arready;
      r_hs = s_axil_rvalid && s_axil_rready;
      @(posedge ctl_clk);
      #(0.1 * period);
      if (ar_hs) begin
        ar_done = 1'b1;
        ar_cycle = core_cycle;
      end
      if (r_hs) begin
        if (s_axil_rresp !== 2'b00)
          fail($sformatf("rresp %b", s_axil_rresp));
        data = held;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      if (r_seen)
        r_cycles++;
      op_timer("an AXI4-Lite read");
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bit aborted;
    at_ctl_step();
    axi_write(addr, data, 4'hF, 0, 0, 0, aborted);
    if (aborted)
      fail("write abandoned by a reset");
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    at_ctl_step();
    axi_read(addr, 0, data, aborted);
    if (aborted)
      fail("read abandoned by a reset");
  endtask

  // Waits of the operation thread
  task automatic wait_key_queue();
    while (have_current || key_queue.size() > 0) begin
      @(posedge core_clk);
      op_timer("the key queue to drain");
    end
  endtask

  task automatic wait_matches(input int count);
    while (match_pointer < count) begin
      @(posedge core_clk);
      op_timer($sformatf("match word %0d of %0d", match_pointer, count));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    forever begin
      read_register(STATUS_ADDR, status);
      if ((status & mask) == value)
        return;
      op_timer($sformatf("STATUS & %h == %h, last %h", mask, value, status));
    end
  endtask

  // Operations
  task automatic run_check(input int match_total);
    logic [287:0] line;
    logic [31:0] got;
    logic [11:0] addresses [9];
    string names [9];
    addresses = '{STATUS_ADDR, BUILD_COUNT_ADDR, PROBE_COUNT_ADDR, MATCH_COUNT_ADDR, DROP_COUNT_ADDR,
                  OVERFLOW_COUNT_ADDR, HEAP_USED_ADDR, CTRL_ADDR, KEY_FORMAT_ADDR};
    names = '{"STATUS", "BUILD_COUNT", "PROBE_COUNT", "MATCH_COUNT", "DROP_COUNT", "OVERFLOW_COUNT",
              "HEAP_USED", "CTRL", "KEY_FORMAT"};
    if (check_index >= check_total)
      fail("more checks than counter lines");
    line = check_file[check_index];
    wait_key_queue();
    wait_matches(match_total);
    wait_status(32'h1, 32'h1);
    for (int i = 0; i < 9; i++) begin
      read_register(addresses[i], got);
      if (got !== line[32 * (8 - i) +: 32])
        fail($sformatf("check %0d: %s expected %h, got %h", check_index, names[i], line[32 * (8 - i) +: 32], got));
    end
    if (match_pointer != match_total)
      fail($sformatf("check %0d: %0d match words, expected %0d", check_index, match_pointer, match_total));
    $display("check %0d passed at cycle %0d: %0d match words, BUILD_COUNT %0d, PROBE_COUNT %0d",
             check_index, core_cycle, match_total, line[255:224], line[223:192]);
    $fflush();
    check_index++;
  endtask

  task automatic run_config(output int lanes);
    logic [31:0] config_word;
    read_register(CONFIG_ADDR, config_word);
    lanes = int'(config_word[3:0]);
    if (lanes < 3 || lanes > 6 || config_word[7:4] != 0 || config_word[15:8] != 11
        || config_word[23:16] != 11 || config_word[31:24] != 0)
      fail($sformatf("CONFIG %h", config_word));
  endtask

  task automatic run_reset(input logic [7:0] flags, input int core_length, input int ctl_length,
                           input int ring_length, input int resume);
    $display("reset: core %0d, control %0d, ring %0d cycles at core cycle %0d",
             core_length, ctl_length, ring_length, core_cycle);
    $fflush();
    @(posedge ctl_clk);
    #(0.05 * period);
    if ((flags & RESET_CORE) != 0)
      core_rst_n = 1'b0;
    if ((flags & RESET_CONTROL) != 0)
      ctl_rst_n = 1'b0;
    if ((flags & RESET_RING) != 0)
      ring_rst_n = 1'b0;

    // Offer a read during a long core reset, and let it finish after the reset
    if (flags == RESET_CORE && core_length >= 16) begin
      ar_check_busy = 1'b1;
      fork
        begin
          logic [31:0] id;
          bit aborted;
          repeat (4) @(posedge ctl_clk);
          #(0.1 * period);
          axi_read(ID_ADDR, 0, id, aborted);
          if (!core_rst_n || ar_cycle <= release_cycle)
            fail("read accepted while the core was in reset");
          if (aborted || id !== ID_VALUE)
            fail($sformatf("read of ID across a core reset gave %h", id));
          ar_check_busy = 1'b0;
        end
      join_none
    end

    fork
      if ((flags & RESET_CORE) != 0) begin
        repeat (core_length) @(posedge core_clk);
        #(0.05 * period);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
        walk_guard = 1'b1;
        match_pointer = resume;
      end
      if ((flags & RESET_CONTROL) != 0) begin
        repeat (ctl_length) @(posedge ctl_clk);
        #(0.05 * period);
        ctl_rst_n = 1'b1;
        ctl_released = $realtime;
      end
      if ((flags & RESET_RING) != 0) begin
        repeat (ring_length) @(posedge ring_clk);
        #0.05;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic run_count_reads(input logic [11:0] addr, input int reads, input int kind, input int uncounted);
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] previous;
    int first_packets;
    int low;
    int high;
    previous = 0;
    first_value = 0;
    first_packets = 0;
    for (int i = 0; i < reads; i++) begin
      read_register(addr, value);
      if (kind == 0) begin
        low = match_history[int'((ar_cycle - 1) % HISTORY)] - uncounted;
        high = match_history[int'(r_cycle % HISTORY)] - uncounted;
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("MATCH_COUNT read %0d outside %0d..%0d", value, low, high));
      end else begin
        if (i == 0) begin
          first_value = value;
          first_packets = r_packets;
        end
        if (value < previous)
          fail($sformatf("counter fell from %0d to %0d", previous, value));
        if (value - first_value > r_packets - first_packets)
          fail($sformatf("counter rose by %0d over %0d packets", value - first_value, r_packets - first_packets));
      end
      previous = value;
    end
    $display("count reads: %0d reads of %h, last %0d", reads, addr, value);
    $fflush();
  endtask

  task automatic run_split();
    logic [31:0] status;
    bit aborted;
    while (beats_taken < split_first_beat + split_trigger) begin
      @(posedge core_clk);
      op_timer("the clear trigger beat");
    end
    at_ctl_step();
    axi_write(CTRL_ADDR, 32'h2, 4'hF, 0, 0, 0, aborted);
    if (aborted)
      fail("clear write abandoned by a reset");
    split_low = w_handshake_packets - split_first_packet;
    forever begin
      read_register(STATUS_ADDR, status);
      if (!status[4])
        break;
      op_timer("the clear to take effect");
    end
    split_high = r_packets - split_first_packet;
    if (split_low < 0)
      split_low = 0;
    if (split_high > split_size)
      split_high = split_size;
    $display("clear in flight: written after %0d builds, in force by %0d", split_low, split_high);
    $fflush();
  endtask

  task automatic run_split_end(input int size);
    int kept;
    logic [31:0] got;
    logic [31:0] want [6];
    logic [11:0] addresses [6];
    addresses = '{BUILD_COUNT_ADDR, PROBE_COUNT_ADDR, MATCH_COUNT_ADDR, DROP_COUNT_ADDR,
                  OVERFLOW_COUNT_ADDR, HEAP_USED_ADDR};
    wait_key_queue();
    wait_status(32'h1, 32'h1);
    if (window_start < 0)
      window_start = size;
    kept = size - window_start;
    if (window_start < split_low || window_start > split_high)
      fail($sformatf("clear took effect after %0d builds, outside %0d..%0d", window_start, split_low, split_high));
    if (kept > 0 && match_pointer != window_base + size)
      fail($sformatf("%0d of the %0d builds after the clear matched",
                     match_pointer - window_base - window_start, kept));
    want = '{kept, size, kept, 0, 0, kept};
    for (int i = 0; i < 6; i++) begin
      read_register(addresses[i], got);
      if (got !== want[i])
        fail($sformatf("after the clear, register %h expected %0d, got %0d", addresses[i], want[i], got));
    end
    $display("clear in flight: %0d builds before it, %0d kept", window_start, kept);
    $fflush();
    match_pointer = window_base + size;
    window_active = 1'b0;
  endtask

  task automatic run_ctl_transfer(input int kind, input logic [11:0] addr, input logic [31:0] data,
                                  input int offset, input int length);
    logic [31:0] value;
    bit aborted;
    at_ctl_step();
    fork
      begin
        if (kind == 0)
          axi_write(addr, data, 4'hF, 0, 0, 0, aborted);
        else
          axi_read(addr, 0, value, aborted);
      end
      begin
        #(0.05 * period + offset * period);
        ctl_rst_n = 1'b0;
        repeat (length) @(posedge ctl_clk);
        #(0.05 * period);
        ctl_rst_n = 1'b1;
      end
    join
    while (!ctl_rst_n)
      @(posedge ctl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Core edges after one time, up to and including another
  function automatic int core_edges(input realtime from, input realtime upto);
    return int'($floor(upto / period - 0.5 + 1e-6)) - int'($floor(from / period - 0.5 + 1e-6));
  endfunction

  // Pulse core_rst_n low after a delay, for exactly length core periods
  task automatic core_reset_pulse(input realtime delay, input int length);
    core_reset_done = 1'b0;
    #(delay);
    core_rst_n = 1'b0;
    core_fell_at = $realtime;
    #(length * period);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    walk_guard = 1'b1;
    core_reset_done = 1'b1;
  endtask

  // Compare STATUS with the fate of a write seen against a core reset. A write whose AW and W were
  // both taken by the fourth core edge after the fall carries a dropped command, one taken wholly
  // later is a command, and for a split write either outcome is accepted.
  task automatic judge_command(input string what, input bit reset, input realtime aw_at, input realtime w_at,
                               input logic [31:0] statuses);
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] applied;
    int aw_edge;
    int w_edge;
    string where;
    dropped = {24'h0, statuses[7:0]};
    applied = {24'h0, statuses[15:8]};
    wait_status(32'h1, 32'h1);
    read_register(STATUS_ADDR, status);
    if (!reset) begin
      if (status !== applied)
        fail($sformatf("%s: STATUS %h, expected %h with the command applied", what, status, applied));
      $display("%s: STATUS %h (applied)", what, status);
      $fflush();
      return;
    end

    aw_edge = core_edges(core_fell_at, aw_at);
    w_edge = core_edges(core_fell_at, w_at);
    where = $sformatf("AW at core edge %0d and W at %0d after core_rst_n fell", aw_edge, w_edge);
    if (aw_edge <= TAKE_EDGES && w_edge <= TAKE_EDGES) begin
      if (status !== dropped)
        fail($sformatf("%s: %s, STATUS %h, expected %h with the command dropped", what, where, status, dropped));
      $display("%s: %s, STATUS %h (dropped)", what, where, status);
    end else if (aw_edge > TAKE_EDGES && w_edge > TAKE_EDGES) begin
      if (status !== applied)
        fail($sformatf("%s: %s, STATUS %h, expected %h with the command applied", what, where, status, applied));
      $display("%s: %s, STATUS %h (applied)", what, where, status);
    end else begin
      if (status !== dropped && status !== applied)
        fail($sformatf("%s: split write, %s, STATUS %h, expected %h or %h", what, where, status, dropped, applied));
      $display("%s: %s, STATUS %h (split, either)", what, where, status);
    end
    $fflush();
  endtask

  // A transfer with a minimum core reset whose fall is offset, in thousandths of a core period, from
  // the control edge before the transfer's valid rises
  task automatic run_core_transfer(input bit read, input logic [11:0] addr, input logic [31:0] data,
                                   input logic [31:0] statuses, input int offset, input int order,
                                   input int gap, input int length);
    logic [31:0] value;
    bit aborted;
    string what;
    what = $sformatf("core reset at %0d in %s %h", offset, read ? "read" : "write", addr);
    if (offset <= -3900)
      fail("core reset offset before the operation starts");
    at_ctl_step();
    aw_taken_at = -1.0;
    w_taken_at = -1.0;
    fork
      begin
        #(4.0 * period);
        if (read)
          axi_read(addr, 0, value, aborted);
        else
          axi_write(addr, data, 4'hF, order, gap, 0, aborted);
        if (aborted)
          fail($sformatf("%s: abandoned", what));
      end
      core_reset_pulse((3.9 + offset / 1000.0) * period, length);
    join

    // A read taken across the reset still returns its data
    if (read) begin
      if (value !== data)
        fail($sformatf("%s: read %h, expected %h", what, value, data));
      $display("%s: read %h", what, value);
      $fflush();
      return;
    end
    judge_command(what, 1'b1, aw_taken_at, w_taken_at, statuses);
  endtask

  // A write whose B response waits for bready while the master already offers the next write,
  // optionally with a minimum core reset offset from the edge at which bvalid is first seen
  task automatic run_held_response(input logic [11:0] first_addr, input logic [31:0] first_data,
                                   input logic [11:0] next_addr, input logic [31:0] next_data,
                                   input int hold, input int offset, input int length,
                                   input logic [31:0] statuses);
    bit first_aw;
    bit first_w;
    bit first_b;
    bit next_aw;
    bit next_w;
    bit on_next;
    bit b_allowed;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit b_seen;
    int b_cycles;
    realtime edge_time;
    realtime next_aw_at;
    realtime next_w_at;
    string what;
    what = $sformatf("write %h behind the held B of %h", next_addr, first_addr);
    first_aw = 1'b0;
    first_w = 1'b0;
    first_b = 1'b0;
    next_aw = 1'b0;
    next_w = 1'b0;
    b_cycles = 0;
    next_aw_at = -1.0;
    next_w_at = -1.0;
    core_reset_done = 1'b1;
    at_ctl_step();
    s_axil_wstrb = 4'hF;
    forever begin
      // Offer the next write in the cycle after the first one's AW and W are taken
      on_next = first_aw && first_w;
      s_axil_awaddr = on_next ? next_addr : first_addr;
      s_axil_wdata = on_next ? next_data : first_data;
      s_axil_awvalid = on_next ? !next_aw : !first_aw;
      s_axil_wvalid = on_next ? !next_w : !first_w;
      if (!first_b)
        s_axil_bready = s_axil_bvalid && b_cycles >= hold && core_reset_done;
      else
        s_axil_bready = s_axil_bvalid;
      b_allowed = first_b ? next_aw && next_w : first_aw && first_w;
      #(1.75 * period);
      aw_hs = s_axil_awvalid && s_axil_awready;
      w_hs = s_axil_wvalid && s_axil_wready;
      b_hs = s_axil_bvalid && s_axil_bready;
      b_seen = s_axil_bvalid;
      @(posedge ctl_clk);
      edge_time = $realtime;
      #(0.1 * period);
      if (b_seen && !b_allowed)
        fail($sformatf("%s: bvalid before the AW and W handshakes", what));
      if (aw_hs) begin
        if (on_next) begin
          next_aw = 1'b1;
          next_aw_at = edge_time;
        end else begin
          first_aw = 1'b1;
        end
      end
      if (w_hs) begin
        if (on_next) begin
          next_w = 1'b1;
          next_w_at = edge_time;
        end else begin
          first_w = 1'b1;
        end
      end
      if (b_seen && !b_hs && !s_axil_bvalid)
        fail($sformatf("%s: bvalid fell before bready", what));
      if (b_seen && !first_b) begin
        if (b_cycles == 0 && length > 0) begin
          core_reset_offset = offset;
          core_reset_length = length;
          core_reset_done = 1'b0;
          fork
            core_reset_pulse(core_reset_offset / 1000.0 * period - 0.1 * period, core_reset_length);
          join_none
        end
        b_cycles++;
      end
      if (b_hs) begin
        if (s_axil_bresp !== 2'b00)
          fail($sformatf("%s: bresp %b", what, s_axil_bresp));
        if (first_b)
          break;
        first_b = 1'b1;
      end
      op_timer(what);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    judge_command(what, length > 0, next_aw_at, next_w_at, statuses);
  endtask

  // Change test_mode only while no reset is asserted and every synchronizer is settled
  task automatic run_test_mode(input bit value);
    if (!core_rst_n || !ctl_rst_n || !ring_rst_n)
      fail("test_mode changed during a reset");
    @(posedge ctl_clk);
    #(0.05 * period);
    test_mode = value;
    settle_edges = value ? 1 : 3;
    $display("test_mode %0d at core cycle %0d", value, core_cycle);
    $fflush();
  endtask

  task automatic run_figures();
    int lanes;
    real rate;
    run_config(lanes);
    if (rate_packets == 0)
      fail("no probes counted for probes_per_cycle");
    if (latency_count == 0)
      fail("no isolated probe measured");
    rate = real'(rate_packets) / real'(rate_last - rate_first + 1);
    $display("latency: longest %0d cycles, for a key of %0d beats, over %0d probes",
             latency_worst, latency_worst_length, latency_count);
    $fflush();
    $display("FIGURE lanes %0d", lanes);
    $fflush();
    $display("FIGURE probes_per_cycle %0.4f", rate);
    $fflush();
    $display("FIGURE probe_latency_cycles %0d", latency_worst);
    $fflush();

    // Hold the figures to the specification's throughput and latency
    if (rate < (LANE_RATE * lanes < 1.0 ? LANE_RATE * lanes : 1.0) - 1e-9)
      fail($sformatf("%0.4f probes per cycle, below %0.3f for %0d lanes", rate, LANE_RATE * lanes, lanes));
    if (latency_worst > LATENCY_MAX)
      fail($sformatf("probe-to-match latency %0d cycles, above %0d", latency_worst, LATENCY_MAX));
  endtask

  // Restart the count at the end, because a later check or the workload figures must count only their own probes
  task automatic run_rate_check();
    int lanes;
    real rate;
    real limit;
    wait_key_queue();
    run_config(lanes);
    if (rate_packets == 0)
      fail("no probes counted for the rate check");
    rate = real'(rate_packets) / real'(rate_last - rate_first + 1);
    limit = LANE_RATE * lanes < 1.0 ? LANE_RATE * lanes : 1.0;
    $display("rate: %0.4f probes per cycle, %0d probes in %0d cycles, %0d lanes, limit %0.3f",
             rate, rate_packets, rate_last - rate_first + 1, lanes, limit);
    $fflush();
    if (rate < limit - 1e-9)
      fail($sformatf("%0.4f probes per cycle, below %0.3f for %0d lanes", rate, limit, lanes));
    rate_first = -1;
    rate_last = -1;
    rate_packets = 0;
  endtask

  task automatic load_case();
    string base;
    bit found;
    base = $sformatf("tests/cases/%s", test_name);
    for (int i = 0; i < OP_DEPTH; i++)
      ops[i] = '0;
    for (int i = 0; i < BEAT_DEPTH; i++)
      beat_file[i] = '0;
    for (int i = 0; i < MATCH_DEPTH; i++)
      expected[i] = '0;
    for (int i = 0; i < CHECK_DEPTH; i++)
      check_file[i] = '0;
    $readmemh({base, ".ops.hex"}, ops);
    $readmemh({base, ".beats.hex"}, beat_file);
    $readmemh({base, ".matches.hex"}, expected);
    $readmemh({base, ".counters.hex"}, check_file);

    // Refuse a missing or short file, which $readmemh only warns about
    found = 1'b0;
    for (int i = 0; i < OP_DEPTH && !found; i++) begin
      if (ops[i][159:152] == 8'(OP_END)) begin
        found = 1'b1;
        expected_total = int'(ops[i][127:96]);
        beat_total = int'(ops[i][95:64]);
        check_total = int'(ops[i][63:32]);
      end
    end
    if (!found)
      fail($sformatf("%s.ops.hex is missing or has no END", base));
    if (expected_total > MATCH_DEPTH || beat_total > BEAT_DEPTH || check_total > CHECK_DEPTH)
      fail("case larger than the testbench arrays");
    for (int i = 0; i < beat_total; i++)
      if (beat_file[i] == '0)
        fail($sformatf("%s.beats.hex is short at line %0d", base, i));
    for (int i = 0; i < expected_total; i++)
      if (expected[i] == '0)
        fail($sformatf("%s.matches.hex is short at line %0d", base, i));
    for (int i = 0; i < check_total; i++)
      if (check_file[i] == '0)
        fail($sformatf("%s.counters.hex is short at line %0d", base, i));
    $display("case %s: %0d match words, %0d beats, %0d checks", test_name, expected_total, beat_total, check_total);
    $fflush();
  endtask

  // Operation thread
  initial begin : operations
    logic [159:0] op;
    int code;
    logic [7:0] flags;
    logic [11:0] addr;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    bit aborted;
    packet_t packet;

    // Bench state before any clock edge, so that no start value is left to chance
    judging = 1'b0;
    core_cycle = 0;
    last_progress = 0;
    op_index = 0;
    op_start = 0;
    beat_pointer = 0;
    check_index = 0;
    expected_total = 0;
    beat_total = 0;
    check_total = 0;
    key_queue.delete();
    have_current = 1'b0;
    beat_index = 0;
    gap_left = 0;
    key_valid = 1'b0;
    key_handshake = 1'b0;
    key_ready_seen = 1'b0;
    beats_taken = 0;
    packets_done = 0;
    packets_started = 0;
    stall_run = 0;
    walk_guard = 1'b0;
    release_cycle = 0;
    match_pointer = 0;
    received = 0;
    for (int i = 0; i < HISTORY; i++)
      match_history[i] = 0;
    tready_mode = 0;
    tready_percent = 100;
    match_handshake = 1'b0;
    match_valid_seen = 1'b0;
    match_data_seen = '0;
    match_pending = 1'b0;
    match_pending_data = '0;
    split_armed = 1'b0;
    split_left = 0;
    split_trigger = 0;
    split_first_beat = 0;
    split_first_packet = 0;
    split_size = 0;
    split_low = 0;
    split_high = 0;
    window_active = 1'b0;
    window_base = 0;
    window_size = 0;
    window_start = -1;
    w_handshake_packets = 0;
    rate_first = -1;
    rate_last = -1;
    rate_packets = 0;
    latency_armed = 1'b0;
    latency_start = 0;
    latency_length = 0;
    latency_worst = -1;
    latency_worst_length = 0;
    latency_count = 0;
    settle_edges = 3;
    core_low_edges = 0;
    ctl_low_edges = 0;
    core_low_ctl_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_edges = 0;
    for (int i = 0; i < 4; i++)
      ring_history[i] = '0;
    slave_watch = 1'b0;
    slave_fall_edges = 0;
    slave_low_edges = 0;
    aw_taken_at = -1.0;
    w_taken_at = -1.0;
    core_fell_at = -1.0;
    core_reset_done = 1'b1;
    core_reset_offset = 0;
    core_reset_length = 0;
    ar_check_busy = 1'b0;
    ctl_released = -1.0;
    ar_cycle = 0;
    r_cycle = 0;
    r_packets = 0;

    // Port values at time zero
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_key_tdata = '0;
    s_key_tkeep = '0;
    s_key_tlast = 1'b0;
    s_key_tuser = '0;
    s_key_tvalid = 1'b0;
    m_match_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    ring_in = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // Select the case
    if (!$value$plusargs("test=%s", test_name))
      fail("the plusarg +test is missing");
    case (test_name)
      "workload", "long_keys", "formats", "same_bucket", "malformed", "registers", "commands",
      "backpressure", "overflow", "reset_alone", "reset_min", "ring": ;
      default: fail("unknown test");
    endcase
    load_case();

    // Hold every reset well past its minimum from an unknown start
    repeat (12) @(posedge ctl_clk);
    #(0.05 * period);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_cycle = 0;
    walk_guard = 1'b1;
    judging = 1'b1;
    $display("run %s: resets released, period %0.3f ns", test_name, period);
    $fflush();

    for (op_index = 0; op_index < OP_DEPTH; op_index++) begin
      op = ops[op_index];
      code = int'(op[159:152]);
      flags = op[151:144];
      addr = op[139:128];
      a = op[127:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      op_start = core_cycle;
      case (code)
        OP_KEY: begin
          if ((flags & KEY_LATENCY) != 0) begin
            wait_key_queue();
            wait_matches(int'(d));
            wait_status(32'h1, 32'h1);
            @(posedge core_clk);
          end
          packet.row = a;
          packet.beats = int'(b);
          packet.gap = int'(c);
          packet.first_beat = beat_pointer;
          packet.flags = flags;
          if (split_armed && split_left == split_size) begin
            split_first_beat = beat_pointer;
            split_first_packet = packets_started + key_queue.size() + (have_current ? 1 : 0);
          end
          beat_pointer += int'(b);
          key_queue.push_back(packet);
          if (split_armed) begin
            split_left--;
            if (split_left == 0) begin
              split_armed = 1'b0;
              run_split();
            end
          end
        end
        OP_WRITE: begin
          if ((flags & WRITE_DRAIN) != 0)
            wait_key_queue();
          at_ctl_step();
          axi_write(addr, a, b[3:0], int'(c), int'(d[15:8]), int'(d[7:0]), aborted);
          if (aborted)
            fail("write abandoned by a reset");
          if ((flags & WRITE_APPLIED) != 0)
            wait_status(32'h12, 32'h0);
        end
        OP_READ: begin
          if ((flags & WRITE_DRAIN) != 0)
            wait_key_queue();
          at_ctl_step();
          axi_read(addr, int'(d), value, aborted);
          if (aborted)
            fail("read abandoned by a reset");
          if ((value & b) !== a)
            fail($sformatf("read of %h: expected %h under mask %h, got %h", addr, a, b, value));
        end
        OP_CHECK:
          run_check(int'(a));
        OP_AT_BEAT:
          while (beats_taken < int'(a)) begin
            @(posedge core_clk);
            op_timer($sformatf("beat %0d", a));
          end
        OP_TREADY: begin
          tready_mode = int'(a);
          tready_percent = int'(b);
        end
        OP_WAIT:
          repeat (a) @(posedge core_clk);
        OP_RESET:
          run_reset(flags, int'(a), int'(b), int'(c), int'(d));
        OP_SYNC:
          wait_key_queue();
        OP_MATCHES:
          wait_matches(int'(a));
        OP_TEST_MODE:
          run_test_mode(a[0]);
        OP_FIGURES:
          run_figures();
        OP_RATE_CHECK:
          run_rate_check();
        OP_COUNT_READ:
          run_count_reads(addr, int'(a), int'(b), int'(c));
        OP_SPLIT: begin
          split_armed = 1'b1;
          split_size = int'(a);
          split_left = int'(a);
          split_trigger = int'(b);
        end
        OP_WINDOW: begin
          window_active = 1'b1;
          window_base = match_pointer;
          window_size = int'(a);
          window_start = -1;
        end
        OP_SPLIT_END:
          run_split_end(int'(a));
        OP_STALL:
          while (stall_run < int'(a)) begin
            @(posedge core_clk);
            op_timer("the key port to stall");
          end
        OP_CTL_XFER:
          run_ctl_transfer(int'(b), addr, a, int'(c), int'(d));
        OP_POLL:
          wait_status(b, a);
        OP_CORE_XFER:
          run_core_transfer((flags & XFER_READ) != 0, addr, a, b, int'(c), int'(d[31:24]), int'(d[23:16]),
                            int'(d[15:0]));
        OP_HELD_B:
          run_held_response(addr, a, c[31:20], b, int'(c[19:16]), int'(d[31:16]), int'(d[15:0]), 32'(c[15:0]));
        OP_CONFIG: begin
          int lanes;
          run_config(lanes);
        end
        OP_NOTE: begin
          $display("%s: %s at cycle %0d", test_name, $sformatf("%s", op[127:0]), core_cycle);
          $fflush();
        end
        OP_END: begin
          wait_key_queue();
          repeat (200) @(posedge core_clk);
          if (match_pointer != expected_total)
            fail($sformatf("%0d match words at the end, expected %0d", match_pointer, expected_total));
          if (check_index != check_total)
            fail($sformatf("%0d checks run, %0d in the case", check_index, check_total));
          $display("run %s: %0d match words, %0d checks, %0d core cycles", test_name, match_pointer,
                   check_index, core_cycle);
          $fflush();
          pass();
          break;
        end
        default:
          fail($sformatf("unknown operation %0d", code));
      endcase
      last_progress = core_cycle;
    end
    if (op_index >= OP_DEPTH)
      fail("operations ran past the end of the file");
  end

endmodule
