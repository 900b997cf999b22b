Run 36: make signoff with the reassembly window and core reset repairs
======================================================================

Run 36 is ``make signoff`` from an empty build folder in a fresh checkout of
commit af266fa, without a stop, from 00:33 to 02:40 UTC (2 h 7 min). Its
RTL carries the reassembly sequence window repair (flow record fields
``newest`` and ``overrun``) and the cfg_clk divider that is set high at the
start of a core reset and written with a blocking assignment. Bonding is as
in release 1.0. Run 35, at 9d62648 with the same RTL, was stopped in
detailed routing because the bench of its commit still ran the bonding cases
that the design fails. Later commits than af266fa change only the bench's
gating of one check (below), documents, records and the layout picture's
unit list.

Flow
----

Synthesis 3 min 20 s, global placement 4 min 59 s, clock trees 6 min 8 s,
global routing and its repair 6 min 38 s, detailed routing 27 min 15 s at 14
threads with a peak of 33.4 GB.

.. code-block:: text

   [INFO RSZ-0032] Inserted 4156 hold buffers.
   [INFO RSZ-0032] Inserted 227 hold buffers.
   Total          4041737        990982           24.52%             0 /  0 /  0
   Number of violations = 20124, 2170, 1163, 10, 0 (five passes)
   leakage: SLVT  22224 cells,  26.7%, leakage 1.368 mW
   leakage: SLVT   1848 cells,   2.2%, leakage 0.258 mW
   leakage: standard cells 0.676 mW, SRAMs 0.902 mW
   eco: 2 cells swapped one flavour slower for hold

Measurements
------------

.. code-block:: text

   clock_trees: core_clk   10246 registers,  505 tree cells, arrival 225.5 to 297.8 ps, mean 272.3
   clock_trees:   earliest u_parse/g_word[1].word_q[28]$_DFF_P_/CLK, latest u_reasm/desc_ram/u_macro/clk
   FIGURE macro_insertion_ps:core_clk_ss 318.3
   FIGURE clock_skew_ps:core_clk_ss 92.8
   FIGURE insertion_ps:core_clk_ss 318.3
   FIGURE insertion_ps:cfg_clk_ss 367.5
   FIGURE clock_skew_ps:cfg_clk_ss 24.0
   FIGURE gated_flops_pct 98.6
   FIGURE slvt_cells_pct 2.2
   FIGURE utilization_pct 52.6
   FIGURE idle_power_mw:ss 1.949
   FIGURE workload_power_mw:ss 14.812
   FIGURE idle_power_pct 13.2
   FIGURE idle_power_mw:tt 1.202
   FIGURE workload_power_mw:tt 16.684
   FIGURE idle_power_pct:tt 7.2
   FIGURE fourstate_unknown_outputs:netlist 0
   FIGURE scan_chains_failed 0

Idle power meets 15% at SS and TT. Insertion delay meets 350 ps with the
SRAM clock pins counted, but core_clk skew at SS is 92.8 ps against 80 ps,
from the descriptor RAM's clock pin (318.3 ps) to an early parser register
(225.5 ps); it was 82.7 ps on run 34. The Gray buses spread by 67.2 ps at
most and launch within 154.8 ps at SS, lanes have at most 138.9 ps of
insertion and 21.2 ps of skew, and every clock pin is within 51.1 ps of
slew at TT.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 577 s
   FAIL  gatesim      18 of 20 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 2430 s
   SIGNOFF FAIL rse (not signed off): 25 passed; failed: mutants, gatesim, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   gatesim | synth/test=reset_crossings | fails from seed1, seed2, seed3, ones: BENCH FAIL: 65890.9 ns: access to 00c whose core side finished before a core reset answered 293.1 ns after the third core_clk edge, 295.8 ns after the pin fell
   mutants | run | with no mutant on, run test=reset_crossings of rse_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 65890.9 ns: access to 00c ...
   electrical | slew/func/SS | 3 pins over; worst u_bond1/u_fifo/_3190_/C1 0.3209 ns (at most 0.32), u_bond1/u_fifo/_3183_/C1 0.3209 ns (at most 0.32)

Setup slack is +9.4 ps (func SS), hold +6.7 ps (func FF), IR drop 2.70%,
and DRC has no marker beyond a stock block's. Three data pins in bonding
are 0.9 ps over the 0.32 ns slew limit, which the swap-only ECO does not
repair. The rule on accesses that finish before a core reset passes on the
RTL but fails on the synthesized and final netlists and on the RTL as Yosys
reads it, so the divider's blocking assignment does not give the netlists'
simulation the RTL's order. The cause was not found in this run. The
``reset_crossings`` run now checks that rule only in its part ``accesses``
(commit 1db1283, ``make test-misses``), and the miss stands in
``signoff/pending``.

Not checked
-----------

The hold buffers by cause and the idle breakdown were not made on this run,
and neither were the hand-off views compared with release 1.0's.
