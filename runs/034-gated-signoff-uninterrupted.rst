Run 34: make signoff on the gated design, uninterrupted
=======================================================

Run 34 is ``make signoff`` from an empty build folder in a fresh checkout of
commit 0e1015b, with nice 5 beside short bench runs. It carries the
reassembly sequence window repair and the cfg_clk divider that gives cfg_clk
registers the values from before a shared edge in simulation, and it also
held the core-side acknowledges on the edge before a core reset acts, which
commit 9d62648 took out again. It ran from 21:53 to 00:14 UTC without a
stop (2 h 21 min) and exited 2 on the sign-off command's drc and electrical
checks and on ``make measure-clocks``.

Flow
----

Stage times from the flow logs: synthesis 3 min 28 s, global placement
6 min 6 s, clock trees 8 min 16 s, global routing and its repair 8 min
51 s, detailed routing 33 min 10 s at 14 threads with a peak of 33.9 GB.

.. code-block:: text

   [INFO RSZ-0032] Inserted 4437 hold buffers.
   Total          4041545       1006749           24.91%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 18519.
   [INFO DRT-0199]   Number of violations = 2052.
   [INFO DRT-0199]   Number of violations = 947.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   leakage: after recovery, at slow
   leakage: SLVT   1786 cells,   2.1%, leakage 0.259 mW
   leakage: standard cells 0.675 mW, SRAMs 0.902 mW
   eco: 5 cells swapped one flavour faster for setup

Global routing had no overflow at 24.91% use. Leakage recovery took SLVT
cells from 26.7% to 2.1% and standard-cell leakage at SS from 1.982 to
0.675 mW.

Measurements
------------

``make measure-clocks`` on the routed, extracted layout:

.. code-block:: text

   clock_trees: core_clk   10246 registers,  526 tree cells, arrival 250.3 to 332.9 ps, mean 285.1
   clock_trees:   earliest u_bond1/inspect_check_high[2]$_DFF_P_/CLK, latest u_banks/busy$_DFF_P_/CLK
   FIGURE macro_insertion_ps:core_clk_ss 327.6
   FIGURE clock_skew_ps:core_clk_ss 82.7
   PENDING rse_own:clock_skew_ps:core_clk_ss  82.7, over the maximum of 80 (earliest u_bond1/inspect_check_high[2]$_DFF_P_/CLK, latest u_banks/busy$_DFF_P_/CLK)
   FIGURE insertion_ps:core_clk_ss 332.9
   clock_trees: cfg_clk      520 registers,   37 tree cells, arrival 331.8 to 376.7 ps, mean 361.5
   FIGURE insertion_ps:cfg_clk_ss 376.7
   FIGURE insertion_ps:lane0_clk_ss 141.2
   FIGURE clock_pin_slew_ps:core_clk_func_tt 50.2
   FIGURE clock_pin_slew_ps:lane0_clk_func_tt 55.5

Insertion delay meets 350 ps for core_clk with the SRAM clock pins counted
(327.6 ps at the SRAMs, 332.9 ps at the latest register) and 420 ps for
cfg_clk, but core_clk skew is 82.7 ps against 80 ps, between a bonding
register on an early leaf and the banks' busy flag.

.. code-block:: text

   FIGURE gated_flops_pct 98.6
   FIGURE slvt_cells_pct 2.1
   FIGURE utilization_pct 52.6
   FIGURE idle_power_mw:ss 1.939
   FIGURE workload_power_mw:ss 15.170
   FIGURE idle_power_pct 12.8
   FIGURE idle_power_mw:tt 1.188
   FIGURE workload_power_mw:tt 17.122
   FIGURE idle_power_pct:tt 6.9
   FIGURE fourstate_unknown_outputs:netlist 0
   FIGURE scan_chains_failed 0

Idle power meets 15% at SS and TT for the first time, against 53.5% and
44.6% on release 1.0 (run 20). The Gray buses spread by 98.7 ps at most and
launch within 186.5 ps at SS.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 490 s
   FAIL  drc          3 of 4 items passed, 2234 s
   SIGNOFF FAIL rse (not signed off): 26 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check finds two input pins in the banks at 0.3218 and
0.3217 ns of slew against 0.32 ns, in both modes at SS. They were already
over before the leakage recovery ("baseline ... 2 slew or capacitance
misses"), and the swap-only ECO does not repair slew. The DRC check finds
two V1.S.2 markers at (10.21, 63.35) and (10.21, 63.89), where stock blocks
have none. Setup slack is +10.9 ps (func SS), hold +0.4 ps (func FF), and
IR drop 2.70%.

Not checked
-----------

The hold buffers by cause, the idle breakdown and the layout picture were
not made on this run. Its RTL is superseded by 9d62648, so its figures stand
for the gated design and its flow, not for the release.
