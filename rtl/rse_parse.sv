// Header parser

module rse_parse
  import rse_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  core_beat_t            in_beat,
  output logic [TUPLE_BITS-1:0] tuple,
  output logic [8:0]            tuple_load,
  output logic                  tuple_start,
  output logic                  tuple_done,
  output logic                  ev_ipv4,
  output logic                  ev_ipv6,
  output logic                  ev_other,
  output logic                  busy
);

  localparam int WORDS = TUPLE_BITS / 32;
  localparam logic [15:0] TYPE_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [2:0] LAST_BEAT = 3'(BURST_BEATS - 1);

  // Give each input word its dword time (burst beat times four plus slot)
  // and whether the frame uses it. Every field starts two bytes past a
  // multiple of four, which leaves four slots a beat: the dword across the
  // beat boundary and those at bytes 2, 6 and 10.
  function automatic logic [5:0] word_plan(
    input int          word,
    input logic        ipv4,
    input logic        ipv6,
    input logic        vlan,
    input logic        ports,
    input logic [4:0]  port_time
  );
    logic used;
    logic [4:0] time_slot;
    used = 1'b0;
    time_slot = 5'(10 + word) + 5'(vlan);
    if (ipv6) begin
      used = word < 8 || ports;
    end else if (ipv4) begin
      used = word < 2 || (word == 2 && ports);
      time_slot = word == 2 ? port_time : 5'(11 + word) + 5'(vlan);
    end
    return {used, time_slot};
  endfunction

  // split the beat into bytes
  logic [7:0] beat_byte [16];

  for (genvar k = 0; k < 16; k++) begin : g_byte
    assign beat_byte[k] = in_beat.data[8*k +: 8];
  end

  // track the burst
  logic active;
  logic [2:0] count;
  logic head;
  logic cut;
  logic burst;
  logic data_beat;
  logic last;
  logic finish;
  logic active_next;
  logic [2:0] count_next;

  assign head = in_beat.valid && in_beat.sop && in_beat.data[HDR_INDEX_LSB +: 4] == 4'd0;
  assign cut = in_beat.valid && in_beat.sop && active;
  assign burst = in_beat.valid && !in_beat.sop && active;
  assign data_beat = burst && !in_beat.abort;
  assign last = burst && (in_beat.eop || count == LAST_BEAT);
  assign finish = last || cut || (head && in_beat.eop);
  assign active_next = head ? !in_beat.eop : active && !cut && !last;
  assign count_next = head ? 3'd1 : burst ? count + 3'd1 : count;

  // hold the frame class and offsets
  logic vlan_q;
  logic ipv4_q;
  logic ipv6_q;
  logic ihl_ok_q;
  logic l4_q;
  logic [4:0] port_time_q;
  logic [15:0] tail_q;
  logic vlan_next;
  logic ipv4_next;
  logic ipv6_next;
  logic ihl_ok_next;
  logic l4_next;
  logic [4:0] port_time_next;
  logic [15:0] outer_type;
  logic [15:0] inner_type;
  logic [7:0] protocol;

  assign outer_type = {beat_byte[12], beat_byte[13]};
  assign inner_type = {beat_byte[0], beat_byte[1]};

  // pick the protocol byte of beat 2
  always_comb begin
    if (ipv4_next) begin
      protocol = vlan_q ? beat_byte[11] : beat_byte[7];
    end else begin
      protocol = vlan_q ? beat_byte[8] : beat_byte[4];
    end
  end

  // decode beats 1 and 2
  always_comb begin
    vlan_next = vlan_q;
    ipv4_next = ipv4_q;
    ipv6_next = ipv6_q;
    ihl_ok_next = ihl_ok_q;
    l4_next = l4_q;
    port_time_next = port_time_q;
    if (burst && count == 3'd1) begin
      vlan_next = data_beat && outer_type == TYPE_VLAN;
      ipv4_next = data_beat && outer_type == TYPE_IPV4;
      ipv6_next = data_beat && outer_type == TYPE_IPV6;
      ihl_ok_next = beat_byte[14][3:0] >= 4'd5;
      port_time_next = 5'd8 + 5'(beat_byte[14][3:0]);
      l4_next = 1'b0;
    end
    if (burst && count == 3'd2 && vlan_q) begin
      ipv4_next = data_beat && inner_type == TYPE_IPV4;
      ipv6_next = data_beat && inner_type == TYPE_IPV6;
      ihl_ok_next = beat_byte[2][3:0] >= 4'd5;
      port_time_next = 5'd9 + 5'(beat_byte[2][3:0]);
    end
    if (data_beat && count == 3'd2) begin
      l4_next = protocol == PROTOCOL_TCP || protocol == PROTOCOL_UDP;
    end
  end

  // Plan the next edge's word loads from the next state and register the
  // plan, which leaves only flops on the select pins of the 288 word muxes.
  // Word 0 is armed for an IPv6 source behind a VLAN tag before its class
  // is known, and beat 2 itself then qualifies the load.
  logic [WORDS-1:0] word_early;
  logic [WORDS-1:0][1:0] slot_next;

  always_comb begin
    logic [5:0] plan;
    for (int w = 0; w < WORDS; w++) begin
      plan = word_plan(w, ipv4_next, ipv6_next, vlan_next, l4_next && (ipv6_next || ihl_ok_next), port_time_next);
      word_early[w] = active_next && plan[5] && plan[4:2] == count_next;
      slot_next[w] = plan[1:0];
    end
    word_early[0] = word_early[0] || (active_next && vlan_next && count_next == 3'd2);
  end

  // gate the frame state and the plan for the burst
  logic [1:0] state_clk;
  logic [WORDS-1:0] armed_q;
  logic [WORDS-1:0][1:0] slot_q;

  rse_clock_gate #(.CLONES(2)) u_state_gate (
    .clk     (core_clk),
    .enable  (active_next || core_rst),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk[0]) begin
    if (core_rst) begin
      vlan_q <= 1'b0;
      ipv4_q <= 1'b0;
      ipv6_q <= 1'b0;
      ihl_ok_q <= 1'b0;
      l4_q <= 1'b0;
      port_time_q <= '0;
    end else begin
      vlan_q <= vlan_next;
      ipv4_q <= ipv4_next;
      ipv6_q <= ipv6_next;
      ihl_ok_q <= ihl_ok_next;
      l4_q <= l4_next;
      port_time_q <= port_time_next;
    end
  end

  always_ff @(posedge state_clk[0]) begin
    if (burst) begin
      tail_q <= {beat_byte[14], beat_byte[15]};
    end
  end

  always_ff @(posedge state_clk[1]) begin
    if (core_rst) begin
      armed_q <= '0;
    end else begin
      armed_q <= word_early;
    end
  end

  always_ff @(posedge state_clk[1]) begin
    slot_q <= slot_next;
  end

  // form the dwords that end in this beat
  logic [31:0] dword [4];

  assign dword[0] = {tail_q, beat_byte[0], beat_byte[1]};
  assign dword[1] = {beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5]};
  assign dword[2] = {beat_byte[6], beat_byte[7], beat_byte[8], beat_byte[9]};
  assign dword[3] = {beat_byte[10], beat_byte[11], beat_byte[12], beat_byte[13]};

  // load the words planned for this edge
  logic [WORDS-1:0] word_hit;

  always_comb begin
    word_hit = data_beat ? armed_q : '0;
    if (count == 3'd2 && vlan_q && !ipv6_next) begin
      word_hit[0] = 1'b0;
    end
  end

  // gate the tuple words by the beats that load them
  logic [WORDS-1:0] word_clk;

  rse_clock_gate #(.CLONES(2)) u_word01_gate (
    .clk     (core_clk),
    .enable  (word_early[0] || word_early[1] || core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk[1:0])
  );

  rse_clock_gate #(.CLONES(1)) u_word2_gate (
    .clk     (core_clk),
    .enable  (word_early[2] || core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk[2])
  );

  rse_clock_gate #(.CLONES(2)) u_word34_gate (
    .clk     (core_clk),
    .enable  (word_early[3] || word_early[4] || core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk[4:3])
  );

  rse_clock_gate #(.CLONES(1)) u_word5_gate (
    .clk     (core_clk),
    .enable  (word_early[5] || core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk[5])
  );

  rse_clock_gate #(.CLONES(3)) u_word678_gate (
    .clk     (core_clk),
    .enable  (word_early[6] || word_early[7] || word_early[8] || core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk[8:6])
  );

  // Take the slot at every gated edge with no hold path, because a word is
  // read only in the cycle of its load strobe.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [31:0] word_q;
    always_ff @(posedge word_clk[w]) begin
      word_q <= dword[slot_q[w]];
    end
    assign tuple[32*w +: 32] = word_q;
  end

  // classify the frame that ends here
  logic ipv4_seen;
  logic ipv6_seen;

  assign ipv4_seen = burst ? ipv4_next : cut && count != 3'd1 && ipv4_q;
  assign ipv6_seen = burst ? ipv6_next : cut && count != 3'd1 && ipv6_q;

  // register the control and strobes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      count <= '0;
      tuple_load <= '0;
      tuple_start <= 1'b0;
      tuple_done <= 1'b0;
      ev_ipv4 <= 1'b0;
      ev_ipv6 <= 1'b0;
      ev_other <= 1'b0;
    end else begin
      active <= active_next;
      count <= count_next;
      tuple_load <= word_hit;
      tuple_start <= head;
      tuple_done <= finish;
      ev_ipv4 <= finish && ipv4_seen;
      ev_ipv6 <= finish && ipv6_seen;
      ev_other <= finish && !ipv4_seen && !ipv6_seen;
    end
  end

  // register the busy flag for the branch clock
  logic strobes;

  assign strobes = (tuple_load != '0) || tuple_start || tuple_done || ev_ipv4 || ev_ipv6 || ev_other;

  always_ff @(posedge core_clk) begin
    busy <= core_rst || in_beat.valid || active || strobes;
  end

endmodule
