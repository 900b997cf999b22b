// Ring lookup

module rse_rss (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        hash_valid,
  input  logic [31:0] hash,
  output logic        ring_valid,
  output logic [5:0]  ring,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic        busy
);

  // track the table request
  logic request_q;
  logic fetch_q;
  logic ready_q;
  logic reply_q;
  logic ack_q;
  logic issue;

  assign issue = ready_q && !hash_valid;
  assign tbl_ack = ack_q;

  // Take the request level as acknowledged in reset, so that neither side
  // sees a request that the other never posted.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_q <= tbl_req;
      fetch_q <= 1'b0;
      ready_q <= 1'b0;
      reply_q <= 1'b0;
      ack_q <= tbl_req;
    end else begin
      request_q <= tbl_req;
      fetch_q <= tbl_req != request_q;
      ready_q <= fetch_q || (ready_q && !issue);
      reply_q <= issue;
      if (reply_q) begin
        ack_q <= !ack_q;
      end
    end
  end

  // Capture the request fields in the cycle after the toggle is seen.
  // Configuration holds them until the acknowledge, and the gate enable is
  // the core register of the toggle.
  logic [1:0] request_clk;
  logic write_q;
  logic [7:0] addr_q;
  logic [15:0] wdata_low_q;
  logic [15:0] wdata_high_q;

  rse_clock_gate #(.CLONES(2)) u_request_gate (
    .clk     (core_clk),
    .enable  (tbl_req != request_q || core_rst),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk[0]) begin
    write_q <= tbl_write;
    addr_q <= tbl_addr;
    wdata_low_q <= tbl_wdata[15:0];
  end

  always_ff @(posedge request_clk[1]) begin
    wdata_high_q <= tbl_wdata[31:16];
  end

  // read the table, lookups first
  logic [31:0] ram_rdata;

  rse_sram_256x32 ind_ram (
    .clk   (core_clk),
    .ce    (hash_valid || issue),
    .we    (issue && write_q),
    .addr  (hash_valid ? hash[9:2] : addr_q),
    .wdata ({wdata_high_q, wdata_low_q}),
    .rdata (ram_rdata)
  );

  // select the entry after the read
  logic lookup_q;
  logic [1:0] select_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lookup_q <= 1'b0;
      select_q <= '0;
      ring_valid <= 1'b0;
    end else begin
      lookup_q <= hash_valid;
      select_q <= hash[1:0];
      ring_valid <= lookup_q;
    end
  end

  // gate the ring register for lookups
  logic ring_clk;

  rse_clock_gate #(.CLONES(1)) u_ring_gate (
    .clk     (core_clk),
    .enable  (hash_valid || core_rst),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (core_rst) begin
      ring <= '0;
    end else begin
      ring <= ram_rdata[8*select_q +: 6];
    end
  end

  // hold the table read data until the next request
  logic reply_clk;

  rse_clock_gate #(.CLONES(1)) u_reply_gate (
    .clk     (core_clk),
    .enable  ((issue && !write_q) || core_rst),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (core_rst) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= ram_rdata;
    end
  end

  // register the busy flag for the branch clock
  // A table access counts from the request toggle until the acknowledge
  // toggles, and a lookup until ring_valid has fallen.
  logic lookup;
  logic access;

  assign lookup = hash_valid || lookup_q || ring_valid;
  assign access = (tbl_req != request_q) || fetch_q || ready_q || reply_q;

  always_ff @(posedge core_clk) begin
    busy <= core_rst || lookup || access;
  end

endmodule
