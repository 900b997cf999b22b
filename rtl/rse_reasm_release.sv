// Release queue to the output

module rse_reasm_release
  import rse_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,

  input  logic       push_valid,
  input  release_t   push_desc,
  input  logic       push_next,

  output logic       rel_valid,
  input  logic       rel_ready,
  output release_t   rel_desc,
  output logic [2:0] count,
  output logic       pop
);

  localparam int DEPTH = 4;

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] tail_next;
  logic [$bits(release_t)-1:20] entry_upper [DEPTH];
  logic [19:0] entry_lower [DEPTH];
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0][1:0] entry_clk;

  // open only the gate of the entry that the next push writes
  assign tail_next = tail + {1'b0, push_valid};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_enable[k] = push_next && (tail_next == 2'(k));

    rse_clock_gate #(.CLONES(2)) u_gate (
      .clk     (core_clk),
      .enable  (entry_enable[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [$bits(release_t)-1:20] upper;
    logic [19:0] lower;

    always_ff @(posedge entry_clk[k][0]) begin
      if (push_valid && (tail == 2'(k))) begin
        upper <= push_desc[$bits(release_t)-1:20];
      end
    end

    always_ff @(posedge entry_clk[k][1]) begin
      if (push_valid && (tail == 2'(k))) begin
        lower <= push_desc[19:0];
      end
    end

    assign entry_upper[k] = upper;
    assign entry_lower[k] = lower;
  end

  // move the pointers
  assign rel_valid = (count != 3'd0);
  assign rel_desc = {entry_upper[head], entry_lower[head]};
  assign pop = rel_valid && rel_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail_next;
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push_valid} - {2'd0, pop};
    end
  end

endmodule
