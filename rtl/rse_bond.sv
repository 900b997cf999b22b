// Port bonding

module rse_bond
  import rse_pkg::*;
#(
  parameter logic PORT = 1'b0,
  parameter int EB_DEPTH = rse_pkg::EB_DEPTH
) (
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic [1:0]                  lane_rst,
  input  logic [1:0]                  rd_valid,
  input  logic [1:0]                  write_pending,
  input  logic [1:0][ENTRY_BITS-1:0]  rd_entry,
  output logic [1:0]                  rd_pop,
  input  logic [1:0]                  overflow,
  input  logic [1:0]                  lane_working,
  output logic                        head_valid,
  output core_beat_t                  head_beat,
  output logic                        head_burst,
  input  logic                        head_pop,
  output logic                        aligned,
  output logic                        ev_bad_header,
  output logic                        ev_abort,
  output logic                        busy
);

  // A marker found while searching waits this long for its partner. Within
  // the skew tolerance of EB_DEPTH - 4 symbols (7 core cycles each) the
  // partner shows up inside the wait, with 14 cycles to spare for the
  // difference in latency between the lanes.
  localparam int MARKER_WAIT = 7 * EB_DEPTH - 14;
  localparam int WAIT_BITS = $clog2(MARKER_WAIT + 1);

  // A partner copy is expected at the skew measured in lock step, and a copy
  // of the next symbol time comes a lane cycle (7 core cycles) later. A copy
  // is therefore overdue MARGIN cycles after the expected time, and the same
  // margin tells a pair in step from one that is a symbol apart.
  localparam int MARGIN = 3;
  localparam int LANE_CYCLE = 7;

  // size the skew counts for the skew tolerance and a symbol more
  localparam int SKEW_BITS = $clog2(LANE_CYCLE * EB_DEPTH);
  localparam int OFFSET_BITS = SKEW_BITS + 2;
  localparam int LIMIT_BITS = ((SKEW_BITS > WAIT_BITS) ? SKEW_BITS : WAIT_BITS) + 1;

  // check the entries popped last cycle
  logic [1:0] popped;
  logic [1:0] seen_marker;
  logic [1:0] seen_abort;

  for (genvar x = 0; x < 2; x++) begin : g_seen
    assign seen_marker[x] = popped[x] && rd_entry[x][ENTRY_MARKER] && !rd_entry[x][ENTRY_POISON];
    assign seen_abort[x] = popped[x] && rd_entry[x][ENTRY_MARKER] && rd_entry[x][ENTRY_POISON];
  end

  // decide alignment
  logic locked;
  logic [1:0] found;
  logic [1:0] found_now;
  logic fresh;
  logic abort_pending;
  logic [WAIT_BITS-1:0] wait_count;
  logic room;
  logic discard_all;
  logic lost;
  logic out_of_step;
  logic one_found;
  logic stale;
  logic realign;
  logic [1:0] silent;
  logic partner_silent;
  logic [SKEW_BITS-1:0] skew_count;
  logic skew_lane;
  logic waiting_lane;
  logic waiting_leads;
  logic [LIMIT_BITS-1:0] limit_lead;
  logic [LIMIT_BITS-1:0] limit_lag;
  logic [LIMIT_BITS-1:0] silent_limit;
  logic next_only;
  logic windowed;
  logic [LIMIT_BITS-1:0] limit_kept_lead;
  logic [LIMIT_BITS-1:0] limit_kept_lag;
  logic [LIMIT_BITS-1:0] kept_limit;
  logic next_missed;
  logic partner_popped;

  assign discard_all = hold || (lane_rst != 2'b00);
  assign lost = discard_all || (overflow != 2'b00);
  assign out_of_step = locked && ((seen_marker[0] != seen_marker[1]) || (seen_abort != 2'b00));
  assign found_now = found | seen_marker;
  assign one_found = found_now[0] != found_now[1];
  assign partner_silent = (found_now[0] && silent[1]) || (found_now[1] && silent[0]);
  assign waiting_lane = found_now[1];
  assign waiting_leads = skew_lane == waiting_lane;
  assign silent_limit = waiting_leads ? limit_lead : limit_lag;
  assign partner_popped = found[0] ? popped[1] : popped[0];
  assign next_missed = next_only && partner_popped && (found_now != 2'b11);
  assign kept_limit = waiting_leads ? limit_kept_lead : limit_kept_lag;
  assign stale = one_found && ((wait_count == WAIT_BITS'(MARKER_WAIT)) || (partner_silent && (LIMIT_BITS'(wait_count) >= silent_limit)) || (windowed && (LIMIT_BITS'(wait_count) >= kept_limit)) || next_missed);
  assign realign = !locked && (found_now == 2'b11) && !discard_all && !abort_pending;

  // pop in lock step, or each lane up to its marker
  logic lock_pop;
  logic [1:0] search_pop;

  assign lock_pop = locked && (rd_valid == 2'b11) && room && !lost;

  for (genvar x = 0; x < 2; x++) begin : g_search
    assign search_pop[x] = !locked && rd_valid[x] && !found_now[x];
  end

  assign rd_pop = locked ? {2{lock_pop}} : search_pop;

  // A pair out of step that was measured shows by its arrival which lane is a
  // symbol ahead. The marker beside it then pairs only with the next entry of
  // the lane ahead. A pair in step is dropped whole. Any other pair keeps a
  // lone marker unless an abort entry, which may be its own partner, stands
  // beside it, and that marker pairs only inside the skew window.
  logic pair_measured;
  logic pair_in_step;
  logic [1:0] pair_ahead;
  logic step_timed;
  logic [1:0] kept;

  assign step_timed = pair_measured && !lock_pop && (pair_in_step || (pair_ahead != 2'b00));

  always_comb begin
    if (lost) begin
      kept = 2'b00;
    end else if (out_of_step && step_timed) begin
      kept = seen_marker & {pair_ahead[0], pair_ahead[1]};
    end else if (seen_abort != 2'b00) begin
      kept = 2'b00;
    end else begin
      kept = seen_marker;
    end
  end

  // Losing alignment in lock step sends a break token through the staging
  // FIFO, which ends a fragment in progress with an abort beat.
  logic break_request;
  logic break_token;
  logic token;

  assign break_request = locked && lost;
  assign break_token = (break_request || abort_pending) && room;
  assign token = lock_pop || break_token;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      locked <= 1'b0;
      found <= 2'b00;
      fresh <= 1'b0;
      abort_pending <= 1'b0;
      popped <= 2'b00;
      wait_count <= '0;
      silent <= 2'b00;
      next_only <= 1'b0;
      windowed <= 1'b0;
    end else begin
      popped <= rd_pop;
      abort_pending <= (break_request || abort_pending) && !room;

      // keep a lone marker that ends lock step
      if (locked) begin
        locked <= !(lost || out_of_step);
        found <= kept;
        next_only <= out_of_step && step_timed && (kept != 2'b00);
        windowed <= out_of_step && !step_timed && (kept != 2'b00);
      end else if (realign) begin
        locked <= 1'b1;
        found <= 2'b00;
        next_only <= 1'b0;
        windowed <= 1'b0;
      end else if (discard_all || (overflow != 2'b00) || stale) begin
        found <= 2'b00;
        next_only <= 1'b0;
        windowed <= 1'b0;
      end else begin
        found <= found_now;
      end

      if (!locked && one_found && !stale && !discard_all) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end

      // mark lanes that have shown no marker since their reset
      // A core reset is left out, because bonding discards everything until
      // the flow clear ends and both lanes then start together. A lane stays
      // silent until its first marker is seen, because the partner's marker
      // is judged a cycle after it becomes visible, and the reset lane's
      // first entry behind a missed pair may come up in that cycle or before.
      if (hold) begin
        silent <= 2'b00;
      end else begin
        silent <= lane_rst | (silent & ~(seen_marker & {2{!discard_all}}));
      end

      if (realign) begin
        fresh <= 1'b1;
      end else if (lock_pop) begin
        fresh <= 1'b0;
      end
    end
  end

  // Measure the lane skew in lock step. A pair that arrives after both
  // buffers were empty shows its leading entry alone for as many cycles as
  // the other lane lags. A pair found complete right after a pop or after a
  // stall, or whose leading entry came up behind a popped one, says nothing
  // about the skew and is not measured.
  logic [SKEW_BITS-1:0] lone_count;
  logic lone_lane;
  logic lone_fresh;
  logic pair_complete;
  logic pair_left;
  logic pair_arrived;
  logic [SKEW_BITS-1:0] pair_count;
  logic pair_lane;
  logic [SKEW_BITS-1:0] prior_count;
  logic prior_lane;
  logic skew_new;

  // An entry counts as present from the cycle in which its write reaches the
  // root synchronizer, which is when a running branch shows it. A stopped
  // branch passes its first edge two cycles later and shows the entry a cycle
  // after that, so a count that starts on a write event alone starts at 2 and
  // the entry stays present until it is visible.
  logic [1:0] present;
  logic [1:0] landing;
  logic [1:0] landed;
  logic [1:0] late_start;

  assign present = rd_valid | write_pending | landing | landed;
  assign late_start = write_pending & ~rd_valid;

  assign pair_complete = locked && (rd_valid == 2'b11);
  assign pair_arrived = pair_complete && !pair_left && (popped == 2'b00) && lone_fresh;

  // compare the pair's arrival with the measured skew
  logic signed [OFFSET_BITS-1:0] lone_offset;
  logic signed [OFFSET_BITS-1:0] skew_offset;
  logic signed [OFFSET_BITS-1:0] offset;

  assign lone_offset = lone_lane ? -$signed({2'b00, lone_count}) : $signed({2'b00, lone_count});
  assign skew_offset = skew_lane ? -$signed({2'b00, skew_count}) : $signed({2'b00, skew_count});
  assign offset = lone_offset - skew_offset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lone_count <= '0;
      lone_lane <= 1'b0;
      lone_fresh <= 1'b0;
      landing <= 2'b00;
      landed <= 2'b00;
      pair_left <= 1'b0;
      pair_measured <= 1'b0;
      pair_count <= '0;
      pair_lane <= 1'b0;
      pair_in_step <= 1'b0;
      pair_ahead <= 2'b00;
      skew_count <= '0;
      skew_lane <= 1'b0;
      prior_count <= '0;
      prior_lane <= 1'b0;
      skew_new <= 1'b0;
      limit_lead <= LIMIT_BITS'(MARGIN);
      limit_lag <= LIMIT_BITS'(MARGIN);
      limit_kept_lead <= LIMIT_BITS'(MARGIN);
      limit_kept_lag <= LIMIT_BITS'(MARGIN);
    end else begin
      pair_left <= pair_complete && !lock_pop;
      landing <= late_start & ~lane_rst;
      landed <= landing & ~rd_valid & ~lane_rst;

      // hold the arrival of the pair being popped
      pair_measured <= pair_arrived && lock_pop;
      pair_count <= lone_count;
      pair_lane <= lone_lane;
      pair_in_step <= (offset >= -OFFSET_BITS'(MARGIN)) && (offset <= OFFSET_BITS'(MARGIN));
      pair_ahead[0] <= (offset > OFFSET_BITS'(MARGIN)) && (offset <= OFFSET_BITS'(LANE_CYCLE + MARGIN));
      pair_ahead[1] <= (offset < -OFFSET_BITS'(MARGIN)) && (offset >= -OFFSET_BITS'(LANE_CYCLE + MARGIN));

      // count the cycles in which one lane has its entry alone
      // The count holds while both entries are present but not yet popped.
      if (locked && (present[0] != present[1])) begin
        lone_lane <= present[1];
        if (lone_count == '0) begin
          lone_count <= late_start[present[1]] ? SKEW_BITS'(2) : SKEW_BITS'(1);
        end else if (lone_count != '1) begin
          lone_count <= lone_count + 1'b1;
        end
      end else if (!locked || (present != 2'b11) || lock_pop) begin
        lone_count <= '0;
      end

      // note buffers that were both empty since the last pop
      if (present == 2'b00) begin
        lone_fresh <= 1'b1;
      end else if (lock_pop) begin
        lone_fresh <= 1'b0;
      end

      // Keep the skew of the last measured pair in step, and go back to the
      // one before when the next pair is out of step. A marker copy lost on
      // one lane puts the next marker pair in step with the wrong copy, and
      // only the pair behind it shows that.
      if (pair_measured && !out_of_step) begin
        prior_count <= skew_count;
        prior_lane <= skew_lane;
        skew_count <= pair_count;
        skew_lane <= pair_lane;
      end else if (skew_new && out_of_step) begin
        skew_count <= prior_count;
        skew_lane <= prior_lane;
      end

      if (pair_measured && !out_of_step) begin
        skew_new <= 1'b1;
      end else if (!locked || (popped != 2'b00)) begin
        skew_new <= 1'b0;
      end

      // derive the overdue limits from the skew
      limit_lead <= LIMIT_BITS'(MARGIN) + LIMIT_BITS'(skew_count);
      limit_lag <= (skew_count >= SKEW_BITS'(MARGIN)) ? '0 : LIMIT_BITS'(MARGIN) - LIMIT_BITS'(skew_count);
      limit_kept_lead <= (skew_count >= SKEW_BITS'(LANE_CYCLE)) ? LIMIT_BITS'(LANE_CYCLE + MARGIN) : LIMIT_BITS'(MARGIN) + LIMIT_BITS'(skew_count);
      limit_kept_lag <= (skew_count >= SKEW_BITS'(MARGIN - 1)) ? LIMIT_BITS'(1) : LIMIT_BITS'(MARGIN) - LIMIT_BITS'(skew_count);
    end
  end

  // follow each token to the framing stage
  logic token_q;
  logic token_break_q;
  logic token_fresh_q;
  logic stage_valid;
  logic stage_break;
  logic stage_fresh;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      token_q <= 1'b0;
      token_break_q <= 1'b0;
      token_fresh_q <= 1'b0;
      stage_valid <= 1'b0;
      stage_break <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      token_q <= token;
      token_break_q <= break_token;
      token_fresh_q <= lock_pop && fresh;
      stage_valid <= token_q;
      stage_break <= token_break_q;
      stage_fresh <= token_fresh_q;
    end
  end

  // The CRC starts from zero and is linear, so each check bit is the parity
  // of a fixed set of header bits. Derive each set from header_check and sum
  // it in four groups of 32 bits, which fit behind the lane read mux as flat
  // XOR trees. The sum of the groups and the check byte is finished in the
  // framing stage.
  function automatic logic [BEAT_BITS-1:0] check_mask(input int check_bit, input int group);
    logic [BEAT_BITS-1:0] mask;
    logic [BEAT_BITS-1:0] single;
    logic [7:0] check;
    mask = '0;
    for (int i = 32 * group; i < 32 * group + 32; i++) begin
      single = '0;
      single[i] = 1'b1;
      check = header_check(single);
      mask[i] = (i < HDR_CHECK_LSB) ? check[check_bit] : (i == HDR_CHECK_LSB + check_bit);
    end
    return mask;
  endfunction

  logic [3:0][7:0] check_part;

  for (genvar g = 0; g < 4; g++) begin : g_check
    for (genvar j = 0; j < 8; j++) begin : g_bit
      localparam logic [BEAT_BITS-1:0] MASK = check_mask(j, g);

      assign check_part[g][j] = ^(rd_entry[0][BEAT_BITS-1:0] & MASK);
    end
  end

  // capture what framing needs of the popped pair
  logic [1:0] inspect_clk;
  logic [1:0][7:0] inspect_check_low;
  logic [1:0][7:0] inspect_check_high;
  logic [1:0] inspect_marker;
  logic [1:0] inspect_poison;
  logic [7:0] inspect_length;
  logic inspect_last;

  rse_clock_gate #(
    .CLONES (2)
  ) u_inspect_gate (
    .clk     (core_clk),
    .enable  (lock_pop),
    .scan_en (scan_en),
    .gclk    (inspect_clk)
  );

  always_ff @(posedge inspect_clk[0]) begin
    inspect_check_low <= check_part[1:0];
    inspect_marker <= {rd_entry[1][ENTRY_MARKER], rd_entry[0][ENTRY_MARKER]};
    inspect_poison <= {rd_entry[1][ENTRY_POISON], rd_entry[0][ENTRY_POISON]};
  end

  always_ff @(posedge inspect_clk[1]) begin
    inspect_check_high <= check_part[3:2];
    inspect_length <= rd_entry[0][HDR_LENGTH_LSB +: 8];
    inspect_last <= rd_entry[0][HDR_LAST_BIT];
  end

  // classify the pair
  logic [1:0] special;
  logic [1:0] marker;
  logic marker_pair;
  logic check_ok;
  logic length_ok;
  logic header_ok;
  logic [3:0] header_rest;

  assign special = inspect_marker;
  assign marker = inspect_marker & ~inspect_poison;
  assign marker_pair = marker == 2'b11;
  assign check_ok = (inspect_check_low[0] ^ inspect_check_low[1] ^ inspect_check_high[0] ^ inspect_check_high[1]) == 8'h00;
  assign length_ok = (inspect_length >= 8'(MIN_LENGTH)) && (inspect_length <= 8'(MAX_LENGTH)) && (inspect_last || (inspect_length[3:0] == 4'h0));
  assign header_ok = check_ok && length_ok;
  assign header_rest = inspect_length[7:4] + 4'(inspect_length[3:0] != 4'h0) - 4'd1;

  // A pair out of step also ends lock step, but the pair popped right behind
  // it still arrives here and must be discarded as well.
  logic in_fragment;
  logic discard;
  logic [3:0] beats_left;
  logic burst_open;
  logic [1:0] burst_pair;
  logic next_in_fragment;
  logic next_discard;
  logic [3:0] next_beats_left;
  logic next_burst_open;
  logic [1:0] next_burst_pair;
  logic [1:0] tag_keep;
  logic tag_sop;
  logic [1:0] tag_eop;
  logic [1:0] tag_abort;
  logic [1:0] tag_poison;
  logic burst_done;
  logic bad_header;
  logic abort_beat;
  logic pair_end;
  logic step_lost;

  assign pair_end = (beats_left == 4'd2) || (burst_pair == 2'd3);
  assign step_lost = (special != 2'b00) && !marker_pair;

  always_comb begin
    tag_keep = 2'b00;
    tag_sop = 1'b0;
    tag_eop = 2'b00;
    tag_abort = 2'b00;
    tag_poison = 2'b00;
    burst_done = 1'b0;
    bad_header = 1'b0;
    abort_beat = 1'b0;
    next_in_fragment = in_fragment;
    next_discard = discard;
    next_beats_left = beats_left;
    next_burst_open = burst_open;
    next_burst_pair = burst_pair;

    if (stage_break) begin
      tag_keep[0] = in_fragment;
      tag_eop[0] = in_fragment;
      tag_abort[0] = in_fragment;
      abort_beat = in_fragment;
      burst_done = in_fragment && burst_open;
      next_in_fragment = 1'b0;
      next_burst_open = 1'b0;
    end else if (in_fragment) begin
      tag_keep[0] = 1'b1;
      next_discard = step_lost;
      if (special[0]) begin
        tag_eop[0] = 1'b1;
        tag_abort[0] = 1'b1;
        abort_beat = 1'b1;
        burst_done = burst_open;
        next_in_fragment = 1'b0;
        next_burst_open = 1'b0;
      end else if (beats_left == 4'd1) begin
        tag_poison[0] = inspect_poison[0];
        tag_eop[0] = 1'b1;
        burst_done = burst_open;
        next_in_fragment = 1'b0;
        next_burst_open = 1'b0;
      end else if (special[1]) begin
        tag_poison[0] = inspect_poison[0];
        tag_keep[1] = 1'b1;
        tag_eop[1] = 1'b1;
        tag_abort[1] = 1'b1;
        abort_beat = 1'b1;
        burst_done = burst_open;
        next_in_fragment = 1'b0;
        next_burst_open = 1'b0;
      end else begin
        tag_poison = inspect_poison;
        tag_keep[1] = 1'b1;
        tag_eop[1] = beats_left == 4'd2;
        burst_done = burst_open && pair_end;
        next_in_fragment = beats_left != 4'd2;
        next_beats_left = beats_left - 4'd2;
        next_burst_open = burst_open && !pair_end;
        next_burst_pair = burst_pair + 2'd1;
      end
    end else if (discard && !stage_fresh) begin
      next_discard = !marker_pair;
    end else if (special[0]) begin
      next_discard = step_lost;
    end else if (!header_ok) begin
      bad_header = 1'b1;
      next_discard = 1'b1;
    end else if (special[1]) begin
      tag_keep = 2'b11;
      tag_sop = 1'b1;
      tag_eop[1] = 1'b1;
      tag_abort[1] = 1'b1;
      tag_poison[0] = inspect_poison[0];
      abort_beat = 1'b1;
      burst_done = 1'b1;
      next_discard = 1'b1;
    end else begin
      tag_keep = 2'b11;
      tag_sop = 1'b1;
      tag_poison = inspect_poison;
      next_in_fragment = 1'b1;
      next_discard = 1'b0;
      next_beats_left = header_rest;
      next_burst_open = 1'b1;
      next_burst_pair = 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_fragment <= 1'b0;
      discard <= 1'b1;
      beats_left <= '0;
      burst_open <= 1'b0;
      burst_pair <= '0;
      ev_bad_header <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      if (stage_valid) begin
        in_fragment <= next_in_fragment;
        discard <= next_discard;
        beats_left <= next_beats_left;
        burst_open <= next_burst_open;
        burst_pair <= next_burst_pair;
      end
      ev_bad_header <= stage_valid && bad_header;
      ev_abort <= stage_valid && abort_beat;
    end
  end

  // stage the pairs
  logic fifo_working;

  rse_staging_fifo #(
    .PORT (PORT)
  ) u_fifo (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .token      (token),
    .capture    (lock_pop),
    .pair_data  ({rd_entry[1][BEAT_BITS-1:0], rd_entry[0][BEAT_BITS-1:0]}),
    .tag_keep   (tag_keep),
    .tag_sop    (tag_sop),
    .tag_eop    (tag_eop),
    .tag_abort  (tag_abort),
    .tag_poison (tag_poison),
    .burst_done (burst_done),
    .room       (room),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .head_burst (head_burst),
    .head_pop   (head_pop),
    .working    (fifo_working)
  );

  assign aligned = locked;

  // register the busy flag for the branch clock
  // A marker waiting for its partner and a lone entry being timed keep
  // their counters running while no entry moves, so both count as work.
  logic resetting;
  logic waiting;
  logic in_flight;

  assign resetting = core_rst || (lane_rst != 2'b00) || (hold && (silent != 2'b00));
  assign waiting = (found != 2'b00) || (wait_count != '0) || (lone_count != '0) || (landing != 2'b00) || (landed != 2'b00) || pair_left || abort_pending || break_request;
  assign in_flight = (popped != 2'b00) || token_q || token_break_q || token_fresh_q || stage_valid || stage_break || stage_fresh;

  always_ff @(posedge core_clk) begin
    busy <= resetting || (lane_working != 2'b00) || waiting || in_flight || ev_bad_header || ev_abort || fifo_working;
  end

endmodule
