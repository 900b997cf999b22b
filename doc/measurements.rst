Measurements
============

The sign-off command measures what its checks name. The figures that it does
not cover are measured by short scripts in ``scripts/measure``, and so are the
scan shift and the four-state reset check. Each script prints its progress,
one ``FIGURE`` line for every figure, and a ``PENDING`` row for every figure
that misses its target. The targets below are the specification's.


Running the scripts
-------------------

You run every script from the repository root, normally through the targets
of ``mk/measure.mk``, which the top Makefile includes. ``make -k measure`` runs
them all. The Tcl scripts run in ``openroad`` with four threads, and the two
simulations in Icarus Verilog.

.. list-table::
   :header-rows: 1
   :widths: 20 24 26 30

   * - Target
     - Script
     - Reads
     - Figures
   * - ``measure-gated``
     - ``gated_flops.tcl``
     - final database, or a netlist
     - ``gated_flops_pct``
   * - ``measure-slvt``
     - ``slvt_cells.tcl``
     - final database, or a netlist
     - ``slvt_cells_pct``
   * - ``measure-utilization``
     - ``utilization.tcl``
     - floorplan database
     - ``utilization_pct``, outline, ``aspect_ratio``
   * - ``measure-gray``
     - ``gray_buses.tcl``
     - final database, SPEF, functional SDC, ``rtl/rse_pkg.sv``
     - ``gray_spread_ps``, ``gray_launch_ps`` for each bus and corner
   * - ``measure-clocks``
     - ``clock_trees.tcl``, ``clock_slew.tcl``
     - final database, SPEF, both SDCs
     - ``clock_skew_ps``, ``insertion_ps``, ``macro_insertion_ps``,
       ``clock_slew_ps``, ``clock_pin_slew_ps``
   * - ``measure-fourstate``
     - ``fourstate.py``
     - final netlist (the RTL by choice), SRAM models
     - ``fourstate_unknown_outputs``
   * - ``measure-scan``
     - ``scan_chains.py``
     - final netlist, chain order
     - ``scan_chains_failed``
   * - ``measure-idle``
     - ``idle_power.py``, ``idle_power.tcl``
     - final netlist and database, SPEF, functional SDC, bench
     - ``idle_power_pct`` at SS and TT, ``idle_power_mw``, ``workload_power_mw``
   * - ``measure-hold-buffers``
     - ``hold_buffers.tcl``
     - final database, SPEF, functional SDC
     - ``hold_buffers``, ``hold_buffers_pct`` for each cause, no target

The inputs are make variables, so you can point a target at any run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``MEASURE_RESULTS``
     - ``build/rse/results/asap7/rse/base``
   * - ``MEASURE_DB``
     - ``6_final.odb`` there (empty it to read ``MEASURE_NETLIST`` instead)
   * - ``MEASURE_FLOORPLAN_DB``
     - ``2_floorplan.odb`` there
   * - ``MEASURE_NETLIST``
     - ``6_final.v`` there
   * - ``MEASURE_SPEF``
     - ``6_final.spef`` there (empty it to estimate parasitics from placement)
   * - ``MEASURE_SCAN_CHAINS``
     - ``scan_chains.txt`` there
   * - ``MEASURE_SDC_FUNC``, ``MEASURE_SDC_SHIFT``
     - ``constraints/rse_func.sdc``, ``constraints/rse_shift.sdc``
   * - ``MEASURE_CORNERS``, ``MEASURE_SLEW_CORNERS``
     - ``ss ff``, ``ss ff tt``
   * - ``MEASURE_FOURSTATE_SOURCES``
     - ``rtl netlist``
   * - ``MEASURE_WORK``
     - ``build/measure``, where the simulations are compiled

A Tcl script can also be run by hand. It takes its inputs from the
environment (``MEASURE_DB`` or ``MEASURE_NETLIST``, ``MEASURE_SDC``,
``MEASURE_SPEF``, ``MEASURE_CORNER`` and ``MEASURE_MODE``), for example::

    MEASURE_DB=build/rse/results/asap7/rse/base/6_final.odb \
    MEASURE_SDC=constraints/rse_func.sdc MEASURE_CORNER=ff \
    openroad -exit -no_splash -threads 4 scripts/measure/gray_buses.tcl

The exit status is 0 when every figure meets its target and 3 when one or
more miss. It is 1 when a figure cannot be measured, for example because an
input is missing, a report section is absent or a line cannot be read, and no
figure is printed in place of the one that failed. A ``PENDING`` row reads::

    PENDING rse_own:clock_skew_ps:cfg_clk_ss  222.4, over the maximum of 80 (earliest ..., latest ...)

You copy the text after ``PENDING`` into ``signoff/pending``. The last part of
the key never holds a colon.


Common inputs
-------------

The scripts find the ASAP7 platform through ``FLOW_HOME``. The Tcl scripts
read a database, or a netlist over the kit's LEF. They load the ASAP7 Liberty
views of the chosen corner (SS, FF or TT, in RVT, LVT and SLVT) from the
platform, and the four SRAMs by their only typical view, so figures that rest
on the SRAMs are estimates. A logic cell without a Liberty
view stops the script. The timing scripts read the SDC, then either the SPEF
or parasitics estimated from placement, and say which. They propagate every
clock. Each session holds one corner, because a divided clock mixes corners
when several are loaded.


Figures
-------

Gated flops
~~~~~~~~~~~

``gated_flops_pct`` is the share of flip-flops whose clock pin is driven
through an ``ICGx*_ASAP7_75t_*`` clock gate, past any buffers and inverters.
Latches, the clock gates themselves and the SRAMs are not counted. Its target
is at least 90%. The script lists every ungated flop under its unit, the first
level of its instance name, with the source that clocks it (a port, another
cell, or nothing).

SLVT cells
~~~~~~~~~~

``slvt_cells_pct`` is the share of standard cells whose master ends in
``_SL``. Macros, fill, decap and taps are left out. Its target is at most 32%.
The count of each flavor is printed as well.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

``utilization_pct`` is the area of the standard cells, taps and macros over
the core area, with fill and decap left out. It is measured on the floorplan
database, before placement adds buffers, against 52% within one
percentage point. The
script also prints the die and core width and height in micrometers and
``aspect_ratio``, the core height over its width, which must lie within 5% of
4:3. A ratio above one means that the west edge is the long side.

Gray buses
~~~~~~~~~~

The eight Gray pointer buses are found by query. Every register named
``stage1`` (with its bit index) inside ``u_lane0`` to ``u_lane3`` is a first
synchronizer stage, and the instance that holds it is its synchronizer. A bus
launched by ``laneN_clk`` and captured by ``core_clk`` is the write pointer of
lane N, and one launched by ``core_clk`` and captured by ``laneN_clk`` is its
read pointer. In each lane and direction the widest synchronizer is the bus,
and it must have exactly as many bits as the pointer, the base-2 logarithm of
twice ``EB_DEPTH`` rounded up (4 bits at the default depth of 6). The depth is
read from ``rtl/rse_pkg.sv``. Fewer or more bits stop the script.

For every bit, the late arrival at the D pin of the first stage is measured
from the late arrival of the launching clock edge at the launching flop's
clock pin, and the early arrival likewise from the early clock arrival. Rise
and fall are both taken. ``gray_launch_ps`` is the largest late value of the
bus, and ``gray_spread_ps`` is that value minus the smallest early value.
``gray_spread_latency_ps`` and ``gray_launch_latency_ps`` count the same
arrivals from the launching clock's edge at its source instead, so they
include the launch tree. Both spreads must be at most 250 ps, and
``gray_launch_ps`` at most 750 ps, at SS and at FF. Every bit is printed with
its launching flop, so a miss names its bit.

The SDC's path exceptions and clock groups are left out of this session,
because an asynchronous crossing would otherwise have no arrival to read.
Clocks, case analysis, drivers, loads and derates are applied as written.

Idle power
~~~~~~~~~~

``idle_power.py`` builds the bench against the final netlist in Verilator,
with cell models read from the kit's Liberty by Yosys, its own model of the
ICG cell and the SRAM models of ``tb/macros``. It runs ``+test=idle`` and
``+test=workload`` once for their verdict and window (the ``idle_start_ns``
to ``idle_end_ns`` and ``workload_start_ns`` to ``workload_end_ns`` figures that
the runs print), then again with a VCD of that window. ``idle_power.tcl``
reads both dumps in one session per corner, with the SPEF, and compares the
standard-cell power of the two runs, the SRAMs left out. Fewer than 95% of
the pins annotated from a dump counts as a figure that cannot be measured.
The target is 15% at SS, with TT beside it. The first build takes about
12 minutes, and a rerun on the same netlist about 4.

Clock trees
~~~~~~~~~~~

For each of ``core_clk``, ``cfg_clk`` and ``lane0_clk`` to ``lane3_clk``, the
script reads the late rising arrival at every sink of that domain. The sinks
are the register clock pins and the clock pins of the seven SRAMs, which
count like registers. A pin reached by a generated clock and its master
belongs to the generated clock. ``insertion_ps`` is the latest arrival
counted from the clock's edge at its source, so that for ``cfg_clk`` it runs
from the ``core_clk`` pin through the divider. ``clock_skew_ps`` is the
latest minus the earliest arrival, and the report names both pins. The
targets are 80 ps of skew in every domain, and 350 ps of insertion, or
420 ps for ``cfg_clk``.

The registers' range and mean are printed as well, and every SRAM clock pin
with its offset from that mean. ``macro_insertion_ps`` gives the latest SRAM
arrival without a target of its own. An SRAM whose clock pin no domain
reaches stops the script, because its arrival would otherwise drop out of
both figures. A domain with no clock buffer has no tree, and the script
stops there. A register that makes a generated clock, such as the
configuration divider, is that clock's source and not a sink of the tree,
so it is left out.

Clock slew
~~~~~~~~~~

``clock_pin_slew_ps`` is the worst slew, rise or fall, over the clock pins of
the registers and the SRAMs, for each clock, mode and corner. At TT it must
be at most 60 ps in both modes, which is sign-off's limit for clock pins.
Sign-off judges the register clock pins only, so the SRAM clock pins are
judged here alone. Every pin over the limit is listed, the slew at each SRAM
clock pin is printed at every corner, and an SRAM whose clock pin no clock
reaches stops the script.

``clock_slew_ps`` is the worst slew over every pin that a clock reaches
(buffers, gates, muxes, register and SRAM clock pins) and over the clock
ports. Where the SDC sets ``set_max_transition -clock_path`` for a clock,
read back from the constraints as applied, every one of these pins is held
to it at every corner and each pin over it is listed. The SDC of rse sets
no such limit, so ``clock_slew_ps`` is printed without a target.

Hold buffers
~~~~~~~~~~~~

``hold_buffers.tcl`` counts the buffers that hold repair inserted, which
``repair_timing`` names ``hold`` and a number, and sorts them by cause.
Buffers in series form a chain. Each chain is traced back to its startpoints
and forward to its endpoints through any logic, in the functional mode, and
takes the first cause in this list that fits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cause
     - Chain
   * - ``lane_inputs``
     - starts at a ``laneN_`` input port, or ends at a register that such a
       chain reaches, other than at its SI pin
   * - ``sram_pins``
     - ends at an SRAM input pin
   * - ``crossings``
     - ends at a register or SRAM of a domain that none of its start
       registers has
   * - ``scan``
     - starts at ``scan_in``, or ends at SI pins and ``scan_out`` only
   * - ``other``
     - every other chain

``hold_buffers`` is the total and the count of each cause, and
``hold_buffers_pct`` the share. Each cause is broken down by the unit of the
chain's first endpoint and by its start, and the crossings by pair of
domains. For each lane the script prints the late clock arrival at the
registers that capture its inputs (``lane_capture_clock_ps``), the least
minimum input delay of those inputs as the constraints apply it
(``lane_min_input_delay_ps``), and the least hold slack at those registers,
at the corner of the session. Nothing is held to a target, so ``make
measure`` leaves the script out.

A chain that reaches several kinds of endpoint counts once, under the first
cause that fits, whichever endpoint needed the delay. A design without hold
buffers, a cell whose name begins with ``hold`` but does not continue with a
number, a hold cell that is not a buffer and a chain without a startpoint or
an endpoint each stop the script with exit status 1.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

The harness ``tests/fourstate/rse_fourstate_tb.sv`` runs ``core_clk`` at
1.0625 GHz and the four lane clocks at 151.5 MHz, out of phase with each other
and with the core, while the inputs stay idle (no symbol, no request, every
ready high, scan off). The reset pins start high for 10 ns, so that the reset
synchronizers hold known values when the pins first fall. Every pin is then
held low for its minimum length of 50 ns and released together, and after
that each reset (core, cfg, each lane) is asserted and released alone. From
the first release on, the harness samples the eight control outputs at every
falling edge of ``core_clk``, through each later assertion and release, for
1 us after the first release and 400 ns after each later one.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Control outputs
     - Pass
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axil_awready``,
       ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
       ``s_axil_rvalid``, ``cfg_clk_out``
     - none is X or Z in any sample

``fourstate.py`` compiles the RTL (``rtl/rse_pkg.sv`` first, then the other
files of ``rtl``) or a netlist, with the SRAM models of ``tb/macros``. Kit
cells use the platform's RVT models, read in place. The LVT and SLVT flavors
are mapped onto them by small modules written into the work folder, and cells
with no function (taps, fill, decap) become empty modules. A cell with no
model stops the script. ``fourstate_unknown_outputs`` counts the outputs that
were ever unknown, and each gets a ``PENDING`` row with its first bad sample.

``make measure-fourstate`` runs it on the final netlist only, because
Icarus stops on the RTL's assignment patterns of packed structures and on a
second package import in one file. ``MEASURE_FOURSTATE_SOURCES=rtl`` asks for
the RTL all the same.

Scan shift
~~~~~~~~~~

The harness ``tests/scan/rse_scan_tb.sv`` puts all five clock pins on one
100 MHz clock, holds ``scan_en`` and ``scan_mode`` high and the resets
released, and shifts a different random stream into every ``scan_in`` for
twice the longest chain plus 16 cycles. It passes when two things hold for
every chain.

* Each ``scan_out`` equals the bit that entered its chain exactly as many
  shifts earlier as the chain has flops. The chain's inversion is learned at
  the first comparison and must then hold.
* For 64 shifts once every chain is full, the SI pin of each flop follows
  the QN pin of the flop listed before it (``scan_in`` for the first, and
  ``scan_out`` follows the last), each link with a fixed inversion.

A broken chain fails the first test. A swapped chain, a wrong length or a
wrong order fails at least one of them. ``scan_chains.py`` first checks that
every listed flop is a kit scan flop (``SDFH`` or ``SDFL``) of the netlist,
then writes the probes and compiles the harness as for the four-state check.
``scan_chains_failed`` counts the failed chains, each with a ``PENDING`` row.

The chain order is a text file written by the flow. Text after ``#`` is a
comment. Each chain starts with a line ``chain INDEX DOMAIN``, where INDEX is
its bit of ``scan_in`` and ``scan_out`` and DOMAIN is one of ``core_clk``,
``cfg_clk`` and ``lane0_clk`` to ``lane3_clk``. The lines after it name the
chain's flops one per line, from the one next to ``scan_in`` to the one next
to ``scan_out``. A name is the instance as the netlist spells it, without the
backslash and trailing space of an escaped identifier, with ``/`` between
hierarchy levels. Every index below ``SCAN_CHAINS`` (29) appears once, no
chain is empty, and no flop appears twice::

    # written after stitching
    chain 0 core_clk
    u_parse/field_q[0]$_DFF_P_
    u_parse/field_q[1]$_DFF_P_
    chain 1 lane0_clk
    u_lane0/in_data[0]$_DFF_P_


Checks of the scripts
---------------------

No layout of rse existed yet when the scripts were written. They were run on
a routed layout of about 2,500 cells made for the purpose from the project's
synchronizer, clock-gate, reset and SRAM wrappers. It has four lanes with
4-bit Gray pointers on their own clocks, a divided configuration clock and one
fakeram7_256x32, and it carries the ports of ``rse_top``. ``gated_flops.tcl``,
``slvt_cells.tcl`` and ``gray_buses.tcl`` also ran on a synthesized netlist of
the full top with placeholder units (112,016 instances, hierarchical names),
in 14 to 26 s each. Each script was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Script
     - Bad input
     - Outcome
   * - ``gated_flops.tcl``
     - synthesized netlist with the clock gate of one lane 0 entry deleted
     - 358 gated flops fell to 350, ``u_lane0`` showed 64 ungated flops
       instead of 56, each listed as undriven, and the figure missed 90%
   * - ``slvt_cells.tcl``
     - routed database read without the Liberty view of its SRAM
     - stopped with "no Liberty view for fakeram7_256x32"
   * - ``utilization.tcl``
     - synthesized database, which has no core
     - stopped with "the database has no core area"
   * - ``gray_buses.tcl``
     - clock-tree database with one ``stage1`` flop of lane 2 renamed
     - stopped with "u_lane2.u_wr_sync.stage1 has 3 bits, not 4"
   * - ``gray_buses.tcl``
     - the same flop moved 60 um away instead
     - its bit arrived 40 ps later, ``gray_spread_ps`` rose from 23.3 to 52.4
   * - ``clock_trees.tcl``
     - placed database, before the clock tree
     - stopped with "core_clk has no clock buffer"
   * - ``clock_slew.tcl``
     - a SPEF path that does not exist
     - stopped with "parasitics ... are missing"
   * - ``fourstate.py``
     - test layout whose divider is held in reset with the core, so that
       ``cfg_clk`` stops during reset
     - five AXI4-Lite outputs were X at 50.868 ns, in RTL and in the netlist.
       A copy with that logic on ``core_clk`` passed in both.
   * - ``scan_chains.py``
     - chain lists 3 and 4 exchanged (equal lengths), two neighbors
       exchanged in chain 5, one SI tied low in the netlist
     - the first two failed on links only (61 and 92 mismatches), the third on
       the output and at the broken link

On that routed layout, with its extracted SPEF, the scripts gave these
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Target
   * - ``gray_spread_ps``, worst bus
     - 23.2
     - 7.6
     - 250
   * - ``gray_launch_ps``, worst bus
     - 118.5
     - 54.7
     - 750
   * - ``clock_skew_ps``, ``core_clk``
     - 32.7
     - 16.8
     - 80
   * - ``clock_skew_ps``, ``cfg_clk``
     - 222.4
     - 124.4
     - 80
   * - ``clock_slew_ps``, ``cfg_clk``
     - 631.1
     - 311.9
     - 60 (its SDC)

The ``cfg_clk`` misses are real. The stock tree builder left 44 registers of
the divided clock unbuffered on the output of its bypass gate, which the
design's own tree must avoid.

The SRAM clock pins joined the skew, insertion and clock pin slew figures
after release 1.0. Both scripts were checked on run 20's final database with
its sign-off SPEF and the constraints of that release. For these checks only,
the limits can be given in the environment (``MEASURE_SKEW_MAX``,
``MEASURE_INSERTION_MAX`` as pairs of clock and limit, and
``MEASURE_CLOCK_PIN_SLEW_MAX``), which make passes on from its command line.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Script
     - Input
     - Outcome
   * - ``clock_trees.tcl``
     - run 20
     - ``core_clk`` missed at SS with 367.6 ps of insertion and 108.4 ps of
       skew, from ``u_banks/g_in[0].part[20]`` to the flow RAM's clock pin,
       and with 91.3 ps of skew at FF. The registers alone span 259.2 to
       325.5 ps at SS. The other five domains passed.
   * - ``clock_slew.tcl``
     - run 20
     - ``clock_pin_slew_ps`` of ``core_clk`` missed at TT in both modes with
       118.3 ps, listing three SRAM clock pins over 60 ps: the flow RAM
       (118.3 ps), the indirection RAM (102.9 ps) and bank 3 (83.5 ps). The
       other clocks passed, with 27.7 ps at worst (``lane3_clk``).
   * - both
     - run 20, with 110 ps of skew, 370 ps of ``core_clk`` insertion and
       120 ps of clock pin slew allowed
     - no ``PENDING`` row, exit status 0
   * - both
     - run 20's database with the flow RAM's clock pin disconnected
     - stopped with "SRAM u_reasm/flow_ram/u_macro has no clock pin reached
       by ..."

``hold_buffers.tcl`` was checked on the same database and on two bad
inputs. The floorplan database of run 20, which has no hold buffer yet,
stopped it with "the design has no hold buffer". A copy of the final
database with one hold buffer renamed to ``hold20687_split`` stopped it with
"cannot read u_reasm/u_flow/hold20687_split as a hold buffer name". On the
final database it counted all 9,591 hold buffers in 4,140 chains.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Cause
     - Buffers
     - Share
     - Where
   * - ``lane_inputs``
     - 4,497
     - 46.9%
     - about 8.4 buffers on each of the 133 inputs of every lane
   * - ``sram_pins``
     - 3,284
     - 34.2%
     - ``u_banks`` 2,085, ``u_reasm`` 680, ``u_rss`` 500
   * - ``scan``
     - 1,207
     - 12.6%
     - spread over the units, 14 from ``scan_in``
   * - ``crossings``
     - 487
     - 5.1%
     - 472 from ``cfg_clk`` to ``core_clk``, 15 back, none between
       asynchronous clocks
   * - ``other``
     - 116
     - 1.2%
     - paths within one domain, most of them in ``core_clk``, and two
       from ``m_axis_tready``

The lane inputs have a minimum input delay of 0 ps against their lane clock
at the pin, while the registers that capture them are clocked 152.7 to
174.2 ps later at SS and 99.6 to 113.9 ps later at FF. Their least hold
slack is 8.4 ps at FF and 88.3 ps at SS. Of the crossings, 343 buffers sit
on chains that also end in the domain they start from, so the crossing need
not be what called for them.


What is not covered
-------------------

The figures of rse come from the final database of each whole run, and
the README gives the last run's with its name.

The four-state check has not run on the RTL of rse, because Icarus 13 cannot
compile it yet. It rejects named assignment patterns such as
``'{valid: ..., port: ...}`` (``rse_merge`` and ``rse_staging_fifo``), a
generate variable compared inside an instance's port connection, an instance
output connected to an element of an unpacked array (both in ``rse_out``),
and in ``rse_parse`` a continuous assignment to an element of an unpacked
byte array and the copy of ``slot_next`` into ``slot_q``.
Assigning structures field by field, comparing against a ``localparam`` copy
of the generate variable, and connecting outputs to nets compiles. The
netlist run does not depend on these lines.

An unknown value on a link counts as a break, since after a full chain of
shifts every flop holds a value from ``scan_in``. On run 8's final netlist
the check failed 9 of 26 chains (128 to 3,264 link mismatches each), whose
tails were unknown because the flow's reorder had moved an input of each
chain's last flop. Before unknown links counted, the same netlist showed 0
link mismatches. On run 9's netlist, from its global-route database and
again from its final database, all 26 chains pass with every link in listed
order.
