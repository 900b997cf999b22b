Runs 21 to 32: clock trees for the branch gates, judged at global routing
=========================================================================

Release 1.0 missed idle power (53.5% at SS, run 20), and the branch gate
RTL came back on the main line for it. Run 19 had taken that RTL to global
routing with core_clk at 445.4 ps of insertion delay. These runs
rebuilt the clock tree stage for it and judged each tree on global-route
parasitics (``make grt-spef``, then ``make measure-clocks`` on
``5_1_grt.odb``), with the SRAM clock pins counted as sinks. Runs 22 to 27, 30
and 32 reused the placement of run 21 and restarted at the tree stage, run
28 placed again in a folder of its own, and runs 29 and 31 were ``make
signoff`` from an empty folder, each with eight threads or fewer. Runs 22 to 26 were stopped at the tree
stage once the flow's own report of the balance showed a result worse than
run 21's, since that report had read within 5 to 20 ps of the global routes
on run 21.

What changed
------------

Each leaf gate drives its flops with no buffer below it (``ICGx8DC`` for 13
to 40 flops, ``ICGx4`` for fewer) and the tree builder skips its net. The
first attempt of run 21 passed the nets to ``set_cts_config -skip_nets`` by
name, which lost their escaped brackets (``STA-0361 net
'u_banks/g_bank\\[0\\].u_head/gclk\\[0\\]' not found`` for every net), and
the tree builder built 457 trees below the leaf gates. The flow now skips
them by their database objects. Each branch gate is an ``ICGx8DC`` placed at
the centre of its sinks. That cut the core_clk tree from run 19's 2,313
cells to 438, and the hold buffers of the tree stage at FF from 8,096
(run 18) to 3,518.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage change
     - Result
   * - 21
     - as above, SRAM buffers on the input net of the nearest leaf buffer
     - global routes, figures below
   * - 22
     - delay buffers below the branch gates taken out, SRAM buffers on a
       leaf net, SLVT bypass mux, clock gates marked dont-touch
     - stopped in the first hold session: ``[ERROR RSZ-3009] insert_buffer
       failed on drvr_pin 'u_lane1/_306_/Y'``, since hold repair cannot
       buffer into a dont-touch gate's enable
   * - 23
     - run 22 with the clock gates fixed (``FIRM``) during the build
       instead
     - flow's balance report 300.0 to 391.6 ps, stopped
   * - 24
     - run 23 with only the delay buffers below the leaf gates taken out
     - 303.2 to 401.0 ps, stopped
   * - 25
     - run 24 with the balance's moves limited to taps within 40 um
     - 280.7 to 395.1 ps, stopped
   * - 26
     - gates not fixed, clones renamed, every delay buffer below a gate
       taken out, a tree kept below leaf gates spanning over 35 um
     - 219.2 to 374.9 ps, stopped
   * - 27
     - leaf gates without a tree placed at the centre of their flops, a
       tree kept over 70 um, delay buffers directly below the branch gates
       kept
     - global routes, figures below
   * - 28
     - run 27 with a tree kept over 45 um, in a folder of its own
     - global routes, figures below
   * - 29
     - ``make signoff`` from an empty folder at d23188e, with a tree kept
       over 35 um
     - stopped at its tree stage: balance report 288.6 to 385.7 ps
   * - 30
     - each leaf gate whose flops span more than 35 um split into gates on
       the same enable, each at the centre of its half, no tree below any
     - global routes, figures below
   * - 31
     - ``make signoff`` from an empty folder at 2676294 (run 30's flow)
     - stopped at its tree stage for the fix of run 32
   * - 32
     - run 30 with a buffer halfway to each register more than 60 um from
       its clock driver (six registers)
     - global routes, figures below

Fixing the gates during the build moved the whole core_clk tree about 60 ps
later in runs 23 to 25, and the cause was not found. Without fixing, the
tree builder clones a gate whose sinks form distant groups
(``clone_1_u_branch_bond1/g_clone\[0\].u_icg``), and the clone's name holds
the hierarchy divider, so the SPEF readers could not find it (``STA-1648
instance clone_1_u_branch_bond1/g_clone\[0\].u_icg:SE not found``). The flow
now renames such clones after the build. The tree builder's latency balance
puts delay buffers inside the branches. Taking all of them out (run 26)
widened the branches, and on run 21 a reassembly register behind a delay
buffer below a leaf gate arrived 80 ps after another register of the same
branch (four delay buffers, about 90 ps, on its path). From run 24 on, only
the delay buffers below leaf gates are taken out.

Leaf gates with spread flops break the clock slew limit. On run 21, 143
clock pins had more than 60 ps at TT, up to 93.5 ps at
``u_hash/g_key[3].key_q[7]``, whose leaf gate drives 32 key flops spread
over the hash unit. Placing each such gate at the centre of its flops did
not cure it (run 27: 93 pins, up to 100.9 ps, 26.4 ps of wire delay from the
gate to the worst flop at TT). A tree below the spread gates put their
flops a level later than the rest, and skew rose to 108.1 ps (run 28). The
flow now splits such a gate instead: its flops are halved along the longer
side until each part spans 35 um or less, and each part gets a gate of its
own on the same enable, 206 new gates in all. On run 30 one clock pin was
left over the limit, ``u_parse/busy`` at 67.6 ps, 103 um from its driver,
since the units' busy flags sit near the root logic at the north edge. Run
32 buffers the six registers that stand more than 60 um from their clock
drivers, halfway along the wire, and every clock pin is then within 48.7 ps
at TT.

Figures at global routing, SS
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 21
     - Run 27
     - Run 28
     - Run 30
     - Run 32
   * - core_clk tree cells
     - 2,313
     - 438
     - 501
     - 784
     - 514
     - 521
   * - core_clk registers, ps
     - 363.3 to 445.4
     - 259.4 to 339.4
     - 293.1 to 352.6
     - 294.6 to 402.7
     - 265.7 to 351.7
     - 280.3 to 354.1
   * - core_clk insertion with the SRAMs, ps
     - not measured
     - 339.4
     - 363.9
     - 402.7
     - 351.7
     - 357.4
   * - core_clk skew with the SRAMs, ps
     - 82.0 (registers)
     - 97.4
     - 70.8
     - 108.1
     - 86.0
     - 77.0
   * - cfg_clk insertion and skew, ps
     - 469.4, not given
     - 419.1, 27.4
     - 392.1, 26.9
     - 412.4, 30.8
     - 389.8, 28.0
     - 389.4, 27.4
   * - lane insertion and skew, ps, at most
     - not given
     - 148.6, 23.8
     - 148.6, 23.8
     - 148.6, 23.8
     - 148.5, 24.6
     - 148.5, 24.6
   * - clock pin slew at TT, ps
     - not measured
     - 93.5 (143 pins over 60)
     - 100.9 (93 pins over)
     - 66.0 (1 pin over)
     - 67.6 (1 pin over)
     - 48.7
   * - hold buffers, tree and global routes
     - 8,961 and 175
     - 3,518 and 160
     - 3,828 and 240
     - 4,830 and 236
     - 4,593 and 411
     - 4,592 and 260

Global routing ended with no overflow in every run that reached it (24.55%
to 24.71% of the resources used). The flow's own sessions read setup
+12.35 ps at SS and hold +10.02 ps at FF on run 21's global routes, and
+10.49 ps and +10.01 ps on run 27's. cfg_clk gained 27 ps from
run 21 to run 27, most of it from the bypass mux, which is now an SLVT cell
(``AO22x2_ASAP7_75t_R`` took 67.8 ps at SS on run 21). On run 27 the
descriptor RAM arrived 39.6 ps after the register mean, on a leaf net whose
registers are late, and the latest registers were in the output branch.

Not run
-------

The insertion delay of core_clk stays 2 to 8 ps over 350 ps from run 30
on, because the root balance sets its common arrival by the slowest group
and the descriptor RAM hangs on a late leaf. No further attempt was made
before the release run.

No tree of these runs went to detailed routing, and no idle power was
measured on them. Every figure rests on global-route estimates and on the
SRAMs' typical-only views, and is an estimate.
