Integration notes
=================

Caliente-RSE sits between the PHYs of the router's two USB4 ports, which abut
its west edge, and the host DMA engine on its east edge. The AXI4-Lite fabric
that sets it up is far away, beyond the north edge. The block is one flat
ASAP7 macro with its own clock trees and power grid. These notes tell you how
to clock, reset and connect it, and which of its figures are estimates. The
ports and registers are specified in *Caliente-RSE interface*.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 14 24

   * - Pin
     - Source
     - Frequency
     - Insertion
     - Notes
   * - ``lane0_clk`` to ``lane3_clk``
     - recovered by each PHY lane
     - 151.5 MHz
     - at most 350 ps
     - asynchronous to all other clocks, may carry spread spectrum
   * - ``core_clk``
     - router PLL
     - 1.0625 GHz
     - at most 350 ps
     - 
   * - ``cfg_clk_out``
     - the block, core_clk divided by two
     - 531.25 MHz
     - at most 420 ps to the cfg registers
     - drive the AXI4-Lite fabric from it

Skew inside each domain is at most 80 ps. The insertion figures match the
router's neighbours, and the runs record the measured insertion and skew of
each tree. In shift mode you run all five clock inputs at 100 MHz, and
``cfg_clk_out`` then carries core_clk.

The lane data are timed against their own lane clock at the pin, because the
PHY forwards the clock with the data. A symbol may change no earlier than the
lane clock edge at the pin and must be stable at most 2.6 ns after it. Hold
delay cells inside the block cover the lane tree's insertion delay.

The forwarded clock
~~~~~~~~~~~~~~~~~~~

``cfg_clk_out`` is the cfg_clk of the block, taken from its tree beside the
AXI4-Lite registers, so the pin and the registers see nearly the same edge.
Run the fabric on it and give the AXI4-Lite delays (1.03 ns in and out)
against this pin. Do not divide core_clk yourself for the fabric. The block's
divider starts when the core reset ends, on either of two core_clk edges, and
a clock of your own could be a whole core cycle out of phase.

``cfg_clk_out`` stops during a core reset. It stops within three core_clk
cycles after ``core_rst_n`` falls and restarts within six after it rises, so
the fabric must accept a clock that pauses while the core is reset.


Resets
------

Every reset pin is asynchronous, active low and released inside the block
through its own synchronizer, so you can drive it from any glitch-free source.
Each pin must stay low for at least 50 ns while the clocks of the domains it
clears are running. Bring the block up in this order:

1. Start core_clk and let each PHY run its lane clock.
2. Hold all six reset pins low for at least 50 ns.
3. Release ``core_rst_n`` and the four lane resets, in any order.
4. Release ``cfg_rst_n`` no earlier than 50 ns after ``core_rst_n``, because
   cfg_clk runs only once the core is out of reset.
5. Poll ``STATUS.READY``, which rises after the flow clear, at least 260 core
   cycles after ``core_rst_n`` rises.
6. Write KEY0 to KEY9, all 256 TABLE words and, if the default does not suit,
   AGE_LIMIT.
7. Set ``CTRL.ENABLE``.

Each port aligns on the first MARKER pair from its link partner, and
``STATUS.PORTp_ALIGNED`` then rises. You can reset one lane alone, for
instance when its PHY retrains, and the other port goes on. If a PHY stops its
recovered clock, keep that lane's reset low until the clock has run again for
50 ns. A cfg reset alone keeps the traffic running but clears ENABLE and the
key. A core reset alone keeps the registers and the table but drops all
fragments in the block and cuts an open AXI4-Stream packet, so reset the DMA
engine's stream input with it.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``laneN_clk``, ``laneN_data`` and ``laneN_valid`` of the four lanes, in
       lane order from the top, so port 0 lies above port 1. The west edge is
       the long side.
   * - East
     - AXI4-Stream
   * - North
     - AXI4-Lite, ``cfg_clk_out``, ``core_clk``, ``core_rst_n``,
       ``cfg_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n`` and the scan ports
   * - South
     - none

The pins of each interface are placed in order along their edge. The timing
views assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each
output drives 5 fF. M8 and M9 carry only power, so the block's signals and
pins use M7 and below.


Hand-off views
--------------

The Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the routed layout
   * - LEF
     - outline, pins and blockages
   * - Liberty
     - the timing of the ports in func and in shift mode
   * - Netlist
     - the final netlist, with the scan chains
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of each mode
   * - Gray-bus figures
     - bit-to-bit spread (at most 250 ps) and launch to the first
       synchronizer flop (at most 750 ps) of each of the eight Gray buses
   * - Idle-power figure
     - standard-cell power in idle as a share of full load (at most 15%),
       with the share of flops behind clock gates (at least 90%)


Estimates
---------

The four SRAM types are abstract models with a typical corner only. Their read
takes 218 ps, which sign-off derates by 10% to 240 ps at all corners. These
figures rest on them and are estimates:

- Setup and hold on paths into and out of the seven macros.
- The power of the macros, taken as 4 mW each, and what follows from it, the
  static IR drop and the full-load and idle power.
- The macros' clock pin loads in the core_clk tree.

The behaviour of ``fakeram7_64x28`` in simulation comes from the project's own
model, because the kit ships none. Port timing in the Liberty view rests on no
SRAM path, because each port is registered at its edge.


Scan
----

The block has 26 scan chains, each inside one clock domain, and the reset
synchronizers are in none of them. For shift, set ``scan_en`` and
``scan_mode`` high and run all five clock inputs at 100 MHz. In func both must
be low. The final netlist gives the order and length of each chain.


Power
-----

M8 and M9 carry the power mesh. The block's IR analysis feeds each rail from
bumps 50 um apart, each bump reaching the M9 straps under its 16 um pad, and
takes 4 mW for each SRAM. The static drop inside the block must stay within 3%
of the supply on each rail. The drop in the package and bumps comes on top of
it, so the chip's budget must share the limit between the two levels.
