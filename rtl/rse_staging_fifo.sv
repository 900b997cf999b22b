// Bonding staging FIFO

module rse_staging_fifo
  import rse_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       scan_en,
  input  logic                       token,
  input  logic                       capture,
  input  logic [2*BEAT_BITS-1:0]     pair_data,
  input  logic [1:0]                 tag_keep,
  input  logic                       tag_sop,
  input  logic [1:0]                 tag_eop,
  input  logic [1:0]                 tag_abort,
  input  logic [1:0]                 tag_poison,
  input  logic                       burst_done,
  output logic                       room,
  output logic                       head_valid,
  output core_beat_t                 head_beat,
  output logic                       head_burst,
  input  logic                       head_pop,
  output logic                       working
);

  localparam int PAIRS = STAGE_DEPTH / 2;
  localparam int PAIR_BITS = 2 * BEAT_BITS;
  localparam int DATA_CLONES = 10;
  localparam int TAG_BITS = 9;
  localparam int TAG_CLONES = 2;
  localparam int COUNT_BITS = $clog2(PAIRS + 1);

  typedef struct packed {
    logic [1:0] poison;
    logic [1:0] abort;
    logic [1:0] eop;
    logic sop;
    logic [1:0] keep;
  } pair_tag_t;

  // A token takes one pair slot in cycle t. Its data follow on pair_data in
  // t + 1 and are written on the edge after, and its tags follow in t + 2.
  logic [PAIRS-1:0] write_pair;
  logic [PAIRS-1:0] token_pair;
  logic [PAIRS-1:0] tag_pair;
  logic token_q;
  logic tag_write;

  assign token_pair = {write_pair[0], write_pair[PAIRS-1:1]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pair <= PAIRS'(1);
      token_q <= 1'b0;
      tag_write <= 1'b0;
    end else begin
      if (token) begin
        write_pair <= {write_pair[PAIRS-2:0], write_pair[PAIRS-1]};
      end
      token_q <= token;
      tag_write <= token_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (token_q) begin
      tag_pair <= token_pair;
    end
  end

  // store the pair data
  logic [PAIRS-1:0][PAIR_BITS-1:0] pair;

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic [DATA_CLONES-1:0] pair_clk;

    rse_clock_gate #(
      .CLONES (DATA_CLONES)
    ) u_gate (
      .clk     (core_clk),
      .enable  (capture && write_pair[j]),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    for (genvar c = 0; c < DATA_CLONES; c++) begin : g_part
      localparam int LOW = c * PAIR_BITS / DATA_CLONES;
      localparam int HIGH = (c + 1) * PAIR_BITS / DATA_CLONES;
      logic [HIGH-LOW-1:0] part;

      always_ff @(posedge pair_clk[c]) begin
        part <= pair_data[HIGH-1:LOW];
      end

      assign pair[j][HIGH-1:LOW] = part;
    end
  end

  // Keep the tags of all pairs behind one gate, opened for every token,
  // since one pair holds too few tag flops for a gate of its own.
  pair_tag_t new_tag;
  pair_tag_t [PAIRS-1:0] tag;
  logic [TAG_CLONES-1:0] tag_clk;

  assign new_tag.poison = tag_poison;
  assign new_tag.abort = tag_abort;
  assign new_tag.eop = tag_eop;
  assign new_tag.sop = tag_sop;
  assign new_tag.keep = tag_keep;

  rse_clock_gate #(
    .CLONES (TAG_CLONES)
  ) u_tag_gate (
    .clk     (core_clk),
    .enable  (token_q),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  for (genvar j = 0; j < PAIRS; j++) begin : g_tag
    pair_tag_t slot_tag;

    always_ff @(posedge tag_clk[j * TAG_CLONES / PAIRS]) begin
      if (tag_pair[j]) begin
        slot_tag <= new_tag;
      end
    end

    assign tag[j] = slot_tag;
  end

  // present the head
  logic [PAIRS-1:0] read_pair;
  logic read_half;
  logic [COUNT_BITS-1:0] taken;
  logic [COUNT_BITS-1:0] staged;
  logic [1:0] bursts;
  pair_tag_t head_tag;
  logic present;
  logic head_keep;
  logic head_sop;
  logic skip;
  logic release_pair;
  logic next_half;

  always_comb begin
    head_tag = '0;
    for (int j = 0; j < PAIRS; j++) begin
      head_tag = head_tag | (tag[j] & {TAG_BITS{read_pair[j]}});
    end
  end

  assign present = staged != '0;
  assign head_keep = read_half ? head_tag.keep[1] : head_tag.keep[0];
  assign head_sop = !read_half && head_tag.sop;
  assign head_valid = present && head_keep && (!head_sop || bursts != 2'd0);
  assign head_burst = present && head_sop;
  assign room = taken != COUNT_BITS'(PAIRS);

  // A pair whose lane 0 beat is dropped is dropped whole, because bonding
  // never keeps a lane 1 beat without the lane 0 beat before it.
  assign skip = present && !read_half && !head_tag.keep[0];
  assign next_half = head_pop && !read_half && head_tag.keep[1];
  assign release_pair = skip || (head_pop && !next_half);

  // count pairs and staged bursts
  logic burst_done_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pair <= PAIRS'(1);
      read_half <= 1'b0;
      taken <= '0;
      staged <= '0;
      bursts <= '0;
      burst_done_q <= 1'b0;
    end else begin
      if (release_pair) begin
        read_pair <= {read_pair[PAIRS-2:0], read_pair[PAIRS-1]};
      end
      if (release_pair) begin
        read_half <= 1'b0;
      end else if (next_half) begin
        read_half <= 1'b1;
      end
      taken <= taken + COUNT_BITS'(token) - COUNT_BITS'(release_pair);
      staged <= staged + COUNT_BITS'(tag_write) - COUNT_BITS'(release_pair);
      bursts <= bursts + 2'(burst_done_q) - 2'(head_pop && head_sop);
      burst_done_q <= tag_write && burst_done;
    end
  end

  // Give the popped beat one cycle later, its flags from registers and its
  // data through the pair mux. The pair slot is not written again before
  // the cycle after that, since a new token needs two cycles to write.
  logic popped;
  logic [PAIRS-1:0] popped_pair;
  logic popped_half;
  logic popped_sop;
  logic popped_eop;
  logic popped_abort;
  logic popped_poison;
  logic [PAIR_BITS-1:0] popped_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      popped <= 1'b0;
      popped_sop <= 1'b0;
      popped_eop <= 1'b0;
      popped_abort <= 1'b0;
      popped_poison <= 1'b0;
    end else begin
      popped <= head_pop;
      popped_sop <= head_pop && head_sop;
      popped_eop <= head_pop && head_tag.eop[read_half];
      popped_abort <= head_pop && head_tag.abort[read_half];
      popped_poison <= head_pop && head_tag.poison[read_half];
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_pop) begin
      popped_pair <= read_pair;
      popped_half <= read_half;
    end
  end

  always_comb begin
    popped_data = '0;
    for (int j = 0; j < PAIRS; j++) begin
      popped_data = popped_data | (pair[j] & {PAIR_BITS{popped_pair[j]}});
    end
  end

  // count pairs held or on their way in, and a beat on its way out
  assign working = (taken != '0) || token_q || tag_write || burst_done_q || popped;

  assign head_beat = '{
    valid:  popped,
    port:   PORT,
    sop:    popped_sop,
    eop:    popped_eop,
    abort:  popped_abort,
    poison: popped_poison,
    data:   popped_half ? popped_data[PAIR_BITS-1:BEAT_BITS] : popped_data[BEAT_BITS-1:0]
  };

endmodule
