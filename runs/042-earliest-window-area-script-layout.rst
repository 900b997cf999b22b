Run 42: the earliest branch windows and ABC's area script
=========================================================

Run 42 is ``make signoff`` from an empty build folder in a fresh checkout of
commit 51c6692, without a stop, from 04:45 to about 07:30 UTC. It adds to
run 41 the core_clk branch windows at their earliest reachable arrival, the
undo of root moves that raise the common arrival, ABC's area script, the
fold of inverter pairs, the bonding mend that judges a marker pair by the
pair behind it, and the link loss limits. The bench of that commit failed
two runs, which commit 809b587 then mended in the RTL, so run 43 replaced
this layout.

Flow
----

Synthesis 2 min 55 s (79,481 cells), global placement 6 min 8 s, clock
trees 15 min 18 s, global routing and its repair 7 min 49 s, detailed
routing 26 min 10 s at 14 threads with a peak of 33.3 GB.

.. code-block:: text

   outline: 817 inverters folded into their pairs
   outline: fixed core 161.784 x 215.730 um at 53.00% utilization (52% at freeze)
   balance: step 1, target 279.0 ps, registers 291.1 to 405.1 ps
   balance: step 31, target 292.9 ps, registers 264.7 to 330.1 ps
   [INFO RSZ-0032] Inserted 4493 hold buffers.
   Total          4036760        935284           23.17%             0 /  0 /  0
   Number of violations = 15196, 1227, 474, 4, 0 (five passes)

Measurements and sign-off
-------------------------

.. code-block:: text

   clock_trees: core_clk   11052 registers,  498 tree cells, arrival 237.8 to 312.8 ps, mean 271.7
   FIGURE clock_skew_ps:core_clk_ss 75.0
   FIGURE insertion_ps:core_clk_ss 312.8
   FIGURE utilization_pct 53.0
   FIGURE idle_power_pct 13.2
   setup/func/SS: 0.032377 ns, u_reasm/u_flow/issue_slot[5]$_DFF_P_/QN to u_reasm/desc_ram/u_macro/addr_in[3]
   hold/func/FF: 0.002478 ns, scan_in[14] to u_bond0/u_fifo/g_pair[1].g_part[7].part[23]$_DFF_P_/SI
   drc rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (18.20, 14.95)
   electrical slew/func/SS: 18 pins over; worst u_banks/_5731_/B 0.3351 ns (at most 0.32)
   SIGNOFF FAIL rse (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, structure, drc, electrical

The clock tree met both core_clk targets: skew 75.0 ps and insertion 312.8
ps at SS, against run 41's 78.8 and 394.3 ps. The hold buffers at the tree
stage fell from 6,609 to 4,493, and hold at FF is met (+2.5 ps) where run
41 missed it by 1 ps.

The bench, coverage, mutant and gate-level failures are the ``resets`` run
and the markers part of the errors run, which failed on the RTL of this
commit. A port that searched for its marker counted both entries of a pair
as units when its lanes popped them in different cycles, so a marker search
counted 29 units and refused flow 16 frame 13 index 2 at its limit of 26.
Commit 809b587 counts a run's pops as the larger of the two lanes' pops.
The structure failure is ``s_axil_rresp[0]``, allowed from commit b7557ce.

Two layout faults are new. A buffer (``u_banks/place6818``, BUFx10) drives
73 loads across the bank control, and after detailed routing its sinks see
0.335 ns at SS against 0.32. The ECO swapped it to SLVT, which was not
enough, since the flow repairs slew on estimated parasitics with no margin
and the ECO's swap-only mode cannot split a net. One V1.S.2 marker, the
corner spacing of two vias that the router does not check, came back as on
run 37.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 42
   * - core_clk skew at SS, ps
     - 78.8
     - 75.0
   * - core_clk insertion at SS, ps
     - 394.3
     - 312.8
   * - Utilization of the floorplan database
     - 53.2%
     - 53.0%
   * - Setup, func SS, ps
     - +21.5
     - +32.4
   * - Hold, FF, ps
     - -1.0
     - +2.5
   * - Data slew pins over 0.32 ns at SS
     - 0
     - 18
   * - IR drop, VDD and VSS
     - 2.70%, 1.64%
     - 2.69%, 1.62%
