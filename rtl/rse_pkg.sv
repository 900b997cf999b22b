// Receive steering engine package

package rse_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int PORTS = 2;
  localparam int SYMBOL_BITS = 132;
  localparam int BEAT_BITS = 128;
  localparam int ENTRY_BITS = 131;
  localparam int SLOTS = 64;
  localparam int FLOWS = 256;
  localparam int RINGS = 64;
  localparam int KEY_BITS = 320;
  localparam int TUPLE_BITS = 288;
  localparam int AXIL_ADDR_BITS = 12;
  localparam int SCAN_CHAINS = 29;

  // elastic buffer depth, 6 to 12
`ifdef RSE_EB_DEPTH
  localparam int EB_DEPTH = `RSE_EB_DEPTH;
`else
  localparam int EB_DEPTH = 6;
`endif
  localparam int STAGE_DEPTH = 12;
  localparam int BURST_BEATS = 7;
  localparam int FLOW_CLEAR_CYCLES = 256;

  // sync header codes, symbol bits 131:128
  localparam logic [3:0] SYNC_DATA = 4'b1010;
  localparam logic [3:0] SYNC_OS = 4'b0101;

  // ordered-set codes, payload byte 0
  localparam logic [7:0] OS_IDLE = 8'h0F;
  localparam logic [7:0] OS_SKIP = 8'h33;
  localparam logic [7:0] OS_MARKER = 8'hCC;

  // elastic buffer entry bits
  localparam int ENTRY_MARKER = 128;
  localparam int ENTRY_POISON = 129;
  localparam int ENTRY_SKIP = 130;

  // fragment header fields, bit positions in the header beat
  localparam int HDR_HOPID_LSB = 0;
  localparam int HDR_LENGTH_LSB = 16;
  localparam int HDR_FLOW_LSB = 24;
  localparam int HDR_INDEX_LSB = 32;
  localparam int HDR_LAST_BIT = 36;
  localparam int HDR_SEQ_LSB = 40;
  localparam int HDR_CHECK_LSB = 120;
  localparam int MIN_LENGTH = 48;
  localparam int MAX_LENGTH = 240;

  // event counter numbers
  localparam int EV_FRAG_IN = 0;
  localparam int EV_FRAG_OUT = 1;
  localparam int EV_FRAME_OUT = 2;
  localparam int EV_DROP_POISON = 3;
  localparam int EV_DROP_ABORT = 4;
  localparam int EV_DROP_NO_SLOT = 5;
  localparam int EV_DROP_AGED = 6;
  localparam int EV_DROP_DUPLICATE = 7;
  localparam int EV_FRAME_ERROR = 8;
  localparam int EV_PARSE_IPV4 = 9;
  localparam int EV_PARSE_IPV6 = 10;
  localparam int EV_PARSE_OTHER = 11;
  localparam int EV_BAD_HEADER_P0 = 12;
  localparam int EV_BAD_HEADER_P1 = 13;
  localparam int EV_ABORT_P0 = 14;
  localparam int EV_ABORT_P1 = 15;
  localparam int EV_SYNC_ERROR_L0 = 16;
  localparam int EV_OVERFLOW_L0 = 20;
  localparam int EVENTS = 24;

  // beat of the core stream
  typedef struct packed {
    logic valid;
    logic port;
    logic sop;
    logic eop;
    logic abort;
    logic poison;
    logic [BEAT_BITS-1:0] data;
  } core_beat_t;

  // fragment handed from reassembly to the output
  typedef struct packed {
    logic [5:0] slot;
    logic [3:0] beats;
    logic [7:0] length;
    logic [5:0] ring;
    logic [7:0] flow;
    logic [3:0] index;
    logic first;
    logic last;
    logic error;
  } release_t;

  // header check, CRC-8 with polynomial 0x07 over header bytes 0 to 14
  function automatic logic [7:0] header_check(input logic [BEAT_BITS-1:0] header);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 15; b++) begin
      crc = crc ^ header[8*b +: 8];
      for (int i = 0; i < 8; i++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

endpackage
