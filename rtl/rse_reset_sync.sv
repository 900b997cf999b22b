// Reset synchronizer

module rse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_early
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Pass the synchronized reset through two plain flops, so that every
  // register that takes it sees assertion and release on the same edge.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], !async_stage[1]};
  end

  // The first plain flop leads the reset by one edge. Branch clock enables
  // take it from there, so that a stopped branch passes the first edge at
  // which its registers see the reset.
  assign rst = sync_stage[1];
  assign rst_early = sync_stage[0];

endmodule
