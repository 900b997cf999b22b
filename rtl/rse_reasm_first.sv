// Lowest set bit

module rse_reasm_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         vector,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] first
);

  // Split in halves so that the encoder is a tree of depth log2(WIDTH).
  if (WIDTH == 2) begin : g_leaf
    assign found = vector[0] || vector[1];
    assign first = !vector[0];
  end else begin : g_split
    localparam int HALF = WIDTH / 2;
    logic                    low_found;
    logic                    high_found;
    logic [$clog2(HALF)-1:0] low_first;
    logic [$clog2(HALF)-1:0] high_first;

    rse_reasm_first #(.WIDTH(HALF)) u_low (
      .vector (vector[HALF-1:0]),
      .found  (low_found),
      .first  (low_first)
    );

    rse_reasm_first #(.WIDTH(HALF)) u_high (
      .vector (vector[WIDTH-1:HALF]),
      .found  (high_found),
      .first  (high_first)
    );

    assign found = low_found || high_found;
    assign first = low_found ? {1'b0, low_first} : {1'b1, high_first};
  end

endmodule
