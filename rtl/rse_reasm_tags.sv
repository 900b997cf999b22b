// Reassembly slot tags

module rse_reasm_tags
  import rse_pkg::*;
  import rse_reasm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // allocation at a header
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_flow,
  input  logic [3:0]   alloc_seq,
  input  logic [3:0]   alloc_index,
  input  logic         alloc_last,
  output logic         slot_available,
  output logic [5:0]   slot_next,
  output logic         fresh_valid,
  output logic [5:0]   fresh_slot,

  // end of a fragment
  input  logic         end_valid,
  input  logic [5:0]   end_slot,
  input  logic         end_bad,
  input  logic         end_poison,

  // ring lookup result
  input  logic         ring_apply,
  input  logic [5:0]   ring_slot,
  input  logic [5:0]   ring_value,
  input  logic         ring_apply_next,
  input  logic [5:0]   ring_slot_next,

  // slot freed by the output
  input  logic         out_free_valid,
  input  logic [5:0]   out_free_slot,

  // flow pipeline
  input  tag_command_t command,
  input  logic         command_next_own,
  input  logic [5:0]   command_next_slot,
  input  logic         command_next_search,
  input  logic [5:0]   issue_slot,
  output logic [7:0]   issue_flow,
  output logic [3:0]   issue_seq,
  output logic [3:0]   issue_index,
  output logic         issue_last,
  output logic [5:0]   issue_ring,
  output logic [SLOTS-1:0] start_ready,
  output logic [SLOTS-1:0] drop_ready,
  output logic [SLOTS-1:0] release_ready,

  // dropped fragment leaves its slot
  output logic         drop_done,
  output logic         drop_bad,
  output logic         drop_poison,
  output logic         drop_aged,
  output logic         working
);

  localparam int GROUP = 4;
  localparam int GROUPS = SLOTS / GROUP;

  slot_tag_t tag [SLOTS];

  // register events one cycle before the tags
  logic       alloc_q;
  logic [5:0] alloc_slot_q;
  logic [7:0] alloc_flow_q;
  logic [3:0] alloc_seq_q;
  logic [3:0] alloc_index_q;
  logic       alloc_last_q;
  logic       end_q;
  logic [5:0] end_slot_q;
  logic       end_bad_q;
  logic       end_poison_q;
  logic       free_q;
  logic [5:0] free_slot_q;
  logic       dead_q;
  logic [5:0] dead_slot_q;
  logic       dead_pick;
  logic [5:0] dead_pick_slot;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_q <= 1'b0;
      end_q <= 1'b0;
      free_q <= 1'b0;
      dead_q <= 1'b0;
    end else begin
      alloc_q <= alloc_valid;
      end_q <= end_valid;
      free_q <= out_free_valid;
      dead_q <= dead_pick;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_slot_q <= slot_next;
    alloc_flow_q <= alloc_flow;
    alloc_seq_q <= alloc_seq;
    alloc_index_q <= alloc_index;
    alloc_last_q <= alloc_last;
    end_slot_q <= end_slot;
    end_bad_q <= end_bad;
    end_poison_q <= end_poison;
    free_slot_q <= out_free_slot;
    dead_slot_q <= dead_pick_slot;
  end

  assign fresh_valid = alloc_q;
  assign fresh_slot = alloc_slot_q;

  // One gate for the status of every four slots, opened for the cycle of an
  // event. The header fields of each slot have a gate of their own, so that
  // they load without a hold multiplexer.
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0][1:0] group_clk;
  logic [SLOTS-1:0] header_enable;
  logic [SLOTS-1:0] header_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = core_rst || command_next_search;
      group_enable[g] |= alloc_valid && (slot_next[5:2] == 4'(g));
      group_enable[g] |= end_valid && (end_slot[5:2] == 4'(g));
      group_enable[g] |= out_free_valid && (out_free_slot[5:2] == 4'(g));
      group_enable[g] |= dead_pick && (dead_pick_slot[5:2] == 4'(g));
      group_enable[g] |= ring_apply_next && (ring_slot_next[5:2] == 4'(g));
      group_enable[g] |= command_next_own && (command_next_slot[5:2] == 4'(g));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    rse_clock_gate #(.CLONES(2)) u_gate (
      .clk     (core_clk),
      .enable  (group_enable[g]),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_header_gate
    assign header_enable[s] = alloc_valid && (slot_next == 6'(s));

    rse_clock_gate #(.CLONES(1)) u_gate (
      .clk     (core_clk),
      .enable  (header_enable[s]),
      .scan_en (scan_en),
      .gclk    (header_clk[s +: 1])
    );
  end

  // search every tag for the command
  logic frame_end;
  logic successor_search;
  logic [3:0] following_seq;

  assign frame_end = command.valid
    && (((command.kind == KIND_RELEASE) && command.last) || ((command.kind == KIND_AGE) && command.stale));
  assign successor_search = command.valid && (command.kind == KIND_RELEASE) && !command.last;
  assign following_seq = command.seq + 4'd1;

  // compute each slot's next state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic alloc_hit;
    logic end_hit;
    logic free_hit;
    logic ring_hit;
    logic own;
    logic flow_match;
    logic seq_match;
    logic is_live;
    logic is_parked;
    logic successor;
    logic sweep;
    logic promote;
    logic restart;
    logic end_bad_now;
    logic own_start;
    logic ring_carried;
    slot_state_t next_state;
    slot_state_t state;
    logic [7:0] header_flow;
    logic [3:0] header_seq;
    logic [3:0] header_index;
    logic header_last;
    logic head;
    logic ended;
    logic bad;
    logic poison;
    logic aged;
    logic ring_valid;
    logic [5:0] ring;

    assign alloc_hit = alloc_q && (alloc_slot_q == 6'(s));
    assign end_hit = end_q && (end_slot_q == 6'(s));
    assign free_hit = (free_q && (free_slot_q == 6'(s))) || (dead_q && (dead_slot_q == 6'(s)));
    assign ring_hit = ring_apply && (ring_slot == 6'(s));
    assign own = command.valid && (command.kind != KIND_AGE) && (command.slot == 6'(s));
    assign flow_match = (tag[s].flow == command.flow);
    assign seq_match = (tag[s].seq == command.seq);
    assign is_live = (tag[s].state == SLOT_LIVE);
    assign is_parked = (tag[s].state == SLOT_PARKED);
    assign successor = successor_search && is_live && flow_match && seq_match && (tag[s].index == command.index_next) && !own;
    assign sweep = frame_end && is_live && flow_match && seq_match && !own;
    assign promote = frame_end && is_parked && flow_match && (tag[s].seq == following_seq);
    assign restart = frame_end && is_parked && flow_match && !promote;
    assign end_bad_now = end_hit && end_bad_q;

    // choose the next state
    always_comb begin
      next_state = tag[s].state;
      if (free_hit) begin
        next_state = SLOT_FREE;
      end else if (alloc_hit) begin
        next_state = SLOT_NEW;
      end else if (own) begin
        case (command.kind)
          KIND_START: begin
            case (command.verdict)
              VERDICT_DUPLICATE: next_state = SLOT_DEAD;
              VERDICT_PARK: next_state = SLOT_PARKED;
              default: next_state = SLOT_LIVE;
            endcase
          end
          KIND_DROP: begin
            next_state = is_live ? SLOT_DEAD : tag[s].state;
          end
          default: begin
            next_state = SLOT_OUT;
          end
        endcase
      end else if (sweep) begin
        next_state = SLOT_DEAD;
      end else if (promote) begin
        next_state = SLOT_LIVE;
      end else if (restart) begin
        next_state = SLOT_NEW;
      end
    end

    // A start that makes the slot the head of a frame already under way
    // brings the frame's ring with it, and so does a successor search.
    assign own_start = own && (command.kind == KIND_START);
    assign ring_carried = successor || (own_start && command.head && (tag[s].index != 4'd0));

    // header fields, loaded by a gate that opens for this slot alone
    always_ff @(posedge header_clk[s]) begin
      header_flow <= alloc_flow_q;
      header_seq <= alloc_seq_q;
      header_index <= alloc_index_q;
      header_last <= alloc_last_q;
    end

    // Only the state is reset. The other fields are written at the header
    // before anything reads them.
    always_ff @(posedge group_clk[s / GROUP][(s % GROUP) / 2]) begin
      if (core_rst) begin
        state <= SLOT_FREE;
      end else begin
        state <= next_state;
      end
      if (alloc_hit || own || successor || sweep || promote) begin
        head <= successor || (own_start && command.head) || (promote && (tag[s].index == 4'd0));
      end
      if (alloc_hit || end_hit) begin
        ended <= end_hit;
      end
      if (alloc_hit || end_bad_now) begin
        bad <= end_bad_now;
        poison <= end_bad_now && end_poison_q;
      end
      if (alloc_hit || sweep) begin
        aged <= sweep && (command.kind == KIND_AGE);
      end
      if (alloc_hit || ring_hit || ring_carried) begin
        ring_valid <= ring_hit || ring_carried;
      end
      if (ring_hit || ring_carried) begin
        ring <= ring_hit ? ring_value : command.ring;
      end
    end

    assign tag[s] = '{
      state: state,
      flow: header_flow,
      seq: header_seq,
      index: header_index,
      last: header_last,
      head: head,
      ended: ended,
      bad: bad,
      poison: poison,
      aged: aged,
      ring_valid: ring_valid,
      ring: ring
    };

    // flag the access the slot wants
    assign start_ready[s] = (tag[s].state == SLOT_NEW);
    assign drop_ready[s] = is_live && tag[s].ended && tag[s].bad;
    assign release_ready[s] = is_live && tag[s].ended && !tag[s].bad && tag[s].head && tag[s].ring_valid;
  end

  // read out the slot being issued
  assign issue_flow = tag[issue_slot].flow;
  assign issue_seq = tag[issue_slot].seq;
  assign issue_index = tag[issue_slot].index;
  assign issue_last = tag[issue_slot].last;
  assign issue_ring = tag[issue_slot].ring;

  // Free slots and the next one to give out. Headers come at least four
  // cycles apart, so the slot given out now is left out of the search one
  // cycle late, and no slot is offered in the cycle after a header.
  logic [SLOTS-1:0] free_vector;
  logic [SLOTS-1:0] dead_vector;
  logic             free_found;
  logic [5:0]       free_first;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_vector[s] = (tag[s].state == SLOT_FREE);
      dead_vector[s] = (tag[s].state == SLOT_DEAD) && tag[s].ended && ((tag[s].index != 4'd0) || tag[s].ring_valid);
    end
    if (alloc_q) begin
      free_vector[alloc_slot_q] = 1'b0;
    end
    if (dead_q) begin
      dead_vector[dead_slot_q] = 1'b0;
    end
  end

  rse_reasm_first u_free_first (
    .vector (free_vector),
    .found  (free_found),
    .first  (free_first)
  );

  rse_reasm_first u_dead_first (
    .vector (dead_vector),
    .found  (dead_pick),
    .first  (dead_pick_slot)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_available <= 1'b0;
      slot_next <= '0;
    end else begin
      slot_available <= free_found && !alloc_valid;
      slot_next <= free_first;
    end
  end

  // report the cause of a freed drop
  assign drop_done = dead_q;
  assign drop_bad = tag[dead_slot_q].bad;
  assign drop_poison = tag[dead_slot_q].poison;
  assign drop_aged = tag[dead_slot_q].aged;

  // count the tag events registered for the next edge, and a dead slot
  // about to be freed
  assign working = alloc_q || end_q || free_q || dead_q || dead_pick;

endmodule
