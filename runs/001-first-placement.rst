Run 1: first placement of the full design
=========================================

The first synthesis of the complete RTL was taken through floorplan, global
placement, detailed placement and repair at both corners. The RTL was that of
commit 6c4c6ae, and the flow scripts were those committed in 3d20e42, run from
the working tree before that commit.

Synthesis gave 98,204 cells and 21,100 um2 with macros. Of these, 35,235 cells
are the Toeplitz array, of which only hash bits 9:0 reach an output (the
indirection index), so the floorplan step removed 22 of its 32 bit columns as
dead logic before the outline was taken. The placed design has 75,855 cells
and 4,917 taps.

.. code-block:: text

   check_floorplan: core 161.95 x 216.00 um, height:width 1.334
   check_floorplan: utilization 52.66% of floorplan cells, 53.10% with placement buffers
   check_floorplan: 26 chains for one in every 600 flops of a domain, 26 scan inputs
   worst slack max 71.80
   worst slack min 4.97
   tns max 0.00
   [INFO RSZ-0032] Inserted 814 hold buffers.

Setup was met in every group at the slow corner with placement parasitics,
ideal clocks, 5% derates and the specification's uncertainties. The closest
core_clk paths run from the flow RAM's read data through the flow-state update
to the write-back register, as the plan expected.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack, ps
     - Worst path
   * - core_clk
     - +71.8
     - ``u_reasm/flow_ram`` read data to ``u_reasm/u_flow/write_low``
   * - core_clk, port
     - +93.5
     - ``m_axis_tready`` to ``u_out/u_output``
   * - cfg_clk
     - +220.9
     - ``u_reasm/u_flow/clear_active`` to ``u_cfg/u_read_response``
   * - cfg_clk_out
     - +559.9
     - ``s_axil_arready``
   * - lane0_clk to lane3_clk
     - +3,292 or more
     - ``u_laneN/u_buffer`` write pointer
   * - buffer read bound (941 ps)
     - +437.7
     - ``u_lane0/u_buffer`` entry to ``u_bond0``

A first repair with a hold margin of 15 ps put a buffer on 4,807 scan-in
connections, because scan_en is left free in the flow so that shift paths get
hold repair, and the clocks are still ideal. That repair stopped on an error
in the repair hook. The database above was repaired with a margin of 5 ps and
has 814 hold buffers.

Not checked in this run: clock trees, routing, extracted parasitics, the fast
corner's setup, and the shift mode's timing beyond hold repair.
