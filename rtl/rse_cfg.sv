// AXI4-Lite configuration registers

module rse_cfg
  import rse_pkg::*;
(
  input  logic                      cfg_clk,
  input  logic                      cfg_rst,
  input  logic                      scan_en,
  input  logic [AXIL_ADDR_BITS-1:0] s_axil_awaddr,
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [AXIL_ADDR_BITS-1:0] s_axil_araddr,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  input  logic                      core_ready,
  input  logic [PORTS-1:0]          port_aligned,
  output logic [KEY_BITS-1:0]       key,
  output logic                      ctrl_enable,
  output logic [15:0]               age_limit,
  output logic                      tbl_req,
  output logic                      tbl_write,
  output logic [7:0]                tbl_addr,
  output logic [31:0]               tbl_wdata,
  input  logic                      tbl_ack,
  input  logic [31:0]               tbl_rdata,
  output logic                      cnt_req,
  output logic [4:0]                cnt_addr,
  input  logic                      cnt_ack,
  input  logic [31:0]               cnt_rdata,
  output logic                      cnt_clear,
  output logic                      busy
);

  localparam int KEY_WORDS = KEY_BITS / 32;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [15:0] AGE_RESET = 16'd16;

  typedef enum logic [2:0] {
    KIND_CTRL,
    KIND_STATUS,
    KIND_AGE,
    KIND_CLEAR,
    KIND_KEY,
    KIND_COUNTER,
    KIND_TABLE,
    KIND_NONE
  } kind_t;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_EXEC,
    STEP_WAIT,
    STEP_RESP
  } step_t;

  // map a word address to its register
  function automatic kind_t decode(input logic [9:0] word);
    if (word == 10'h000) begin
      return KIND_CTRL;
    end else if (word == 10'h001) begin
      return KIND_STATUS;
    end else if (word == 10'h002) begin
      return KIND_AGE;
    end else if (word == 10'h003) begin
      return KIND_CLEAR;
    end else if (word[9:4] == 6'h01 && word[3:0] < 4'(KEY_WORDS)) begin
      return KIND_KEY;
    end else if (word[9:6] == 4'h1 && word[5:0] < 6'(EVENTS)) begin
      return KIND_COUNTER;
    end else if (word[9:8] == 2'b01) begin
      return KIND_TABLE;
    end else begin
      return KIND_NONE;
    end
  endfunction

  function automatic logic core_side(input kind_t kind);
    return kind == KIND_CLEAR || kind == KIND_COUNTER || kind == KIND_TABLE;
  endfunction

  // merge written bytes into a word
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      word[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return word;
  endfunction

  // register the valid pins
  logic aw_valid_q;
  logic w_valid_q;
  logic ar_valid_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= s_axil_awvalid;
      w_valid_q <= s_axil_wvalid;
      ar_valid_q <= s_axil_arvalid;
    end
  end

  // capture address and data
  // The master holds address and data while valid is high and ready low,
  // so these registers are clocked only while a valid pin is high, and they
  // take the pins one cycle after the valid flag.
  logic aw_have;
  logic w_have;
  logic ar_have;
  logic aw_open;
  logic w_open;
  logic ar_open;
  logic address_clk;
  logic [1:0] data_clk;
  logic [9:0] aw_word;
  logic [9:0] ar_word;
  logic [31:0] w_data;
  logic [3:0] w_strb;

  assign aw_open = !aw_have && !s_axil_awready;
  assign w_open = !w_have && !s_axil_wready;
  assign ar_open = !ar_have && !s_axil_arready;

  rse_clock_gate #(.CLONES(1)) u_address_gate (
    .clk     (cfg_clk),
    .enable  (s_axil_awvalid || s_axil_arvalid),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (aw_open) begin
      aw_word <= s_axil_awaddr[AXIL_ADDR_BITS-1:2];
    end
    if (ar_open) begin
      ar_word <= s_axil_araddr[AXIL_ADDR_BITS-1:2];
    end
  end

  rse_clock_gate #(.CLONES(2)) u_data_gate (
    .clk     (cfg_clk),
    .enable  (s_axil_wvalid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  logic [15:0] w_data_low;
  logic [15:0] w_data_high;

  always_ff @(posedge data_clk[0]) begin
    if (w_open) begin
      w_data_low <= s_axil_wdata[15:0];
    end
  end

  always_ff @(posedge data_clk[1]) begin
    if (w_open) begin
      w_data_high <= s_axil_wdata[31:16];
      w_strb <= s_axil_wstrb;
    end
  end

  assign w_data = {w_data_high, w_data_low};

  // accept the channels
  // Each ready is a one-cycle pulse, given only while the captured request
  // is still open, and the channel then stays closed until its response is
  // taken. Core-side registers also wait for core_ready.
  logic aw_seen;
  logic w_seen;
  logic ar_seen;
  kind_t wr_kind;
  kind_t rd_kind;
  logic write_done;
  logic read_done;

  assign wr_kind = decode(aw_word);
  assign rd_kind = decode(ar_word);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_seen <= 1'b0;
      w_seen <= 1'b0;
      ar_seen <= 1'b0;
    end else begin
      aw_seen <= aw_open && aw_valid_q;
      w_seen <= w_open && w_valid_q;
      ar_seen <= ar_open && ar_valid_q;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= aw_seen && aw_open && (!core_side(wr_kind) || core_ready);
      s_axil_wready <= w_seen && w_open;
      s_axil_arready <= ar_seen && ar_open && (!core_side(rd_kind) || core_ready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || write_done) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
    end else begin
      aw_have <= aw_have || s_axil_awready;
      w_have <= w_have || s_axil_wready;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || read_done) begin
      ar_have <= 1'b0;
    end else begin
      ar_have <= ar_have || s_axil_arready;
    end
  end

  // check the core request channels
  logic tbl_idle;
  logic cnt_idle;
  logic rd_tbl_post;
  logic wr_tbl_post;
  logic cnt_post;
  logic clear_fire;

  assign tbl_idle = tbl_req == tbl_ack;
  assign cnt_idle = cnt_req == cnt_ack;

  // step through a write
  // COUNTER_CLEAR is a core-side register, so an access to it that a core
  // reset overtakes waits in EXEC until core_ready, like TABLE and the
  // counters. The clear toggles once, in the cycle that finishes the write.
  step_t wr_step;
  logic wr_start;
  logic wr_exec;
  logic wr_finish;
  logic [1:0] wr_resp;
  logic [3:0] key_index;

  assign wr_start = wr_step == STEP_IDLE && aw_have && w_have;
  assign wr_exec = wr_step == STEP_EXEC && !cfg_rst;
  assign key_index = aw_word[3:0];
  assign clear_fire = wr_exec && wr_kind == KIND_CLEAR && w_data[0];

  always_comb begin
    wr_finish = 1'b0;
    wr_resp = RESP_OKAY;
    wr_tbl_post = 1'b0;
    if (wr_exec) begin
      if (wr_kind == KIND_NONE || wr_kind == KIND_STATUS || wr_kind == KIND_COUNTER) begin
        wr_finish = 1'b1;
        wr_resp = RESP_SLVERR;
      end else if (wr_kind == KIND_CLEAR) begin
        wr_finish = core_ready;
      end else if (wr_kind != KIND_TABLE) begin
        wr_finish = 1'b1;
      end else if (w_strb != 4'hF) begin
        wr_finish = 1'b1;
        wr_resp = RESP_SLVERR;
      end else begin
        wr_tbl_post = core_ready && tbl_idle && !rd_tbl_post;
      end
    end else if (wr_step == STEP_WAIT && !cfg_rst) begin
      wr_finish = core_ready && tbl_idle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      wr_step <= STEP_IDLE;
    end else if (wr_start) begin
      wr_step <= STEP_EXEC;
    end else if (wr_tbl_post) begin
      wr_step <= STEP_WAIT;
    end else if (wr_finish) begin
      wr_step <= STEP_RESP;
    end else if (write_done) begin
      wr_step <= STEP_IDLE;
    end
  end

  // send the write response
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      write_done <= 1'b0;
    end else begin
      if (s_axil_bvalid) begin
        s_axil_bvalid <= !s_axil_bready;
      end else begin
        s_axil_bvalid <= wr_finish;
      end
      if (wr_finish) begin
        s_axil_bresp <= wr_resp;
      end
      write_done <= s_axil_bvalid && s_axil_bready;
    end
  end

  // write control and age limit
  logic control_clk;
  logic control_wake;
  logic control_load;
  logic [31:0] age_word;

  assign control_wake = cfg_rst || (wr_start && (wr_kind == KIND_CTRL || wr_kind == KIND_AGE));
  assign control_load = wr_exec && (wr_kind == KIND_CTRL || wr_kind == KIND_AGE);
  assign age_word = merge({16'h0000, age_limit}, w_data, w_strb);

  rse_clock_gate #(.CLONES(1)) u_control_gate (
    .clk     (cfg_clk),
    .enable  (control_wake),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (cfg_rst) begin
      ctrl_enable <= 1'b0;
      age_limit <= AGE_RESET;
    end else if (control_load) begin
      if (wr_kind == KIND_CTRL && w_strb[0]) begin
        ctrl_enable <= w_data[0];
      end
      if (wr_kind == KIND_AGE) begin
        age_limit <= age_word[15:0];
      end
    end
  end

  // write the Toeplitz key
  // KEY0 bit 31 is K[0], the most significant bit of the key bus.
  logic [KEY_WORDS-1:0][31:0] key_word;

  for (genvar k = 0; k < KEY_WORDS; k++) begin : g_key
    logic key_hit;
    logic [31:0] word;

    assign key_hit = wr_kind == KIND_KEY && key_index == k;

    rse_gated_reg #(.WIDTH(32), .RESETTABLE(1'b1)) u_word (
      .clk     (cfg_clk),
      .rst     (cfg_rst),
      .scan_en (scan_en),
      .wake    (wr_start && key_hit),
      .load    (wr_exec && key_hit),
      .d       (merge(word, w_data, w_strb)),
      .q       (word)
    );

    assign key_word[k] = word;
    assign key[KEY_BITS-1-32*k -: 32] = word;
  end

  // step through a read
  // A core-side access that a core reset interrupts waits for core_ready and
  // then completes. The toggles were held at zero meanwhile, so the channel
  // is idle by then, and the read returns whatever the core side holds.
  step_t rd_step;
  logic rd_start;
  logic rd_exec;
  logic rd_finish;
  logic [1:0] rd_resp;
  logic [31:0] rd_value;

  assign rd_start = rd_step == STEP_IDLE && ar_have;
  assign rd_exec = rd_step == STEP_EXEC && !cfg_rst;

  always_comb begin
    rd_finish = 1'b0;
    rd_resp = RESP_OKAY;
    rd_value = 32'h0000_0000;
    rd_tbl_post = 1'b0;
    cnt_post = 1'b0;
    if (rd_exec) begin
      case (rd_kind)
        KIND_CTRL: begin
          rd_finish = 1'b1;
          rd_value = {31'h0, ctrl_enable};
        end
        KIND_STATUS: begin
          rd_finish = 1'b1;
          rd_value = {29'h0, port_aligned, core_ready};
        end
        KIND_AGE: begin
          rd_finish = 1'b1;
          rd_value = {16'h0000, age_limit};
        end
        KIND_CLEAR: begin
          rd_finish = core_ready;
        end
        KIND_KEY: begin
          rd_finish = 1'b1;
          rd_value = key_word[ar_word[3:0]];
        end
        KIND_COUNTER: begin
          cnt_post = core_ready && cnt_idle;
        end
        KIND_TABLE: begin
          rd_tbl_post = core_ready && tbl_idle;
        end
        default: begin
          rd_finish = 1'b1;
          rd_resp = RESP_SLVERR;
        end
      endcase
    end else if (rd_step == STEP_WAIT && !cfg_rst && core_ready) begin
      if (rd_kind == KIND_TABLE && tbl_idle) begin
        rd_finish = 1'b1;
        rd_value = tbl_rdata;
      end else if (rd_kind == KIND_COUNTER && cnt_idle) begin
        rd_finish = 1'b1;
        rd_value = cnt_rdata;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      rd_step <= STEP_IDLE;
    end else if (rd_start) begin
      rd_step <= STEP_EXEC;
    end else if (rd_tbl_post || cnt_post) begin
      rd_step <= STEP_WAIT;
    end else if (rd_finish) begin
      rd_step <= STEP_RESP;
    end else if (read_done) begin
      rd_step <= STEP_IDLE;
    end
  end

  // send the read response
  logic response_wake;

  assign response_wake = rd_start || rd_exec || rd_step == STEP_WAIT;

  rse_gated_reg #(.WIDTH(34), .CLONES(2), .RESETTABLE(1'b1)) u_read_response (
    .clk     (cfg_clk),
    .rst     (cfg_rst),
    .scan_en (scan_en),
    .wake    (response_wake),
    .load    (rd_finish),
    .d       ({rd_resp, rd_value}),
    .q       ({s_axil_rresp, s_axil_rdata})
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axil_rvalid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (s_axil_rvalid) begin
        s_axil_rvalid <= !s_axil_rready;
      end else begin
        s_axil_rvalid <= rd_finish;
      end
      read_done <= s_axil_rvalid && s_axil_rready;
    end
  end

  // toggle the core requests
  // The toggles are held at zero while the core is in reset or clearing its
  // flow RAM, and each output is its toggle ANDed with core_ready. The core
  // side counts every level change as a request, so it must see a constant
  // zero through its reset and no change after it. A cfg reset alone leaves
  // the toggles as they are, because the core still completes a request in
  // flight and its fields must stay put until the ack.
  logic tbl_toggle;
  logic cnt_toggle;
  logic clear_toggle;

  always_ff @(posedge cfg_clk) begin
    if (!core_ready) begin
      tbl_toggle <= 1'b0;
      cnt_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      if (rd_tbl_post || wr_tbl_post) begin
        tbl_toggle <= !tbl_toggle;
      end
      if (cnt_post) begin
        cnt_toggle <= !cnt_toggle;
      end
      if (clear_fire) begin
        clear_toggle <= !clear_toggle;
      end
    end
  end

  assign tbl_req = tbl_toggle && core_ready;
  assign cnt_req = cnt_toggle && core_ready;
  assign cnt_clear = clear_toggle && core_ready;

  // hold the request fields
  logic [1:0] request_clk;
  logic request_wake;

  assign request_wake = rd_start || rd_exec || wr_start || wr_exec;

  rse_clock_gate #(.CLONES(2)) u_request_gate (
    .clk     (cfg_clk),
    .enable  (request_wake),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk[0]) begin
    if (wr_tbl_post) begin
      tbl_wdata <= w_data;
    end
  end

  always_ff @(posedge request_clk[1]) begin
    if (rd_tbl_post) begin
      tbl_write <= 1'b0;
      tbl_addr <= ar_word[7:0];
    end else if (wr_tbl_post) begin
      tbl_write <= 1'b1;
      tbl_addr <= aw_word[7:0];
    end
    if (cnt_post) begin
      cnt_addr <= ar_word[4:0];
    end
  end

  // register the busy flag for the branch clock
  // A write that holds only its address or only its data is at rest, and
  // the valid pin of the other half opens the branch again at the root.
  logic channels;
  logic stepping;

  assign channels = aw_valid_q || w_valid_q || ar_valid_q || aw_seen || w_seen || ar_seen;
  assign stepping = wr_start || rd_start || (wr_step != STEP_IDLE) || (rd_step != STEP_IDLE);

  always_ff @(posedge cfg_clk) begin
    busy <= cfg_rst || channels || s_axil_awready || s_axil_wready || s_axil_arready || stepping || write_done || read_done;
  end

endmodule
