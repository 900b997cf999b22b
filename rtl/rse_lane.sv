// Lane receiver

module rse_lane
  import rse_pkg::*;
#(
  parameter int EB_DEPTH = rse_pkg::EB_DEPTH
) (
  input  logic                   lane_clk,
  input  logic                   lane_rst,
  input  logic [SYMBOL_BITS-1:0] lane_data,
  input  logic                   lane_valid,
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  output logic                   rd_valid,
  output logic [ENTRY_BITS-1:0]  rd_entry,
  input  logic                   rd_pop,
  output logic                   ev_overflow,
  output logic                   error_toggle,
  output logic                   wake_toggle,
  output logic                   working
);

  // classify the sync header
  logic [3:0] data_flips;
  logic [3:0] set_flips;
  logic data_class;
  logic set_class;
  logic header_error;

  assign data_flips = lane_data[SYMBOL_BITS-1:BEAT_BITS] ^ SYNC_DATA;
  assign set_flips = ~data_flips;
  assign data_class = (data_flips & (data_flips - 4'd1)) == 4'd0;
  assign set_class = (set_flips & (set_flips - 4'd1)) == 4'd0;
  assign header_error = (data_flips != 4'd0) && (set_flips != 4'd0);

  // decode the ordered-set type
  logic [7:0] set_type;
  logic set_idle;
  logic set_skip;
  logic set_marker;
  logic set_unknown;

  assign set_type = lane_data[7:0];
  assign set_idle = set_type == OS_IDLE;
  assign set_skip = set_type == OS_SKIP;
  assign set_marker = set_type == OS_MARKER;
  assign set_unknown = !set_idle && !set_skip && !set_marker;

  // The clock gates of the entries register their enables, so the write
  // request is decoded from the pins, one cycle ahead of the entry write
  // from the input register.
  logic write_request;
  logic symbol_marker;
  logic symbol_poison;
  logic symbol_error;

  assign write_request = lane_valid && !lane_rst && !(set_class && (set_idle || set_skip));
  assign symbol_marker = !data_class;
  assign symbol_poison = (data_class && header_error) || (!data_class && !set_class) || (set_class && set_unknown);
  assign symbol_error = lane_valid && (header_error || (set_class && set_unknown));

  // Flag the next entry after a SKIP or a cycle with valid low, because
  // either moves this lane a lane cycle against the other lane of the port.
  logic skipped;

  always_ff @(posedge lane_clk) begin
    if (lane_rst || write_request) begin
      skipped <= 1'b0;
    end else if (!lane_valid || (set_class && set_skip)) begin
      skipped <= 1'b1;
    end
  end

  // Register the symbol only for a write request, so that IDLE and SKIP
  // leave the input register still. The pins give no earlier warning, so
  // its gates take the request in its own cycle.
  localparam int SYMBOL_CLONES = 5;

  logic [ENTRY_BITS-1:0] symbol_next;
  logic [ENTRY_BITS-1:0] symbol_entry;
  logic [SYMBOL_CLONES-1:0] symbol_clk;

  assign symbol_next = {skipped, symbol_poison, symbol_marker, lane_data[BEAT_BITS-1:0]};

  rse_clock_gate #(
    .CLONES (SYMBOL_CLONES),
    .DIRECT (1'b1)
  ) u_symbol_gate (
    .clk     (lane_clk),
    .enable  (write_request),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  for (genvar c = 0; c < SYMBOL_CLONES; c++) begin : g_symbol
    localparam int LOW = c * ENTRY_BITS / SYMBOL_CLONES;
    localparam int HIGH = (c + 1) * ENTRY_BITS / SYMBOL_CLONES;
    logic [HIGH-LOW-1:0] part;

    always_ff @(posedge symbol_clk[c]) begin
      part <= symbol_next[HIGH-1:LOW];
    end

    assign symbol_entry[HIGH-1:LOW] = part;
  end

  // toggle on each sync error
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      error_toggle <= 1'b0;
    end else if (symbol_error) begin
      error_toggle <= !error_toggle;
    end
  end

  // write the elastic buffer
  rse_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_buffer (
    .lane_clk      (lane_clk),
    .lane_rst      (lane_rst),
    .write_request (write_request),
    .write_entry   (symbol_entry),
    .wake_toggle   (wake_toggle),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_entry      (rd_entry),
    .rd_pop        (rd_pop),
    .overflow      (ev_overflow),
    .working       (working)
  );

endmodule
