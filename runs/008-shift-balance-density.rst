Run 10: shift clock balance, SRAM clock buffers and looser regions
==================================================================

Run 10 runs the frozen RTL (commit 6e38540) through the flow of commit
fc36a62 with ``make signoff``, started in the main checkout on a new build
folder that held nothing but the stages of its own earlier starts (below).
It carries the changes that run 9's sign-off called for.

Hold in shift
-------------

Run 9's sign-off found 300 shift endpoints short at FF (worst -26.6 ps) from
the key registers in u_cfg to those in u_hash, which the flow's shift
session had never timed. The kit's clock-gate views condition the clock arc
on ENA and SE, and with ``scan_en`` held at 1 OpenSTA passes no edge through
the gate. ``flow/shift_hold.tcl`` now reads copies of the sequential views
without that condition (120 conditions a corner), as sign-off does.

With every register timed, cfg_clk led core_clk by 56 to 90 ps in shift,
because the bypass mux took core_clk at the root and cfg_clk's own tree is
short. The session now moves the bypass input to the core tree buffer that
arrives later than the root by about the measured lead:

.. list-table::
   :header-rows: 1

   * - Database
     - Lead before, ps
     - Tap
     - Lead after, ps
     - Worst hold before repair, ps
     - Endpoints short
   * - run 9 tree stage (trial)
     - 56.3
     - ``clkbuf_1_1_0_core_clk``, 93.8 ps
     - -8.3
     - -55.4, then -21.8
     - 601, then 263
   * - run 10 tree stage
     - 43.4
     - ``delaybuf_47_core_clk``, 87.7 ps
     - -3.5
     - -28.4
     - 794 at the 5 ps margin

The margin went from 30 ps to 5 ps, since about 14,000 scan paths inside a
domain lie within 20 ps on placement estimates and sign-off found them met
on run 9. Run 10's session inserted 1,209 hold buffers and left +4.85 ps.
Run 9's, with the kit's views and 30 ps, had inserted 1,043.

SRAM clock pins
---------------

Three SRAMs hung on one leaf net in run 9 (``clknet_leaf_42_core_clk_regs``,
drivers up to 76 um away, 25 fF a clock pin), and the seven registers on
that net reached 106 ps of clock slew at TT. ``flow/cts_repair.tcl`` now
gives each SRAM clock pin a BUFx16f of its own beside the nearest ungated
leaf driver, fed from that leaf's input net. ``insert_buffer`` stopped with
EST-0104 (parasitics out of date after the pin moves) and then crashed in
odb's name uniquifier on this hierarchical netlist, so the buffers are made
with odb (commits 6de0951 to d7f9d9f).

Regions and placement density
-----------------------------

The regions are sized at 45% of the synthesized area (55% before), and the
placer's target density is 0.56 (0.62). The lane fences are 19.17 um wide
in place of 15.66 um. A count of standard-cell area in 10 um bins of the
global-route database, macros left out:

.. list-table::
   :header-rows: 1

   * - Run
     - Mean, %
     - Bins at 70% or more
     - Bins at 80% or more
     - Densest bin
   * - 9
     - 46.5
     - 31
     - 3
     - 86.5% at x = 90 to 100 um, y = 190 to 200 um
   * - 10
     - 45.3
     - 15
     - 4
     - 86.5% at the same place

The densest bin, under the configuration registers, holds 75 hold buffers
in run 10 and did not change. The next densest are now at x = 20 to 30 um,
just east of the lane fences.

A false start
-------------

The first starts of run 10 stopped in the tree stage on the two SRAM buffer
faults above. One of them was started while an earlier tree run was still
writing, and the two runs wrote the same log and the same
``scan_chains.txt``, which the reorder read and wrote back in place. The
listing was left empty and the later run stopped in the reorder. Stitching
now writes ``scan_chains_placed.txt``, which the reorder reads, and only the
reorder writes ``scan_chains.txt`` (commit fc36a62). Run 10 then restarted
from global placement.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - hold buffers at the tree (functional, two corners)
     - 8,703
     - 10,284
   * - hold buffers in the shift session
     - 1,043
     - 1,209
   * - global routing, resources used
     - 21.49%, no overflow
     - 22.34%, no overflow
   * - global routing wire length
     - 710,877 um
     - 731,507 um
   * - global routing time
     - 20 min
     - 12.8 min

On the global-route database, with placement estimates and both corners in
one session, setup has +3.5 ps and no endpoint short. Hold is short at 57
endpoints, worst -46.2 ps at ``s_axil_rdata``, where the two-corner session
mixes the corners in cfg_clk_out's latency, and -0.1 ps at the flow RAM
address. The database holds 91,955 cells and taps aside (13,604 um2).

Detailed routing
----------------

Detailed routing ran all 64 passes on 14 threads in 2 h 54 min, against
3 h 46 min for run 9's stage (both counting pin access):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28802.
   [INFO DRT-0267] cpu time = 08:03:35, elapsed time = 00:36:42, memory = 28160.75 (MB), peak = 31116.53 (MB)
   [INFO DRT-0199]   Number of violations = 3876.
   [INFO DRT-0267] cpu time = 12:55:52, elapsed time = 00:57:46, memory = 30429.55 (MB), peak = 33702.20 (MB)
   [INFO DRT-0199]   Number of violations = 2558.
   [INFO DRT-0267] cpu time = 07:50:11, elapsed time = 00:35:17, memory = 29809.75 (MB), peak = 33828.57 (MB)
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0267] cpu time = 04:13:02, elapsed time = 00:19:13, memory = 29725.69 (MB), peak = 33828.57 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 9 markers
     - Run 9 time, min
     - Run 10 markers
     - Run 10 time, min
   * - 0
     - 29,584
     - 46
     - 28,802
     - 36.7
   * - 1
     - 4,448
     - 67
     - 3,876
     - 57.8
   * - 2
     - 3,086
     - 49
     - 2,558
     - 35.3
   * - 3
     - 76
     - 31
     - 39
     - 19.2
   * - 4 to 63
     - 16 down to 1
     - 22 for passes 5 to 60
     - 3 down to 1
     - about 16

The last marker is the same as run 9's: a metal spacing on M4 between the
descriptor RAM's edge and ``u_reasm/flow_rdata[0]``, at (127.882, 174.768)
um. It stands at the same place in two runs with different placements, so
it comes from that pin's access at the macro's edge rather than from
congestion. The routed wire length is 574,671 um.

Sign-off of the timing
----------------------

The session ended before ``make signoff`` could run the views, the
measurements and the whole sign-off run, so only sign-off's slack check
ran on run 10's final database (``signoff run --only slack``, 307 s):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 307 s
           fail setup/func/SS: -0.001299 ns (at least 0), u_reasm/u_flow/issue_slot[2]$_DFF_P_/QN to u_reasm/flow_ram/u_macro/addr_in[0]; 1 of 30120 endpoints miss, by 0.001299 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - Run 9
     - Run 10
   * - setup, func, SS
     - -6.5 ps, 1 endpoint (flow RAM address)
     - -1.3 ps, 1 endpoint (flow RAM address)
   * - hold, func, FF
     - -3.1 ps, 2 endpoints (flow RAM write data)
     - +1.4 ps
   * - hold, shift, FF
     - -26.6 ps, 300 endpoints (u_cfg keys to u_hash keys)
     - +1.4 ps
   * - hold, shift, TT
     - -2.0 ps, 1 endpoint
     - +13.0 ps

Every other slack item passed in both runs. The worst hold in both modes
is now a scan input (``scan_in[2]`` into lane 1's elastic buffer).

The swap ECO then ran on run 10's routed database (``make eco``). Its
two-corner session read -1.30 ps of setup before and +10.10 ps after two
swaps, and found no data cell to slow on its 41 hold endpoints within
5 ps, all of which the single-corner sign-off above meets. Sign-off's slack
check on the ECO's database (497 s) passed every slack item in both modes
at every corner, with +10.3 ps of setup and +1.4 ps of hold. Its only
failure was the pending row for the setup miss, under which nothing failed
any more, and the row is removed:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 497 s
           fail pending/setup/func/SS: nothing fails under the pending row rse:slack:setup/func/SS: remove the row
   figures: period_ns=0.94118 setup_slack_ns=0.010276 hold_slack_ns=0.001424

That ECO database later proved faulty: its two swaps had left five nets
without wires, which the slack check timed without parasitics, and it had
lost the router's patches. ``runs/009-eco-patches-whole-signoff.rst``
gives the causes, the fix and the whole sign-off run on the rebuilt ECO.
The same faults apply to the trial on run 9 below, and the hold walk that
found no cell to slow read each path's pins in the wrong order.

Swap-only ECO, tried on run 9
-----------------------------

``flow/eco.tcl`` gained a mode that only swaps threshold-voltage flavours
(``RSE_ECO_REROUTE`` = 0, now the default). On run 9's routed database it
crashed in the global router's callback on the first swap until the
incremental global-route state was opened, and the first hold pass slowed
the bypass mux, a clock cell, until clock network and divider cells were
left out. Its final form took setup from -6.5 to +7.2 ps with three swaps.
Sign-off (``--only slack,clocks,equiv`` on the ECO's database) then passed
setup in both modes at every corner and the equivalence check. Hold at FF
stayed at -3.0 ps at the flow RAM write data, a path from a register
straight to the RAM pin with no cell to slow, and the shift and clock slew
misses stayed as they were.

IR drop
-------

The IR figures come from sign-off's own ir check on run 9's layout, with
the grid rebuilt in a scratch copy of the database for the grid trials
(the signal wires stay as they were, so DRC of the new grid is not known):

.. list-table::
   :header-rows: 1

   * - Bumps
     - Grid
     - VDD worst
     - VSS worst
     - Terminals over 3%, VDD and VSS
   * - even and odd sites of one 25 um grid
     - as built
     - 8.07%
     - 7.05%
     - 29,437 and 1,412
   * - shared columns, interleaved rows
     - as built
     - 6.47%
     - 6.00%
     - 422 and 137
   * - shared columns, interleaved rows
     - M8 pairs over the north RAM row, denser M5, M6 and M7 over the
       64x28 RAM, denser M5 over the other north RAMs
     - 3.68%
     - 2.66%
     - 1 and 0

The new bump map is committed. The grid change is not, since it changes
the floorplan and has not been through the flow; it is the first change
for the next run. The grid trials rebuilt the grid with pdngen on a copy of
run 9's database (its layer and via counts equal the original's when
rebuilt with the committed script) and ran ``signoff run --only ir`` with
only ``[files] odb`` changed. The tried change to ``flow/pdn.tcl``:

.. code-block:: diff

   @@ -43,6 +43,21 @@
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset $first_column \
      -number_of_straps [expr {int(($columns_from + $columns_span - $first_column - 7.0) / 21.6) + 1}]
    
   +# Extra M8 pairs halfway between the regular ones over the RAM row on the
   +# north edge, from the bottom of its lowest macro to the core top
   +set ram_bottom [$core yMax]
   +foreach inst [$block getInsts] {
   +  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}} continue
   +  set ram_bottom [expr {min($ram_bottom, [[$inst getBBox] yMin])}]
   +}
   +if {$ram_bottom == [$core yMax]} {
   +  error "pdn: no RAM macros found on the north edge"
   +}
   +set ram_rows_from [expr {($ram_bottom - [$core yMin]) / double($dbu)}]
   +set first_ram_row [expr {16.2 + 21.6 * floor(($ram_rows_from - 16.2) / 21.6)}]
   +add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset $first_ram_row \
   +  -number_of_straps [expr {int(([$core dy] / double($dbu) - $first_ram_row - 7.0) / 21.6) + 1}]
   +
    # Via stacks. The M6 to M7 and M8 to M9 cut pitches keep the arrays clear
    # of the via spacing rules that the stock arrays break.
    add_pdn_connect -grid core -layers {M1 M2}
   @@ -54,5 +69,30 @@
    
    # Macros: the core M5 straps cross their M4 supply pins
    define_pdn_grid -name macros -macro -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} \
   -  -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
   +  -cells {fakeram_256x128}
    add_pdn_connect -grid macros -layers {M4 M5}
   +
   +# The north RAMs reach M6 through three M5 straps each. Cover them with
   +# M5 pairs at a fifth of the core pitch to multiply their M4-M5 and M5-M6
   +# vias. The halo stops short in y, so that the rails next to them keep
   +# their M5 straps.
   +define_pdn_grid -name north_rams -macro -voltage_domains CORE -halo {1.08 0 1.08 0} \
   +  -cells {fakeram_256x64 fakeram7_256x32}
   +add_pdn_stripe -grid north_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
   +add_pdn_connect -grid north_rams -layers {M4 M5}
   +add_pdn_connect -grid north_rams -layers {M5 M6}
   +
   +# The 64x28 RAM draws a full macro's power through a 6 um high footprint,
   +# where the core grid gives it two M5-M6 crossings a strap pair. Cover it
   +# with its own M5 and M6 pairs at a fifth of the core pitch and M7 pairs
   +# at half the core pitch, so that its current reaches the M8 pairs over
   +# its edges through short straps and many vias.
   +define_pdn_grid -name small_ram -macro -voltage_domains CORE -halo {1.08 0 1.08 0} \
   +  -cells {fakeram7_64x28}
   +add_pdn_stripe -grid small_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
   +add_pdn_stripe -grid small_ram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.2
   +add_pdn_stripe -grid small_ram -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
   +add_pdn_connect -grid small_ram -layers {M4 M5}
   +add_pdn_connect -grid small_ram -layers {M5 M6}
   +add_pdn_connect -grid small_ram -layers {M6 M7} -cut_pitch 0.078
   +add_pdn_connect -grid small_ram -layers {M7 M8}

pdngen gave no error, only the PDN-0110 warnings that the committed grid
also gives (109 at x = 98.82 um) and 55 more where the last M5 strap of the
north RAM grid overhangs flow_ram's M4 pins by 0.04 um. The macro M5 straps
end 72 nm from the core M5 ends, and some vias overlap their straps only in
part, so DRC of this grid is unknown until it runs through the flow. What is left on VDD sits between the VDD mesh and the
descriptor RAM, whose nearest VDD bumps are 20 um away while a VSS row
passes over it.

The ir check adds the specification's 4 mW to each SRAM's own Liberty
power, which is about 3.0 mW in the workload, so it loads each SRAM at
about 7 mW. The specification assumes 4 mW a macro.
