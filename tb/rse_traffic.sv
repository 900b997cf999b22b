// Bench traffic generation

package rse_traffic;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;
  import rse_model::*;

  // frame shapes
  typedef struct {
    int kind;
    bit vlan;
    int ihl;
    int proto;
  } layout_t;

  // what a port sends
  typedef enum int {
    ITEM_FRAGMENT,
    ITEM_MARKER,
    ITEM_IDLE,
    ITEM_RAW,
    ITEM_GAP
  } item_kind_t;

  class rse_item;
    item_kind_t kind;
    rse_fragment frag;
    int count;
    logic [SYMBOL_BITS-1:0] first_lane[$];
    logic [SYMBOL_BITS-1:0] second_lane[$];
  endclass

  // random numbers and builders, static so that every caller shares one stream
  class traffic;

    // xorshift64* so that a seed gives the same traffic in every simulator
    static longint unsigned state = 64'h9E3779B97F4A7C15;

    static function void seed(int value);
      state = 64'h9E3779B97F4A7C15 ^ (longint'(value) * 64'hD1B54A32D192ED03);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    static function logic [31:0] next32();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    static function int range(int lo, int hi);
      if (hi <= lo) begin
        return lo;
      end
      return lo + int'(next32() % 32'(hi - lo + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    static function logic [BEAT_BITS-1:0] random_beat();
      return {next32(), next32(), next32(), next32()};
    endfunction

    // ordered sets with random filler bytes
    static function logic [SYMBOL_BITS-1:0] ordered_set(logic [7:0] code);
      logic [BEAT_BITS-1:0] payload;
      payload = random_beat();
      payload[7:0] = code;
      return {SYNC_OS, payload};
    endfunction

    // header beat with its check
    static function logic [BEAT_BITS-1:0] make_header(logic [10:0] hopid, int length, int flow,
                                                         int index, bit last, int seq);
      logic [BEAT_BITS-1:0] header;
      header = '0;
      header[HDR_HOPID_LSB +: 11] = hopid;
      header[HDR_LENGTH_LSB +: 8] = 8'(length);
      header[HDR_FLOW_LSB +: 8] = 8'(flow);
      header[HDR_INDEX_LSB +: 4] = 4'(index);
      header[HDR_LAST_BIT] = last;
      header[HDR_SEQ_LSB +: 4] = 4'(seq);
      header[HDR_CHECK_LSB +: 8] = header_check(header);
      return header;
    endfunction


    static function int header_bytes(layout_t layout);
      int bytes;
      bytes = layout.vlan ? 18 : 14;
      if (layout.kind == KIND_IPV4) begin
        bytes += 4 * layout.ihl + 4;
      end else if (layout.kind == KIND_IPV6) begin
        bytes += 44;
      end
      return bytes;
    endfunction

    static function layout_t random_layout(int max_header);
      layout_t layout;
      for (int attempt = 0; attempt < 64; attempt++) begin
        int pick;
        pick = range(0, 9);
        layout.kind = (pick < 5) ? KIND_IPV4 : (pick < 8) ? KIND_IPV6 : KIND_OTHER;
        layout.vlan = chance(30);
        layout.ihl = chance(70) ? 5 : range(6, 15);
        pick = range(0, 9);
        layout.proto = (pick < 5) ? 6 : (pick < 8) ? 17 : range(0, 5) * 8 + 1;
        if (header_bytes(layout) <= max_header) begin
          return layout;
        end
      end
      layout.kind = KIND_OTHER;
      layout.vlan = 1'b0;
      return layout;
    endfunction

    // Ethernet frame bytes for a layout, padded with random bytes
    static function void build_bytes(rse_frame fr, layout_t layout, int total);
      int l3;
      int ethertype;
      fr.bytes.delete();
      for (int b = 0; b < total; b++) begin
        fr.bytes.push_back(8'(next32()));
      end
      fr.bytes[0] = fr.bytes[0] & 8'hFE;
      l3 = 14;
      case (layout.kind)
        KIND_IPV4: ethertype = 16'h0800;
        KIND_IPV6: ethertype = 16'h86DD;
        default: begin
          ethertype = 16'h88B5 + range(0, 3);
        end
      endcase
      if (layout.vlan) begin
        fr.bytes[12] = 8'h81;
        fr.bytes[13] = 8'h00;
        fr.bytes[14] = fr.bytes[14] & 8'h0F;
        l3 = 18;
      end
      fr.bytes[l3-2] = 8'(ethertype >> 8);
      fr.bytes[l3-1] = 8'(ethertype);
      if (layout.kind == KIND_IPV4) begin
        fr.bytes[l3] = {4'h4, 4'(layout.ihl)};
        fr.bytes[l3+2] = 8'((total - l3) >> 8);
        fr.bytes[l3+3] = 8'(total - l3);
        fr.bytes[l3+6] = 8'h40;
        fr.bytes[l3+7] = 8'h00;
        fr.bytes[l3+8] = 8'd64;
        fr.bytes[l3+9] = 8'(layout.proto);
      end else if (layout.kind == KIND_IPV6) begin
        fr.bytes[l3] = 8'h60;
        fr.bytes[l3+4] = 8'((total - l3 - 40) >> 8);
        fr.bytes[l3+5] = 8'(total - l3 - 40);
        fr.bytes[l3+6] = 8'(layout.proto);
        fr.bytes[l3+7] = 8'd64;
      end
      model::parse(fr);
    endfunction

    // fragment lengths of a frame, all but the last a multiple of 16
    static function void random_lengths(int count, int first_min, int lo, int hi,
                                           ref int lengths[$]);
      lengths.delete();
      for (int i = 0; i < count; i++) begin
        int low;
        low = (i == 0) ? ((first_min > lo) ? first_min : lo) : lo;
        if (i == count - 1) begin
          lengths.push_back(range(low, hi));
        end else begin
          lengths.push_back(16 * range((low + 15) / 16, hi / 16));
        end
      end
    endfunction

    // cut a frame into fragments, in index order
    static function void cut(rse_frame fr, int lengths[$]);
      int offset;
      offset = 0;
      fr.frags.delete();
      foreach (lengths[i]) begin
        rse_fragment fg;
        int beats;
        fg = new;
        fg.frame = fr;
        fg.index = i;
        fg.last = (i == lengths.size() - 1);
        fg.length = lengths[i];
        fg.hopid = 11'(next32());
        fg.header = make_header(fg.hopid, fg.length, fr.flow, i, fg.last, fr.seq % 16);
        beats = (fg.length + 15) / 16;
        for (int b = 0; b < beats; b++) begin
          logic [BEAT_BITS-1:0] beat;
          beat = random_beat();
          for (int k = 0; k < 16; k++) begin
            if (offset + 16 * b + k < fr.bytes.size()) begin
              beat[8*k +: 8] = fr.bytes[offset + 16 * b + k];
            end
          end
          fg.payload.push_back(beat);
        end
        offset += fg.length;
        fg.link_beats.push_back(fg.header);
        fg.sync_flip.push_back(4'h0);
        foreach (fg.payload[b]) begin
          fg.link_beats.push_back(fg.payload[b]);
          fg.sync_flip.push_back(4'h0);
        end
        fg.fate = FATE_DELIVER;
        model::register(fg);
        fr.frags.push_back(fg);
      end
    endfunction

    // a whole frame of a flow from fragment lengths
    static function rse_frame frame_of(int flow, layout_t layout, int lengths[$]);
      rse_frame fr;
      int total;
      fr = model::new_frame(flow);
      total = 0;
      foreach (lengths[i]) begin
        total += lengths[i];
      end
      build_bytes(fr, layout, total);
      cut(fr, lengths);
      return fr;
    endfunction

    // a random frame with fragment count and length bounds
    static function rse_frame random_frame(int flow, int max_fragments, int lo, int hi);
      layout_t layout;
      int lengths[$];
      int count;
      count = range(1, max_fragments);
      layout = random_layout((count == 1) ? hi : 16 * (hi / 16));
      random_lengths(count, header_bytes(layout), lo, hi, lengths);
      return frame_of(flow, layout, lengths);
    endfunction


    // sync header classes as the lane receiver sees them
    static function bit sync_error(logic [SYMBOL_BITS-1:0] symbol);
      logic [3:0] sync;
      logic [7:0] code;
      sync = symbol[131:128];
      code = symbol[7:0];
      if (sync != SYNC_DATA && sync != SYNC_OS) begin
        return 1'b1;
      end
      return sync == SYNC_OS && code != OS_IDLE && code != OS_SKIP && code != OS_MARKER;
    endfunction

    // a frame steered to a given ring, found on scratch frames first
    static function rse_frame frame_on_ring(int flow, int ring, int count, int lo, int hi);
      rse_frame scratch;
      rse_frame fr;
      layout_t layout;
      int lengths[$];
      int total;
      scratch = new;
      for (int attempt = 0; attempt < 400; attempt++) begin
        layout = random_layout(16 * (hi / 16));
        random_lengths(count, header_bytes(layout), lo, hi, lengths);
        total = 0;
        foreach (lengths[i]) begin
          total += lengths[i];
        end
        build_bytes(scratch, layout, total);
        if (model::ring_now(scratch) == ring) begin
          break;
        end
      end
      fr = model::new_frame(flow);
      fr.bytes = scratch.bytes;
      model::parse(fr);
      cut(fr, lengths);
      return fr;
    endfunction

    // a copy of a fragment sent again
    static function rse_fragment copy_of(rse_fragment original);
      rse_fragment fg;
      fg = new;
      fg.frame = original.frame;
      fg.index = original.index;
      fg.last = original.last;
      fg.length = original.length;
      fg.hopid = original.hopid;
      fg.header = original.header;
      fg.payload = original.payload;
      fg.link_beats = original.link_beats;
      fg.sync_flip = original.sync_flip;
      fg.duplicate = 1'b1;
      fg.fate = FATE_LOST;
      model::register(fg);
      return fg;
    endfunction

  endclass

endpackage
