// Reassembly ageing time base and scan

module rse_reasm_ageing
  import rse_reasm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [15:0] age_limit,

  // open frames, counted from the record updates
  input  logic        count_update,
  input  logic        pending_before,
  input  logic        pending_after,
  input  logic        count_update_next,

  // scan of the flow records
  input  logic        scan_take,
  output logic        scan_pending,
  output logic [7:0]  scan_flow,

  // time in quarters of the age limit
  output logic [3:0]  now,
  output logic [15:0] expired_mask,
  output logic        frames_open
);

  logic [21:0] prescaler;
  logic [8:0]  open_count;
  logic [8:0]  open_count_next;
  logic [8:0]  scan_left;
  logic        ageing_on;
  logic        ageing_on_next;
  logic        tick;

  // count flows with an open frame
  always_comb begin
    open_count_next = open_count;
    if (count_update && pending_after && !pending_before) begin
      open_count_next = open_count + 9'd1;
    end
    if (count_update && !pending_after && pending_before) begin
      open_count_next = open_count - 9'd1;
    end
  end

  // The time base stops while no frame is open, so that an idle link
  // clocks none of this. A stamp is only compared while its frame is open.
  assign ageing_on = (age_limit != 16'd0) && (open_count != 9'd0);
  assign ageing_on_next = (age_limit != 16'd0) && (open_count_next != 9'd0);

  logic [1:0] gclk;

  rse_clock_gate #(.CLONES(2)) u_gate (
    .clk     (core_clk),
    .enable  (core_rst || ageing_on_next || count_update_next),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // a quarter of the limit is age_limit x 64 cycles
  assign tick = ageing_on && (prescaler[21:6] >= age_limit);

  always_ff @(posedge gclk[0]) begin
    if (core_rst) begin
      prescaler <= '0;
      now <= '0;
      open_count <= '0;
    end else begin
      open_count <= open_count_next;
      if (tick) begin
        prescaler <= '0;
        now <= now + 4'd1;
      end else if (ageing_on) begin
        prescaler <= prescaler + 22'd1;
      end
    end
  end

  // scan every record once a quarter
  always_ff @(posedge gclk[1]) begin
    if (core_rst) begin
      scan_left <= '0;
      scan_flow <= '0;
    end else begin
      if (tick) begin
        scan_left <= 9'd256;
      end else if (scan_take) begin
        scan_left <= scan_left - 9'd1;
      end
      if (scan_take) begin
        scan_flow <= scan_flow + 8'd1;
      end
    end
  end

  assign scan_pending = ageing_on && (scan_left != 9'd0);
  assign frames_open = open_count != 9'd0;

  // mark stamps five quarters old
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      expired_mask[k] = ((now - 4'(k)) >= 4'(STALE_QUARTERS));
    end
  end

endmodule
