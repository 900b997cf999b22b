// Event counters

module rse_stats
  import rse_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] events,
  input  logic              cnt_req,
  input  logic [4:0]        cnt_addr,
  output logic              cnt_ack,
  output logic [31:0]       cnt_rdata,
  input  logic              cnt_clear,
  output logic              clear_pending,
  output logic              busy
);

  // register events, clear and read
  // Every pulse is registered first, so that the counter gates get their
  // enable a cycle ahead. Clear and read are delayed the same way, so a read
  // leaves out the events of its own cycle and a clear wins over them.
  logic [EVENTS-1:0] event_q;
  logic clear_seen;
  logic clear_now;
  logic clear_q;
  logic read_now;
  logic read_q;

  assign clear_now = cnt_clear != clear_seen;
  assign read_now = cnt_req != cnt_ack && !read_q;

  always_ff @(posedge core_clk) begin
    clear_seen <= cnt_clear;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_q <= '0;
      clear_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      event_q <= events;
      clear_q <= clear_now;
      read_q <= read_now;
    end
  end

  // count the events
  // Each counter is split at bit 16, and a flag kept beside it says that the
  // low half is all ones. The upper half adds that flag instead of waiting
  // for a 32-bit carry chain. The event is the carry in, so an edge without
  // an event reloads the same count, as happens once after every reset.
  logic [EVENTS-1:0][31:0] count;

  for (genvar n = 0; n < EVENTS; n++) begin : g_count
    logic low_full;
    logic [31:0] value;
    logic [32:0] count_next;
    logic [15:0] high_next;
    logic [15:0] low_next;
    logic full_next;

    assign high_next = value[31:16] + {15'h0000, low_full && event_q[n]};
    assign low_next = value[15:0] + {15'h0000, event_q[n]};
    assign full_next = event_q[n] ? value[15:0] == 16'hFFFE : low_full;
    assign count_next = clear_q ? 33'h0_0000_0000 : {full_next, high_next, low_next};

    rse_gated_reg #(.WIDTH(33), .RESETTABLE(1'b1)) u_count (
      .clk     (core_clk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .wake    (events[n] || clear_now),
      .load    (1'b1),
      .d       (count_next),
      .q       ({low_full, value})
    );

    assign count[n] = value;
  end

  // select the counter to read
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    for (int n = 0; n < EVENTS; n++) begin
      if (cnt_addr == 5'(n)) begin
        read_value = count[n];
      end
    end
  end

  // answer the read
  rse_gated_reg #(.WIDTH(32)) u_read_data (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (read_now),
    .load    (1'b1),
    .d       (read_value),
    .q       (cnt_rdata)
  );

  // Take the request level as answered in reset, so that a request toggle
  // left over from before the reset is never served.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cnt_ack <= cnt_req;
    end else if (read_q) begin
      cnt_ack <= !cnt_ack;
    end
  end

  // register the busy flag for the branch clock
  logic counting;
  logic serving;

  assign counting = (events != '0) || (event_q != '0);
  assign serving = clear_now || clear_q || read_now || read_q;

  always_ff @(posedge core_clk) begin
    busy <= core_rst || counting || serving;
  end

  assign clear_pending = clear_now;

endmodule
