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

  // reassembly holds no open record and has nothing in flight
  input  logic                   clear,

  output logic [6:0]             generation
);

  // A unit is half a fragment of the minimum length: a fragment of 48 bytes
  // has four beats, so two entries on each lane.
  localparam int RUN_UNITS = 2;
  localparam int BUFFER_UNITS = EB_DEPTH;
  // A lane writes at most once in 7.01 core cycles, so a port with both
  // lanes in reset is given one unit every 7 cycles.
  localparam int RESET_CYCLES = 7;
  localparam int LIMIT = 127;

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

  // time a reset of both lanes of a port
  logic [PORTS-1:0] port_reset;
  logic [2:0]       reset_cycles;
  logic             reset_tick;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_reset[p] = lane_rst[2*p] && lane_rst[2*p+1];
    end
  end

  assign reset_tick = (reset_cycles == 3'(RESET_CYCLES - 1));

  always_ff @(posedge core_clk) begin
    if (core_rst || (port_reset == '0) || reset_tick) begin
      reset_cycles <= '0;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // follow which lane of a port has popped more in a run
  // A pair is one unit, and while a port searches its lanes pop the two
  // entries of a pair in different cycles. A pop counts only where its lane
  // draws level or ahead, so a run counts the larger of the two lanes' pops.
  // The lead saturates, which can only count more.
  logic [PORTS-1:0]      pop_counts;
  logic signed [4:0]     lead [PORTS];
  logic signed [4:0]     lead_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pop_counts[p] = 1'b0;
      lead_next[p] = lead[p];
      if (starting[p] && !running[p]) begin
        lead_next[p] = '0;
      end else if (running[p] && bond_open[p]) begin
        case (rd_pop[2*p +: 2])
          2'b11: pop_counts[p] = 1'b1;
          2'b01: begin
            pop_counts[p] = (lead[p] >= 0);
            if (lead[p] < 5'sd15) begin
              lead_next[p] = lead[p] + 5'sd1;
            end
          end
          2'b10: begin
            pop_counts[p] = (lead[p] <= 0);
            if (lead[p] > -5'sd15) begin
              lead_next[p] = lead[p] - 5'sd1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // count the units that may have been lost
  // An entry popped in a run is discarded. The fragment whose fault starts
  // a run was popped before, so each start adds a fragment. A buffer seen
  // full is skipped whole, so it adds a full buffer. A port whose two lanes
  // are both in reset empties both buffers, which hold a full buffer of
  // pairs, and also counts the fragments that could have been sent
  // meanwhile. A lane in reset alone adds nothing, because the other entry
  // of each pair that it loses is popped in the run or skipped as an
  // overflow on the partner lane.
  logic [PORTS-1:0] was_port_reset;
  logic [6:0]       units;
  logic [7:0]       total;

  always_comb begin
    units = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pop_counts[p]) begin
        units = units + 7'd1;
      end
      if (starting[p] && !running[p]) begin
        units = units + 7'(RUN_UNITS);
      end
      if (port_reset[p] && reset_tick) begin
        units = units + 7'd1;
      end
      if (port_reset[p] && !was_port_reset[p]) begin
        units = units + 7'(BUFFER_UNITS);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (overflow[l]) begin
        units = units + 7'(BUFFER_UNITS);
      end
    end
  end

  // The count saturates instead of wrapping, so a record that has seen a
  // large loss stays stale. It restarts from 0 once no record is open and
  // no access is in flight, because only open records compare against it.
  assign total = {1'b0, generation} + {1'b0, units};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      was_aligned <= '0;
      was_port_reset <= '0;
      running <= '0;
      drained <= '0;
      for (int p = 0; p < PORTS; p++) begin
        lead[p] <= '0;
      end
      generation <= '0;
    end else begin
      was_aligned <= aligned;
      was_port_reset <= port_reset;
      for (int p = 0; p < PORTS; p++) begin
        lead[p] <= lead_next[p];
      end
      running <= running_next;
      drained <= drained_next;
      if (clear) begin
        generation <= '0;
      end else if (total > 8'(LIMIT)) begin
        generation <= 7'(LIMIT);
      end else begin
        generation <= total[6:0];
      end
    end
  end

endmodule
