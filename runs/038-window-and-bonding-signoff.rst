Run 38: make signoff with the sequence window and bonding repairs
=================================================================

Run 38 is ``make signoff`` from an empty build folder in a fresh checkout of
commit e4049ce, without a stop, from 17:45 to 20:24 UTC (2 h 39 min). Its
RTL adds to run 37's the reassembly lost flags and overrun rules (merged at
391a70b) and the bonding repair (merged at e4049ce). A first start of the
same run at 391a70b, without the bonding repair, was stopped in global
placement so that one layout would carry both. Later commits than e4049ce
add bench cases for two surviving mutants, documents and records.

Flow
----

Synthesis 4 min 12 s (102,249 cells against run 37's 99,515), global
placement 7 min 10 s, clock trees 5 min 54 s, global routing and its repair
7 min 46 s, detailed routing 35 min 5 s at 14 threads with a peak of 34.2
GB.

.. code-block:: text

   [INFO RSZ-0032] Inserted 5141 hold buffers.
   [INFO RSZ-0032] Inserted 465 hold buffers.
   Total          4040333       1010588           25.01%             0 /  0 /  0
   Number of violations = 20170, 2072, 1115, 6, 0 (five passes)
   leakage: SLVT  23652 cells,  26.9%, leakage 1.469 mW
   leakage: SLVT   1422 cells,   1.6%, leakage 0.252 mW
   leakage: standard cells 2.083 mW before recovery, 0.670 mW after

Measurements
------------

.. code-block:: text

   clock_trees: core_clk   10650 registers,  559 tree cells, arrival 250.1 to 336.7 ps, mean 293.0
   clock_trees:   earliest u_reasm/u_flow/write_high[9]$_DFF_P_/CLK, latest u_reasm/u_flow/clear_addr[2]$_SDFFE_PP0P_/CLK
   FIGURE clock_skew_ps:core_clk_ss 86.6
   FIGURE insertion_ps:core_clk_ss 336.7
   FIGURE insertion_ps:cfg_clk_ss 295.8
   FIGURE gray_spread_ps:lane1_write_ss 120.8
   FIGURE gray_launch_ps:lane1_write_ss 206.6
   FIGURE utilization_pct 53.6
   FIGURE idle_power_pct 12.4
   FIGURE idle_power_pct:tt 6.7
   PENDING rse_own:utilization_pct  53.6, outside 51 to 53 (18721 um2 of cells, taps and macros in a core of 34902 um2)

core_clk skew at SS is 86.6 ps against 80 ps, between two registers of the
flow pipeline, and misses again after run 37's 57.9 ps. Insertion is 336.7
ps against 350. The utilization of the final database is 53.6% against 51
to 53%, up from 52.6%, because the repairs added about 2,700 synthesized
cells and the tree took 450 more hold buffers. Neither was worked on in
this run. Idle power is 12.4% at SS (1.942 against 15.691 mW) and 6.7% at
TT. The lane 1 write bus spreads by 120.8 ps and launches within 206.6 ps,
more than the other buses (at most 32.6 and 120.8 ps), and within 250 and
750 ps.

Sign-off
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2881 s
   PASS  electrical   13 of 13 items passed, 1421 s
   PASS  mutants      2 of 2 items passed, 3262 s
   FAIL  drc          3 of 4 items passed, 3054 s
           fail pending/*: nothing fails under the pending row rse:drc: remove the row
   SIGNOFF FAIL rse (not signed off): 27 passed; failed: drc

Setup slack is +13.4 ps and hold +5.6 ps, and IR drop 2.69% on VDD and
1.57% on VSS. The bench passes on the RTL and on both netlists, the
bonding cases and the new sequence window cases included. The DRC deck
found no V1.S.2 marker on its 75 windows, so the only failure is the
pending row of run 37's markers, which had nothing left to excuse and was
removed. ``signoff run --only drc`` on this database with the row removed
then gave ``PASS  drc  3 of 3 items passed, 464 s``. No other check failed,
but the project's own scripts miss on core_clk skew and utilization, so
the design is not signed off.

The mutant check passed with seven survivors: 0 (an inverted bit in the
clear of one lost-flag word), 13 (the elastic buffer's lap guard), 18 (the
divider gate's scan enable), 23 (``flags_merge``), 93 (slot 47's dead
flag), 98 (the undo of a skew measurement) and 103 (a measured pair that
waits for room). Bench cases added after this run kill 0 and 98 in the
mutant runs at 9ca5197 and 6ab362a.

The six timing models of ``make views-check`` are within 2.6 ps of the
layout's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 37 (0af0911)
     - run 38 (e4049ce)
   * - setup
     - +34.3 ps
     - +13.4 ps
   * - hold
     - +3.1 ps
     - +5.6 ps
   * - core_clk skew, SS
     - 57.9 ps
     - 86.6 ps
   * - core_clk insertion, SS
     - 297.4 ps
     - 336.7 ps
   * - utilization
     - 52.6%
     - 53.6%
   * - idle power, SS
     - 12.4%
     - 12.4%
   * - gatesim
     - 20 of 20
     - 24 of 24
   * - DRC beyond a stock block
     - 2 V1.S.2
     - none on 75 windows

Not checked
-----------

The hold buffers were not counted by cause, the idle power was not broken
down by unit, and the cause of the core_clk skew and of the lane 1 write
bus spread was not traced. The DRC deck ran on 75 of 374 windows.
