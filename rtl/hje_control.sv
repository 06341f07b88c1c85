// Core control and counters

module hje_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ctl_rst,

  input  logic        cmd_request,
  input  logic        grant_toggle,
  input  logic        grant_clear,
  input  logic        ctl_phase,
  input  logic [11:0] ctl_format,

  input  logic        halted,
  input  logic        front_empty,
  input  logic        back_empty,
  input  logic        reorder_empty,

  input  logic        key_event,
  input  logic        drop_event,
  input  logic        build_event,
  input  logic        overflow_event,
  input  logic        match_event,

  output logic        stop,
  output logic        phase,
  output logic [11:0] format,
  output logic        apply_ready,
  output logic        clear_start,
  output logic        clear_active,
  output logic [7:0]  clear_row,

  output logic [31:0] build_count,
  output logic [31:0] probe_count,
  output logic [31:0] match_count,
  output logic [31:0] drop_count,
  output logic [31:0] overflow_count,
  output logic        status_idle,
  output logic        status_overflow
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] CLEAR = 2'd2;

  logic [1:0] state;
  logic       grant_seen;
  logic       apply;
  logic       probe_event;
  logic [4:0] events;
  logic [31:0] counts [5];
  logic       copy_clk;
  logic       walk_clk;
  logic       overflow_clk;

  // Apply a command in the core cycle after the control side grants it
  always_ff @(posedge clk) begin
    grant_seen <= grant_toggle;
  end

  assign apply = (state == DRAIN) & (grant_toggle ^ grant_seen) & ~ctl_rst & ~rst;
  assign clear_start = apply & grant_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
    end else begin
      case (state)
        RUN: begin
          if (cmd_request & ~ctl_rst) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (apply) begin
            state <= grant_clear ? CLEAR : RUN;
          end else if (~cmd_request | ctl_rst) begin
            state <= RUN;
          end
        end
        default: begin
          if (clear_row == 8'd255) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  assign stop = state != RUN;
  assign clear_active = state == CLEAR;

  // Tell the control side once the engine has drained
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_ready <= 1'b0;
    end else begin
      apply_ready <= (state == DRAIN) & ~apply & ~ctl_rst & halted & front_empty & back_empty;
    end
  end

  // Core copies of phase and format
  hje_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (apply | rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      phase <= 1'b0;
      format <= '0;
    end else begin
      phase <= ctl_phase;
      format <= ctl_format;
    end
  end

  // Clear walk over the 256 bucket rows
  hje_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (clear_active | rst),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 8'd1;
    end
  end

  // Event counters
  assign probe_event = key_event & phase;
  assign events = {overflow_event, drop_event, match_event, probe_event, build_event};

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    hje_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (events[c] | clear_start | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst | clear_start) begin
        value <= '0;
      end else if (events[c]) begin
        value <= value + 32'd1;
      end
    end

    assign counts[c] = value;
  end

  assign build_count = counts[0];
  assign probe_count = counts[1];
  assign match_count = counts[2];
  assign drop_count = counts[3];
  assign overflow_count = counts[4];

  // Sticky overflow
  hje_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_event | clear_start | rst),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (rst | clear_start) begin
      status_overflow <= 1'b0;
    end else if (overflow_event) begin
      status_overflow <= 1'b1;
    end
  end

  assign status_idle = (state == RUN) & ~cmd_request & front_empty & back_empty & reorder_empty;

endmodule
