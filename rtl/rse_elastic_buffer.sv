// Lane elastic buffer

module rse_elastic_buffer
  import rse_pkg::*;
#(
  parameter int EB_DEPTH = rse_pkg::EB_DEPTH
) (
  input  logic                  lane_clk,
  input  logic                  lane_rst,
  input  logic                  write_request,
  input  logic [ENTRY_BITS-1:0] write_entry,
  output logic                  wake_toggle,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  output logic                  rd_valid,
  output logic [ENTRY_BITS-1:0] rd_entry,
  input  logic                  rd_pop,
  output logic                  overflow,
  output logic                  working
);

  // The pointers count through the middle 2 * EB_DEPTH codes of a reflected
  // Gray code. Its codes FIRST and LAST mirror each other and differ only in
  // the top bit, so the wrap also changes one bit.
  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int FIRST = 2 ** (POINTER_BITS - 1) - EB_DEPTH;
  localparam int LAST = FIRST + 2 * EB_DEPTH - 1;
  localparam int CLONES = 5;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t gray(input pointer_t count);
    return count ^ (count >> 1);
  endfunction

  function automatic pointer_t advance(input pointer_t count);
    return (count == pointer_t'(LAST)) ? pointer_t'(FIRST) : count + 1'b1;
  endfunction

  // synchronize the read pointer to the lane
  pointer_t read_gray;
  pointer_t read_gray_lane;

  rse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  // Refuse a write that would put the pointers 2 * EB_DEPTH apart, because
  // the core side would then take the full buffer for an empty one.
  pointer_t write_count;
  logic lap;
  logic write_enable;

  assign lap = gray(advance(write_count)) == read_gray_lane;
  assign write_enable = write_request && !lap;

  // advance the write slot and pointer
  // The wake toggle is the parity of the Gray pointer, registered on the
  // same edge, so it flips with every pointer step and tells the core_clk
  // root that an entry is on its way while the core side is stopped.
  logic [EB_DEPTH-1:0] write_slot;
  pointer_t write_gray;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      write_slot <= EB_DEPTH'(1);
      write_count <= pointer_t'(FIRST);
      write_gray <= gray(pointer_t'(FIRST));
      wake_toggle <= ^gray(pointer_t'(FIRST));
    end else begin
      if (write_enable) begin
        write_slot <= {write_slot[EB_DEPTH-2:0], write_slot[EB_DEPTH-1]};
        write_count <= advance(write_count);
      end
      write_gray <= gray(write_count);
      wake_toggle <= ^gray(write_count);
    end
  end

  // store entries one cycle after their request
  logic [EB_DEPTH-1:0][ENTRY_BITS-1:0] entry;

  for (genvar k = 0; k < EB_DEPTH; k++) begin : g_entry
    logic [CLONES-1:0] entry_clk;

    rse_clock_gate #(
      .CLONES (CLONES)
    ) u_gate (
      .clk     (lane_clk),
      .enable  (write_enable && write_slot[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    for (genvar c = 0; c < CLONES; c++) begin : g_part
      localparam int LOW = c * ENTRY_BITS / CLONES;
      localparam int HIGH = (c + 1) * ENTRY_BITS / CLONES;
      logic [HIGH-LOW-1:0] part;

      always_ff @(posedge entry_clk[c]) begin
        part <= write_entry[HIGH-1:LOW];
      end

      assign entry[k][HIGH-1:LOW] = part;
    end
  end

  // synchronize the write pointer to the core
  pointer_t write_gray_core;

  rse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // find the head and a full buffer
  pointer_t read_count;
  pointer_t full_count;
  pointer_t full_gray;
  logic [EB_DEPTH-1:0] read_slot;
  logic empty;
  logic full;

  assign empty = write_gray_core == read_gray;
  assign full = write_gray_core == full_gray;
  assign rd_valid = !core_rst && !empty && !full;

  // A buffer seen full is skipped whole. The read pointer moves EB_DEPTH
  // entries on to the write pointer it sees, which is the same slot.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_count <= pointer_t'(FIRST);
      full_count <= pointer_t'(FIRST + EB_DEPTH);
      read_gray <= gray(pointer_t'(FIRST));
      full_gray <= gray(pointer_t'(FIRST + EB_DEPTH));
      read_slot <= EB_DEPTH'(1);
      overflow <= 1'b0;
    end else begin
      overflow <= full;
      if (full) begin
        read_count <= full_count;
        full_count <= read_count;
        read_gray <= full_gray;
        full_gray <= read_gray;
      end else if (rd_pop) begin
        read_count <= advance(read_count);
        full_count <= advance(full_count);
        read_gray <= gray(advance(read_count));
        full_gray <= gray(advance(full_count));
        read_slot <= {read_slot[EB_DEPTH-2:0], read_slot[EB_DEPTH-1]};
      end
    end
  end

  // Read the entry popped in the previous cycle, one slot behind the head.
  // Its slot is not written again for at least three core cycles, because
  // the lane writes once in seven core cycles at most and a full buffer is
  // skipped, never read.
  logic [EB_DEPTH-1:0] popped_slot;
  logic [BEAT_BITS-1:0] popped_payload;

  assign popped_slot = {read_slot[0], read_slot[EB_DEPTH-1:1]};

  always_comb begin
    popped_payload = '0;
    for (int k = 0; k < EB_DEPTH; k++) begin
      popped_payload = popped_payload | (entry[k][BEAT_BITS-1:0] & {BEAT_BITS{popped_slot[k]}});
    end
  end

  // Register the flags at the pop, so that bonding takes its alignment
  // decisions from flops and not from the wide read mux.
  localparam int FLAG_BITS = ENTRY_BITS - BEAT_BITS;

  logic [FLAG_BITS-1:0] head_flags;
  logic [FLAG_BITS-1:0] popped_flags;

  always_comb begin
    head_flags = '0;
    for (int k = 0; k < EB_DEPTH; k++) begin
      head_flags = head_flags | (entry[k][ENTRY_BITS-1:BEAT_BITS] & {FLAG_BITS{read_slot[k]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_pop) begin
      popped_flags <= head_flags;
    end
  end

  assign rd_entry = {popped_flags, popped_payload};

  // Keep the core side clocked while an entry is visible or an overflow
  // is being taken. A pointer step still inside the synchronizer is not
  // looked at, because its first flop must feed nothing but the second.
  // The pending wake toggle at the root and the two hold cycles of the
  // branch enable cover the two synchronizer edges instead.
  assign working = !empty || full || overflow;

endmodule
