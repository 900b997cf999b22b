// Reassembly

module rse_reasm
  import rse_pkg::*;
  import rse_reasm_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [15:0]          age_limit,
  input  logic [6:0]           generation,
  output logic                 open_next,
  output logic [7:0]           open_next_flow,
  output logic                 open,
  output logic [7:0]           open_flow,
  output logic [7:0]           read_flow,
  input  logic                 read_young,
  input  logic                 read_stale,
  output logic                 ready,

  input  core_beat_t           in_beat,
  input  logic                 ring_valid,
  input  logic [5:0]           ring,

  output logic                 wr_valid,
  output logic [5:0]           wr_slot,
  output logic [3:0]           wr_beat,
  output logic [BEAT_BITS-1:0] wr_data,

  output logic                 rel_valid,
  input  logic                 rel_ready,
  output release_t             rel_desc,
  input  logic                 free_valid,
  input  logic [5:0]           free_slot,

  output logic [8:0]           events,
  output logic                 frames_open,
  output logic                 busy
);

  // admit fragments
  logic        slot_available;
  logic [5:0]  slot_next;
  logic        alloc_valid;
  logic [7:0]  alloc_flow;
  logic [3:0]  alloc_seq;
  logic [3:0]  alloc_index;
  logic        alloc_last;
  logic        end_valid;
  logic [5:0]  end_slot;
  logic        end_bad;
  logic        end_poison;
  logic        desc_write;
  logic [5:0]  desc_slot;
  logic [27:0] desc_wdata;
  logic        ring_push;
  logic [5:0]  ring_push_slot;
  logic        ring_push_discard;
  logic        ev_frag_in;
  logic        ev_no_slot;
  logic        refused;

  rse_reasm_admit u_admit (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .enable            (enable),
    .ready             (ready),
    .in_beat           (in_beat),
    .slot_available    (slot_available),
    .slot_next         (slot_next),
    .alloc_valid       (alloc_valid),
    .alloc_flow        (alloc_flow),
    .alloc_seq         (alloc_seq),
    .alloc_index       (alloc_index),
    .alloc_last        (alloc_last),
    .end_valid         (end_valid),
    .end_slot          (end_slot),
    .end_bad           (end_bad),
    .end_poison        (end_poison),
    .desc_write        (desc_write),
    .desc_slot         (desc_slot),
    .desc_wdata        (desc_wdata),
    .ring_push         (ring_push),
    .ring_push_slot    (ring_push_slot),
    .ring_push_discard (ring_push_discard),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_beat           (wr_beat),
    .wr_data           (wr_data),
    .ev_frag_in        (ev_frag_in),
    .ev_no_slot        (ev_no_slot),
    .refused           (refused)
  );

  // queue ring results
  logic       ring_apply;
  logic [5:0] ring_slot;
  logic [5:0] ring_value;
  logic       ring_apply_next;
  logic [5:0] ring_slot_next;
  logic       ring_working;

  rse_reasm_ring u_ring (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .push_valid      (ring_push),
    .push_slot       (ring_push_slot),
    .push_discard    (ring_push_discard),
    .ring_valid      (ring_valid),
    .ring            (ring),
    .ring_apply      (ring_apply),
    .ring_slot       (ring_slot),
    .ring_value      (ring_value),
    .ring_apply_next (ring_apply_next),
    .ring_slot_next  (ring_slot_next),
    .working         (ring_working)
  );

  // keep the slot tags
  logic             fresh_valid;
  logic [5:0]       fresh_slot;
  logic             fresh_lost;
  tag_command_t     command;
  logic             command_next_own;
  logic [5:0]       command_next_slot;
  logic             command_next_search;
  logic [5:0]       issue_slot;
  logic [7:0]       issue_flow;
  logic [3:0]       issue_seq;
  logic [3:0]       issue_index;
  logic             issue_last;
  logic [5:0]       issue_ring;
  logic [SLOTS-1:0] start_ready;
  logic [SLOTS-1:0] drop_ready;
  logic [SLOTS-1:0] release_ready;
  logic             drop_done;
  logic             drop_bad;
  logic             drop_poison;
  logic             drop_aged;
  logic             tags_working;

  rse_reasm_tags u_tags (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_flow          (alloc_flow),
    .alloc_seq           (alloc_seq),
    .alloc_index         (alloc_index),
    .alloc_last          (alloc_last),
    .slot_available      (slot_available),
    .slot_next           (slot_next),
    .fresh_valid         (fresh_valid),
    .fresh_slot          (fresh_slot),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .end_bad             (end_bad),
    .end_poison          (end_poison),
    .ring_apply          (ring_apply),
    .ring_slot           (ring_slot),
    .ring_value          (ring_value),
    .ring_apply_next     (ring_apply_next),
    .ring_slot_next      (ring_slot_next),
    .out_free_valid      (free_valid),
    .out_free_slot       (free_slot),
    .command             (command),
    .command_next_own    (command_next_own),
    .command_next_slot   (command_next_slot),
    .command_next_search (command_next_search),
    .issue_slot          (issue_slot),
    .issue_flow          (issue_flow),
    .issue_seq           (issue_seq),
    .issue_index         (issue_index),
    .issue_last          (issue_last),
    .issue_ring          (issue_ring),
    .start_ready         (start_ready),
    .drop_ready          (drop_ready),
    .release_ready       (release_ready),
    .drop_done           (drop_done),
    .drop_bad            (drop_bad),
    .drop_poison         (drop_poison),
    .drop_aged           (drop_aged),
    .working             (tags_working)
  );

  // flag flows that lost a fragment at admission
  rse_reasm_lost u_lost (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .admitted   (alloc_valid),
    .refused    (refused),
    .flow       (alloc_flow),
    .fresh_lost (fresh_lost)
  );

  // update the flow records
  logic        desc_read;
  logic [5:0]  desc_read_slot;
  logic [27:0] desc_rdata;
  logic [2:0]  release_count;
  logic        push_valid;
  release_t    push_desc;
  logic        push_next;
  logic [3:0]  now;
  logic [15:0] expired_mask;
  logic        scan_pending;
  logic [7:0]  scan_flow;
  logic        scan_take;
  logic        count_update;
  logic        pending_before;
  logic        pending_after;
  logic        count_update_next;
  logic        flow_ce;
  logic        flow_we;
  logic [7:0]  flow_addr;
  logic [63:0] flow_wdata;
  logic [63:0] flow_rdata;
  logic        flow_working;

  rse_reasm_flow u_flow (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .ready               (ready),
    .start_ready         (start_ready),
    .drop_ready          (drop_ready),
    .release_ready       (release_ready),
    .fresh_valid         (fresh_valid),
    .fresh_slot          (fresh_slot),
    .fresh_lost          (fresh_lost),
    .generation          (generation),
    .open_next           (open_next),
    .open_next_flow      (open_next_flow),
    .open                (open),
    .open_flow           (open_flow),
    .read_flow           (read_flow),
    .read_young          (read_young),
    .read_stale          (read_stale),
    .issue_slot          (issue_slot),
    .issue_tag_flow      (issue_flow),
    .issue_tag_seq       (issue_seq),
    .issue_tag_index     (issue_index),
    .issue_tag_last      (issue_last),
    .issue_tag_ring      (issue_ring),
    .command             (command),
    .command_next_own    (command_next_own),
    .command_next_slot   (command_next_slot),
    .command_next_search (command_next_search),
    .header_now          (desc_write),
    .desc_read           (desc_read),
    .desc_read_slot      (desc_read_slot),
    .desc_rdata          (desc_rdata),
    .release_count       (release_count),
    .push_valid          (push_valid),
    .push_desc           (push_desc),
    .push_next           (push_next),
    .now                 (now),
    .expired_mask        (expired_mask),
    .scan_pending        (scan_pending),
    .scan_flow           (scan_flow),
    .scan_take           (scan_take),
    .count_update        (count_update),
    .pending_before      (pending_before),
    .pending_after       (pending_after),
    .count_update_next   (count_update_next),
    .flow_ce             (flow_ce),
    .flow_we             (flow_we),
    .flow_addr           (flow_addr),
    .flow_wdata          (flow_wdata),
    .flow_rdata          (flow_rdata),
    .working             (flow_working)
  );

  rse_reasm_ageing u_ageing (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .age_limit         (age_limit),
    .count_update      (count_update),
    .pending_before    (pending_before),
    .pending_after     (pending_after),
    .count_update_next (count_update_next),
    .scan_take         (scan_take),
    .scan_pending      (scan_pending),
    .scan_flow         (scan_flow),
    .now               (now),
    .expired_mask      (expired_mask),
    .frames_open       (frames_open)
  );

  // instantiate the memories
  rse_sram_256x64 flow_ram (
    .clk   (core_clk),
    .ce    (flow_ce),
    .we    (flow_we),
    .addr  (flow_addr),
    .wdata (flow_wdata),
    .rdata (flow_rdata)
  );

  rse_sram_64x28 desc_ram (
    .clk   (core_clk),
    .ce    (desc_write || desc_read),
    .we    (desc_write),
    .addr  (desc_write ? desc_slot : desc_read_slot),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  // queue the releases
  logic pop;

  rse_reasm_release u_release (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_desc  (push_desc),
    .push_next  (push_next),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_desc   (rel_desc),
    .count      (release_count),
    .pop        (pop)
  );

  // register events in counter order
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      events <= '0;
    end else begin
      events[EV_FRAG_IN] <= ev_frag_in;
      events[EV_FRAG_OUT] <= pop && !rel_desc.error;
      events[EV_FRAME_OUT] <= pop && !rel_desc.error && rel_desc.last;
      events[EV_DROP_POISON] <= drop_done && drop_bad && drop_poison;
      events[EV_DROP_ABORT] <= drop_done && drop_bad && !drop_poison;
      events[EV_DROP_NO_SLOT] <= ev_no_slot;
      events[EV_DROP_AGED] <= drop_done && !drop_bad && drop_aged;
      events[EV_DROP_DUPLICATE] <= drop_done && !drop_bad && !drop_aged;
      events[EV_FRAME_ERROR] <= pop && rel_desc.error;
    end
  end

  // register the busy flag for the branch clock
  // A slot that waits for a later fragment or for its ring, and a frame
  // that waits for its next fragment, are left out. Only a fragment, a
  // ring result or ageing moves them, and the root opens the branch for
  // ageing while a frame is open and AGE_LIMIT is not 0.
  logic arriving;
  logic wanted;
  logic leaving;

  assign arriving = in_beat.valid || ring_valid || ring_working || tags_working;
  assign wanted = ((start_ready | drop_ready | release_ready) != '0) || scan_pending || flow_working;
  assign leaving = (release_count != 3'd0) || (events != '0);

  always_ff @(posedge core_clk) begin
    busy <= core_rst || arriving || wanted || leaving;
  end

endmodule
