Run 44: leaf buffer split and the slew margin after global routing
==================================================================

Run 44 is ``make route`` and then ``make signoff`` from an empty build
folder at commit c99ccf9, without a stop, from 22:03 to 00:53 UTC. Its RTL is that of run 43 (commit
809b587). It adds three flow changes for the two sign-off failures that
``make signoff`` at commit 4067adb (the flow and RTL of run 43) left
outside the pending list:

.. code-block:: text

   rse:electrical:slew/func/FF: 34 pins over; worst u_banks/_5318_/A1 0.3401 ns (at most 0.32)
   rse:clocks:slew/func/TT: 77.613 ps (at most 60), u_link_loss/bond_open[1]$_DFF_P_/CLK; 9 of 15357 pins over

Causes
------

The data slew pins are the loads of the bank read select nets. One of
them, ``u_banks/wire7227`` (BUFx16f), drove 68 loads. On the placed
database its far pins read 167 ps at SS and 165 ps at FF, so the slew is
set by the wire and not by the corner, and the repair after global routing,
which had no margin, left it alone. The routed wires then put it over 0.32
ns, and the ECO swapped its driver for slew in the SS session alone.

The clock pins are the sinks of one leaf buffer of the always-on core_clk
registers, ``clkbuf_3_3_0_core_clk_regs``, whose 13 registers spanned 58 um
on both sides of the bonding units.

Fixes in this run:

- ``flow/cts_repair.tcl`` splits each leaf buffer whose sinks span more
  than 35 um, as the leaf gates are split (7 buffers, 14 added).
- The repair after global routing fixes slew to 20% under the Liberty
  limits (``RSE_GRT_SLEW_MARGIN``). It found 12 nets and inserted 20
  buffers on 11 of them.
- Every ECO session, the FF one too, swaps the drivers of its corner's
  slew misses one flavour faster.

Flow
----

Synthesis 2 min 13 s (79,281 cells), global placement 4 min 52 s, clock
trees 11 min 13 s, global routing and its repair 8 min 6 s, detailed
routing 29 min 1 s at 14 threads with a peak of 33.4 GB.

.. code-block:: text

   clock: 7 leaf buffers split, 14 buffers added
   balance: step 25, target 294.0 ps, registers 265.0 to 346.7 ps
   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 11 nets.
   Total          4036875        933007           23.11%             0 /  0 /  0
   Number of violations = 15689, 1251, 415, 5, 3, 3, 0 (seven passes)

Measurements and sign-off
-------------------------

.. code-block:: text

   FIGURE clock_skew_ps:core_clk_ss 78.1
   FIGURE insertion_ps:core_clk_ss 323.7
   PENDING rse_own:clock_pin_slew_ps:core_clk_func_tt  78.3, over the maximum of 60 (1 clock pins over, worst u_link_loss/bond_open[1]$_DFF_P_/CLK)
   FIGURE idle_power_pct 14.1
   PASS  electrical   13 of 13 items passed, 364 s
   fail hold/func/FF: -0.006051 ns (at least 0), scan_in[14] to u_bond0/u_fifo/g_pair[0].g_part[7].part[8]$_DFF_P_/SI; 1 of 32039 endpoints miss
   fail slew/func/TT: 78.333 ps (at most 60), u_link_loss/bond_open[1]$_DFF_P_/CLK; 1 of 15357 pins over
   SIGNOFF FAIL rse (not signed off): 26 passed; failed: slack, clocks

The data slew misses are gone at both corners: the pin that read 0.340 ns
now has 82 ps at SS and 54 ps at FF on the routed wires, behind a new
repair buffer. The clock slew misses fell from 9 pins to 1. The leaf that
still misses, ``clkbuf_3_0_0_core_clk_regs``, was not split, because it
also drove a dummy inverter of the tree builder, which the leaf test took
for a tree cell. Its registers more than 60 um away then got eight halfway
buffers, 30 to 38 um south of the driver, and the register left on the
leaf, ``u_link_loss/bond_open[1]``, 38 um away, reads 78.3 ps at TT.
Commit 1448f12 counts dummy loads as leaf sinks, and run 45 carries it.

core_clk skew is now 78.1 ps at SS, under 80, where run 43 had 82.0.

The hold miss is new. The path runs from ``scan_in[14]`` through its port
buffer alone to a scan input in the port 0 bonding unit. Its one data cell
is that buffer, which is already RVT, so the swap-only ECO cannot slow it.
The ECO's FF session read the worst hold slack as +0.32 ps, with three
endpoints within its 5 ps margin, and swapped nothing. Sign-off reads -6.1
ps at FF, and its report gives the path no clock reconvergence credit.
Runs 41 and 42 had their worst hold at FF on paths from the same port,
at -1.0 and +2.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff at 4067adb
     - Run 44
   * - Data slew pins over 0.32 ns, FF
     - 34 (worst 0.340 ns)
     - 0
   * - Clock pins over 60 ps at TT
     - 9 (worst 77.6 ps)
     - 1 (78.3 ps)
   * - core_clk skew at SS, ps
     - 82.0 (run 43)
     - 78.1
   * - core_clk insertion at SS, ps
     - 325.4 (run 43)
     - 323.7
   * - Setup, func SS, ps
     - not read
     - +30.7
   * - Hold, FF, ps
     - not read
     - -6.1
   * - IR drop, VDD and VSS
     - not read
     - 2.69%, 1.52%
   * - Idle power at SS
     - 14.2% (run 43)
     - 14.1%

Not checked
-----------

The hold buffers by cause and the layout picture were not made on this
run. Its tree is replaced by run 45's.
