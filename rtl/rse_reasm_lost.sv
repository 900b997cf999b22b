// Reassembly lost-fragment flags

module rse_reasm_lost (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       ready,

  // header at admission
  input  logic       admitted,
  input  logic       no_slot,
  input  logic [7:0] flow,

  // flag of the admitted header, with its fresh start
  output logic       fresh_lost
);

  localparam int WORDS = 16;

  // register the header event
  logic       discard;
  logic       discard_q;
  logic       admitted_q;
  logic [7:0] flow_q;

  assign discard = core_rst || !enable || !ready;

  always_ff @(posedge core_clk) begin
    discard_q <= discard;
    admitted_q <= admitted;
    flow_q <= flow;
  end

  // Write a whole word one cycle after the header, through a gate that the
  // header opens. While headers are discarded every flag is set, because
  // nothing shows which flows lost a fragment.
  logic [WORDS-1:0][15:0] flags;
  logic [15:0]            bit_mask;

  assign bit_mask = 16'(1) << flow_q[3:0];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        wake;
    logic [15:0] word_next;

    assign wake = discard || ((admitted || no_slot) && (flow[7:4] == 4'(w)));

    always_comb begin
      if (discard_q) begin
        word_next = '1;
      end else if (admitted_q) begin
        word_next = flags[w] & ~bit_mask;
      end else begin
        word_next = flags[w] | bit_mask;
      end
    end

    rse_gated_reg #(.WIDTH(16)) u_word (
      .clk     (core_clk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .wake    (wake),
      .load    (1'b1),
      .d       (word_next),
      .q       (flags[w])
    );
  end

  // read the flag before the header's own write clears it
  assign fresh_lost = flags[flow_q[7:4]][flow_q[3:0]];

endmodule
