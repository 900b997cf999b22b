Run 2: placement from a clean start
===================================

The RTL of commit 6c4c6ae and the flow of commit 3d20e42 were taken from an
empty build folder through ``make place``: synthesis, floorplan with the scan
flop swap, macros, regions, taps and power grid, global placement with scan
stitching, and detailed placement with repair at the slow and fast corners.
It is the database behind the picture in the README.

.. code-block:: text

   check_floorplan: core 161.24 x 214.92 um, height:width 1.333
   check_floorplan: utilization 52.40% in the floorplan, 53.46% placed
   check_floorplan: 26 chains for one in every 600 flops of a domain, 26 scan inputs
   check_floorplan: PASS
   [INFO GPL-0042] Number of overflowed tiles: 278 (0.26%)
   [INFO RSZ-0032] Inserted 803 hold buffers.
   worst slack max 77.59
   worst slack min 5.09
   tns max 0.00

Every group meets setup at the slow corner with placement parasitics, ideal
clocks, 5% derates and the specification's uncertainties, and hold is met at
both corners. All figures rest on the typical-only SRAM models and are
estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 1, ps
     - Run 2, ps
     - Worst path in run 2
   * - core_clk
     - +71.8
     - +77.6
     - ``u_cfg/ctrl_enable`` through about 20 levels to ``u_reasm/u_flow/issue_slot``
   * - cfg_clk
     - +220.9
     - +257.4
     - ``u_reasm`` to ``u_cfg/u_read_response``
   * - cfg_clk_out
     - +559.9
     - +548.3
     - ``s_axil_rdata[16]``
   * - lane clocks
     - +3,292
     - +3,355
     - ``u_laneN/u_buffer`` write pointer
   * - buffer read bound
     - +437.7
     - +368.6
     - ``u_lane0/u_buffer`` entry to ``u_bond0``
   * - hold, SS and FF
     - +5.0
     - +5.1
     -

The next closest core_clk paths are ``u_reasm/u_flow/issue_slot`` into the
flow RAM address (+79.6 ps) and the flow RAM read data into the write-back
register. ``signoff run --early`` on the placed database passed lock,
placement (taps), exceptions, constrained and sdc.

The picture shows two things left alone in this run. The counters
(``u_stats``, grey) were placed north-west, outside their guide, because the
placer has no soft regions and the guides act only through the starting
positions. The south-west corner between bonding and the first bank is
sparsely used. Neither costs timing here.

Not run: clock trees, routing, extraction, DRC, IR drop and the full sign-off.
