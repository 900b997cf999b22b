Integration notes
=================

Caliente-RSE is one flat ASAP7 block (``rse_top``) with its own clock trees
and power grid. The PHYs of the router's two USB4 ports abut its west edge,
the host DMA engine sits on its east edge, and the AXI4-Lite fabric that sets
it up is beyond the north edge. These notes are for you if you place the
block in the router: how to connect, clock, reset and power it, which views
you get and how far each has been checked, and which figures are still open.
The ports and registers are specified in *Caliente-RSE interface*.

The block is not signed off, because idle power misses its limit. Each
figure below names the run that gave it. Run 18 is the last whole sign-off
run, and its ECO database is the layout that you get and that the views are
built from (*Run 18: make signoff with leakage recovery and the moved bump
columns*). It ran ``make signoff`` from an empty build folder with the
leakage recovery stage, the ECO's sessions per corner, the current view
scripts and the moved bump columns, and every check of the sign-off command
passed on its layout. It stopped twice on faults of the project's own
scripts and went on in the same folder after each fix, so it is not one
uninterrupted run. Run 20 then ran ``make signoff`` once more from an empty
build folder, without a stop, on the scripts of release 1.0, and gave
SIGNOFF PASS at ``rse`` with every figure equal to run 18's (*Run 20: make
signoff from an empty build folder, uninterrupted*). Its layout is the same
as run 18's, and the figures below hold for both. Where run 18 did not
record a figure, the older figure is
given with its run and is marked as older. Figures that rest on the
typical-only SRAM models are marked as estimates.


Outline and pins
----------------

.. figure:: integration_outline.svg

   Outline, pin groups and bump pads, drawn from run 18's abstract
   (163.944 by 217.890 um) and the bump pattern of the block's IR check.
   Each pad is drawn centred on the strap points that it feeds. That puts
   the west VDD pads 6.9 um east of their true centres and every other pad
   within 1.6 um of its own. The pad centres are given under Power.

The die is 163.944 um wide and 217.890 um high (run 18), so the west edge is
the long side. The outline has been fixed since RTL freeze, and the core
lies 1.08 um inside each edge. Every signal pin is a 24 nm wide, 100 nm deep
shape on its edge. The abstract of run 18's ECO database has 881 signal
pins, each where the layout places it and in the order below (run 18).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - The four lanes in lane order from the top, so port 0 (lanes 0 and 1)
       lies above port 1 (lanes 2 and 3). Each lane takes a quarter of the
       core height, with ``laneN_valid``, ``laneN_data[131:66]``,
       ``laneN_clk`` and ``laneN_data[65:0]`` from the top down.
   * - East
     - M4
     - AXI4-Stream, from the top down, above the bank cluster
   * - North
     - M5
     - Resets, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` in
       the west half, ``core_clk`` at the centre, then ``cfg_clk_out`` and
       AXI4-Lite in the east half
   * - South
     - 
     - none

Signals route on M2 to M7 inside the block, and M8 and M9 carry only the
power grid. The abstract obstructs M1 to M9 over the whole outline, so you
route nothing over the block, and it brings its supplies up on M9.


Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps of the block's grid, which run
north to south, 1.6 um wide, at a 21.6 um pitch and at 10.8 um over the
bank cluster in the south-east. The abstract carries 11 ``VDD`` and 12
``VSS`` strap shapes (run 18).

The block's IR figure assumes a bump pattern of its own, and it holds only
if your bumps feed the straps at the same places. Each rail has 12 bumps
with 16 um pads on a 50 um grid of three columns and four rows. The rails
share their columns, and the VDD rows lie half a pitch above the VSS rows.
Each pad feeds every M9 strap of its rail under it at four points 4 um
apart, 64 points a rail. The middle column stands 5.4 um west of the
core's centre line, so that the east VDD pads span both VDD straps at the
descriptor RAM. Pad centres and the straps that they feed, in die
coordinates from the south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Rail
     - Pad columns, x in um
     - Pad rows, y in um
     - M9 straps fed, x in um
   * - ``VDD``
     - 26.57, 76.57, 126.57
     - 46.45, 96.45, 146.45, 196.45
     - 33.48, 76.68, 119.88 and 130.68
   * - ``VSS``
     - 26.57, 76.57, 126.57
     - 21.45, 71.45, 121.45, 171.45
     - 28.08, 71.28 and 82.08, 125.28

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Rail
     - Static drop
     - Worst at
     - Source
   * - ``VDD``
     - 2.69% (16.9 mV)
     - descriptor RAM
     - run 18, sign-off IR check, estimate
   * - ``VSS``
     - 1.49% (9.4 mV)
     - indirection RAM
     - run 18, sign-off IR check, estimate

The limit is 3% (18.9 mV) on each rail. Each SRAM is loaded at its Liberty
power on the workload plus 1.15 mW, about 4.15 mW in run 18, which makes
both figures estimates. The pattern and the straps that it feeds are
derived in *Floorplan*, Bumps and drop. The drop in the package and bumps
comes on top of the block's, so the router must share the 3% between the
two levels. On VDD the block takes 16.9 mV of the 18.9 mV, which leaves
2.0 mV for the package and bumps if the router holds the whole path to 3%.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Standard-cell power
     - Idle
     - Full load
     - Idle share, limit 15%
     - Source
   * - SS
     - 7.738 mW
     - 14.463 mW
     - 53.5%
     - run 18
   * - TT
     - 6.721 mW
     - 15.074 mW
     - 44.6%
     - run 18

Idle is the links up with only IDLE and SKIP symbols, and full load is the
testbench's sustained workload. The SRAMs are left out. Sign-off gives the
whole block, SRAMs included, 43.6 mW on the workload at SS, 29.1 mW of it in
the seven SRAMs (run 18). That figure is an estimate, because each SRAM's
power comes from its typical model with 1.15 mW added.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 42

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``lane0_clk`` to ``lane3_clk``
     - west pins, recovered by each PHY lane
     - 151.5 MHz
     - asynchronous to every other clock, may carry spread spectrum
   * - ``core_clk``
     - north pin, router PLL
     - 1.0625 GHz
     - asynchronous to the lanes
   * - ``cfg_clk``
     - inside the block, every second core_clk pulse
     - 531.25 MHz
     - synchronous to core_clk, paths timed both ways
   * - ``cfg_clk_out``
     - north pin, cfg_clk forwarded
     - 531.25 MHz
     - the clock of the AXI4-Lite fabric

The lane data are timed against their own lane clock at the pin, because the
PHY forwards the clock with its data. All crossings between a lane and the
core are inside the block, so the frequency offset and the spread spectrum of
the lanes do not reach the ports.

``cfg_clk_out`` is taken from the cfg_clk tree beside the AXI4-Lite
registers. Run the fabric on it and give the AXI4-Lite delays against this
pin. Do not divide core_clk yourself for the fabric, because the block's
divider may start on either of two core_clk edges and your clock could then
be a whole core cycle out of phase. In func the forwarded clock leaves
349.4 ps after core_clk at SS, 259.2 ps at TT and 210.1 ps at FF, without
derates (run 18).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Clock
     - Skew, SS
     - Insertion, SS
     - Skew, FF
     - Insertion, FF
     - Limit
   * - ``core_clk``
     - 66.3 ps
     - 325.5 ps
     - 51.0 ps
     - 219.2 ps
     - 80 ps, 350 ps
   * - ``cfg_clk``
     - 10.6 ps
     - 387.6 ps
     - 9.3 ps
     - 224.1 ps
     - 80 ps, 420 ps
   * - ``lane0_clk``
     - 17.5 ps
     - 169.7 ps
     - 12.1 ps
     - 110.7 ps
     - 80 ps, 350 ps
   * - ``lane1_clk``
     - 22.6 ps
     - 174.2 ps
     - 15.2 ps
     - 113.9 ps
     - 80 ps, 350 ps
   * - ``lane2_clk``
     - 15.8 ps
     - 171.1 ps
     - 10.6 ps
     - 110.9 ps
     - 80 ps, 350 ps
   * - ``lane3_clk``
     - 20.9 ps
     - 171.7 ps
     - 14.0 ps
     - 111.6 ps
     - 80 ps, 350 ps

Run 18 measured every figure in the table on its ECO database. Each is
measured from the clock pin to the registers, and cfg_clk's from the
core_clk pin through the divider. The SRAM clock pins are reached at 314.2
to 367.6 ps at SS and 207.5 to 259.5 ps at FF, latest at the flow RAM
(run 18). Those figures are estimates, because they rest on the SRAMs'
typical pin loads, and no limit is set on them. The insertion of each clock
pin is also in the Liberty views as its clock tree path.

Sign-off's clock slew check holds the 14,489 register clock pins to 60 ps
at TT, and in run 18 the worst of them is 28.2 ps in both modes. The
block's own measurement reads every pin of each tree, buffers, gates and
SRAM clock pins included, but checks no limit, because the constraints set
no clock-path transition. Its worst is 118.3 ps at TT and 121.5 ps at SS,
at the flow RAM's clock pin, and that figure is an estimate for the same
reason as the insertion. On the other clocks the worst at TT is 41.1 ps
(cfg_clk).

Each elastic buffer passes its write pointer to core_clk and its read pointer
back to the lane on a 4-bit Gray bus. The bit-to-bit spread of each bus must
stay within 250 ps and its launch to the first synchronizer flop within
750 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Bus
     - Spread, SS
     - Launch, SS
     - Spread, FF
     - Launch, FF
   * - lane 0 write pointer
     - 26.1 ps
     - 113.5 ps
     - 10.2 ps
     - 52.6 ps
   * - lane 0 read pointer
     - 29.2 ps
     - 116.0 ps
     - 14.1 ps
     - 59.8 ps
   * - lane 1 write pointer
     - 36.8 ps
     - 130.3 ps
     - 15.7 ps
     - 61.2 ps
   * - lane 1 read pointer
     - 49.6 ps
     - 161.1 ps
     - 18.6 ps
     - 75.9 ps
   * - lane 2 write pointer
     - 90.5 ps
     - 177.5 ps
     - 36.6 ps
     - 79.2 ps
   * - lane 2 read pointer
     - 25.0 ps
     - 113.1 ps
     - 12.1 ps
     - 58.5 ps
   * - lane 3 write pointer
     - 24.6 ps
     - 110.4 ps
     - 9.9 ps
     - 51.4 ps
   * - lane 3 read pointer
     - 21.8 ps
     - 113.3 ps
     - 10.7 ps
     - 58.4 ps

Run 18 measured every bus on its ECO database. Lane 2's write pointer
spreads widest, because its bit 0 takes 68.6 ps longer at SS than the
slowest of the other three bits.


Resets
------

Every reset pin is asynchronous and active low, and is released inside the
block through its own synchronizer, so you can drive it from any glitch-free
source. Hold each pin low for at least 50 ns while the clocks of the domains
it clears are running. That covers the longest work of any reset, the lane
pointers' zero values crossing to core_clk (24.3 ns) and the lane side of a
buffer reaching its fourth lane clock edge (26.4 ns). The resets may overlap
in any way and be released in any order (*Caliente-RSE interface*, Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Outcome
   * - ``laneN_rst_n``
     - Lane N and both sides of its elastic buffer are reset. A fragment in
       progress on its port ends with an abort and is not delivered. The
       port realigns on the first MARKER pair after the release, as long as
       the lane skew has changed by less than 7 core cycles since the port
       last read a pair in lock step. The other port, the registers, reassembly and the
       stream go on.
   * - ``core_rst_n``
     - The core domain and both sides of every elastic buffer are reset,
       and every fragment in the block is lost. A packet in progress on
       AXI4-Stream is cut short without ``m_axis_tlast``, so reset the DMA
       engine's stream input with it. The counters read 0, the flow RAM is
       cleared after the release, and ``STATUS.READY`` rises no earlier than
       260 core cycles (245 ns) after ``core_rst_n`` rises. CTRL,
       AGE_LIMIT, KEY and TABLE keep their values, and ``cfg_clk_out`` keeps
       running.
   * - ``cfg_rst_n``
     - CTRL, AGE_LIMIT and KEY return to their reset values, so ENABLE is 0
       and new fragments are discarded, and the AXI4-Lite state is cleared.
       Accesses accepted before are lost without a response. The core
       domain, the counters and TABLE go on, and ``cfg_clk_out`` keeps
       running.

``cfg_clk_out`` runs through every reset. It is high for the first half of
every second core_clk cycle. A core reset lengthens the gap between two
pulses by one core_clk cycle, or not at all, as the reset begins, and again
as it ends, which sets the phase of the division. Run 37's layout and the
views built from it have this waveform. Views older than run 37 made a 50%
duty cycle from a divider register, with the same edges at each rising
edge, and views older than run 15 stopped the forwarded clock during a
core reset, and their rule that a cfg reset overlapping a core reset must
last until 50 ns after ``core_rst_n`` rises no longer applies. The fabric
and the DMA engine are expected to be reset with the block. A fabric that is
not must drop its access in flight when ``cfg_rst_n`` falls.

To bring the block up, start core_clk and the lane clocks, hold all six
resets low for 50 ns, release them, poll ``STATUS.READY``, write KEY0 to
KEY9 and the 256 TABLE words, and set ``CTRL.ENABLE``.


Scan
----

The block has 29 scan chains, each inside one clock domain, so no chain needs
a lockup latch. The reset synchronizers are in none of them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Domain
     - Chains
     - Ports
   * - each lane clock
     - 2
     - lane 0 on ``scan_in[1:0]``, lane 1 on ``[3:2]``, lane 2 on ``[5:4]``,
       lane 3 on ``[7:6]``
   * - ``cfg_clk``
     - 1
     - ``scan_in[8]``
   * - ``core_clk``
     - 20
     - ``scan_in[28:9]``

``scan_out[K]`` closes chain K. For shift, set ``scan_mode`` and ``scan_en``
high and run all five clock pins at 100 MHz.
``scan_mode`` feeds the cfg_clk tree from core_clk through the bypass mux,
so ``cfg_clk_out`` then carries core_clk, and ``scan_en`` opens every clock
gate. Both must be low in functional operation. The order of each chain is
in ``scan_chains.txt`` beside the final database.


Port timing
-----------

Each port is registered at its edge. The budgets below are the outside
world's share of the clock period, counted from the clock at the block's
registers. The constraints view gives the same budgets at the pins (see
Hand-off views). Run 18's sign-off met setup and hold in both modes at SS,
TT and FF, with +11.7 ps of setup (func, SS) and +2.3 ps of hold (func, FF)
at worst over the whole block. The setup figure is an estimate, because its
path ends at an address pin of the flow RAM.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk`` at the pin
     - input, 2.6 ns max, 0 min
     - input, 4 ns max, 0 min
   * - AXI4-Stream outputs
     - ``core_clk``
     - output, 470 ps max, 0 min
     - output, 4 ns max, 0 min
   * - ``m_axis_tready``
     - ``core_clk``
     - input, 425 ps max, 0 min
     - input, 4 ns max, 0 min
   * - AXI4-Lite
     - ``cfg_clk_out`` at the pin
     - 1.03 ns in and out, 0 min
     - 4 ns in and out, 0 min
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period
     - 4 ns max, 0 min
   * - ``scan_en``, ``scan_mode``
     - ``core_clk``
     - held at 0
     - 4 ns max, 0 min
   * - resets
     - asynchronous
     - pin to synchronizer within 941 ps
     - the same

Every input is closed with a BUFx4_ASAP7_75t_R driver and every output with
a 5 fF load. Setup uncertainty is 30 ps on core_clk, 50 ps on cfg_clk and
cfg_clk_out, and 150 ps on the lanes and in shift. Hold uncertainty is 10 ps.


AXI4-Stream contract
--------------------

Each fragment leaves as one packet of its payload beats. The header beat and
any filler beat are not sent. ``m_axis_tdest`` carries the receive ring (0
to 63), ``m_axis_tid`` the flow number, and ``m_axis_tuser`` the payload
length in bytes (bits 7:0), the first and last fragment of the frame (bits 8
and 9), an error record (bit 10) and the fragment index (bits 14:11). All
three are the same on every beat of a packet.

No beat of another packet comes between the beats of a packet. Within a flow
the packets come in frame order, so a frame runs from a packet with tuser bit
8 set to one with bit 9 set. Packets of different flows may interleave, also
on one ring, so your DMA engine must collect frames by ``m_axis_tid`` and
keep one open frame per flow. When the block abandons a frame that has partly
gone out, it closes it with an error record: one beat with tkeep 0, tdata 0,
tlast 1, the flow in tid and tuser bit 10 alone set.

``m_axis_tready`` may be low for any time. Reassembly then fills up and
drops new fragments (counted in DROP_NO_SLOT), and back-pressure never
reaches the lanes. With tready high the block sustains one beat per core
cycle, and the sign-off bench measured 1.000 beats per cycle on a drain
(run 18).


Hand-off views
--------------

``make views`` builds every view from the final database of the ECO stage,
and ``make views-check`` holds each to the layout. Both take
``BUILD_DIR``, and ``VIEWS_LAUNCH`` can put each OpenROAD and KLayout
session behind a lock on a shared machine. A database that is not routed
yet can be given as ``VIEWS_DB`` with ``VIEWS_PARASITICS=global_routing``
or ``placement``, which estimates the parasitics instead of extracting
them. ``make views-check-bad`` runs each check once on a bad input, where
it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Check
   * - GDS
     - ``rse_top.gds``
     - one top cell ``rse_top`` within the abstract's outline, each SRAM
       placed as often as in the netlist, and no empty cell but the SRAMs
   * - LEF
     - ``rse_top.lef``
     - each pin's layer and shape against the placed port, the pin plan's
       edges, layers and lane order, supply shapes against the M9 straps,
       obstructions over the outline on M1 to M9
   * - Liberty
     - ``rse_top_MODE_CORNER.lib`` (setup) and
       ``rse_top_MODE_CORNER_min.lib`` (hold) for func and shift at slow
       (SS), typical (TT) and fast (FF)
     - each port's setup and hold slack on the pair against the layout's
       own, and the latency of ``cfg_clk_out``
   * - Netlist
     - ``rse_top.v``, ``rse_top_pg.v`` with supplies and every physical cell
     - instance and port counts against the database, and the logic
       netlist links on the kit's cells
   * - SPEF
     - ``rse_top_CORNER.spef``
     - every driver annotated on the logic netlist, the corners' files
       alike
   * - SDC
     - ``rse_top_func.sdc``, ``rse_top_shift.sdc``
     - reads on the model with no unmatched name, and every timed port
       has a max and a min budget

The GDS is the ECO's final stream as the flow writes it. The kit ships no
layout for any of the four SRAM masters, so the stream holds each of them
as an empty cell under its own name, placed seven times in all:
``fakeram_256x128`` four times (the data banks ``u_banks/bank0`` to
``bank3``), and ``fakeram_256x64`` (flow state, ``u_reasm/flow_ram``),
``fakeram7_256x32`` (indirection, ``u_rss/ind_ram``) and
``fakeram7_64x28`` (descriptors, ``u_reasm/desc_ram``) once each. You must
merge the layouts of all four masters into your stream before you run DRC
and LVS on it. The kit has one set of extraction rules, so the three SPEF
files are copies of one extraction.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session of its own with one corner loaded, from the mode's constraints
without driving cells, loads and port delays. With several corners
loaded the fast view would get the slow corner's delays, a driving cell
on a clock pin would be counted into every arc, and a load that is read
before the parasitics stays in the outputs' timing. ``write_timing_model``
also sets the derates aside, so the views carry the nominal delays of
their corner and no on-chip variation. Apply your own derates to the
instance at the top. The block's sign-off uses 5% early and late on cells
and nets, which on run 15's global routes was worth up to 42.6 ps of a
port's slack at SS (run 17, an older figure that run 18 did not measure).

Read each pair with ``read_liberty -max`` for the setup view and
``read_liberty -min`` for the hold view of the same corner. The setup view
gives every output its latest clock-to-output arrival and the hold view
its earliest, and their setup and hold checks are the same. A flow that
reads only the setup view times hold at the outputs on the longest path,
which on the same global routes hid up to 24.8 ps of hold (run 17, older).

The views present the clocks as follows:

- ``core_clk`` and the four lane clocks are the clock pins of the view.
  Every check and clock-to-output arc of their ports counts from the pin,
  with the clock tree inside the arc. The insertion of each clock pin is
  also in the views as its clock tree path.
- ``cfg_clk`` is divided from core_clk inside the block and reaches no
  pin. Every AXI4-Lite arc, and every arc of the cfg_clk scan chain, is
  related to ``cfg_clk_out`` at its pin instead, which is the clock that
  the fabric runs on.
- ``cfg_clk_out`` leaves the block as a clock. It has a clock-to-output
  arc from ``core_clk``: in func both of its edges follow a rising edge of
  core_clk, in shift each follows its own edge of core_clk. Define it as a
  generated clock on the instance's pin, divided by 2 from ``core_clk`` in
  func and by 1 in shift, as the SDC view does, and propagate the clocks.
  OpenSTA reads an arc from an output pin with warning 1212 and times it.
- The arcs related to ``cfg_clk_out`` count from its pin, with the part of
  the tree that it shares with the cfg_clk registers taken out. Your timer
  must therefore remove the clock pessimism on the common path up to that
  pin, which OpenSTA does by default.

The clock-to-output tables follow the load table of each output's driver,
and the check compares them at 5 fF. The reset pins have setup arcs only,
which the block bounds by its own maximum delay. No port path crosses an
SRAM, but the core_clk arcs include the tree's load from the SRAM clock
pins, whose capacitance comes from the typical-only SRAM views, so their
core_clk latency is an estimate to that extent.

The SDC views hold the constraints of one mode at the block's pins: the
clocks on the pins with ``cfg_clk_out`` as a generated clock of
``core_clk``, the mode's case analysis on ``scan_mode`` and ``scan_en``,
the driver and load, the port budgets and the reset pins' exceptions. The
flow's own settings are left out: the generated cfg_clk on the bypass mux,
the derates, cfg_clk's uncertainty, the registers that the budgets count
from, and every exception inside the block, because the Liberty views
carry their effect. Budgets that the block's own constraints count from a
register inside it are shifted to the clock at the pin, the max delays in
a session of the slow corner with the late arrivals and the min delays in
a session of the fast corner with the early arrivals.

Run 18 built the views on its own ECO database and ran ``make views-check``
and ``make views-check-bad`` on them (*Run 18: make signoff with leakage
recovery and the moved bump columns*):

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Result
     - Bad input, where the check failed
   * - GDS
     - pass: top ``rse_top``, extent 163.944 by 217.890 um, 4, 1, 1 and 1
       placements of the four SRAM masters, each cell empty, 247 cells
       placed
     - a stream with one box: extent and all four SRAMs missing
   * - LEF
     - pass: 881 signal pins match the placed ports and the pin plan, 11
       VDD and 12 VSS shapes match the M9 straps, obstructions cover M1 to
       M9
     - ``m_axis_tvalid`` moved to M6: its layer and the pin plan
   * - Liberty
     - pass, all six pairs: 1,724 checks compared in func and 1,726 in
       shift at each corner, largest difference 2.3 ps at SS, 2.1 ps at TT
       and 2.6 ps at FF (``s_axil_rvalid``), and ``cfg_clk_out``'s latency
       within 0.3 ps
     - the fast pair against the slow layout: 1,710 of 1,724 over 10 ps,
       up to 369.6 ps
   * - Netlist, SPEF
     - pass: 211,085 instances with supplies, 89,263 instances and 881
       ports in the logic netlist, which links; the three SPEF files are
       the same, and its 788 unannotated drivers are all on nets without
       a load
     - the supply netlist as the logic netlist: its instance count
   * - SDC
     - pass, both modes: no unmatched name, and every timed port has both
       budgets; on the SS setup view the worst setup slack in func is
       93.3 ps at ``m_axis_tready`` and 521.8 ps on AXI4-Lite
     - a func view without the ``m_axis_tready`` budget: 21 budgets
       missing


Open and unchecked
------------------

- Run 18 is not signed off, because idle power misses its limit. Every
  check of the sign-off command passed on its layout. Its SIGNOFF FAIL came
  only from the pending row of the IR check, whose miss the run had fixed,
  and that row has been removed since.
- Idle power misses, 53.5% of full load at SS and 44.6% at TT in run 18,
  against 15%. Leakage recovery took run 15's 58.7% to 53.5%. The branch
  clock gates planned in *Caliente-RSE specification*, Power, are not in
  the design. On a branch of their own they measured 29.8% at SS and 11.3%
  at TT at global routing, but core_clk insertion was 445.4 ps against
  350 ps, cfg_clk insertion 469.4 ps against 420 ps and core_clk skew
  82.0 ps against 80 ps (*Run 19: the branch gate RTL through the clock
  tree and global routing*).
- Run 18 has 9,591 hold buffers, most of them at the top level on port
  nets and at the data banks. The lane data inputs, whose minimum input
  delay is taken as 0 ns, are the likely source at the top level. The
  buffers have not been counted by port.
- The ECO found nothing to swap on run 18. A swap that is undone leaves the
  ECO session's own timing wrong, which has not been diagnosed, and its
  rerouting mode has run only on run 8's database.
- The bonding rule after a lane reset holds while the lane skew has changed
  by less than 3 core cycles since the port was last aligned. A skew of a
  full lane cycle leaves 1 cycle of margin on lane 3 in the
  ``lane_reset_phases`` run.
- Mutant 10 survives. It holds the elastic buffer's lap guard open, which
  acts only when a lane writes 11 entries ahead of its copy of the read
  pointer, and that needs a lane clock about seven times the specified
  rate. The sign-off tool set mutant 94 aside by its rule.
- The RTL equivalence check rests 102 of its 44,433 compare points on
  20,000 random cycles and not on a proof.
- The flow keeps ``scan_en`` under case analysis, so the functional mode is
  timed with it low only.
- The sign-off DRC deck drew 75 of the die's 374 windows in run 18. The
  other windows were not checked, and 53,960 markers in 17 rules that
  stock blocks also break were not judged.
- Every timing figure on a path into or out of an SRAM, the SRAM clock
  pins' insertion and slew, the SRAM power and with it the IR drop and the
  whole-block power rest on the typical-only SRAM models and are
  estimates.
- The behaviour of ``fakeram7_64x28`` in simulation comes from the
  project's own model, because the kit ships none.
- The SRAM layouts are not in the GDS, and the kit has none to merge.
- The Liberty views have no power data and no derate, and their reset arcs
  do not carry the asynchronous release. Their clock-to-output tables are
  checked at 5 fF only, and no top has been timed with them.
- The derate and hold figures of the Liberty views are run 17's on run
  15's global routes, because run 18 did not record them.
