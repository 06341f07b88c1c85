// Register slave

module hje_csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,

  // Byte offsets, upper data bits and upper strobes are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [31:0] build_count,
  input  logic [31:0] probe_count,
  input  logic [31:0] match_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] overflow_count,
  input  logic [11:0] heap_used,
  input  logic        status_idle,
  input  logic        status_clearing,
  input  logic        status_overflow,
  input  logic        status_phase,
  input  logic        apply_ready,

  output logic        ctl_phase,
  output logic [11:0] ctl_format,
  output logic        cmd_request,
  output logic        grant_toggle,
  output logic        grant_clear
);

  localparam logic [31:0] ID_VALUE = 32'h484A4501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd11, 8'd11, 4'd0, 4'(LANES)};

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_KEY_FORMAT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_BUILD_COUNT = 10'h008;
  localparam logic [9:0] ADDR_PROBE_COUNT = 10'h009;
  localparam logic [9:0] ADDR_MATCH_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_OVERFLOW_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_HEAP_USED = 10'h00D;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [11:0] w_data;
  logic [1:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        clear_request;
  logic        write_void;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        do_write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        rvalid_next;
  logic        bvalid_next;
  logic        grant;
  logic        ctrl_write;
  logic        format_write;
  logic [31:0] read_value;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        config_clk;
  logic        read_clk;

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Handshakes, one write and one read at a time
  assign aw_take = s_axil_awvalid & awready_q;
  assign w_take = s_axil_wvalid & wready_q;
  assign ar_take = s_axil_arvalid & arready_q;
  assign do_write = aw_held & w_held & ~bvalid_q & ~grant;
  assign aw_held_next = (aw_held & ~do_write) | aw_take;
  assign w_held_next = (w_held & ~do_write) | w_take;
  assign bvalid_next = do_write | (bvalid_q & ~s_axil_bready);
  assign rvalid_next = ar_held | (rvalid_q & ~s_axil_rready);

  // Accept nothing while either domain is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_take;
      awready_q <= ~aw_held_next & ~bvalid_next & ~core_rst;
      wready_q <= ~w_held_next & ~bvalid_next & ~core_rst;
      arready_q <= ~ar_take & ~rvalid_next & ~core_rst;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  // Capture each channel while its ready is high
  hje_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (awready_q),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axil_awaddr[11:2];
  end

  hje_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (wready_q),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata[11:0];
    w_strb <= s_axil_wstrb[1:0];
  end

  hje_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (arready_q),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axil_araddr[11:2];
  end

  // Control registers, each write a command for the core
  assign ctrl_write = do_write & (aw_word == ADDR_CTRL) & w_strb[0];
  assign format_write = do_write & (aw_word == ADDR_KEY_FORMAT) & (w_strb[0] | w_strb[1]);

  hje_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (ctrl_write | format_write | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctl_phase <= 1'b0;
      ctl_format <= '0;
    end else begin
      if (ctrl_write) begin
        ctl_phase <= w_data[0];
      end
      if (format_write & w_strb[0]) begin
        ctl_format[7:0] <= w_data[7:0];
      end
      if (format_write & w_strb[1]) begin
        ctl_format[11:8] <= w_data[11:8];
      end
    end
  end

  // Drop the command of a write that was taken before the core left reset
  always_ff @(posedge clk) begin
    if (rst | do_write) begin
      write_void <= 1'b0;
    end else if (core_rst & (aw_held | w_held | aw_take | w_take)) begin
      write_void <= 1'b1;
    end
  end

  // Command requests, merged until the core is granted them
  // The grant hands the core the request as it stands and holds back the write of the same cycle, so that a
  // write counts either in this grant, with the values that the core loads, or as a new request.
  assign grant = cmd_request & apply_ready & ~core_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_request <= 1'b0;
      clear_request <= 1'b0;
      grant_toggle <= 1'b0;
      grant_clear <= 1'b0;
    end else begin
      cmd_request <= ~core_rst & ((cmd_request & ~grant) | ((ctrl_write | format_write) & ~write_void));
      clear_request <= ~core_rst & ((clear_request & ~grant) | (ctrl_write & w_data[1] & ~write_void));
      grant_toggle <= grant_toggle ^ grant;
      if (grant) begin
        grant_clear <= clear_request;
      end
    end
  end

  // Read data, with the core values of one core cycle
  always_comb begin
    case (ar_word)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONFIG:         read_value = CONFIG_VALUE;
      ADDR_CTRL:           read_value = {31'b0, ctl_phase};
      ADDR_KEY_FORMAT:     read_value = {20'b0, ctl_format};
      ADDR_STATUS:         read_value = {27'b0, cmd_request, status_phase, status_overflow, status_clearing, status_idle};
      ADDR_BUILD_COUNT:    read_value = build_count;
      ADDR_PROBE_COUNT:    read_value = probe_count;
      ADDR_MATCH_COUNT:    read_value = match_count;
      ADDR_DROP_COUNT:     read_value = drop_count;
      ADDR_OVERFLOW_COUNT: read_value = overflow_count;
      ADDR_HEAP_USED:      read_value = {20'b0, heap_used};
      default:             read_value = '0;
    endcase
  end

  hje_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ar_held),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule
