Run 37: make signoff with cfg_clk through a clock gate
======================================================

Run 37 is ``make signoff`` from an empty build folder in a fresh checkout of
commit 0af0911, without a stop, from 06:17 to 08:29 UTC (2 h 12 min). Its
RTL makes cfg_clk from core_clk through a clock gate that passes every
second pulse, in place of the divider register and its blocking
assignment of run 36. Every simulation then gives a cfg_clk register the
value from before an edge that both clocks share, as the chip does. The
reassembly and bonding RTL are those of run 36.

Flow
----

Synthesis 4 min 21 s, global placement 7 min 50 s, clock trees 7 min 32 s,
global routing and its repair 7 min 7 s, detailed routing 28 min 56 s at 14
threads with a peak of 33.6 GB.

.. code-block:: text

   [INFO RSZ-0032] Inserted 4691 hold buffers.
   [INFO RSZ-0032] Inserted 302 hold buffers.
   Total          4041611       1000079           24.74%             0 /  0 /  0
   Number of violations = 19196, 1924, 1094, 30, 2, 2, 0 (seven passes)
   leakage: SLVT  21886 cells,  26.1%, leakage 1.358 mW
   leakage: SLVT   1274 cells,   1.5%, leakage 0.235 mW
   leakage: standard cells 1.961 mW before recovery, 0.646 mW after

The leakage stage printed "worst setup -781.4 ps" after its LVT batch from
18000, and its own setup guard then found no endpoint within 50 ps that had
lost more than 0.54 ps. Sign-off reads +34.3 ps on the saved database. The
same kind of figure appeared when the ECO's slew step was tried on run 36's
database, where the database read again gave the unchanged slack. The
in-session figure after ``replace_cell`` is not trusted, and its cause was
not traced.

Measurements
------------

.. code-block:: text

   clock_trees: core_clk   10247 registers,  515 tree cells, arrival 239.5 to 296.6 ps, mean 264.7
   FIGURE macro_insertion_ps:core_clk_ss 297.4
   FIGURE clock_skew_ps:core_clk_ss 57.9
   FIGURE insertion_ps:cfg_clk_ss 296.7
   FIGURE clock_skew_ps:cfg_clk_ss 24.7
   FIGURE insertion_ps:lane2_clk_ss 139.2
   FIGURE clock_skew_ps:lane0_clk_ss 21.5
   FIGURE clock_pin_slew_ps:core_clk_func_tt 45.9
   FIGURE clock_slew_ps:core_clk_func_ss 127.4
   FIGURE gray_spread_ps:lane0_read_ss 62.2
   FIGURE gray_launch_ps:lane0_read_ss 150.0
   FIGURE gated_flops_pct 98.6
   FIGURE slvt_cells_pct 1.6
   FIGURE utilization_pct 52.6
   FIGURE idle_power_pct 12.4
   FIGURE idle_power_pct:tt 6.7
   FIGURE fourstate_unknown_outputs:netlist 0
   FIGURE scan_chains_failed 0

core_clk skew at SS is 57.9 ps, down from 92.8 ps on run 36, and meets 80
ps. The latest sink is the flow RAM's clock pin (297.4 ps) and the earliest
the head register of bank 3 (239.5 ps). What moved the descriptor RAM's
pin from 318.3 ps on run 36 to within the spread was not traced. cfg_clk
insertion fell from 367.5 to 296.7 ps, because the gate replaces the
divider register's clock-to-output delay. Idle power is 12.4% at SS
(1.846 against 14.870 mW) and 6.7% at TT.

Sign-off
--------

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 2003 s
   FAIL  electrical   13 of 14 items passed, 376 s
           fail pending/*: nothing fails under the pending row rse:electrical: remove the row
   FAIL  drc          3 of 4 items passed, 2106 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (141.37, 140.23) in rse_top, (142.84, 86.03) in rse_top; stock blocks have none
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   SIGNOFF FAIL rse (not signed off): 26 passed; failed: drc, electrical

Setup slack is +34.3 ps (func SS, from an issue slot register of
reassembly to the flow RAM's address), hold +3.1 ps (func FF, from the
bank 3 head register to a bank's write data), shift setup +361 ps, and IR
drop 2.70% on VDD (1.61% on VSS). The rule on accesses that finish before a
core reset now passes in the bench on the RTL, the synthesized netlist and
the final netlist (gatesim 20 of 20). The electrical check failed only
because its pending row had nothing left to excuse, so the row was removed.
DRC found two V1.S.2 markers at the east edge of the core. Run 34 had two
of the same rule and run 36 none, and detailed routing ended with no
marker. They stand in ``signoff/pending``.

The mutant check passed with five survivors: 10 (a constant bit of the
sequence window's "past the newest frame" compare), 12 (the elastic
buffer's lap guard), 17 (the divider gate's scan enable stuck at 0, which
changes no output because scan mode selects the bypass input), 22
(``flags_merge``) and 93 (slot 47's dead flag).

``make views-check`` failed on the three functional timing models: they
tied both edges of ``cfg_clk_out`` to the rising edge of core_clk, and the
check read a fall latency of 0.0 against 300.8 ps at SS. Commit b62f83f
gives each edge its own arc, and ``make views-lib views-check-lib`` on this
run's database then passed all six models, within 2.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 36 (af266fa)
     - run 37 (0af0911)
   * - setup, func SS
     - +9.4 ps
     - +34.3 ps
   * - hold, func FF
     - +6.7 ps
     - +3.1 ps
   * - core_clk skew, SS
     - 92.8 ps
     - 57.9 ps
   * - cfg_clk insertion, SS
     - 367.5 ps
     - 296.7 ps
   * - idle power, SS
     - 13.2%
     - 12.4%
   * - SLVT cells
     - 2.2%
     - 1.6%
   * - gatesim
     - 18 of 20
     - 20 of 20
   * - DRC beyond a stock block
     - none
     - 2 V1.S.2

Not checked
-----------

The hold buffers were not counted by cause, the idle power was not broken
down by unit, and the hand-off views were not compared with release 1.0's.
The DRC deck ran on 75 of 374 windows, so the count of V1.S.2 markers on
the whole die is not known.
