// Stream merge

module rse_merge
  import rse_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic [PORTS-1:0]        head_valid,
  input  core_beat_t [PORTS-1:0]  head_beat,
  input  logic [PORTS-1:0]        head_burst,
  output logic [PORTS-1:0]        head_pop,
  output core_beat_t              out_beat,
  output logic                    out_next,
  output logic                    busy
);

  localparam int DATA_CLONES = 5;

  // track bursts and turns
  logic in_burst;
  logic burst_port;
  logic [2:0] burst_left;
  logic last_port;
  logic popped;
  logic popped_port;

  // A burst goes on until BURST_BEATS beats are out or the beat popped last
  // cycle ended the fragment. Its beats are staged, so no check is needed.
  logic burst_on;
  logic pick;
  logic start;

  assign burst_on = in_burst && (burst_left != 3'd0) && !head_beat[burst_port].eop;
  assign pick = (head_valid == 2'b11) ? !last_port : head_valid[1];
  assign start = !burst_on && (head_valid != 2'b00);

  always_comb begin
    head_pop = 2'b00;
    if (burst_on) begin
      head_pop[burst_port] = 1'b1;
    end else if (start) begin
      head_pop[pick] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_burst <= 1'b0;
      burst_port <= 1'b0;
      burst_left <= '0;
      last_port <= 1'b0;
      popped <= 1'b0;
      popped_port <= 1'b0;
    end else begin
      if (burst_on) begin
        burst_left <= burst_left - 3'd1;
      end else if (start) begin
        in_burst <= head_burst[pick];
        burst_port <= pick;
        burst_left <= 3'(BURST_BEATS - 1);
        last_port <= pick;
      end else begin
        in_burst <= 1'b0;
      end
      popped <= head_pop != 2'b00;
      popped_port <= head_pop[1];
    end
  end

  // The bonding units give a popped beat one cycle after its pop, so the
  // output register takes it then, behind a gate opened by the pop.
  core_beat_t beat;
  logic [DATA_CLONES-1:0] data_clk;

  assign beat = head_beat[popped_port];

  rse_clock_gate #(
    .CLONES (DATA_CLONES)
  ) u_data_gate (
    .clk     (core_clk),
    .enable  (head_pop != 2'b00),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  logic [BEAT_BITS-1:0] out_data;

  for (genvar c = 0; c < DATA_CLONES; c++) begin : g_data
    localparam int LOW = c * BEAT_BITS / DATA_CLONES;
    localparam int HIGH = (c + 1) * BEAT_BITS / DATA_CLONES;
    logic [HIGH-LOW-1:0] part;

    always_ff @(posedge data_clk[c]) begin
      part <= beat.data[HIGH-1:LOW];
    end

    assign out_data[HIGH-1:LOW] = part;
  end

  // register the beat flags
  logic out_valid;
  logic out_port;
  logic out_sop;
  logic out_eop;
  logic out_abort;
  logic out_poison;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_port <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_abort <= 1'b0;
      out_poison <= 1'b0;
    end else begin
      out_valid <= popped;
      out_port <= popped_port;
      out_sop <= popped && beat.sop;
      out_eop <= popped && beat.eop;
      out_abort <= popped && beat.abort;
      out_poison <= popped && beat.poison;
    end
  end

  // warn of a beat in the next cycle
  assign out_next = popped;

  // register the busy flag for the branch clock
  always_ff @(posedge core_clk) begin
    busy <= core_rst || (head_valid != 2'b00) || in_burst || popped || out_valid;
  end

  assign out_beat = '{
    valid:  out_valid,
    port:   out_port,
    sop:    out_sop,
    eop:    out_eop,
    abort:  out_abort,
    poison: out_poison,
    data:   out_data
  };

endmodule
