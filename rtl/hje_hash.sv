// Key hasher

module hje_hash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_load,
  input  logic [255:0] next_data,

  input  logic         beat_valid,
  input  logic         beat_take,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [7:0]   beat_len_m1,
  input  logic [31:0]  beat_row_id,
  input  logic [255:0] beat_data,
  input  logic [6:0]   beat_stage_base,
  output logic         beat_ready,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [2:0]   key_bank,
  output logic [7:0]   key_row,
  output logic [11:0]  key_tag,
  output logic [7:0]   key_len_m1,
  output logic [31:0]  key_row_id,
  output logic [255:0] key_beat0,
  output logic [6:0]   key_stage_base
);

  localparam logic [31:0] HASH_SEED = 32'h9E3779B9;
  localparam logic [31:0] ROTATED_SEED = {HASH_SEED[24:0], HASH_SEED[31:25]};

  logic [31:0]  fold_word;
  logic [31:0]  next_fold;
  logic [255:0] held_beat0;
  logic [6:0]   held_stage_base;
  logic [31:0]  state;
  logic [31:0]  state_next;
  logic [8:0]   key_length;
  logic [31:0]  mix0;
  logic [31:0]  mix1;
  logic [31:0]  mix2;
  logic [22:0]  mix3;
  logic         key_free;
  logic         key_load;
  logic         fold_clk;
  logic         held_clk;
  logic         state_clk;
  logic         key_clk;

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> ((32 - amount) % 32));
  endfunction

  // XOR the rotated words of the normalized beat, registered beside the beat
  always_comb begin
    next_fold = '0;
    for (int i = 0; i < 8; i++) begin
      next_fold = next_fold ^ rotate_left(next_data[32 * i +: 32], (5 * i) % 32);
    end
  end

  hje_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_word <= next_fold;
  end

  // Take a last beat only when the key register frees
  assign key_free = ~key_valid | key_ready;
  assign beat_ready = ~beat_last | key_free;

  // Hold beat 0 and the staging row of a longer key
  hje_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (beat_take & beat_first),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_beat0 <= beat_data;
    held_stage_base <= beat_stage_base;
  end

  // Fold one beat a cycle into the state
  assign state_next = (beat_first ? ROTATED_SEED : {state[24:0], state[31:25]}) ^ fold_word;

  hje_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  // Finish the hash off the loop
  assign key_length = {1'b0, beat_len_m1} + 9'd1;
  assign mix0 = state_next ^ {key_length, 23'b0};
  assign mix1 = mix0 ^ (mix0 >> 16);
  assign mix2 = mix1 ^ (mix1 << 5);
  assign mix3 = mix2[22:0] ^ 23'(mix2 >> 11);

  // Key register towards the bucket table
  assign key_load = beat_take & beat_last;

  hje_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load | key_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (rst) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= beat_valid & beat_last & key_free;
    end
    key_bank <= mix3[2:0];
    key_row <= mix3[10:3];
    key_tag <= mix3[22:11];
    key_len_m1 <= beat_len_m1;
    key_row_id <= beat_row_id;
    key_beat0 <= beat_first ? beat_data : held_beat0;
    key_stage_base <= beat_first ? beat_stage_base : held_stage_base;
  end

endmodule
