Run 48: the registered link loss units and the longer root balance
==================================================================

Run 48 is ``make signoff`` at commit 368c183, started at 10:18 UTC in the
checkout and build folder of run 46. Its RTL is run 46's with the link
loss units registered before the count, and its flow adds the root
balance of up to three steps a group (commit bca9873). Every stage from
synthesis on ran again. The session ended during its leakage recovery
stage, so this record gives the figures up to the routed database, before
the leakage recovery and the ECO, and there is no sign-off.

Placement
---------

Synthesis gave 83,635 cells. The floorplan database holds 12,009 um2 of
cells with 15,900 scan flops, 54.2% of the fixed core, and ``make
measure-utilization`` on it reports the miss that ``signoff/pending``
lists. Setup after the placement repair:

.. code-block:: text

   worst slack max -3.14
   core_clk         u_rst     top             0.8       5       0  u_rst/g_lane[3].u_core_side_sync/sync_stage[1]$_DFF_P_/QN -> u_link_loss/units_q[4]$_SDFF_PP0_/D
   core_clk         u_reasm   u_reasm         3.2      66       0  u_reasm/u_flow/issue_slot[0]$_DFF_P_/QN -> u_reasm/u_flow/update_stale$_DFF_P_/D

The path that missed by 198.4 ps in run 46 now ends at the unit register
with 0.8 ps to spare. The floorplan check passes on this placement, with
reassembly's cells counted with the link loss count's.

Clock tree
----------

The root had 44 groups, as in run 46. The balance used all 132 steps and
left the groups' registers between 268.5 and 343.4 ps on placement
estimates, where run 46 stopped at 157.7 to 466.0 ps:

.. code-block:: text

   balance: 44 groups at the root, up to 132 steps
   balance: step 132, target 301.7 ps, registers 227.3 to 351.3 ps
   balance: u_branch_bond0/g_clone\[0\].u_icg        registers 268.5 to 307.4 ps
   balance: split_66_u_link_loss_g_word_12__u_word_u_gate_g_clone_0__u_icg registers 341.2 to 343.1 ps

After the tree stage's repair, setup was +10.2 ps and the hold sessions
inserted 5,392 buffers at FF for +9.8 ps of hold at FF. Global routing used
24.25% of its capacity with no overflow, its repair found 10 slew
violations, and after its hold sessions hold at FF was +10.0 ps and setup
at SS +8.5 ps.

The clock tree measurement on the global-route parasitics at SS (``make
grt-spef`` and ``scripts/measure/clock_trees.tcl`` on ``5_1_grt.odb``):

.. code-block:: text

   clock_trees: core_clk   11613 registers,  653 tree cells, arrival 276.4 to 356.2 ps, mean 319.3
   clock_trees:   macro u_reasm/desc_ram/u_macro/clk             arrival   330.0 ps,   +10.7 ps from the register mean
   clock_trees:   macro u_rss/ind_ram/u_macro/clk                arrival   297.2 ps,   -22.1 ps from the register mean
   FIGURE clock_skew_ps:core_clk_ss 79.8
   PENDING rse_own:insertion_ps:core_clk_ss  356.2, over the maximum of 350 (latest u_link_loss/g_word[12].u_word/q[27]$_DFF_P_/CLK)
   FIGURE clock_skew_ps:cfg_clk_ss 40.0

Every SRAM clock pin now lies within -22.1 and +19.5 ps of the register
mean, against +55.2 ps for the descriptor RAM in run 45. Skew is 0.2 ps
inside its limit on these parasitics, and the insertion delay is 6.2 ps
over, at the age word that the balance left latest.

Routing
-------

Detailed routing took 27 min 7 s at 14 threads with a peak of 33.5 GB and
ended with no marker:

.. code-block:: text

   Number of violations = 16136, 1187, 502, 12, 10, 10, 0 (seven passes)
   Percentage drop  : 1.17 %

The same measurement on the final database of the base flow with its
extracted SPEF at SS, before the leakage recovery and the ECO:

.. code-block:: text

   clock_trees: core_clk   11613 registers,  653 tree cells, arrival 245.1 to 326.2 ps, mean 285.5
   clock_trees:   macro u_banks/bank1/u_macro/clk                arrival   311.3 ps,   +25.8 ps from the register mean
   clock_trees:   macro u_rss/ind_ram/u_macro/clk                arrival   262.9 ps,   -22.6 ps from the register mean
   PENDING rse_own:clock_skew_ps:core_clk_ss  81.0, over the maximum of 80 (earliest u_bond0/u_fifo/g_pair[0].g_part[7].part[13]$_DFF_P_/CLK, latest u_reasm/u_tags/g_slot[32].header_flow[7]$_DFF_P_/CLK)
   FIGURE insertion_ps:core_clk_ss 326.2
   FIGURE clock_skew_ps:cfg_clk_ss 39.2

Skew misses by 1.0 ps, between registers alone, since every SRAM pin lies
inside the register span. Insertion delay is 326.2 ps, inside 350. The
leakage recovery's first session read the routed design at SS with its
own extraction:

.. code-block:: text

   leakage: before recovery, at slow
   worst slack max 33.73
   worst slack min 20.45

Not checked
-----------

The session closed during the leakage recovery, so there is no ECO, no
hand-off view and no sign-off for this run: hold at FF and the chain input
paths after routing, slew, DRC, LVS and the project's other measurements
were not read. The figures before routing rest on placement and
global-route parasitics.
