// Key normalizer

module hje_normalize (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [11:0]  format,
  input  logic         load,
  input  logic         first,
  input  logic [255:0] raw_data,
  input  logic [31:0]  raw_keep,
  output logic [255:0] next_data,
  output logic [255:0] beat_data
);

  logic [3:0]      field_live;
  logic [2:0]      field_word [4];
  logic [7:0]      narrow_start;
  logic [7:0]      wide_start;
  logic [7:0]      wide_high;
  logic [7:0]      signed_start;
  logic [7:0]      swap4;
  logic [7:0]      swap8_low;
  logic [7:0]      swap8_high;
  logic [255:0]    zeroed;
  logic [255:0]    converted;
  logic            beat_clk;

  // Walk the field list of the format
  always_comb begin
    logic       live;
    logic [2:0] word;

    live = 1'b1;
    word = 3'd0;
    for (int i = 0; i < 4; i++) begin
      live = live & format[3 * i];
      field_live[i] = live;
      field_word[i] = word;
      word = word + 3'd1 + {2'b0, format[3 * i + 1]};
    end
  end

  // Mark the words that each field covers
  always_comb begin
    narrow_start = '0;
    wide_start = '0;
    wide_high = '0;
    signed_start = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (field_live[i] && field_word[i] == 3'(k)) begin
          narrow_start[k] = narrow_start[k] | ~format[3 * i + 1];
          wide_start[k] = wide_start[k] | format[3 * i + 1];
          signed_start[k] = signed_start[k] | format[3 * i + 2];
        end
        if (field_live[i] && format[3 * i + 1] && field_word[i] + 3'd1 == 3'(k)) begin
          wide_high[k] = 1'b1;
        end
      end
    end
  end

  // Convert a field only when the key holds all of it
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      swap4[k] = first & narrow_start[k] & raw_keep[4 * k + 3];
      swap8_high[k] = first & wide_high[k] & raw_keep[4 * k + 3];
    end
    for (int k = 0; k < 7; k++) begin
      swap8_low[k] = first & wide_start[k] & raw_keep[4 * k + 7];
    end
    swap8_low[7] = 1'b0;
  end

  // Zero the bytes past the key
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      zeroed[8 * j +: 8] = raw_data[8 * j +: 8] & {8{raw_keep[j]}};
    end
  end

  // Reverse the bytes of each converted field and flip its sign bit
  for (genvar k = 0; k < 8; k++) begin : g_word
    logic keep_word;

    assign keep_word = ~(swap4[k] | swap8_low[k] | swap8_high[k]);

    for (genvar p = 0; p < 4; p++) begin : g_byte
      logic [7:0] from_narrow;
      logic [7:0] from_wide_low;
      logic [7:0] from_wide_high;
      logic [7:0] byte_out;

      assign from_narrow = zeroed[8 * (4 * k + 3 - p) +: 8];

      if (k < 7) begin : g_low
        assign from_wide_low = zeroed[8 * (4 * k + 7 - p) +: 8];
      end else begin : g_no_low
        assign from_wide_low = 8'h00;
      end

      if (k > 0) begin : g_high
        assign from_wide_high = zeroed[8 * (4 * k - 1 - p) +: 8];
      end else begin : g_no_high
        assign from_wide_high = 8'h00;
      end

      assign byte_out = ({8{keep_word}} & zeroed[8 * (4 * k + p) +: 8])
                      | ({8{swap4[k]}} & from_narrow)
                      | ({8{swap8_low[k]}} & from_wide_low)
                      | ({8{swap8_high[k]}} & from_wide_high);

      if (p == 0) begin : g_sign
        assign converted[8 * (4 * k) +: 8] = byte_out ^ {(swap4[k] | swap8_low[k]) & signed_start[k], 7'b0};
      end else begin : g_plain
        assign converted[8 * (4 * k + p) +: 8] = byte_out;
      end
    end
  end

  hje_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= converted;
  end

  assign next_data = converted;

endmodule
