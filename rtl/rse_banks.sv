// Payload data banks

module rse_banks
  import rse_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 wr_next,
  input  logic                 wr_valid,
  input  logic [5:0]           wr_slot,
  input  logic [3:0]           wr_beat,
  input  logic [BEAT_BITS-1:0] wr_data,
  input  logic                 rd_req,
  input  logic [5:0]           rd_slot,
  input  logic [3:0]           rd_beat,
  output logic                 rd_data_valid,
  output logic [BEAT_BITS-1:0] rd_data,
  output logic                 busy
);

  localparam int BANKS = 4;
  localparam int ADDR_BITS = 8;
  localparam int HEAD_BITS = ADDR_BITS + BEAT_BITS;
  localparam int WRITE_BITS = 2 + ADDR_BITS + BEAT_BITS;
  localparam int WRITE_CLONES = 5;
  localparam int SPARE_BITS = WRITE_BITS;

  // register the write port
  // A write can only come with a beat of the core stream, and wr_next
  // announces each such beat a cycle ahead, so this stage is gated by it.
  // Every register behind it gets its gate enable a cycle ahead as well.
  logic in_valid;
  logic [1:0] in_bank;
  logic [ADDR_BITS-1:0] in_addr;
  logic [BEAT_BITS-1:0] in_data;

  always_ff @(posedge core_clk) begin
    in_valid <= wr_valid && !core_rst;
  end

  // A header beat also opens the gate and loads a word that in_valid leaves
  // unused, which is cheaper than a hold multiplexer on every bit.
  logic [WRITE_BITS-1:0] in_next;
  logic [WRITE_BITS-1:0] in_word;
  logic [WRITE_CLONES-1:0] in_clk;

  assign in_next = {wr_beat[1:0], wr_slot, wr_beat[3:2], wr_data};

  rse_clock_gate #(
    .CLONES (WRITE_CLONES)
  ) u_in_gate (
    .clk     (core_clk),
    .enable  (wr_next),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  for (genvar c = 0; c < WRITE_CLONES; c++) begin : g_in
    localparam int LOW = c * WRITE_BITS / WRITE_CLONES;
    localparam int HIGH = (c + 1) * WRITE_BITS / WRITE_CLONES;
    logic [HIGH-LOW-1:0] part;

    always_ff @(posedge in_clk[c]) begin
      part <= in_next[HIGH-1:LOW];
    end

    assign in_word[HIGH-1:LOW] = part;
  end

  assign in_bank = in_word[WRITE_BITS-1:WRITE_BITS-2];
  assign in_addr = in_word[BEAT_BITS+ADDR_BITS-1:BEAT_BITS];
  assign in_data = in_word[BEAT_BITS-1:0];

  // decode the read request
  // rd_req, rd_slot and rd_beat come straight from registers in the output
  // unit, so the macro pins see one select level behind a flop.
  logic [1:0] rd_bank;
  logic [ADDR_BITS-1:0] rd_addr;
  logic [BANKS-1:0] bank_read;

  assign rd_bank = rd_beat[1:0];
  assign rd_addr = {rd_slot, rd_beat[3:2]};

  // hold pending writes
  // Each bank keeps its next write in a head register that drives the macro
  // pins, and one spare entry serves all banks. Reads walk the banks in
  // order and writes come one per cycle, so a bank is busy for at most two
  // cycles in a row and no more than one bank at a time has a second write
  // waiting.
  logic [BANKS-1:0] head_valid;
  logic [ADDR_BITS-1:0] head_addr [BANKS];
  logic [BEAT_BITS-1:0] head_data [BANKS];
  logic spare_valid;
  logic [1:0] spare_bank;
  logic [ADDR_BITS-1:0] spare_addr;
  logic [BEAT_BITS-1:0] spare_data;

  logic [BANKS-1:0] drain;
  logic [BANKS-1:0] in_here;
  logic [BANKS-1:0] spare_here;
  logic [BANKS-1:0] head_from_spare;
  logic [BANKS-1:0] head_from_in;
  logic [BANKS-1:0] head_load;
  logic [BANKS-1:0] head_wake;
  logic in_to_spare;
  logic spare_leaves;
  logic spare_wake;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [HEAD_BITS-1:0] head_next;
    logic [HEAD_BITS-1:0] head_word;

    // give the bank to a read
    assign bank_read[b] = rd_req && rd_bank == b;
    assign drain[b] = head_valid[b] && !bank_read[b];

    // choose the next head
    assign in_here[b] = in_valid && in_bank == b;
    assign spare_here[b] = spare_valid && spare_bank == b;
    assign head_from_spare[b] = drain[b] && spare_here[b];
    assign head_from_in[b] = in_here[b] && (!head_valid[b] || (drain[b] && !spare_here[b]));
    assign head_load[b] = head_from_spare[b] || head_from_in[b];
    assign head_next = head_from_spare[b] ? {spare_addr, spare_data} : {in_addr, in_data};

    // wake the head a cycle early
    assign head_wake[b] = (wr_valid && wr_beat[1:0] == b) || in_here[b] || spare_here[b];

    rse_gated_reg #(.WIDTH(HEAD_BITS), .CLONES(5)) u_head (
      .clk     (core_clk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .wake    (head_wake[b]),
      .load    (head_load[b]),
      .d       (head_next),
      .q       (head_word)
    );

    assign head_addr[b] = head_word[HEAD_BITS-1:BEAT_BITS];
    assign head_data[b] = head_word[BEAT_BITS-1:0];

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        head_valid[b] <= 1'b0;
      end else begin
        head_valid[b] <= head_load[b] || (head_valid[b] && !drain[b]);
      end
    end
  end

  // fill the shared spare
  logic [SPARE_BITS-1:0] spare_word;

  assign in_to_spare = in_valid && !head_from_in[in_bank];
  assign spare_leaves = |head_from_spare;
  assign spare_wake = wr_valid && (head_valid[wr_beat[1:0]] || (in_valid && in_bank == wr_beat[1:0]));

  rse_gated_reg #(.WIDTH(SPARE_BITS), .CLONES(5)) u_spare (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (spare_wake),
    .load    (in_to_spare),
    .d       ({in_bank, in_addr, in_data}),
    .q       (spare_word)
  );

  assign spare_bank = spare_word[SPARE_BITS-1:SPARE_BITS-2];
  assign spare_addr = spare_word[BEAT_BITS+ADDR_BITS-1:BEAT_BITS];
  assign spare_data = spare_word[BEAT_BITS-1:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= in_to_spare || (spare_valid && !spare_leaves);
    end
  end

  // drive the macro pins
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [ADDR_BITS-1:0] bank_addr [BANKS];
  logic [BEAT_BITS-1:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign bank_ce[b] = bank_read[b] || head_valid[b];
    assign bank_we[b] = !bank_read[b];
    assign bank_addr[b] = bank_read[b] ? rd_addr : head_addr[b];
  end

  rse_sram_256x128 bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (head_data[0]),
    .rdata (bank_rdata[0])
  );

  rse_sram_256x128 bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (head_data[1]),
    .rdata (bank_rdata[1])
  );

  rse_sram_256x128 bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (head_data[2]),
    .rdata (bank_rdata[2])
  );

  rse_sram_256x128 bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (head_data[3]),
    .rdata (bank_rdata[3])
  );

  // forward pending writes
  // A read of a beat whose write still waits returns the waiting data, and
  // the spare is newer than the head. Neither entry can change in the cycle
  // after the read, because the read kept its bank from draining, so the
  // data is selected only then.
  logic hit_head;
  logic hit_spare;
  logic read_q;
  logic [1:0] read_bank_q;
  logic read_head_q;
  logic read_spare_q;

  assign hit_head = head_valid[rd_bank] && head_addr[rd_bank] == rd_addr;
  assign hit_spare = spare_valid && spare_bank == rd_bank && spare_addr == rd_addr;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
      read_head_q <= 1'b0;
      read_spare_q <= 1'b0;
    end else begin
      read_q <= rd_req;
      read_head_q <= rd_req && hit_head && !hit_spare;
      read_spare_q <= rd_req && hit_spare;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank_q <= rd_bank;
  end

  // register the read data
  logic [BEAT_BITS-1:0] read_next;

  always_comb begin
    if (read_spare_q) begin
      read_next = spare_data;
    end else if (read_head_q) begin
      read_next = head_data[read_bank_q];
    end else begin
      read_next = bank_rdata[read_bank_q];
    end
  end

  // The gate opens exactly in the cycles after a read, so the register
  // loads on every gated edge and needs no hold path.
  rse_gated_reg #(.WIDTH(BEAT_BITS)) u_read_data (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (rd_req),
    .load    (1'b1),
    .d       (read_next),
    .q       (rd_data)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= read_q;
    end
  end

  // register the busy flag for the branch clock
  logic writing;
  logic reading;

  assign writing = wr_next || wr_valid || in_valid || (head_valid != '0) || spare_valid;
  assign reading = rd_req || read_q || rd_data_valid;

  always_ff @(posedge core_clk) begin
    busy <= core_rst || writing || reading;
  end

endmodule
