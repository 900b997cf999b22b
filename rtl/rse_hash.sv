// Toeplitz hash

module rse_hash
  import rse_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic [KEY_BITS-1:0]   key,
  input  logic [TUPLE_BITS-1:0] tuple,
  input  logic [8:0]            tuple_load,
  input  logic                  tuple_start,
  input  logic                  tuple_done,
  output logic                  hash_valid,
  output logic [31:0]           hash,
  output logic                  busy
);

  localparam int WORDS = TUPLE_BITS / 32;
  localparam int KEY_WORDS = KEY_BITS / 32;

  // Copy the key into core flops at every frame start. The cfg_clk key
  // registers then drive only this copy, and each AND term starts from a
  // core flop placed beside the array.
  logic [KEY_WORDS-1:0] key_clk;
  logic [KEY_BITS-1:0] key_copy;

  rse_clock_gate #(.CLONES(KEY_WORDS)) u_key_gate (
    .clk     (core_clk),
    .enable  (tuple_start || core_rst),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  for (genvar c = 0; c < KEY_WORDS; c++) begin : g_key
    logic [31:0] key_q;
    always_ff @(posedge key_clk[c]) begin
      key_q <= key[32*c +: 32];
    end
    assign key_copy[32*c +: 32] = key_q;
  end

  // Take input bit i from tuple bit i ^ 31 (bit 31 - i mod 32 of word
  // i / 32) and key bit K[i] from bus bit 319 - i, where configuration
  // puts KEY0 on top. Each set input bit adds the window K[i..i+31], with
  // K[i] as the hash MSB.
  logic [31:0] share [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_share
    for (genvar b = 0; b < 32; b++) begin : g_bit
      logic [31:0] terms;
      for (genvar j = 0; j < 32; j++) begin : g_term
        assign terms[j] = tuple[(32*w + j) ^ 31] & key_copy[KEY_BITS - 1 - (32*w + j + b)];
      end
      assign share[w][31 - b] = ^terms;
    end
  end

  // Keep the frame open when start and done meet while a frame is open,
  // because one frame then ends as the next begins. With no frame open they
  // are a frame of one beat.
  logic frame_open;
  logic start_q;
  logic done_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_open <= 1'b0;
      start_q <= 1'b0;
      done_q <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      frame_open <= (tuple_start && frame_open) || (!tuple_done && (tuple_start || frame_open));
      start_q <= tuple_start;
      done_q <= tuple_done;
      hash_valid <= done_q;
    end
  end

  // Give each clone two words, the last one also the hash. Synthesis keeps
  // only the bits behind hash 9:0, which the ring lookup reads, and that
  // leaves about 20 flops a clone.
  localparam int STAGE_CLONES = (WORDS + 1) / 2;

  logic [STAGE_CLONES-1:0] stage_clk;

  rse_clock_gate #(.CLONES(STAGE_CLONES)) u_stage_gate (
    .clk     (core_clk),
    .enable  (tuple_start || frame_open || core_rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // register each share for one cycle
  logic [WORDS-1:0][31:0] partial;

  for (genvar w = 0; w < WORDS; w++) begin : g_partial
    logic [31:0] partial_q;
    always_ff @(posedge stage_clk[w / 2]) begin
      partial_q <= tuple_load[w] && !core_rst ? share[w] : '0;
    end
    assign partial[w] = partial_q;
  end

  // fold the partials
  logic [31:0] fold;

  for (genvar b = 0; b < 32; b++) begin : g_fold
    logic [WORDS-1:0] column;
    for (genvar w = 0; w < WORDS; w++) begin : g_column
      assign column[w] = partial[w][b];
    end
    assign fold[b] = ^column;
  end

  // clear one cycle after the start, past the last hash_valid
  always_ff @(posedge stage_clk[STAGE_CLONES - 1]) begin
    if (core_rst) begin
      hash <= '0;
    end else if (start_q) begin
      hash <= fold;
    end else begin
      hash <= hash ^ fold;
    end
  end

  // register the busy flag for the branch clock
  logic strobes;

  assign strobes = (tuple_load != '0) || tuple_start || tuple_done;

  always_ff @(posedge core_clk) begin
    busy <= core_rst || strobes || frame_open || start_q || done_q || hash_valid;
  end

endmodule
