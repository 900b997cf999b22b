// Link loss count

module rse_link_loss
  import rse_pkg::*;
#(
  parameter int EB_DEPTH = rse_pkg::EB_DEPTH
) (
  input  logic                   core_clk,
  input  logic                   core_rst,

  // port bonding
  input  logic [PORTS-1:0]       aligned,
  input  logic [PORTS-1:0]       bad_header,
  input  logic [PORTS-1:0]       abort,
  input  logic [PORTS-1:0]       bond_enable,
  input  logic [LANES-1:0]       rd_pop,
  input  logic [LANES-1:0]       overflow,
  input  logic [LANES-1:0]       lane_rst,
  input  logic [PORTS-1:0]       head_valid,
  input  core_beat_t [PORTS-1:0] head_beat,

  output logic [6:0]             generation
);

  // A unit is half a fragment of the minimum length: a fragment of 48 bytes
  // has four beats, so two entries on each lane.
  localparam int RUN_UNITS = 2;
  localparam int BUFFER_UNITS = EB_DEPTH;

  // follow the discard run of each port
  // A run starts at a header that fails its check, at an abort beat, and
  // when the port loses alignment, which every overflow, lane reset and
  // pair out of step does. It ends at the first header that reaches the
  // head of the staging FIFO after that FIFO has run empty, because until
  // then the head may still be a header passed before the run.
  logic [PORTS-1:0] was_aligned;
  logic [PORTS-1:0] running;
  logic [PORTS-1:0] drained;
  logic [PORTS-1:0] starting;
  logic [PORTS-1:0] running_next;
  logic [PORTS-1:0] drained_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      starting[p] = bad_header[p] || abort[p] || (was_aligned[p] && !aligned[p]);
      running_next[p] = running[p];
      drained_next[p] = drained[p];
      if (starting[p]) begin
        running_next[p] = 1'b1;
        drained_next[p] = 1'b0;
      end else if (running[p]) begin
        drained_next[p] = drained[p] || !head_valid[p];
        if (drained[p] && head_valid[p] && head_beat[p].sop) begin
          running_next[p] = 1'b0;
        end
      end
    end
  end

  // The bonding branch moves its lanes only on an edge that its gate
  // passes, so copy the gate's registered enable.
  logic [PORTS-1:0] bond_open;

  always_ff @(posedge core_clk) begin
    bond_open <= bond_enable;
  end

  // count the units that may have been lost
  // An entry popped in a run is discarded. The fragment whose fault starts
  // a run was popped before, so each start adds a fragment. A buffer seen
  // full is skipped whole, and a lane reset empties its buffer, so each
  // adds a full buffer.
  logic [LANES-1:0] was_reset;
  logic [6:0]       units;

  always_comb begin
    units = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (running[p] && bond_open[p] && (rd_pop[2*p +: 2] != 2'b00)) begin
        units = units + 7'd1;
      end
      if (starting[p] && !running[p]) begin
        units = units + 7'(RUN_UNITS);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (overflow[l] || (lane_rst[l] && !was_reset[l])) begin
        units = units + 7'(BUFFER_UNITS);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      was_aligned <= '0;
      was_reset <= '0;
      running <= '0;
      drained <= '0;
      generation <= '0;
    end else begin
      was_aligned <= aligned;
      was_reset <= lane_rst;
      running <= running_next;
      drained <= drained_next;
      generation <= generation + units;
    end
  end

endmodule
