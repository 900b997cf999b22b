Constraints
===========

The block is timed in two modes, each with its own SDC in ``constraints``.
``rse_func.sdc`` holds the functional mode and ``rse_shift.sdc`` the scan
shift mode. Both source ``rse_common.tcl`` for the derates, the port drivers
and loads and every exception, and ``rse_scan.tcl`` for the scan ports, whose
chains per clock domain are listed once in ``rse_chains.tcl``. Times are in
ps and capacitances in fF, the units of the ASAP7 libraries.

The flow reads the functional SDC. Sign-off reads both, from the repository
root. Every query in them stops with an error when it matches nothing, so
when you rename a register that a constraint names, you see a failed read
rather than a lost constraint.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 13 13

   * - Clock
     - Source
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``core_clk`` pin
     - 941.18
     - 10000
     - 30 (shift 150)
     - 10
   * - ``cfg_clk``
     - output of ``u_clk/u_bypass``
     - 1882.36, core_clk divided by 2
     - 10000, core_clk through the bypass
     - 50 (shift 150)
     - 10
   * - ``cfg_clk_out``
     - ``cfg_clk_out`` pin, from ``cfg_clk``
     - 1882.36
     - 10000
     - 50 (shift 150)
     - 10
   * - ``lane0_clk`` to ``lane3_clk``
     - their own pins
     - 6600.7
     - 10000
     - 150
     - 10

``scan_mode`` is held at 0 in the functional mode and at 1 in shift, so the
bypass mux passes exactly one clock and ``cfg_clk`` is defined once, on the
mux output. Defining it there, on the gate after the divider's clock gate,
keeps the tree builder away from a generated clock on the clock gate's own
output. In the functional mode it has the edges 1, 2 and 5 of core_clk: it
rises with core_clk, falls with it, and skips the next pulse.
``scan_en`` is held at 0 in the functional mode and at 1 in shift, where it
opens every clock gate.

The lane clocks are asynchronous to each other and to ``core_clk``. No clock
groups are declared, so every path between them must be covered by one of
the exceptions below. The flow fails when one is not.


Derates, drivers and loads
--------------------------

Every cell and net delay is derated by 5% early and late. The four SRAM
macros have only a typical view, so their own cell delays carry 10%.

Every input, the clock pins included, is driven by ``BUFx4_ASAP7_75t_R``,
and every output drives 5 fF.


Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off SDC helpers), except the lane inputs,
which count from the lane clock at its pin because the PHY abuts and
forwards the clock with its data.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 28

   * - Ports
     - Clock
     - Delay, max
     - Delay, min
     - Left inside the block
   * - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk`` at the pin
     - 2600
     - 0
     - 6600.7 - 2600 - 150 = 3850.7 to the input register
   * - ``m_axis_t*`` outputs
     - ``core_clk``
     - 470
     - 0
     - 941.18 - 470 - 30 = 441.2 from the output register
   * - ``m_axis_tready``
     - ``core_clk``
     - 425
     - 0
     - 941.18 - 425 - 30 = 486.2 to its register
   * - ``s_axil_*`` inputs and outputs
     - ``cfg_clk_out``
     - 1030
     - 0
     - 1882.36 - 1030 - 50 = 802.4 from or to the pin clock
   * - ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 40% of the period
     - 0
     - 376.5 in func, 4000 in shift
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k
     - 40% of the period
     - 0
     - 376.5 on core, 752.9 on cfg, 2640.3 on a lane in func, 4000 in shift
   * - reset pins
     - their own domain's clock
     - 0
     - 0
     - bounded by the reset exception below
   * - ``cfg_clk_out``
     - ``cfg_clk``
     - 0 (shift 4000)
     - 0
     - the forwarded clock leaves within its period

In shift every data port is given 4000, 40% of the 10 ns shift period,
against its own clock. Hold at the lane inputs rests on the input delay of
0 against the clock at the pin, so a lane input needs a path delay longer
than the lane tree's insertion delay plus the hold time. The lane trees are
kept shallow inside their fences for that reason, and hold repair adds the
rest.

The budgets count from the register at the mean clock arrival, and that
register and its arrival change once the trees are routed. A chain input
that reaches its flop through the port buffer alone has no other cell that
the ECO could slow, and in run 45 one missed hold at FF by 0.081 ps after
the flow's 10 ps margin. The flow's hold sessions therefore give the chain
inputs a minimum input delay of -20 ps (``RSE_SCAN_HOLD_MARGIN``, through
``::rse_scan_hold_margin`` in ``rse_scan.tcl``). Sign-off, the views and the
ECO read the constraints with 0.


Scan chains
-----------

A chain never leaves its clock domain, so each pair of scan ports is timed on
the clock of its chain. Chains are numbered in this order, one for every 600
flops of a domain, rounded up.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Domain
     - Chains
     - Scan ports
   * - ``lane0_clk`` to ``lane3_clk``
     - 2 each
     - 0 and 1 for lane 0, up to 6 and 7 for lane 3
   * - ``cfg_clk``
     - 1
     - 8
   * - ``core_clk``
     - 19
     - 9 to 27

The stitcher warns and the floorplan check fails when the flop counts of a
layout ask for another allotment, so the table, the scan ports and the chains
cannot drift apart unnoticed.


Exceptions
----------

Every exception bounds a crossing and keeps that bound. Each
``set_max_delay`` is given with ``-ignore_clock_latency`` and is paired with
a ``set_false_path -hold`` on the same points, because the two clocks have
no phase relation. They are the same in both modes, and each stands with
its reason in ``rse_common.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 8 10

   * - Crossing
     - From
     - To
     - Bound
     - Count
   * - Gray write pointer
     - ``u_laneN/u_buffer/write_gray``
     - ``u_laneN/u_buffer/u_write_sync`` first stage
     - 750
     - 4
   * - Gray read pointer
     - ``u_laneN/u_buffer/read_gray``
     - ``u_laneN/u_buffer/u_read_sync`` first stage
     - 750
     - 4
   * - Buffer read
     - ``u_laneN/u_buffer`` entry flops
     - every ``core_clk`` register
     - 941
     - 4
   * - Sync error toggle
     - ``u_laneN/error_toggle``
     - ``u_error_sync`` first stage
     - 941
     - 4
   * - Wake toggle
     - ``u_laneN/u_buffer/wake_toggle``
     - ``u_wake_sync`` first stage
     - 941
     - 4
   * - Reset pins
     - ``core_rst_n``, ``cfg_rst_n``, ``laneN_rst_n``
     - their reset synchronizers
     - 941
     - 1

The Gray pointers are bounded to 750 ps from the launch flop to the first
synchronizer flop, which is the specification's bound and keeps the bits of
one pointer well inside a core cycle of each other. An entry of an elastic
buffer is read only once the synchronized write pointer shows it, which is
two core cycles or more after its write, so the read mux into the bonded
word is bounded to one core period. The sync error toggle and the wake
toggle change at most once a lane cycle, and both are synchronized at the
core_clk root so that they are seen while every branch gate is closed. The
reset pins are asserted asynchronously and released through their
synchronizers, and each reaches nothing else.
