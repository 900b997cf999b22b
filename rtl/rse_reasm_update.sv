// Flow record update

module rse_reasm_update
  import rse_reasm_pkg::*;
(
  input  kind_t        kind,
  input  logic [3:0]   seq,
  input  logic [3:0]   index,
  input  logic         last,
  input  logic [5:0]   ring,
  input  logic         fresh,
  input  logic         lost,
  input  logic [6:0]   generation,
  input  logic         link_stale,
  input  logic [3:0]   now,
  input  logic [15:0]  expired_mask,
  input  flow_record_t record,
  output flow_record_t next_record,
  output verdict_t     verdict,
  output logic         head,
  output logic         stale,
  output logic         pending_before,
  output logic         pending_after
);

  // build masks from the access alone, before the RAM data
  logic [15:0] index_mask;
  logic [15:0] passed_mask;
  logic [15:0] next_mask;
  logic [15:0] park_mask;
  logic [15:0] far_mask;
  logic [15:0] run_mask;
  logic [15:0] newer_mask;
  logic [3:0]  ahead;
  logic        malformed;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      ahead = seq - 4'(e);
      index_mask[e] = (index == 4'(e));
      passed_mask[e] = (index < 4'(e));
      next_mask[e] = (ahead == 4'(NEXT_AHEAD));
      park_mask[e] = (ahead > 4'(NEXT_AHEAD)) && (ahead <= 4'(PARK_AHEAD));
      far_mask[e] = (ahead > 4'(PARK_AHEAD));
      run_mask[e] = (ahead != 4'd0) && (ahead <= 4'(PARK_AHEAD));
      newer_mask[e] = (ahead != 4'd0) && (ahead <= 4'(NEWEST_AHEAD));
    end
  end

  assign malformed = (index == 4'd15) && !last;

  // decode the record
  logic same_seq;
  logic next_hit;
  logic park_hit;
  logic far;
  logic after_newest;
  logic newer;
  logic jump;
  logic lost_open;
  logic [3:0] newest_distance;
  logic [6:0] link_units;
  logic [6:0] link_limit;
  logic link_open;
  logic refuse;
  logic window_clear;
  logic place_newest;
  logic empty;
  logic bit_set;
  logic next_set;
  logic passed;
  logic at_head;
  logic head_missing;
  logic expired;

  assign same_seq = (record.exp_seq == seq);
  assign next_hit = next_mask[record.exp_seq];
  assign park_hit = park_mask[record.exp_seq];
  assign far = far_mask[record.exp_seq];
  assign after_newest = run_mask[record.newest];
  assign newer = newer_mask[record.newest];
  assign empty = (record.exp_index == 4'd0) && (record.current == 16'd0) && (record.next == 16'd0) && !record.parked;
  assign bit_set = |(record.current & index_mask);
  assign next_set = |(record.next & index_mask);
  assign passed = passed_mask[record.exp_index];
  assign at_head = (record.exp_index == index);
  assign head_missing = !record.current[record.exp_index];
  assign expired = expired_mask[record.stamp];
  assign pending_before = record.synced && !empty;

  // A start 8 to 15 frames ahead that is 1 to 7 frames past the newest
  // placed frame is a run past the window. A copy of one of the eight newest
  // frames that the sender has started is never 1 to 7 past the newest.
  assign jump = far && after_newest;

  // A fresh start of an open record after a fragment of its flow was lost
  // at admission cannot be placed safely, because the sender may have moved
  // on by any number of frames.
  assign lost_open = fresh && lost && pending_before;

  // A port that discards fragments cannot tell their flows, so the record
  // keeps the link loss count from the fresh start that opened it. A fresh
  // start of an open record is refused and sets overrun once that loss could
  // hold a run of the flow past the window to it. A start in the window n
  // frames past the newest (n below 0 behind it) needs the 15 + n frames
  // between the newest and its own frame 16 on, that is 26 + 2n units with
  // two frames to spare for the skew between the ports. A start 8 to 15
  // frames ahead needs the 7 frames after the newest, 10 units. The count
  // wraps, and a record that has seen it cross two multiples of 64 is stale,
  // with a loss over every limit.
  assign newest_distance = seq - record.newest;
  assign link_units = link_stale ? 7'h7f : generation - record.generation;
  assign link_limit = far ? 7'(LINK_FAR_UNITS) : 7'(LINK_RUN_UNITS) + {{2{newest_distance[3]}}, newest_distance, 1'b0};
  assign link_open = fresh && pending_before && (link_units >= link_limit);

  // Refuse every fresh start while overrun is set. Restarts of parked
  // fragments are still placed, so that the parked frames go out.
  assign refuse = fresh && (record.overrun || lost_open);

  // A frame end that leaves nothing parked ends the overrun. The record
  // stays synced, so that a late fragment of a closed frame is still seen
  // as one.
  assign window_clear = (record.next == 16'd0) && !record.parked;

  // Move the newest frame on without waiting for the verdict. A start that
  // is newer and within the window is placed unless it is refused.
  assign place_newest = !record.synced || (newer && !far && !record.overrun && !lost_open);

  // classify a start against the sequence window
  verdict_t window_verdict;

  always_comb begin
    if (malformed) begin
      window_verdict = VERDICT_DUPLICATE;
    end else if (!record.synced) begin
      window_verdict = VERDICT_RESYNC;
    end else if (refuse) begin
      window_verdict = VERDICT_DUPLICATE;
    end else if (same_seq) begin
      window_verdict = (passed || bit_set) ? VERDICT_DUPLICATE : VERDICT_CURRENT;
    end else if (next_hit) begin
      window_verdict = next_set ? VERDICT_DUPLICATE : VERDICT_PARK;
    end else if (park_hit) begin
      window_verdict = VERDICT_PARK;
    end else begin
      window_verdict = VERDICT_DUPLICATE;
    end
  end

  // A start refused after link losses leaves the record as it is but for
  // overrun. The refusal is applied last, so that the subtraction of the
  // link loss counts runs beside the rest of the update, not in front of it.
  assign verdict = link_open ? VERDICT_DUPLICATE : window_verdict;

  assign head = ((verdict == VERDICT_CURRENT) && at_head) || ((verdict == VERDICT_RESYNC) && (index == 4'd0));
  assign stale = pending_before && head_missing && expired;

  // build the new record by kind
  always_comb begin
    next_record = record;
    pending_after = pending_before;
    case (kind)
      KIND_START: begin
        next_record.overrun = record.synced && (record.overrun || lost_open || (jump && !malformed));
        if (!malformed) begin
          next_record.newest = place_newest ? seq : record.newest;
        end
        next_record.generation = (fresh && !pending_before) ? generation : record.generation;
        case (window_verdict)
          VERDICT_RESYNC: begin
            next_record.synced = 1'b1;
            next_record.parked = 1'b0;
            next_record.stamp = now;
            next_record.ring = '0;
            next_record.exp_seq = seq;
            next_record.exp_index = '0;
            next_record.current = index_mask;
            pending_after = 1'b1;
          end
          VERDICT_CURRENT: begin
            next_record.current = record.current | index_mask;
            next_record.stamp = empty ? now : record.stamp;
            pending_after = 1'b1;
          end
          VERDICT_PARK: begin
            next_record.next = next_hit ? (record.next | index_mask) : record.next;
            next_record.parked = record.parked || !next_hit;
            next_record.stamp = empty ? now : record.stamp;
            pending_after = 1'b1;
          end
          default: begin
          end
        endcase
      end
      KIND_DROP: begin
        if (record.synced && same_seq) begin
          next_record.current = record.current & ~index_mask;
          pending_after = (record.exp_index != 4'd0) || ((record.current & ~index_mask) != 16'd0) || (record.next != 16'd0) || record.parked;
        end
      end
      KIND_RELEASE: begin
        next_record.stamp = now;
        // make the parked next frame current at the last release
        if (last) begin
          next_record.exp_seq = seq + 4'd1;
          next_record.exp_index = '0;
          next_record.current = record.next;
          next_record.next = '0;
          next_record.parked = 1'b0;
          next_record.overrun = record.overrun && !window_clear;
          next_record.ring = '0;
          pending_after = (record.next != 16'd0);
        end else begin
          next_record.exp_index = index + 4'd1;
          next_record.current = record.current & ~index_mask;
          next_record.ring = (index == 4'd0) ? ring : record.ring;
          pending_after = 1'b1;
        end
      end
      KIND_AGE: begin
        if (stale) begin
          next_record.exp_seq = record.exp_seq + 4'd1;
          next_record.exp_index = '0;
          next_record.current = record.next;
          next_record.next = '0;
          next_record.parked = 1'b0;
          next_record.overrun = record.overrun && !window_clear;
          next_record.ring = '0;
          next_record.stamp = now;
          pending_after = (record.next != 16'd0);
        end
      end
      default: begin
      end
    endcase

    // refuse a start after link losses
    if ((kind == KIND_START) && link_open) begin
      next_record = record;
      next_record.overrun = 1'b1;
      pending_after = pending_before;
    end
  end

endmodule
