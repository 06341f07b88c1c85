// Four-state reset test

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_EDGES = 3;
  localparam int CORE_RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [255:0] s_key_tdata = '0;
  logic [31:0]  s_key_tkeep = '0;
  logic         s_key_tlast = 1'b0;
  logic [31:0]  s_key_tuser = '0;
  logic         s_key_tvalid = 1'b0;
  logic         s_key_tready;

  logic [63:0]  m_match_tdata;
  logic         m_match_tvalid;
  logic         m_match_tready = 1'b1;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;

  logic [543:0] ring_in = '0;
  logic [543:0] ring_out;

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  hje dut (.*);

  // Clocks
  // ctl_clk rises with every second core_clk edge. ring_clk is asynchronous, so it starts at an odd phase.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      ctl_clk = ~ctl_clk;
      #1.0;
    end
  end

  initial begin
    #0.137;
    forever begin
      ring_clk = ~ring_clk;
      #0.45455;
    end
  end

  // Output checks
  // Each domain's outputs are sampled on its own falling edge once its checker is armed.
  logic core_armed = 1'b0;
  logic ctl_armed = 1'b0;
  logic ring_armed = 1'b0;
  int unsigned unknowns = 0;
  int unsigned samples = 0;

  task automatic report_unknown(input string name, input logic [543:0] value, input int width);
    unknowns++;
    if (unknowns <= 20) begin
      $display("ERROR %0t ps: %s is unknown (%0d bits, value %h)", $realtime, name, width, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      samples++;
      if ($isunknown(s_key_tready)) report_unknown("s_key_tready", 544'(s_key_tready), 1);
      if ($isunknown(m_match_tvalid)) report_unknown("m_match_tvalid", 544'(m_match_tvalid), 1);
    end
  end

  always @(negedge ctl_clk) begin
    if (ctl_armed) begin
      samples++;
      if ($isunknown(s_axil_awready)) report_unknown("s_axil_awready", 544'(s_axil_awready), 1);
      if ($isunknown(s_axil_wready)) report_unknown("s_axil_wready", 544'(s_axil_wready), 1);
      if ($isunknown(s_axil_bvalid)) report_unknown("s_axil_bvalid", 544'(s_axil_bvalid), 1);
      if ($isunknown(s_axil_arready)) report_unknown("s_axil_arready", 544'(s_axil_arready), 1);
      if ($isunknown(s_axil_rvalid)) report_unknown("s_axil_rvalid", 544'(s_axil_rvalid), 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      samples++;
      if ($isunknown(ring_out)) report_unknown("ring_out", ring_out, 544);
    end
  end

  // Reset pulses at minimum length
  // Each reset falls and rises on a falling edge of its own clock, or is low from the start, so it is low across
  // exactly RESET_CYCLES rising edges. Its checker is armed SETTLE_EDGES rising edges after it falls.
  task automatic pulse_core_reset(input bit from_start);
    if (!from_start) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    $display("%0t ps: core_rst_n low", $realtime);
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge core_clk);
        #0.1 core_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("%0t ps: core_rst_n high", $realtime);
      end
    join
  endtask

  task automatic pulse_ctl_reset(input bit from_start);
    if (!from_start) begin
      @(negedge ctl_clk);
      ctl_rst_n = 1'b0;
    end
    $display("%0t ps: ctl_rst_n low", $realtime);
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge ctl_clk);
        #0.1 ctl_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ctl_clk);
        @(negedge ctl_clk);
        ctl_rst_n = 1'b1;
        $display("%0t ps: ctl_rst_n high", $realtime);
      end
    join
  endtask

  task automatic pulse_ring_reset(input bit from_start);
    if (!from_start) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
    end
    $display("%0t ps: ring_rst_n low", $realtime);
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge ring_clk);
        #0.1 ring_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("%0t ps: ring_rst_n high", $realtime);
      end
    join
  endtask

  // Apply the resets
  // The design starts with every register and memory unknown and all three resets low, so no clock edge acts
  // before the resets do. Each reset is then pulsed alone, and the outputs are watched through the core's clear
  // walk after each.
  initial begin
    $display("reset_x: all registers and memories start unknown, every input is known");
    $display("reset_x: all three resets together from the start");
    fork
      pulse_core_reset(1'b1);
      pulse_ctl_reset(1'b1);
      pulse_ring_reset(1'b1);
    join
    repeat (CORE_RUN_CYCLES) @(posedge core_clk);
    $display("reset_x: after the joint reset, %0d samples, %0d unknown", samples, unknowns);

    $display("reset_x: core reset alone");
    pulse_core_reset(1'b0);
    repeat (CORE_RUN_CYCLES) @(posedge core_clk);

    $display("reset_x: control reset alone");
    pulse_ctl_reset(1'b0);
    repeat (50) @(posedge core_clk);

    $display("reset_x: ring reset alone");
    pulse_ring_reset(1'b0);
    repeat (50) @(posedge core_clk);

    $display("reset_x: s_key_tready %b, m_match_tvalid %b, awready %b, wready %b, bvalid %b, arready %b, rvalid %b",
             s_key_tready, m_match_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
             s_axil_rvalid);
    if (unknowns == 0 && samples > 0) begin
      $display("reset_x: %0d samples, no control output unknown", samples);
      $display("RESET_X PASS");
    end else begin
      $display("reset_x: %0d samples, %0d unknown", samples, unknowns);
      $display("RESET_X FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000;
    $display("reset_x: watchdog expired");
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
