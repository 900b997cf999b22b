// Ring queue of first fragments

module rse_reasm_ring (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,

  // a header of index 0, whether admitted or not
  input  logic       push_valid,
  input  logic [5:0] push_slot,
  input  logic       push_discard,

  // ring lookup result, one for every such header and in their order
  input  logic       ring_valid,
  input  logic [5:0] ring,

  // result for the slot tags, and the same one cycle ahead
  output logic       ring_apply,
  output logic [5:0] ring_slot,
  output logic [5:0] ring_value,
  output logic       ring_apply_next,
  output logic [5:0] ring_slot_next,
  output logic       working
);

  localparam int DEPTH = 4;

  // Take the push one cycle late, so that the entries can sit behind a
  // gate opened by the header itself. A ring never follows its header that soon.
  logic       push_q;
  logic [5:0] push_slot_q;
  logic       push_discard_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    push_slot_q <= push_slot;
    push_discard_q <= push_discard;
  end

  // store the entries
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [5:0] entry_slot [DEPTH];
  logic       entry_discard [DEPTH];
  logic       pop;
  logic [0:0] entry_clk;

  rse_clock_gate #(.CLONES(1)) u_gate (
    .clk     (core_clk),
    .enable  (push_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk[0]) begin
    if (push_q) begin
      entry_slot[tail] <= push_slot_q;
      entry_discard[tail] <= push_discard_q;
    end
  end

  assign pop = ring_valid && (count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push_q) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push_q} - {2'd0, pop};
    end
  end

  // pass the result to its slot
  assign ring_apply_next = pop && !entry_discard[head];
  assign ring_slot_next = entry_slot[head];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ring_apply <= 1'b0;
    end else begin
      ring_apply <= ring_apply_next;
    end
  end

  always_ff @(posedge core_clk) begin
    ring_slot <= ring_slot_next;
    ring_value <= ring;
  end

  // count a push on its way in, a queued entry and a result on its way out
  assign working = push_q || (count != 3'd0) || ring_apply;

endmodule
