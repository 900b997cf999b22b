// Reassembly lost-fragment flags

module rse_reasm_lost (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,

  // header at admission
  input  logic       admitted,
  input  logic       refused,
  input  logic [7:0] flow,

  // flag of the admitted header, with its fresh start
  output logic       fresh_lost
);

  localparam int WORDS = 16;

  // register the header event
  logic       admitted_q;
  logic       refused_q;
  logic [7:0] flow_q;

  always_ff @(posedge core_clk) begin
    admitted_q <= admitted;
    refused_q <= refused;
    flow_q <= flow;
  end

  // Write a word one cycle after the header, through a gate that the header
  // opens. A core reset clears every flag, and the flow clear after it sets
  // none, because every record then takes a new sequence at its next header.
  logic [WORDS-1:0][15:0] flags;
  logic [15:0]            bit_mask;

  assign bit_mask = 16'(1) << flow_q[3:0];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        wake;
    logic        own;
    logic [15:0] word_next;

    assign wake = (admitted || refused) && (flow[7:4] == 4'(w));
    assign own = (flow_q[7:4] == 4'(w));

    always_comb begin
      word_next = flags[w];
      if (own && admitted_q) begin
        word_next = flags[w] & ~bit_mask;
      end else if (own && refused_q) begin
        word_next = flags[w] | bit_mask;
      end
    end

    rse_gated_reg #(
      .WIDTH      (16),
      .RESETTABLE (1'b1)
    ) u_word (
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
