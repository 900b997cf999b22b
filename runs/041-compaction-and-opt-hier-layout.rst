Run 41: the branch compaction and synthesis across module boundaries
====================================================================

Run 41 is ``make signoff`` from an empty build folder in a fresh checkout of
commit d1ad969, without a stop, from 02:22 to 05:17 UTC (2 h 56 min). It is
the first layout of the bonding by arrival, the first link loss count, the
28th scan chain, synthesis across module boundaries (``SYNTH_OPT_HIER``) and
the compaction of each core_clk branch into a 40 ps window. Its RTL was
replaced before the run ended, so it decided the flow changes of run 42 and
is not the current layout.

Flow
----

Synthesis 3 min 17 s, global placement 6 min, clock trees 9 min 39 s,
global routing and its repair 7 min 53 s, detailed routing 41 min 34 s at
14 threads with a peak of 33.9 GB.

.. code-block:: text

   outline: fixed core 161.784 x 215.730 um at 53.23% utilization (52% at freeze)
   balance: step 12, u_branch_reasm/g_clone\[0\].u_icg from 39.2 to an expected 0.0 ps off the target on delaynet_92_core_clk
   balance: step 13, target 376.7 ps, registers 309.0 to 411.9 ps
   [INFO RSZ-0032] Inserted 6609 hold buffers.
   Total          4039268       1022424           25.31%             0 /  0 /  0
   Number of violations = 20054, 2164, 1138, 1, 0 (five passes)

Measurements and sign-off
-------------------------

.. code-block:: text

   clock_trees: core_clk   10985 registers,  577 tree cells, arrival 315.5 to 394.3 ps, mean 356.5
   FIGURE clock_skew_ps:core_clk_ss 78.8
   FIGURE insertion_ps:core_clk_ss 394.3
   PENDING rse_own:insertion_ps:core_clk_ss  394.3, over the maximum of 350 (latest u_out/busy$_DFF_P_/CLK)
   PENDING rse_own:utilization_pct  53.2, outside 51 to 53 (18560 um2 of cells, taps and macros in a core of 34902 um2)
   FAIL  structure    6 of 7 items passed
     constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": s_axil_rresp[0]
   FAIL  slack        40 of 42 items passed
     hold/func/FF: -0.000985 ns, scan_in[14] to u_bond0/u_fifo/g_pair[4].g_part[0].part[6]$_DFF_P_/SI; 1 of 31916 endpoints miss
   setup/func/SS: 0.021529 ns, u_reasm/u_flow/issue_slot[0]$_DFF_P_/QN to u_reasm/u_flow/update_ring[0]$_DFF_P_/D
   mutants all: 86.667 % (at least 85), 26 of 30 caught
   SIGNOFF FAIL rse (not signed off): 26 passed; failed: structure, slack

The compaction met core_clk skew at SS, 78.8 ps against run 38's 86.6, but
the tree came out late. The root balance only raises its common arrival,
and at step 12 it moved the reassembly branch gate to a tap 118.6 um away,
whose wire (7.8 to 30.6 ps), the branch's input slew and the tap's added
load raised the target by 33.5 ps. Every group then followed it. The
reassembly branch also sat 80 to 130 ps later than any other, because its
compaction window was the one holding the most sinks, 1,879 of 3,014 at
369.9 to 409.9 ps, and the rest were padded up to it, although every sink
could arrive by 324.4 ps without the delay buffers above it. The fix, in
commit 5b94fbb, starts each branch's window at the earliest arrival that
all its sinks can reach once those buffers are out, and undoes a root move
that raises the common arrival by more than 5 ps. On this run's placement,
with the tree stage alone, the target fell from 376.7 to 299.0 ps and the
func hold buffers at FF from 6,609 to 4,410.

Synthesis across module boundaries carries the constant 0 of OKAY and
SLVERR through the read response register, so ``s_axil_rresp[0]`` became a
constant output, as ``s_axil_bresp[0]`` already was. It is allowed in the
sign-off configuration with the same reason (commit b7557ce). The hold miss
of 1 ps at FF is on a scan input to a flop's scan pin, whose clock the late
tree made later.

The utilization of the floorplan database, 53.2%, was worked on with the
tree stage: ABC's area script and a fold of inverter pairs before the
outline took it to 52.55% on this RTL (commit b88da76), with the worst
setup slack after global placement at -79 ps against -158 ps, on
placement parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 41
   * - core_clk skew at SS, ps
     - 86.6
     - 78.8
   * - core_clk insertion at SS, ps
     - 336.7
     - 394.3
   * - Utilization of the floorplan database
     - (final database 53.6%)
     - 53.2%
   * - Setup, func SS, ps
     - +13.4
     - +21.5
   * - Hold, FF, ps
     - +5.6
     - -1.0
   * - Hold buffers at the tree stage, func FF
     - 5,141
     - 6,609
   * - Mutants caught, all
     - within the bars
     - 26 of 30

The structure and slack checks were not run again with the allow entry,
and the views and their checks were not read, since run 42 replaced this
database.
