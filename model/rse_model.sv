// Receive steering engine reference model

package rse_model;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;

  // what the link and the block may do to an offered fragment
  typedef enum int {
    FATE_DELIVER,
    FATE_LOST,
    FATE_MAYBE
  } fate_t;

  // parse results
  typedef enum int {
    KIND_IPV4,
    KIND_IPV6,
    KIND_OTHER
  } kind_t;

  typedef class rse_frame;

  class rse_fragment;
    int id;
    rse_frame frame;
    int port;
    int index;
    bit last;
    int length;
    logic [10:0] hopid;
    logic [BEAT_BITS-1:0] header;
    logic [BEAT_BITS-1:0] payload[$];
    logic [BEAT_BITS-1:0] link_beats[$];
    logic [3:0] sync_flip[$];
    fate_t fate;
    string cause;
    bit duplicate;
    bit offered;
    bit marker_before;
    bit out;
    bit settled;
    bit sent_first;
    bit sent_last;
    realtime t_first;
    realtime t_last;
  endclass

  class rse_frame;
    int id;
    int flow;
    int epoch;
    int seq;
    kind_t kind;
    logic [7:0] bytes[$];
    logic [TUPLE_BITS-1:0] tuple;
    int tuple_bits;
    bit ring_free;
    rse_fragment frags[$];
  endclass

  class rse_flow;
    rse_frame frames[$];
    int current;
    int next_index;
    bit started;
    bit retired;
    bit jumped;
    bit lost;
    int newest = -1;
    int generation;
  endclass

  class rse_packet;
    int flow;
    int ring;
    logic [15:0] user;
    logic [BEAT_BITS-1:0] data[$];
    logic [15:0] keep[$];
    bit dest_varies;
    bit user_varies;
    bit last_early;
    realtime t_first;
  endclass

  // table and key history
  class rse_write;
    realtime t_issue;
    realtime t_done;
    logic [KEY_BITS-1:0] value;
  endclass

  // scoreboard state and rules, all static so that one model serves the bench
  class model;

    // state
    static rse_flow flows[FLOWS];
    static rse_fragment registry[int];
    static rse_write table_writes[256][$];
    static rse_write key_writes[$];
    static logic [KEY_BITS-1:0] key;
    static bit enable;
    static int age_limit;
    static int epoch;
    static int link_units;
    static bit link_unknown;
    static int next_fragment;
    static int next_frame;
    static int failures;
    static int packets_checked;
    static int error_records;
    static bit trace;
    static realtime lookup_window_ns = 1500.0;
    static longint count_lo[EVENTS];
    static longint count_hi[EVENTS];
    static string event_name[EVENTS] = '{
      "FRAG_IN", "FRAG_OUT", "FRAME_OUT", "DROP_POISON", "DROP_ABORT", "DROP_NO_SLOT",
      "DROP_AGED", "DROP_DUPLICATE", "FRAME_ERROR", "PARSE_IPV4", "PARSE_IPV6", "PARSE_OTHER",
      "BAD_HEADER_P0", "BAD_HEADER_P1", "ABORT_P0", "ABORT_P1",
      "SYNC_ERROR_L0", "SYNC_ERROR_L1", "SYNC_ERROR_L2", "SYNC_ERROR_L3",
      "OVERFLOW_L0", "OVERFLOW_L1", "OVERFLOW_L2", "OVERFLOW_L3"};

    static function void fail(string text);
      failures++;
      if (failures <= 25) begin
        $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
      end
    endfunction

    // reset of the model
    static function void init();
      for (int f = 0; f < FLOWS; f++) begin
        flows[f] = new;
      end
      for (int w = 0; w < 256; w++) begin
        table_writes[w].delete();
      end
      key_writes.delete();
      registry.delete();
      key = '0;
      enable = 1'b0;
      age_limit = 16;
      epoch = 0;
      link_units = 0;
      link_unknown = 1'b0;
      next_fragment = 0;
      next_frame = 0;
      failures = 0;
      packets_checked = 0;
      error_records = 0;
      for (int n = 0; n < EVENTS; n++) begin
        count_lo[n] = 0;
        count_hi[n] = 0;
      end
    endfunction

    // Toeplitz hash, input bit 0 is in[TUPLE_BITS-1]
    static function logic [31:0] toeplitz(logic [KEY_BITS-1:0] hash_key,
                                             logic [TUPLE_BITS-1:0] in, int bits);
      logic [31:0] hash;
      hash = '0;
      for (int i = 0; i < bits; i++) begin
        if (in[TUPLE_BITS-1-i]) begin
          hash = hash ^ hash_key[KEY_BITS-1-i -: 32];
        end
      end
      return hash;
    endfunction

    // append bytes to a tuple, wire order
    static function void tuple_add(ref logic [TUPLE_BITS-1:0] tuple, ref int bits,
                                      input logic [7:0] bytes[$], input int from, input int count);
      for (int b = 0; b < count; b++) begin
        tuple[TUPLE_BITS-1-bits -: 8] = bytes[from+b];
        bits += 8;
      end
    endfunction

    // parse an Ethernet frame into its hash input
    static function void parse(rse_frame fr);
      int ethertype;
      int l3;
      int l4;
      int proto;
      fr.tuple = '0;
      fr.tuple_bits = 0;
      l3 = 14;
      ethertype = {fr.bytes[12], fr.bytes[13]};
      if (ethertype == 16'h8100) begin
        ethertype = {fr.bytes[16], fr.bytes[17]};
        l3 = 18;
      end
      if (ethertype == 16'h0800) begin
        fr.kind = KIND_IPV4;
        proto = fr.bytes[l3+9];
        l4 = l3 + 4 * fr.bytes[l3][3:0];
        tuple_add(fr.tuple, fr.tuple_bits, fr.bytes, l3 + 12, 8);
        if (proto == 6 || proto == 17) begin
          tuple_add(fr.tuple, fr.tuple_bits, fr.bytes, l4, 4);
        end
      end else if (ethertype == 16'h86DD) begin
        fr.kind = KIND_IPV6;
        proto = fr.bytes[l3+6];
        l4 = l3 + 40;
        tuple_add(fr.tuple, fr.tuple_bits, fr.bytes, l3 + 8, 32);
        if (proto == 6 || proto == 17) begin
          tuple_add(fr.tuple, fr.tuple_bits, fr.bytes, l4, 4);
        end
      end else begin
        fr.kind = KIND_OTHER;
      end
    endfunction

    // check the hash against two vectors of Verifying the RSS Hash Calculation (Microsoft)
    static function bit self_test();
      logic [KEY_BITS-1:0] ms_key;
      logic [TUPLE_BITS-1:0] in;
      logic [31:0] hash;
      bit ok;
      ms_key = 320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
      ok = 1'b1;
      in = '0;
      in[TUPLE_BITS-1 -: 96] = {8'd66, 8'd9, 8'd149, 8'd187, 8'd161, 8'd142, 8'd100, 8'd80,
                                16'd2794, 16'd1766};
      hash = toeplitz(ms_key, in, 96);
      ok &= (hash == 32'h51ccc178);
      hash = toeplitz(ms_key, in, 64);
      ok &= (hash == 32'h323e8fc2);
      in[TUPLE_BITS-1 -: 96] = {8'd199, 8'd92, 8'd111, 8'd2, 8'd65, 8'd69, 8'd140, 8'd83,
                                16'd14230, 16'd4739};
      hash = toeplitz(ms_key, in, 96);
      ok &= (hash == 32'hc626b0ea);
      hash = toeplitz(ms_key, in, 64);
      ok &= (hash == 32'hd718262a);
      return ok;
    endfunction

    // configuration as software wrote it
    static function void note_key_write(realtime t_issue, realtime t_done,
                                           logic [KEY_BITS-1:0] value);
      rse_write w;
      w = new;
      w.t_issue = t_issue;
      w.t_done = t_done;
      w.value = value;
      key_writes.push_back(w);
      key = value;
    endfunction

    static function void note_table_write(int word, realtime t_issue, realtime t_done,
                                             logic [31:0] value);
      rse_write w;
      w = new;
      w.t_issue = t_issue;
      w.t_done = t_done;
      w.value = '0;
      w.value[31:0] = value;
      table_writes[word].push_back(w);
    endfunction

    static function logic [31:0] table_word(int word);
      if (table_writes[word].size() == 0) begin
        return 'x;
      end
      return table_writes[word][table_writes[word].size()-1].value[31:0];
    endfunction

    // keys a lookup starting at ts may have used
    static function void keys_at(realtime ts, ref logic [KEY_BITS-1:0] choices[$]);
      logic [KEY_BITS-1:0] settled_key;
      settled_key = '0;
      choices.delete();
      foreach (key_writes[i]) begin
        if (key_writes[i].t_done < ts) begin
          settled_key = key_writes[i].value;
        end else if (key_writes[i].t_issue <= ts + lookup_window_ns) begin
          choices.push_back(key_writes[i].value);
        end
      end
      choices.push_front(settled_key);
    endfunction

    // rings the table may give for an entry looked up at ts
    static function void rings_at(int entry, realtime ts, ref int rings[$]);
      int word;
      logic [31:0] settled_word;
      bit known;
      word = entry / 4;
      known = 1'b0;
      settled_word = '0;
      foreach (table_writes[word][i]) begin
        if (table_writes[word][i].t_done < ts) begin
          settled_word = table_writes[word][i].value[31:0];
          known = 1'b1;
        end else if (table_writes[word][i].t_issue <= ts + lookup_window_ns) begin
          rings.push_back(int'(table_writes[word][i].value[8*(entry%4) +: 6]));
        end
      end
      if (known) begin
        rings.push_back(int'(settled_word[8*(entry%4) +: 6]));
      end
    endfunction

    // every ring a frame may be steered to, or none when any will do
    static function void ring_choices(rse_frame fr, ref int rings[$]);
      logic [KEY_BITS-1:0] keys[$];
      logic [31:0] hash;
      realtime ts;
      rings.delete();
      if (fr.ring_free || fr.frags.size() == 0 || !fr.frags[0].sent_first) begin
        return;
      end
      ts = fr.frags[0].t_first;
      keys_at(ts, keys);
      foreach (keys[k]) begin
        hash = toeplitz(keys[k], fr.tuple, fr.tuple_bits);
        rings_at(int'(hash[9:0]), ts, rings);
      end
    endfunction

    static function int expected_ring(rse_frame fr);
      int rings[$];
      ring_choices(fr, rings);
      if (rings.size() == 0) begin
        return -1;
      end
      return rings[0];
    endfunction

    // ring of a frame looked up now
    static function int ring_now(rse_frame fr);
      logic [31:0] hash;
      logic [31:0] word;
      hash = toeplitz(key, fr.tuple, fr.tuple_bits);
      word = table_word(int'(hash[9:2]));
      return int'(word[8*hash[1:0] +: 6]);
    endfunction

    // counters
    static function void expect_event(int n, int lo, int hi);
      count_lo[n] += lo;
      count_hi[n] += hi;
    endfunction

    static function void clear_counters();
      for (int n = 0; n < EVENTS; n++) begin
        count_lo[n] = 0;
        count_hi[n] = 0;
      end
    endfunction

    static function bit counter_ok(int n, logic [31:0] value);
      return (longint'(value) >= count_lo[n]) && (longint'(value) <= count_hi[n]);
    endfunction

    // frames of a flow, numbered from the last core reset
    static function rse_frame new_frame(int flow);
      rse_frame fr;
      fr = new;
      fr.id = next_frame++;
      fr.flow = flow;
      fr.epoch = epoch;
      fr.seq = flows[flow].frames.size();
      flows[flow].frames.push_back(fr);
      return fr;
    endfunction

    static function int frames_open(int flow);
      return flows[flow].frames.size() - flows[flow].current;
    endfunction

    static function void register(rse_fragment fg);
      fg.id = next_fragment++;
      registry[fg.id] = fg;
    endfunction

    // lane driver reports when a fragment's symbols leave the pins
    static function void note_sent(int id, int beat, realtime t);
      rse_fragment fg;
      if (!registry.exists(id)) begin
        return;
      end
      fg = registry[id];
      if (!fg.sent_first) begin
        fg.sent_first = 1'b1;
        fg.t_first = t;
        if (trace) begin
          $display("bench: %0.1f ns: sending %0s, %0d beats", t, describe(fg), fg.link_beats.size());
        end
      end
      if (beat == fg.link_beats.size() - 1) begin
        fg.sent_last = 1'b1;
      end
      fg.t_last = t;
    endfunction

    static function void note_sync_error(int lane);
      expect_event(EV_SYNC_ERROR_L0 + lane, 1, 1);
    endfunction

    // Counter contributions of a fragment as it is offered. A first fragment cut short before
    // its EtherType may be counted as PARSE_OTHER instead of its own kind.
    static function void account(rse_fragment fg);
      int parse_event;
      int lo;
      int hi;
      parse_event = EV_PARSE_IPV4 + int'(fg.frame.kind);
      lo = 0;
      hi = 0;
      case (fg.cause)
        "": begin
          expect_event(EV_FRAG_IN, 1, 1);
          lo = 1;
          hi = 1;
        end
        "poison": begin
          expect_event(EV_FRAG_IN, 1, 1);
          expect_event(EV_DROP_POISON, 1, 1);
          lo = 1;
          hi = 1;
        end
        "abort": begin
          expect_event(EV_FRAG_IN, 1, 1);
          expect_event(EV_DROP_ABORT, 1, 1);
          expect_event(EV_ABORT_P0 + fg.port, 1, 1);
          lo = 1;
          hi = 1;
        end
        "duplicate": begin
          expect_event(EV_FRAG_IN, 1, 1);
          expect_event(EV_DROP_DUPLICATE, 1, 1);
          lo = 1;
          hi = 1;
        end
        "no_slot": begin
          expect_event(EV_FRAG_IN, 1, 1);
          expect_event(EV_DROP_NO_SLOT, 0, 1);
          lo = 1;
          hi = 1;
        end
        "bad_header": begin
          expect_event(EV_BAD_HEADER_P0 + fg.port, 1, 1);
        end
        "disabled": begin
          lo = 1;
          hi = 1;
        end
        "link loss": begin
          expect_event(EV_FRAG_IN, 1, 1);
          expect_event(EV_DROP_DUPLICATE, 0, 1);
          lo = 1;
          hi = 1;
        end
        "unaligned", "not_sent": begin
        end
        default: begin
          expect_event(EV_FRAG_IN, 0, 1);
          expect_event(EV_DROP_ABORT, 0, 1);
          hi = 1;
        end
      endcase
      if (fg.index == 0) begin
        expect_event(parse_event, lo, hi);
        if (fg.cause != "" && fg.cause != "poison" && fg.cause != "disabled" &&
            fg.cause != "duplicate" && fg.cause != "no_slot" && fg.frame.kind != KIND_OTHER) begin
          expect_event(parse_event, -lo, 0);
          expect_event(EV_PARSE_OTHER, 0, hi);
        end
      end
    endfunction

    // a fragment offered on a port, with its fate
    static function void offer(rse_fragment fg, fate_t fate, string cause);
      rse_flow fs;
      bit was_open;
      fs = flows[fg.frame.flow];
      was_open = flow_open(fs);
      fg.offered = 1'b1;
      fg.fate = fate;
      fg.cause = cause;
      account(fg);
      if (fate == FATE_DELIVER && fg.frame.seq > fs.newest) begin
        fs.newest = fg.frame.seq;
      end
      case (cause)
        "no_slot", "disabled": fs.lost = 1'b1;
        "", "duplicate", "poison", "abort": fs.lost = 1'b0;
        default: begin
        end
      endcase

      // keep the link loss count from the start that opens the flow
      if (!was_open && cause != "bad_header" && cause != "unaligned" && cause != "disabled" &&
          cause != "no_slot" && cause != "not_sent") begin
        fs.generation = link_units;
      end

      // count what a port discards, in halves of a fragment of the minimum length
      case (cause)
        "bad_header": link_units += 2 + fg.link_beats.size() / 2;
        "unaligned": link_units += fg.link_beats.size() / 2;
        "abort": link_units += 2;
        default: begin
        end
      endcase
    endfunction

    // A toggle of ENABLE loses nothing by itself. Headers discarded while it is low flag their
    // own flows as they are offered.
    static function void lose_all();
    endfunction

    // fragments on a port whose symbols met a window become uncertain
    static function int widen(int port, realtime t_from, realtime t_to, string cause,
                                 bit free_ring = 1'b0);
      int widened;
      widened = 0;
      foreach (registry[id]) begin
        rse_fragment fg;
        fg = registry[id];
        if ((port < 0 || fg.port == port) && fg.fate == FATE_DELIVER && !fg.out && fg.sent_first &&
            fg.t_first <= t_to && (!fg.sent_last || fg.t_last >= t_from)) begin
          fg.fate = FATE_MAYBE;
          fg.frame.ring_free |= free_ring;
          flows[fg.frame.flow].retired = 1'b1;
          fg.cause = cause;
          expect_event(EV_FRAG_IN, -1, 0);
          expect_event(EV_DROP_ABORT, 0, 1);
          if (fg.index == 0) begin
            expect_event(EV_PARSE_IPV4 + int'(fg.frame.kind), -1, 0);
            if (fg.frame.kind != KIND_OTHER) begin
              expect_event(EV_PARSE_OTHER, 0, 1);
            end
          end
          widened++;
        end
      end
      if (cause != "cfg reset") begin
        link_units += 16;
      end
      return widened;
    endfunction

    // A port that loses alignment in mid-traffic counts link loss by the cycles in which it pops
    // until it realigns, which the model cannot follow. From such a fault until every record has
    // been idle, a fresh start of an open record may be refused. Every fragment not yet sent whole,
    // and every one offered later, that may be such a start is uncertain: one of an open flow or of
    // a frame of several fragments.
    static function void link_lost(realtime t_from);
      link_unknown = 1'b1;
      foreach (registry[id]) begin
        rse_fragment fg;
        fg = registry[id];
        if (fg.fate == FATE_DELIVER && !fg.out && (!fg.sent_last || fg.t_last >= t_from) &&
            link_may_refuse(fg)) begin
          fg.fate = FATE_MAYBE;
          fg.cause = "link loss";
          expect_event(EV_DROP_DUPLICATE, 0, 1);
        end
      end
    endfunction

    // the link loss count has returned to 0 with no record open
    static function void link_settled();
      link_unknown = 1'b0;
    endfunction

    static function bit link_may_refuse(rse_fragment fg);
      return link_unknown && (fg.frame.frags.size() > 1 || flow_open(flows[fg.frame.flow]));
    endfunction

    static function void retire(int flow);
      flows[flow].retired = 1'b1;
    endfunction

    // a frame that can no longer complete from this index on
    static function bit frame_can_fail(rse_frame fr, int from);
      foreach (fr.frags[i]) begin
        if (i >= from && !fr.frags[i].out && fr.frags[i].fate != FATE_DELIVER) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // the block drops what is still held of an abandoned frame
    static function void abandon(rse_flow fs);
      rse_frame fr;
      fr = fs.frames[fs.current];
      foreach (fr.frags[i]) begin
        if (!fr.frags[i].out && !fr.frags[i].settled) begin
          fr.frags[i].settled = 1'b1;
          if (fr.frags[i].fate == FATE_DELIVER) begin
            expect_event(EV_DROP_AGED, 1, 1);
          end else if (fr.frags[i].fate == FATE_MAYBE) begin
            expect_event(EV_DROP_AGED, 0, 1);
          end
        end
      end
      fs.current++;
      fs.next_index = 0;
      fs.started = 1'b0;
      frame_ended(fs);
    endfunction

    // a frame end with no frame placed ahead ends a jump
    static function void frame_ended(rse_flow fs);
      if (fs.current > fs.newest) begin
        fs.jumped = 1'b0;
      end
    endfunction

    // a record is open while part of its current frame went out or a fragment waits in it
    static function bit flow_open(rse_flow fs);
      if (fs.started) begin
        return 1'b1;
      end
      for (int i = fs.current; i < fs.frames.size(); i++) begin
        foreach (fs.frames[i].frags[j]) begin
          rse_fragment fg;
          fg = fs.frames[i].frags[j];
          if (fg.offered && fg.fate != FATE_LOST && !fg.out && !fg.settled) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Fate of a fragment by the sequence window of its flow, from its frame's distance d to the
    // current frame and n to the newest frame placed, both modulo 16. A copy or a late fragment
    // up to eight frames behind is a duplicate. A frame 1 to 7 ahead waits for the current
    // one, and one 8 to 15 ahead is dropped. A start with d = 8 to 15 and n = 1 to 7 is a jump,
    // and so is any start of an open flow that lost a fragment at admission before it. A start
    // of an open flow n frames past its newest (negative behind it) is also one once the ports
    // have discarded 26 + 2n units since the flow opened, and a start 8 to 15 ahead once they
    // have discarded 10. After a jump
    // every fragment is dropped until a frame end leaves no frame placed ahead. Beyond these
    // the record cannot tell a frame from one 16 apart, so the outcome is left open.
    static function fate_t window_fate(rse_fragment fg);
      rse_flow fs;
      int distance;
      int ahead;
      int past;
      int units;
      bit stale;
      fs = flows[fg.frame.flow];
      distance = fg.frame.seq - fs.current;
      if (fs.jumped) begin
        return FATE_LOST;
      end
      if (fs.lost && flow_open(fs)) begin
        fs.jumped = 1'b1;
        return FATE_LOST;
      end
      ahead = ((distance % 16) + 16) % 16;
      past = (fg.frame.seq - ((fs.newest >= fs.current) ? fs.newest : fs.current - 1) + 16) % 16;
      units = link_units - fs.generation;
      stale = (ahead >= 8) ? (units >= 10) : (units >= 26 + 2 * ((past >= 8) ? past - 16 : past));
      if (stale && flow_open(fs)) begin
        fs.jumped = 1'b1;
        return FATE_LOST;
      end
      if (distance < -8 || distance >= 16) begin
        return FATE_MAYBE;
      end
      if (ahead >= 8 && past >= 1 && past <= 7) begin
        fs.jumped = 1'b1;
        return FATE_LOST;
      end
      if (fg.duplicate || distance >= 8) begin
        return FATE_LOST;
      end
      return (distance < 0) ? FATE_LOST : FATE_DELIVER;
    endfunction

    static function string describe(rse_fragment fg);
      return $sformatf("fragment %0d (flow %0d frame %0d index %0d length %0d port %0d)",
                       fg.id, fg.frame.flow, fg.frame.seq, fg.index, fg.length, fg.port);
    endfunction

    static function bit ring_allowed(rse_frame fr, int ring);
      int rings[$];
      ring_choices(fr, rings);
      if (rings.size() == 0) begin
        return 1'b1;
      end
      foreach (rings[i]) begin
        if (rings[i] == ring) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function logic [15:0] keep_of(int length, int beat, int beats);
      int tail;
      tail = length % 16;
      if (beat != beats - 1 || tail == 0) begin
        return 16'hFFFF;
      end
      return 16'((1 << tail) - 1);
    endfunction

    // compare one output packet with the fragment expected there
    static function void compare(rse_packet p, rse_fragment fg);
      logic [15:0] user;
      logic [15:0] keep;
      logic [BEAT_BITS-1:0] mask;
      int beats;
      user = {1'b0, 4'(fg.index), 1'b0, fg.last, fg.index == 0, 8'(fg.length)};
      if (p.user !== user) begin
        fail($sformatf("%s: tuser %h, expected %h", describe(fg), p.user, user));
      end
      if (!ring_allowed(fg.frame, p.ring)) begin
        fail($sformatf("%s: tdest %0d, expected ring %0d", describe(fg), p.ring,
                       expected_ring(fg.frame)));
      end
      if (p.dest_varies || p.user_varies) begin
        fail($sformatf("%s: tdest or tuser changed within the packet", describe(fg)));
      end
      beats = fg.payload.size();
      if (p.data.size() != beats) begin
        fail($sformatf("%s: %0d beats, expected %0d", describe(fg), p.data.size(), beats));
        return;
      end
      for (int b = 0; b < beats; b++) begin
        keep = keep_of(fg.length, b, beats);
        if (p.keep[b] !== keep) begin
          fail($sformatf("%s: beat %0d tkeep %h, expected %h", describe(fg), b, p.keep[b], keep));
        end
        for (int k = 0; k < 16; k++) begin
          mask[8*k +: 8] = {8{keep[k]}};
        end
        if ((p.data[b] & mask) !== (fg.payload[b] & mask)) begin
          fail($sformatf("%s: beat %0d tdata %h, expected %h", describe(fg), b, p.data[b] & mask,
                         fg.payload[b] & mask));
        end
      end
    endfunction

    // scoreboard entry for every packet the sink completes
    static function void check_packet(rse_packet p);
      rse_flow fs;
      rse_frame fr;
      rse_fragment fg;
      bit error_record;
      packets_checked++;
      fs = flows[p.flow];
      error_record = p.user[10];
      forever begin
        if (fs.current >= fs.frames.size()) begin
          fail($sformatf("unexpected packet on flow %0d (tdest %0d, tuser %h, %0d beats)",
                         p.flow, p.ring, p.user, p.data.size()));
          return;
        end
        fr = fs.frames[fs.current];
        if (error_record) begin
          if (!fs.started || !frame_can_fail(fr, fs.next_index) || age_limit == 0) begin
            fail($sformatf("error record on flow %0d, frame %0d, which can still complete",
                           p.flow, fr.seq));
            return;
          end
          if (p.data.size() != 1 || p.keep[0] !== 16'h0000 || p.data[0] !== '0 ||
              p.user !== 16'h0400) begin
            fail($sformatf("error record on flow %0d is not one empty beat with tuser 0400",
                           p.flow));
          end
          if (!ring_allowed(fr, p.ring)) begin
            fail($sformatf("error record on flow %0d: tdest %0d, expected ring %0d", p.flow,
                           p.ring, expected_ring(fr)));
          end
          error_records++;
          expect_event(EV_FRAME_ERROR, 1, 1);
          abandon(fs);
          return;
        end
        if (fs.next_index < fr.frags.size()) begin
          fg = fr.frags[fs.next_index];
          if (fg.fate != FATE_LOST && p.user[14:11] == 4'(fg.index) &&
              p.user[7:0] == 8'(fg.length) && p.user[8] == (fg.index == 0)) begin
            compare(p, fg);
            fg.out = 1'b1;
            fg.settled = 1'b1;
            expect_event(EV_FRAG_OUT, 1, 1);
            fs.started = 1'b1;
            fs.next_index++;
            if (fg.last) begin
              expect_event(EV_FRAME_OUT, 1, 1);
              fs.current++;
              fs.next_index = 0;
              fs.started = 1'b0;
              frame_ended(fs);
            end
            return;
          end
        end
        if (!fs.started && frame_can_fail(fr, fs.next_index) && age_limit != 0) begin
          abandon(fs);
        end else begin
          if (fs.next_index < fr.frags.size()) begin
            fail($sformatf("flow %0d: packet index %0d length %0d (tuser %h), expected %s",
                           p.flow, p.user[14:11], p.user[7:0], p.user,
                           describe(fr.frags[fs.next_index])));
          end else begin
            fail($sformatf("flow %0d: packet tuser %h after frame %0d ended", p.flow, p.user,
                           fr.seq));
          end
          return;
        end
      end
    endfunction

    // fragments that must still come out
    static function int outstanding();
      int count;
      count = 0;
      for (int f = 0; f < FLOWS; f++) begin
        for (int i = flows[f].current; i < flows[f].frames.size(); i++) begin
          rse_frame fr;
          fr = flows[f].frames[i];
          if (frame_can_fail(fr, 0)) begin
            if (age_limit == 0) begin
              break;
            end
            continue;
          end
          foreach (fr.frags[j]) begin
            if (!fr.frags[j].out) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // core cycles between fragment starts at the pins, over fragments first to last
    static function real offered_spacing(int first, int last, real period_ns);
      realtime t_min;
      realtime t_max;
      int count;
      count = 0;
      for (int id = first; id <= last; id++) begin
        if (registry.exists(id) && registry[id].sent_first) begin
          if (count == 0 || registry[id].t_first < t_min) begin
            t_min = registry[id].t_first;
          end
          if (count == 0 || registry[id].t_first > t_max) begin
            t_max = registry[id].t_first;
          end
          count++;
        end
      end
      if (count < 2) begin
        return 0.0;
      end
      return (t_max - t_min) / period_ns / real'(count - 1);
    endfunction

    // name the first few fragments still expected
    static function void show_outstanding(int limit);
      int shown;
      shown = 0;
      for (int f = 0; f < FLOWS && shown < limit; f++) begin
        for (int i = flows[f].current; i < flows[f].frames.size() && shown < limit; i++) begin
          rse_frame fr;
          fr = flows[f].frames[i];
          if (frame_can_fail(fr, 0)) begin
            break;
          end
          foreach (fr.frags[j]) begin
            if (!fr.frags[j].out && shown < limit) begin
              $display("bench: still expected: %0s, sent %0d", describe(fr.frags[j]),
                       fr.frags[j].sent_last);
              shown++;
            end
          end
        end
      end
    endfunction

    // a core reset forgets every flow
    static function void core_reset();
      for (int f = 0; f < FLOWS; f++) begin
        foreach (flows[f].frames[i]) begin
          foreach (flows[f].frames[i].frags[j]) begin
            flows[f].frames[i].frags[j].settled = 1'b1;
          end
        end
        flows[f] = new;
      end
      registry.delete();
      epoch++;
      clear_counters();
    endfunction

    // a cfg reset restores the cfg registers
    static function void cfg_reset(realtime t);
      note_key_write(t, t + 20.0, '0);
      enable = 1'b0;
      age_limit = 16;
    endfunction

    // check at the end that every fragment that had to come out did
    static function void final_check(bit aged_out);
      int missing;
      missing = 0;
      for (int f = 0; f < FLOWS; f++) begin
        rse_flow fs;
        fs = flows[f];
        while (fs.current < fs.frames.size()) begin
          rse_frame fr;
          fr = fs.frames[fs.current];
          if (frame_can_fail(fr, fs.next_index)) begin
            if (fs.started && aged_out && age_limit != 0) begin
              fail($sformatf("flow %0d frame %0d: partly sent, no error record", f, fr.seq));
            end
            if (age_limit == 0 || !aged_out) begin
              break;
            end
            abandon(fs);
            continue;
          end
          for (int j = fs.next_index; j < fr.frags.size(); j++) begin
            missing++;
            if (missing <= 5) begin
              fail($sformatf("%s never came out", describe(fr.frags[j])));
            end
          end
          fs.current++;
          fs.next_index = 0;
          fs.started = 1'b0;
        end
      end
      if (missing > 5) begin
        fail($sformatf("%0d fragments in all never came out", missing));
      end
    endfunction

  endclass

endpackage
