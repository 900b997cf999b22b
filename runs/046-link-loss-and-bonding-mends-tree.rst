Run 46: the link loss and bonding mends, stopped at the clock tree
=================================================================

Run 46 is ``make signoff`` from an empty build folder in a fresh checkout
of commit e206118, started at 09:29 UTC. It is the first layout of the
link loss count that wraps with two age bits a flow (commits 8abdd48 and
3cb9f54), of the gap flag of bonding (commit 992ad0f) and of the 29th scan
chain (commit efd58ef), with the flow changes of commit dee2a41 (SRAM clock
pins moved into their branch window, 20 ps more hold for the chain inputs).
It was stopped at 10:04 in its clock tree stage, after the root balance.

Floorplan and placement
-----------------------

Synthesis gave 84,205 cells (79,281 in run 45). The floorplan database
holds 12,106 um2 of standard cells with 15,893 scan flops, against 11,540
um2 and 15,317 in run 45, so the fixed core is at 54.5% (band 51 to 53%).

.. code-block:: text

   outline: fixed core 161.784 x 215.730 um at 54.51% utilization (52% at freeze)
   check_floorplan: utilization 54.46% in the floorplan (52% at freeze), 55.50% placed
   check_floorplan: FAIL the cells of u_reasm lie behind desc_ram, away from its pins

The last line is from the landing checks at commit 1aa6a66, whose
placement is the same. Setup after the placement repair missed by 198.4 ps
at SS on 31 endpoints, every one the registered enable of an age word's
gate (``flow/report_paths.tcl``):

.. code-block:: text

   core_clk         u_rst     top          -198.4      31      31  u_rst/g_lane[3].u_core_side_sync/sync_stage[1]$_DFF_P_/QN -> u_link_loss/g_word[6].u_word/u_gate/g_registered.enable_q$_DFF_P_/D
   core_clk         u_reasm   u_reasm        -0.0      76       1  u_reasm/u_flow/issue_slot[0]$_DFF_P_/QN -> u_reasm/u_flow/update_stale$_DFF_P_/D

The path runs from a lane reset synchronizer through bonding's pop
decision, the unit sum, the backlog add, the step limit and the count add
to the crossing test that wakes the age words, 1086.8 ps against 888.3.
Commit 368c183 registers the units before the count. The read of the age
bits into the flow pipeline's update stage met timing with no slack to
spare. Global placement put the 3,567 cells of the link
loss count at a mean x of 136.8 um, east of the flow and descriptor RAMs,
whose pins face east at 127.8 um, and reassembly's own cells at 113.0 um,
0.2 um west of the descriptor RAM's west edge (118.0 um in run 45). The
check now counts both units together as reassembly's flow state (116.1
um, commit 704c2a6). A trial that gave the link loss count reassembly's
placement guide gave every cell the same position, because the flow's
global placement adds ``-force_center_initial_place``, which sets aside the
seed of ``flow/seed.tcl``.

Clock tree
----------

The SRAM clock pins moved into their branch windows as planned:

.. code-block:: text

   branch: u_branch_banks/g_clone\[0\].u_icg, u_banks/bank2/u_macro/clk from clknet_split_68 at 467.6 ps to clknet_leaf_11_branch_clk\[7\], expected 427.1 ps
   branch: u_branch_reasm/g_clone\[0\].u_icg, u_reasm/desc_ram/u_macro/clk from clknet_split_74 at 401.9 ps to clknet_leaf_29_branch_clk\[6\], expected 374.3 ps

The root, however, now carries 44 groups: the ten branch gates, the
always-on registers, the 16 gates of the link loss count's age words, which
are on the root clock because the count can cross while the reassembly
branch is stopped, and 17 more gates that the leaf gate split made of
them. The tree builder left every group 80 to 190 ps past the common
arrival, and the balance moves one group a step:

.. code-block:: text

   balance: step 1, target 292.7 ps, registers 375.5 to 485.4 ps
   balance: step 40, target 292.7 ps, registers 157.7 to 466.0 ps
   balance: u_branch_bond0/g_clone\[0\].u_icg        registers 434.3 to 458.5 ps
   balance: u_link_loss/g_word\[3\].u_word/u_gate/g_clone\[0\].u_icg registers 157.7 to 158.3 ps

After its 40 steps half the groups were still where the builder put them,
and three age words had moved to the root net and arrived 135 ps early.
Neither the 80 ps skew nor the 350 ps insertion delay could be met from
there, so the run was stopped. Commit bca9873 lets the balance take three
steps a group, at least 40. Run 47 took that commit on from this run's
placed database and was stopped at step 24 of the balance, once the setup
miss above called for the RTL change. Run 48 lays out commit 368c183.

Not checked
-----------

Nothing after the root balance ran: no timing repair after the tree, no
routing and no sign-off.
