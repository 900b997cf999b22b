// Port link driver

`timescale 1ns / 1ps

module rse_port_driver
  import rse_pkg::*;
  import rse_model::*;
  import rse_traffic::*;
#(
  parameter int PORT = 0
) (
  output logic                   lane0_clk,
  output logic [SYMBOL_BITS-1:0] lane0_data,
  output logic                   lane0_valid,
  output logic                   lane1_clk,
  output logic [SYMBOL_BITS-1:0] lane1_data,
  output logic                   lane1_valid
);

  // tag -1 marks a tracked symbol outside any fragment, -2 an IDLE or SKIP, -3 a cycle
  // with valid low
  typedef struct packed {
    logic [SYMBOL_BITS-1:0] symbol;
    int tag;
    int beat;
  } lane_symbol_t;

  localparam int TAG_OTHER = -1;
  localparam int TAG_FILL = -2;
  localparam int TAG_GAP = -3;

  rse_lane_clock clock0 (.clk(lane0_clk));
  rse_lane_clock clock1 (.clk(lane1_clk));

  real drive_ns = 1.3;
  int skip_per_10k [2] = '{0, 0};
  int gap_per_10k [2] = '{0, 0};
  int skew [2] = '{0, 0};
  int marker_percent = 0;

  lane_symbol_t queues [2][$];
  lane_symbol_t lines [2][$];
  lane_symbol_t picked;
  rse_item items[$];
  rse_item current = null;
  int position = 0;
  int in_flight = 0;

  // emit times of the marker symbols on each lane
  realtime marker_sent [2][$];

  // SKIPs that each lane sent because its queue ran dry
  int dry_skips [2] = '{0, 0};

  initial begin
    lane0_data = '0;
    lane0_valid = 1'b0;
    lane1_data = '0;
    lane1_valid = 1'b0;
  end

  function automatic lane_symbol_t fill(logic [7:0] code);
    lane_symbol_t s;
    s.symbol = traffic::ordered_set(code);
    s.tag = TAG_FILL;
    s.beat = 0;
    return s;
  endfunction

  function automatic lane_symbol_t gap();
    lane_symbol_t s;
    s = fill(OS_IDLE);
    s.tag = TAG_GAP;
    return s;
  endfunction

  function automatic lane_symbol_t tracked(logic [SYMBOL_BITS-1:0] symbol, int tag, int beat);
    lane_symbol_t s;
    s.symbol = symbol;
    s.tag = tag;
    s.beat = beat;
    in_flight++;
    return s;
  endfunction

  // test interface
  function automatic void send(rse_fragment fg);
    rse_item item;
    fg.port = PORT;
    if (fg.marker_before || traffic::chance(marker_percent)) begin
      send_marker();
    end
    item = new;
    item.kind = ITEM_FRAGMENT;
    item.frag = fg;
    items.push_back(item);
  endfunction

  function automatic void send_marker();
    rse_item item;
    item = new;
    item.kind = ITEM_MARKER;
    items.push_back(item);
  endfunction

  function automatic void send_idle(int count);
    rse_item item;
    item = new;
    item.kind = ITEM_IDLE;
    item.count = count;
    items.push_back(item);
  endfunction

  // one symbol time with valid low on both lanes
  function automatic void send_gap();
    rse_item item;
    item = new;
    item.kind = ITEM_GAP;
    items.push_back(item);
  endfunction

  function automatic void send_raw(logic [SYMBOL_BITS-1:0] first[$],
                                   logic [SYMBOL_BITS-1:0] second[$]);
    rse_item item;
    item = new;
    item.kind = ITEM_RAW;
    item.first_lane = first;
    item.second_lane = second;
    items.push_back(item);
  endfunction

  function automatic void forget_markers();
    marker_sent[0].delete();
    marker_sent[1].delete();
  endfunction

  // a core reset ends what the port still had to send
  function automatic void flush();
    items.delete();
  endfunction

  function automatic int backlog();
    return items.size() + ((current != null) ? 1 : 0);
  endfunction

  function automatic bit quiet();
    return backlog() == 0 && in_flight == 0;
  endfunction

  // one symbol time of the port stream onto both lanes
  function automatic void push_symbol_time();
    rse_fragment fg;
    int first;
    int second;
    if (current == null) begin
      if (items.size() == 0) begin
        queues[0].push_back(fill(OS_IDLE));
        queues[1].push_back(fill(OS_IDLE));
        return;
      end
      current = items.pop_front();
      position = 0;
    end
    case (current.kind)
      ITEM_FRAGMENT: begin
        fg = current.frag;
        first = 2 * position;
        second = first + 1;
        queues[0].push_back(tracked({SYNC_DATA ^ fg.sync_flip[first], fg.link_beats[first]}, fg.id, first));
        if (second < fg.link_beats.size()) begin
          queues[1].push_back(tracked({SYNC_DATA ^ fg.sync_flip[second], fg.link_beats[second]}, fg.id,
                                   second));
        end else begin
          queues[1].push_back(tracked({SYNC_DATA, traffic::random_beat()}, TAG_OTHER, 0));
        end
        position++;
        if (2 * position >= fg.link_beats.size()) begin
          current = null;
        end
      end
      ITEM_MARKER: begin
        queues[0].push_back(tracked(traffic::ordered_set(OS_MARKER), TAG_OTHER, 0));
        queues[1].push_back(tracked(traffic::ordered_set(OS_MARKER), TAG_OTHER, 0));
        current = null;
      end
      ITEM_IDLE: begin
        queues[0].push_back(fill(OS_IDLE));
        queues[1].push_back(fill(OS_IDLE));
        position++;
        if (position >= current.count) begin
          current = null;
        end
      end
      ITEM_GAP: begin
        queues[0].push_back(gap());
        queues[1].push_back(gap());
        current = null;
      end
      default: begin
        foreach (current.first_lane[i]) begin
          queues[0].push_back(tracked(current.first_lane[i], TAG_OTHER, 0));
        end
        foreach (current.second_lane[i]) begin
          queues[1].push_back(tracked(current.second_lane[i], TAG_OTHER, 0));
        end
        current = null;
      end
    endcase
  endfunction

  // the slower lane sets the pace, the faster one sends SKIP while it waits
  function automatic void refill();
    while (queues[0].size() < 2 && queues[1].size() < 2) begin
      push_symbol_time();
    end
  endfunction

  // The simulator turns an if-else of two assignments into one conditional expression and
  // then calls both sides, so each pop below stands alone as a statement under its condition.
  function automatic void take_from_queue(int lane);
    picked = queues[lane].pop_front();
  endfunction

  function automatic void take_from_line(int lane);
    picked = lines[lane].pop_front();
  endfunction

  // Next symbol of a lane, left in picked. The skew line delays the lane by skew[lane]
  // symbols. When the skew grows the lane sends SKIP while the line fills, and when it
  // shrinks the lane sends from the line without taking from its queue, so the other lane
  // runs dry and sends SKIP until both are in step again.
  function automatic void next_symbol(int lane);
    bit from_queue;
    refill();
    if (lines[lane].size() > skew[lane]) begin
      take_from_line(lane);
      return;
    end
    from_queue = queues[lane].size() > 0;
    if (!from_queue) begin
      dry_skips[lane]++;
    end
    if (skip_per_10k[lane] > 0 && traffic::range(0, 9999) < skip_per_10k[lane]) begin
      from_queue = 1'b0;
    end
    picked = fill(OS_SKIP);
    if (from_queue) begin
      take_from_queue(lane);
    end
    lines[lane].push_back(picked);
    picked = fill(OS_SKIP);
    if (lines[lane].size() > skew[lane]) begin
      take_from_line(lane);
    end
  endfunction

  function automatic void emit(int lane, lane_symbol_t s);
    if (s.symbol[131:128] == SYNC_OS && s.symbol[7:0] == OS_MARKER) begin
      marker_sent[lane].push_back($realtime);
    end
    if (s.tag >= 0) begin
      model::note_sent(s.tag, s.beat, $realtime);
    end
    if (s.tag != TAG_FILL) begin
      in_flight--;
    end
    if (traffic::sync_error(s.symbol)) begin
      model::note_sync_error(2 * PORT + lane);
    end
  endfunction

  // lane 0 of the port
  always @(posedge lane0_clk) begin
    #(drive_ns);
    if (gap_per_10k[0] > 0 && traffic::range(0, 9999) < gap_per_10k[0]) begin
      lane0_valid = 1'b0;
    end else begin
      next_symbol(0);
      lane0_data = picked.symbol;
      lane0_valid = picked.tag != TAG_GAP;
      if (picked.tag != TAG_GAP) begin
        emit(0, picked);
      end
    end
  end

  // lane 1 of the port
  always @(posedge lane1_clk) begin
    #(drive_ns);
    if (gap_per_10k[1] > 0 && traffic::range(0, 9999) < gap_per_10k[1]) begin
      lane1_valid = 1'b0;
    end else begin
      next_symbol(1);
      lane1_data = picked.symbol;
      lane1_valid = picked.tag != TAG_GAP;
      if (picked.tag != TAG_GAP) begin
        emit(1, picked);
      end
    end
  end

endmodule
