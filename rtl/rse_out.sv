// AXI4-Stream output

module rse_out
  import rse_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 rel_valid,
  output logic                 rel_ready,
  input  release_t             rel_desc,
  output logic                 rd_req,
  output logic [5:0]           rd_slot,
  output logic [3:0]           rd_beat,
  input  logic                 rd_data_valid,
  input  logic [BEAT_BITS-1:0] rd_data,
  output logic                 free_valid,
  output logic [5:0]           free_slot,
  output logic [BEAT_BITS-1:0] m_axis_tdata,
  output logic [15:0]          m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  output logic [5:0]           m_axis_tdest,
  output logic [7:0]           m_axis_tid,
  output logic [15:0]          m_axis_tuser,
  input  logic                 m_axis_tready,
  output logic                 busy
);

  localparam int RELEASE_BITS = $bits(release_t);
  localparam int SIDE_BITS = 1 + 6 + 8 + 15;
  localparam int QUEUE_BITS = BEAT_BITS + SIDE_BITS;
  localparam int OUT_BITS = BEAT_BITS + 16 + SIDE_BITS - 1;
  localparam int QUEUE_DEPTH = 4;

  // A credit is held from the read decision to the transfer at the pins.
  // That loop is five cycles long (decision, issue register, SRAM, bank
  // register, output register), so five credits keep one beat per cycle,
  // and the queue behind the output register holds the four beats that can
  // still land after tready falls.
  localparam logic [2:0] CREDITS = 3'd5;

  // accept a release
  // rel_ready is raised one cycle after rel_valid, so the descriptor
  // register gets its gate enable from rel_valid a cycle ahead.
  logic next_valid;
  logic next_valid_d;
  release_t next_release;
  logic accept;
  logic current_valid;
  release_t current_release;
  logic current_take;
  logic current_done;

  assign accept = rel_valid && rel_ready;
  assign next_valid_d = accept || (next_valid && !current_take);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rel_ready <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      rel_ready <= rel_valid && !next_valid_d;
      next_valid <= next_valid_d;
    end
  end

  rse_gated_reg #(.WIDTH(RELEASE_BITS), .CLONES(2)) u_next (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (rel_valid),
    .load    (accept),
    .d       (rel_desc),
    .q       (next_release)
  );

  // take the next release
  assign current_take = next_valid && (!current_valid || current_done);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= current_take || (current_valid && !current_done);
    end
  end

  rse_gated_reg #(.WIDTH(RELEASE_BITS), .CLONES(2)) u_current (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (next_valid || accept),
    .load    (current_take),
    .d       (next_release),
    .q       (current_release)
  );

  // decide on a read
  logic [2:0] occupied;
  logic [3:0] current_beat;
  logic issue;
  logic issue_last;
  logic transfer;

  assign issue = current_valid && occupied < CREDITS;
  assign issue_last = current_release.error || current_beat == current_release.beats - 4'd1;
  assign current_done = issue && issue_last;
  assign transfer = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge core_clk) begin
    if (core_rst || current_done) begin
      current_beat <= 4'd0;
    end else if (issue) begin
      current_beat <= current_beat + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      occupied <= 3'd0;
    end else begin
      occupied <= occupied + {2'b00, issue} - {2'b00, transfer};
    end
  end

  // register the issued beat
  // An error record takes one beat in the pipeline, reads no bank, and
  // carries only its tuser error bit.
  logic issue_valid;
  logic [SIDE_BITS-1:0] issue_side;
  logic [SIDE_BITS-1:0] issue_side_q;
  logic [14:0] user;

  assign user = current_release.error ? 15'h0400 : {current_release.index, 1'b0, current_release.last, current_release.first, current_release.length};
  assign issue_side = {issue_last, current_release.ring, current_release.flow, user};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      issue_valid <= issue;
      rd_req <= issue && !current_release.error;
    end
  end

  rse_gated_reg #(.WIDTH(6 + 4 + SIDE_BITS), .CLONES(2)) u_issue (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (current_valid || next_valid),
    .load    (issue),
    .d       ({current_release.slot, current_beat, issue_side}),
    .q       ({rd_slot, rd_beat, issue_side_q})
  );

  // free a slot after its last read
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= rd_req && issue_side_q[SIDE_BITS-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_req && issue_side_q[SIDE_BITS-1]) begin
      free_slot <= rd_slot;
    end
  end

  // carry the side fields with the read
  // These registers and the queue entries load on every gated edge, because
  // their gates open in exactly the cycles that carry a beat.
  logic read_valid;
  logic [SIDE_BITS-1:0] read_side;
  logic land_valid_q;
  logic [SIDE_BITS-1:0] land_side;
  logic land_error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      land_valid_q <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      land_valid_q <= read_valid;
    end
  end

  rse_gated_reg #(.WIDTH(SIDE_BITS)) u_read_side (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (issue),
    .load    (1'b1),
    .d       (issue_side_q),
    .q       (read_side)
  );

  rse_gated_reg #(.WIDTH(SIDE_BITS)) u_land_side (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (issue_valid),
    .load    (1'b1),
    .d       (read_side),
    .q       (land_side)
  );

  // assemble the landing beat
  logic land_valid;
  logic [QUEUE_BITS-1:0] land_entry;

  assign land_error = land_side[10];
  assign land_valid = land_valid_q && (land_error || rd_data_valid);
  assign land_entry = {land_error ? {BEAT_BITS{1'b0}} : rd_data, land_side};

  // queue beats behind the output register
  // Every landing beat is written at the write pointer, even when it also
  // goes straight to the output register, so the entry enables are known a
  // cycle ahead and never depend on tready.
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer_next;
  logic pending;
  logic [QUEUE_DEPTH-1:0][QUEUE_BITS-1:0] queue_entry;

  assign write_pointer_next = write_pointer + {2'b00, land_valid};
  assign pending = write_pointer != read_pointer;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_wake;
    logic [QUEUE_BITS-1:0] entry_word;

    assign entry_wake = read_valid && write_pointer_next[1:0] == e;

    rse_gated_reg #(.WIDTH(QUEUE_BITS), .CLONES(5)) u_entry (
      .clk     (core_clk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .wake    (entry_wake),
      .load    (1'b1),
      .d       (land_entry),
      .q       (entry_word)
    );

    assign queue_entry[e] = entry_word;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // load the output register
  // tready goes only into this register's load select, its valid flag, the
  // read pointer and the credit count, and everything else settles before it.
  logic out_load;
  logic out_fill;
  logic out_wake;
  logic [QUEUE_BITS-1:0] out_entry;
  logic [BEAT_BITS-1:0] out_data;
  logic out_last;
  logic [5:0] out_ring;
  logic [7:0] out_flow;
  logic [14:0] out_user;
  logic [15:0] out_keep;
  logic [OUT_BITS-1:0] out_word;

  assign out_entry = pending ? queue_entry[read_pointer[1:0]] : land_entry;
  assign {out_data, out_last, out_ring, out_flow, out_user} = out_entry;

  // expand tkeep from the length
  always_comb begin
    if (out_user[10]) begin
      out_keep = 16'h0000;
    end else if (!out_last || out_user[3:0] == 4'd0) begin
      out_keep = 16'hFFFF;
    end else begin
      out_keep = 16'hFFFF >> (5'd16 - {1'b0, out_user[3:0]});
    end
  end

  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign out_fill = out_load && (pending || land_valid);
  assign out_wake = read_valid || write_pointer_next != read_pointer;

  rse_gated_reg #(.WIDTH(OUT_BITS), .CLONES(6)) u_output (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wake    (out_wake),
    .load    (out_fill),
    .d       ({out_data, out_keep, out_ring, out_flow, out_user}),
    .q       (out_word)
  );

  // keep tlast beside tvalid
  // tlast is a control output, so it takes a reset. The output register has
  // none and would leave tlast unknown until the first beat.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      read_pointer <= 3'd0;
    end else begin
      if (out_load) begin
        m_axis_tvalid <= pending || land_valid;
      end
      if (out_fill) begin
        m_axis_tlast <= out_last;
      end
      read_pointer <= read_pointer + {2'b00, out_fill};
    end
  end

  assign m_axis_tdata = out_word[OUT_BITS-1:OUT_BITS-BEAT_BITS];
  assign m_axis_tkeep = out_word[SIDE_BITS+14:SIDE_BITS-1];
  assign m_axis_tdest = out_word[SIDE_BITS-2:SIDE_BITS-7];
  assign m_axis_tid = out_word[SIDE_BITS-8:SIDE_BITS-15];
  assign m_axis_tuser = {1'b0, out_word[14:0]};

  // register the busy flag for the branch clock
  // The credit count covers every beat from its read decision until it
  // leaves the pins.
  logic offered;
  logic moving;

  assign offered = rel_valid || rel_ready || next_valid || current_valid;
  assign moving = issue_valid || rd_req || read_valid || land_valid_q || pending || (occupied != 3'd0) || m_axis_tvalid || free_valid;

  always_ff @(posedge core_clk) begin
    busy <= core_rst || offered || moving;
  end

endmodule
