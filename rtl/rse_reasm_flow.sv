// Reassembly flow-state pipeline

module rse_reasm_flow
  import rse_pkg::*;
  import rse_reasm_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,
  output logic             ready,

  // slot tags
  input  logic [SLOTS-1:0] start_ready,
  input  logic [SLOTS-1:0] drop_ready,
  input  logic [SLOTS-1:0] release_ready,
  input  logic             fresh_valid,
  input  logic [5:0]       fresh_slot,
  input  logic             fresh_lost,
  input  logic [6:0]       generation,
  output logic             open_next,
  output logic [7:0]       open_next_flow,
  output logic             open,
  output logic [7:0]       open_flow,
  output logic [7:0]       read_flow,
  input  logic             read_young,
  input  logic             read_stale,
  output logic [5:0]       issue_slot,
  input  logic [7:0]       issue_tag_flow,
  input  logic [3:0]       issue_tag_seq,
  input  logic [3:0]       issue_tag_index,
  input  logic             issue_tag_last,
  input  logic [5:0]       issue_tag_ring,
  output tag_command_t     command,
  output logic             command_next_own,
  output logic [5:0]       command_next_slot,
  output logic             command_next_search,

  // the descriptor port is taken by a header in this cycle
  input  logic             header_now,
  output logic             desc_read,
  output logic [5:0]       desc_read_slot,
  input  logic [27:0]      desc_rdata,

  // release queue
  input  logic [2:0]       release_count,
  output logic             push_valid,
  output release_t         push_desc,
  output logic             push_next,

  // ageing
  input  logic [3:0]       now,
  input  logic [15:0]      expired_mask,
  input  logic             scan_pending,
  input  logic [7:0]       scan_flow,
  output logic             scan_take,
  output logic             count_update,
  output logic             pending_before,
  output logic             pending_after,
  output logic             count_update_next,

  // flow RAM
  output logic             flow_ce,
  output logic             flow_we,
  output logic [7:0]       flow_addr,
  output logic [63:0]      flow_wdata,
  input  logic [63:0]      flow_rdata,
  output logic             working
);

  localparam int RELEASE_DEPTH = 4;

  // clear every record after reset
  logic       clear_active;
  logic [7:0] clear_addr;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign ready = !clear_active;

  // keep each stage valid on the free clock
  logic        pick_valid;
  kind_t       pick_kind;
  logic [5:0]  pick_slot;
  logic        pick_fresh;
  logic        pick_lost;

  logic        update_valid;
  kind_t       update_kind;
  logic [5:0]  update_slot;
  logic [7:0]  update_flow;
  logic [3:0]  update_seq;
  logic [3:0]  update_index;
  logic        update_last;
  logic [5:0]  update_ring;
  logic        update_fresh;
  logic        update_lost;
  logic        update_forward;
  logic        update_young;
  logic        update_stale;
  logic        update_epoch;
  logic [7:0]  update_length;
  logic [3:0]  update_beats;

  logic        write_valid;
  logic [7:0]  write_flow;
  logic        write_open;
  logic [31:0] write_low;
  logic [31:0] write_high;
  flow_record_t write_data;

  logic        command_valid;
  tag_command_t command_q;
  logic        push_q;
  logic [$bits(release_t)-1:20] push_upper;
  logic [19:0] push_lower;
  logic        count_q;
  logic        pending_before_q;
  logic        pending_after_q;

  // Pick one cycle ahead of the issue. A pick is made only when the RAM
  // port is free in the issue cycle, that is, when no access is in the
  // update stage, whose write-back will take the port.
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] start_drop_vector;
  logic [SLOTS-1:0] release_vector;
  logic             start_drop_found;
  logic [5:0]       start_drop_slot;
  logic             release_found;
  logic [5:0]       release_slot;
  logic [2:0]       in_flight;
  logic             room;
  logic             port_free;
  logic             fresh_q;
  logic [5:0]       fresh_slot_q;
  logic             fresh_lost_q;

  logic             next_pick_valid;
  kind_t            next_pick_kind;
  logic [5:0]       next_pick_slot;
  logic             fresh_taken;

  always_comb begin
    busy = '0;
    if (pick_valid && (pick_kind != KIND_AGE)) begin
      busy[pick_slot] = 1'b1;
    end
    if (update_valid && (update_kind != KIND_AGE)) begin
      busy[update_slot] = 1'b1;
    end
    if (command_valid && (command_q.kind != KIND_AGE)) begin
      busy[command_q.slot] = 1'b1;
    end
  end

  // reserve places in the release queue
  assign in_flight = {2'd0, pick_valid && ((pick_kind == KIND_RELEASE) || (pick_kind == KIND_AGE))}
                   + {2'd0, update_valid && ((update_kind == KIND_RELEASE) || (update_kind == KIND_AGE))}
                   + {2'd0, command_valid && ((command_q.kind == KIND_RELEASE) || (command_q.kind == KIND_AGE))};
  assign room = (release_count + in_flight) < 3'(RELEASE_DEPTH);
  assign port_free = !update_valid && !clear_active;

  assign start_drop_vector = (start_ready | drop_ready) & ~busy;
  assign release_vector = release_ready & ~busy & {SLOTS{room && !header_now}};

  rse_reasm_first u_start_drop_first (
    .vector (start_drop_vector),
    .found  (start_drop_found),
    .first  (start_drop_slot)
  );

  rse_reasm_first u_release_first (
    .vector (release_vector),
    .found  (release_found),
    .first  (release_slot)
  );

  // pick the fresh start, starts and drops, releases, then ageing
  always_comb begin
    next_pick_valid = 1'b0;
    next_pick_kind = KIND_START;
    next_pick_slot = start_drop_slot;
    fresh_taken = 1'b0;
    if (port_free) begin
      if (fresh_q) begin
        next_pick_valid = 1'b1;
        next_pick_slot = fresh_slot_q;
        fresh_taken = 1'b1;
      end else if (start_drop_found) begin
        next_pick_valid = 1'b1;
      end else if (release_found) begin
        next_pick_valid = 1'b1;
        next_pick_kind = KIND_RELEASE;
        next_pick_slot = release_slot;
      end else if (scan_pending && room && !(pick_valid && (pick_kind == KIND_AGE))) begin
        // The scan advances at the issue, so two ageing picks never follow
        // each other.
        next_pick_valid = 1'b1;
        next_pick_kind = KIND_AGE;
      end
    end
  end

  // The descriptor of the first release candidate is read at the pick,
  // ready for the issue, whether or not the pick takes it.
  assign desc_read = release_found && port_free;
  assign desc_read_slot = release_slot;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fresh_q <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      if (fresh_valid) begin
        fresh_q <= 1'b1;
      end else if (fresh_taken) begin
        fresh_q <= 1'b0;
      end
      pick_valid <= next_pick_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fresh_valid) begin
      fresh_slot_q <= fresh_slot;
      fresh_lost_q <= fresh_lost;
    end
    pick_kind <= next_pick_kind;
    pick_slot <= next_pick_slot;
    pick_fresh <= fresh_taken;
    pick_lost <= fresh_lost_q;
  end

  // Issue. A picked slot keeps the access it was picked for, except a drop
  // whose fragment a sweep in the pick cycle has already killed. That drop
  // still goes, and changes nothing: its frame is no longer the current one
  // and its tag is no longer live.
  logic       issue_valid;
  kind_t      issue_kind;
  logic [7:0] issue_flow;

  assign issue_slot = pick_slot;
  assign issue_valid = pick_valid;

  always_comb begin
    issue_kind = pick_kind;
    if (pick_kind == KIND_START) begin
      issue_kind = start_ready[pick_slot] ? KIND_START : KIND_DROP;
    end
  end

  assign issue_flow = (pick_kind == KIND_AGE) ? scan_flow : issue_tag_flow;
  assign scan_take = pick_valid && (pick_kind == KIND_AGE);

  // drive the RAM port for the clear, a write-back or a read
  always_comb begin
    flow_ce = 1'b0;
    flow_we = 1'b0;
    flow_addr = issue_flow;
    flow_wdata = write_data;
    if (clear_active) begin
      flow_ce = 1'b1;
      flow_we = 1'b1;
      flow_addr = clear_addr;
      flow_wdata = '0;
    end else if (write_valid) begin
      flow_ce = 1'b1;
      flow_we = 1'b1;
      flow_addr = write_flow;
    end else if (issue_valid) begin
      flow_ce = 1'b1;
    end
  end

  // capture the issued access
  logic [0:0] update_clk;

  rse_clock_gate #(.CLONES(1)) u_update_gate (
    .clk     (core_clk),
    .enable  (next_pick_valid),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue_valid;
    end
  end

  // Compare with the access now in the update stage: its write-back is the
  // only one still pending when this read returns.
  always_ff @(posedge update_clk[0]) begin
    update_kind <= issue_kind;
    update_slot <= pick_slot;
    update_flow <= issue_flow;
    update_seq <= issue_tag_seq;
    update_index <= issue_tag_index;
    update_last <= issue_tag_last;
    update_ring <= issue_tag_ring;
    update_fresh <= pick_fresh;
    update_lost <= pick_lost;
    update_forward <= update_valid && (update_flow == issue_flow);
    update_young <= read_young;
    update_stale <= read_stale;
    update_epoch <= generation[6];
    update_length <= desc_rdata[7:0];
    update_beats <= desc_rdata[11:8];
  end

  // update the record one cycle after the read
  flow_record_t record;
  flow_record_t next_record;
  verdict_t     verdict;
  logic         head;
  logic         stale;
  logic         open_before;
  logic         open_after;

  assign record = update_forward ? write_data : flow_record_t'(flow_rdata);

  // read the age bits of the flow at the issue
  // The bits were read one cycle early. A crossing of the count since then
  // makes a flow that was not young stale. A record forwarded from the
  // access ahead, which has just opened it, is not stale, although the bits
  // show that open only from the next cycle.
  logic link_crossed;
  logic link_stale;
  logic opened;

  assign read_flow = issue_flow;
  assign link_crossed = generation[6] != update_epoch;
  assign link_stale = !(update_forward && open) && (update_stale || (link_crossed && !update_young));

  rse_reasm_update u_update (
    .kind           (update_kind),
    .seq            (update_seq),
    .index          (update_index),
    .last           (update_last),
    .ring           (update_ring),
    .fresh          (update_fresh),
    .lost           (update_lost),
    .generation     (generation),
    .link_stale     (link_stale),
    .now            (now),
    .expired_mask   (expired_mask),
    .record         (record),
    .next_record    (next_record),
    .verdict        (verdict),
    .head           (head),
    .stale          (stale),
    .pending_before (open_before),
    .pending_after  (open_after)
  );

  // register write-back, tag command and release
  logic [4:0] write_clk;
  logic       next_push;
  release_t   next_push_desc;

  rse_clock_gate #(.CLONES(5)) u_write_gate (
    .clk     (core_clk),
    .enable  (pick_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_comb begin
    next_push = 1'b0;
    next_push_desc = '0;
    next_push_desc.flow = update_flow;
    if (update_kind == KIND_RELEASE) begin
      next_push = 1'b1;
      next_push_desc.slot = update_slot;
      next_push_desc.beats = update_beats;
      next_push_desc.length = update_length;
      next_push_desc.ring = update_ring;
      next_push_desc.index = update_index;
      next_push_desc.first = (update_index == 4'd0);
      next_push_desc.last = update_last;
    end else if (update_kind == KIND_AGE) begin
      next_push = stale && (record.exp_index != 4'd0);
      next_push_desc.ring = record.ring;
      next_push_desc.index = record.exp_index;
      next_push_desc.error = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      command_valid <= 1'b0;
      push_q <= 1'b0;
      count_q <= 1'b0;
    end else begin
      write_valid <= update_valid;
      command_valid <= update_valid;
      push_q <= update_valid && next_push;
      count_q <= update_valid;
    end
  end

  // A fresh start that finds the record idle or not synced stores the count
  // in it, and opens the age bits of its flow one cycle later.
  assign opened = (update_kind == KIND_START) && update_fresh && !open_before;

  always_ff @(posedge write_clk[0]) begin
    write_flow <= update_flow;
    write_open <= opened;
    write_low <= next_record[31:0];
  end

  assign open_next = update_valid && (update_kind == KIND_START) && update_fresh;
  assign open_next_flow = update_flow;
  assign open = write_valid && write_open;
  assign open_flow = write_flow;

  always_ff @(posedge write_clk[1]) begin
    write_high <= next_record[63:32];
  end

  assign write_data = {write_high, write_low};

  always_ff @(posedge write_clk[2]) begin
    command_q.valid <= 1'b1;
    command_q.kind <= update_kind;
    command_q.slot <= update_slot;
    command_q.flow <= update_flow;
    command_q.seq <= (update_kind == KIND_AGE) ? record.exp_seq : update_seq;
    command_q.index_next <= update_index + 4'd1;
    command_q.last <= update_last;
    command_q.verdict <= verdict;
    command_q.head <= head;
    command_q.ring <= (update_kind == KIND_RELEASE) ? update_ring : record.ring;
    command_q.stale <= stale;
  end

  always_ff @(posedge write_clk[3]) begin
    push_upper <= next_push_desc[$bits(release_t)-1:20];
  end

  always_ff @(posedge write_clk[4]) begin
    push_lower <= next_push_desc[19:0];
    pending_before_q <= open_before;
    pending_after_q <= open_after;
  end

  always_comb begin
    command = command_q;
    command.valid = command_valid;
  end

  assign command_next_own = update_valid && (update_kind != KIND_AGE);
  assign command_next_slot = update_slot;
  assign command_next_search = update_valid && ((update_kind == KIND_RELEASE) || (update_kind == KIND_AGE));

  assign push_valid = push_q;
  assign push_desc = {push_upper, push_lower};
  assign push_next = command_next_search;

  assign count_update = count_q;
  assign pending_before = pending_before_q;
  assign pending_after = pending_after_q;
  assign count_update_next = update_valid;

  // count the flow clear, a fresh start waiting and every access in flight
  assign working = clear_active || fresh_q || pick_valid || update_valid || write_valid || command_valid || push_q || count_q;

endmodule
