// Register behind cloned clock gates

module rse_gated_reg #(
  parameter int WIDTH = 32,
  parameter int CLONES = (WIDTH + 31) / 32,
  parameter bit RESETTABLE = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             wake,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [CLONES-1:0] gclk;
  logic gate_enable;

  // open the gate
  // wake must be high in the cycle before each load. The gate also opens
  // through reset, so that the reset value is loaded, and it stays open for
  // one edge after reset ends, where load must be low or d must equal q.
  assign gate_enable = wake || (RESETTABLE && rst);

  rse_clock_gate #(.CLONES(CLONES)) u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // clock one slice from each clone
  for (genvar c = 0; c < CLONES; c++) begin : g_clone
    localparam int LSB = c * WIDTH / CLONES;
    localparam int MSB = (c + 1) * WIDTH / CLONES - 1;

    logic [MSB-LSB:0] slice;

    always_ff @(posedge gclk[c]) begin
      if (RESETTABLE && rst) begin
        slice <= RESET_VALUE[MSB:LSB];
      end else if (load) begin
        slice <= d[MSB:LSB];
      end
    end

    assign q[MSB:LSB] = slice;
  end

endmodule
