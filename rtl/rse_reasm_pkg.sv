// Reassembly package

package rse_reasm_pkg;

  // flow accesses
  typedef enum logic [1:0] {
    KIND_START   = 2'd0,
    KIND_DROP    = 2'd1,
    KIND_RELEASE = 2'd2,
    KIND_AGE     = 2'd3
  } kind_t;

  // outcome of a start access
  typedef enum logic [1:0] {
    VERDICT_DUPLICATE = 2'd0,
    VERDICT_CURRENT   = 2'd1,
    VERDICT_PARK      = 2'd2,
    VERDICT_RESYNC    = 2'd3
  } verdict_t;

  // slot states
  typedef enum logic [2:0] {
    SLOT_FREE   = 3'd0,
    SLOT_NEW    = 3'd1,
    SLOT_LIVE   = 3'd2,
    SLOT_PARKED = 3'd3,
    SLOT_OUT    = 3'd4,
    SLOT_DEAD   = 3'd5
  } slot_state_t;

  // flow record, one 64-bit word of the flow RAM
  typedef struct packed {
    logic [6:0]  generation;
    logic        overrun;
    logic [3:0]  newest;
    logic [15:0] next;
    logic        synced;
    logic        parked;
    logic [3:0]  stamp;
    logic [5:0]  ring;
    logic [3:0]  exp_seq;
    logic [3:0]  exp_index;
    logic [15:0] current;
  } flow_record_t;

  // slot tag
  typedef struct packed {
    slot_state_t state;
    logic [7:0]  flow;
    logic [3:0]  seq;
    logic [3:0]  index;
    logic        last;
    logic        head;
    logic        ended;
    logic        bad;
    logic        poison;
    logic        aged;
    logic        ring_valid;
    logic [5:0]  ring;
  } slot_tag_t;

  // tag command, applied in the cycle after the record update
  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic [5:0]  slot;
    logic [7:0]  flow;
    logic [3:0]  seq;
    logic [3:0]  index_next;
    logic        last;
    verdict_t    verdict;
    logic        head;
    logic [5:0]  ring;
    logic        stale;
  } tag_command_t;

  // a start access that finds the sequence this far ahead parks the fragment
  localparam int PARK_AHEAD = 7;
  // parked fragments this far ahead are kept in the record and go live at the frame end
  localparam int NEXT_AHEAD = 1;
  // a start this far past the newest placed frame may move it on
  localparam int NEWEST_AHEAD = 8;
  // link loss units that could hold a run past the window to a start at the
  // newest frame (two more for each frame past it, two fewer for each frame
  // behind it), and to a start 8 to 15 frames ahead
  localparam int LINK_RUN_UNITS = 26;
  localparam int LINK_FAR_UNITS = 10;
  // quarters of the age limit after the last progress that make a frame stale
  localparam int STALE_QUARTERS = 5;

endpackage
