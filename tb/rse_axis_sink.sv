// AXI4-Stream sink

`timescale 1ns / 1ps

module rse_axis_sink
  import rse_pkg::*;
  import rse_model::*;
  import rse_traffic::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BEAT_BITS-1:0] tdata,
  input  logic [15:0]          tkeep,
  input  logic                 tlast,
  input  logic                 tvalid,
  input  logic [5:0]           tdest,
  input  logic [7:0]           tid,
  input  logic [15:0]          tuser,
  output logic                 tready
);

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  real period_ns = 0.94118;
  real drive_fraction = 0.1;
  real sample_fraction = 0.7;
  ready_mode_t mode = READY_ALWAYS;
  int ready_percent = 100;
  bit checking = 1'b0;

  longint cycle = 0;
  longint quiet_from = -1;
  longint quiet_until = -1;
  int failures = 0;

  // packets being collected, one per tid
  rse_packet open_packet [FLOWS];

  // measurement window
  longint beats = 0;
  longint packets = 0;
  longint first_beat = -1;
  longint last_beat = -1;
  longint first_start = -1;
  longint last_start = -1;
  longint starts = 0;
  longint start_cycles[$];

  // end of the latest packet and error record of each tid
  realtime packet_end [FLOWS];
  realtime error_end [FLOWS];

  // packets of one tid, kept for a case to look through
  int keep_tid = -1;
  rse_packet kept[$];

  // previous cycle for the stability rule
  logic held;
  logic [BEAT_BITS-1:0] held_data;
  logic [15:0] held_keep;
  logic held_last;
  logic [5:0] held_dest;
  logic [7:0] held_id;
  logic [15:0] held_user;

  initial begin
    tready = 1'b0;
    held = 1'b0;
    held_data = '0;
    held_keep = '0;
    held_last = 1'b0;
    held_dest = '0;
    held_id = '0;
    held_user = '0;
    for (int f = 0; f < FLOWS; f++) begin
      open_packet[f] = null;
      packet_end[f] = -1.0;
      error_end[f] = -1.0;
    end
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL: %0.1f ns: axi4-stream: %s", $realtime, text);
    end
  endfunction

  function automatic void mark();
    beats = 0;
    packets = 0;
    first_beat = -1;
    last_beat = -1;
    first_start = -1;
    last_start = -1;
    starts = 0;
    start_cycles.delete();
  endfunction

  // cycles between packet starts from the given share of the packets on
  function automatic real start_spacing(real skip_share);
    int first;
    first = int'(skip_share * real'(start_cycles.size()));
    if (start_cycles.size() - first < 2) begin
      return 0.0;
    end
    return real'(start_cycles[start_cycles.size() - 1] - start_cycles[first]) /
           real'(start_cycles.size() - 1 - first);
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (open_packet[f] != null) begin
        count++;
      end
    end
    return count;
  endfunction

  // partial packets die with a core reset
  always @(negedge rst_n) begin
    for (int f = 0; f < FLOWS; f++) begin
      open_packet[f] = null;
    end
    held = 1'b0;
    quiet_from = cycle + 4;
    quiet_until = -1;
  end

  always @(posedge rst_n) begin
    quiet_until = cycle + FLOW_CLEAR_CYCLES;
  end

  // beats of one packet are never split by another packet's
  function automatic void take_beat();
    rse_packet p;
    p = open_packet[tid];
    if (p == null && open_count() != 0) begin
      fail($sformatf("packet of tid %0d starts inside another packet", tid));
    end
    if (p == null) begin
      p = new;
      p.flow = tid;
      p.ring = tdest;
      p.user = tuser;
      p.t_first = $realtime;
      open_packet[tid] = p;
      starts++;
      start_cycles.push_back(cycle);
      if (first_start < 0) begin
        first_start = cycle;
      end
      last_start = cycle;
    end else begin
      if (tdest != p.ring) begin
        p.dest_varies = 1'b1;
      end
      if (tuser != p.user) begin
        p.user_varies = 1'b1;
      end
    end
    p.data.push_back(tdata);
    p.keep.push_back(tkeep);
    beats++;
    if (first_beat < 0) begin
      first_beat = cycle;
    end
    last_beat = cycle;
    if (tlast) begin
      open_packet[tid] = null;
      packets++;
      if (tuser[10]) begin
        error_end[tid] = $realtime;
      end else begin
        packet_end[tid] = $realtime;
      end
      if (tid == keep_tid) begin
        kept.push_back(p);
      end
      model::check_packet(p);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    #(drive_fraction * period_ns);
    case (mode)
      READY_ALWAYS: tready = 1'b1;
      READY_RANDOM: tready = traffic::chance(ready_percent);
      default: tready = 1'b0;
    endcase
    #((sample_fraction - drive_fraction) * period_ns);
    if (checking) begin
      if (quiet_from >= 0 && cycle >= quiet_from && (quiet_until < 0 || cycle <= quiet_until)) begin
        if (tvalid) begin
          fail("tvalid high during core reset or the flow clear");
        end
      end
      if (held && rst_n) begin
        if (!tvalid) begin
          fail("tvalid dropped before tready");
        end else if (tdata !== held_data || tkeep !== held_keep || tlast !== held_last ||
                     tdest !== held_dest || tid !== held_id || tuser !== held_user) begin
          fail("tdata, tkeep, tlast, tdest, tid or tuser changed while waiting for tready");
        end
      end
      if (rst_n && tvalid && tready) begin
        take_beat();
      end
      held = rst_n && tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_dest = tdest;
      held_id = tid;
      held_user = tuser;
    end
  end

endmodule
