// Reassembly admission and payload writes

module rse_reasm_admit
  import rse_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 enable,
  input  logic                 ready,
  input  core_beat_t           in_beat,

  // slot for the next header
  input  logic                 slot_available,
  input  logic [5:0]           slot_next,
  output logic                 alloc_valid,
  output logic [7:0]           alloc_flow,
  output logic [3:0]           alloc_seq,
  output logic [3:0]           alloc_index,
  output logic                 alloc_last,

  // end of a fragment
  output logic                 end_valid,
  output logic [5:0]           end_slot,
  output logic                 end_bad,
  output logic                 end_poison,

  // descriptor written at the header
  output logic                 desc_write,
  output logic [5:0]           desc_slot,
  output logic [27:0]          desc_wdata,

  // ring queue entry for a first fragment
  output logic                 ring_push,
  output logic [5:0]           ring_push_slot,
  output logic                 ring_push_discard,

  // payload to the banks
  output logic                 wr_valid,
  output logic [5:0]           wr_slot,
  output logic [3:0]           wr_beat,
  output logic [BEAT_BITS-1:0] wr_data,

  output logic                 ev_frag_in,
  output logic                 ev_no_slot,
  output logic                 refused
);

  // decode the header
  logic [7:0] length;
  logic [3:0] beats;
  logic       header;
  logic       admitted;

  assign length = in_beat.data[HDR_LENGTH_LSB +: 8];
  assign beats = length[7:4] + {3'd0, (length[3:0] != 4'd0)};
  // A header beat that also ends its fragment is no fragment, and is discarded.
  assign header = in_beat.valid && in_beat.sop;
  assign admitted = header && !in_beat.eop && enable && ready && slot_available;

  assign alloc_valid = admitted;
  assign alloc_flow = in_beat.data[HDR_FLOW_LSB +: 8];
  assign alloc_seq = in_beat.data[HDR_SEQ_LSB +: 4];
  assign alloc_index = in_beat.data[HDR_INDEX_LSB +: 4];
  assign alloc_last = in_beat.data[HDR_LAST_BIT];

  assign desc_write = admitted;
  assign desc_slot = slot_next;
  assign desc_wdata = {16'd0, beats, length};

  // Every header of index 0 queues an entry, because the ring lookup
  // answers each one, admitted or not.
  assign ring_push = header && (alloc_index == 4'd0);
  assign ring_push_slot = slot_next;
  assign ring_push_discard = !admitted;

  assign ev_frag_in = header && !in_beat.eop && enable && ready;
  assign ev_no_slot = header && !in_beat.eop && enable && ready && !slot_available;

  // A fragment refused for want of a slot or while enable is low flags its flow.
  assign refused = header && !in_beat.eop && ready && !admitted;

  // one write context per port, because payload beats of the ports interleave
  logic [PORTS-1:0]      active;
  logic [PORTS-1:0]      owned;
  logic [PORTS-1:0][5:0] slot;
  logic [PORTS-1:0][3:0] beat;
  logic [PORTS-1:0][3:0] expected;
  logic [PORTS-1:0]      poisoned;

  logic       port;
  logic       payload;
  logic       last_beat;
  logic       short_or_long;
  logic       poison_seen;

  assign port = in_beat.port;
  assign payload = in_beat.valid && !in_beat.sop && active[port];
  assign last_beat = payload && in_beat.eop;
  assign short_or_long = (beat[port] + 4'd1) != expected[port];
  assign poison_seen = poisoned[port] || in_beat.poison;

  // write payload to the banks
  assign wr_valid = payload && owned[port] && !in_beat.abort;
  assign wr_slot = slot[port];
  assign wr_beat = beat[port];
  assign wr_data = in_beat.data;

  // end the fragment in its slot
  always_comb begin
    end_valid = 1'b0;
    end_slot = slot[port];
    end_bad = 1'b0;
    end_poison = 1'b0;
    if (payload && owned[port] && in_beat.eop) begin
      end_valid = 1'b1;
      end_bad = in_beat.abort || poison_seen || short_or_long;
      end_poison = !in_beat.abort && poison_seen;
    end
    // A header on a port whose fragment never ended ends that one as aborted.
    if (header && active[port] && owned[port]) begin
      end_valid = 1'b1;
      end_bad = 1'b1;
      end_poison = 1'b0;
    end
  end

  // track the contexts
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= '0;
      owned <= '0;
    end else if (header) begin
      active[port] <= !in_beat.eop;
      owned[port] <= admitted;
    end else if (last_beat) begin
      active[port] <= 1'b0;
      owned[port] <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (header) begin
      slot[port] <= slot_next;
      beat[port] <= '0;
      expected[port] <= beats;
      poisoned[port] <= in_beat.poison;
    end else if (payload) begin
      beat[port] <= beat[port] + 4'd1;
      poisoned[port] <= poison_seen;
    end
  end

endmodule
