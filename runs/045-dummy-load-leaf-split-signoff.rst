Run 45: leaf buffer split with the tree builder's dummy loads
=============================================================

Run 45 is ``make grt``, ``make route`` and then ``make signoff`` from an
empty build folder in a fresh checkout of commit 1448f12, without a stop,
from 23:36 to 02:53 UTC. Its RTL is that of runs 43 and 44 (commit 809b587).
It adds to run 44 one change: a clock net counts as a leaf for the buffer
split when its loads are registers, gates and the tree builder's dummy
loads, an inverter whose output drives nothing. In run 44 such a load kept
the leaf of ``u_link_loss/bond_open[1]`` from being split.

Flow
----

Synthesis 2 min 57 s, global placement 5 min 43 s, clock trees 18 min 26 s,
global routing and its repair 9 min 34 s, detailed routing 32 min 2 s at 14
threads with a peak of 33.1 GB. The clock tree and global routing steps ran
beside run 44's sign-off.

.. code-block:: text

   clock: 40 leaf buffers split, 73 buffers added
   balance: clkbuf_0_core_clk_regs                   registers 269.3 to 308.3 ps
   [INFO RSZ-0032] Inserted 5310 hold buffers.
   [INFO RSZ-0038] Inserted 21 buffers in 11 nets.
   Total          4036872        934058           23.14%             0 /  0 /  0
   Number of violations = 15298, 1164, 475, 8, 0 (five passes)

The split now takes 40 leaves, against 7 in run 44, and no register is
left more than 60 um from its driver, so the eight halfway buffers of run
44 are gone. The tree stage inserted 5,310 hold buffers, against 4,673.

Measurements and sign-off
-------------------------

.. code-block:: text

   clock_trees: core_clk   11062 registers,  571 tree cells, arrival 233.9 to 306.9 ps, mean 270.8
   clock_trees:   macro u_reasm/desc_ram/u_macro/clk             arrival   325.9 ps,   +55.2 ps from the register mean
   FIGURE clock_skew_ps:core_clk_ss 92.0
   clock_slew: core_clk      11069 clock pins, worst 57.5 ps at u_bond0/u_fifo/g_pair[4].g_part[9].part[19]$_DFF_P_/CLK
   clock_slew: core_clk      13344 pins, worst 135.5 ps at clkbuf_split_2/A
   FIGURE idle_power_pct 13.4
   PASS  electrical   13 of 13 items passed, 1163 s
   PASS  clocks       40 of 40 items passed, 3510 s
   fail hold/func/FF: -8.1e-05 ns (at least 0), scan_in[3] to u_lane1/u_buffer/g_entry[0].g_part[0].part[12]$_DFF_P_/SI; 1 of 32039 endpoints miss
   SIGNOFF FAIL rse (not signed off): 27 passed; failed: slack

Both items of ``make signoff`` at commit 4067adb that the pending list did
not cover now pass: no data pin is over 0.32 ns at any corner, and no
register or SRAM clock pin is over 60 ps at TT (57.5 ps at most, where run
44 had 78.3 ps on one pin). Sign-off fails on one hold endpoint alone.

The hold miss is of the same kind as run 44's. ``scan_in[3]`` reaches the
scan input of a lane 1 elastic buffer register through its port buffer, an
RVT BUFx2, and nothing else. The port is timed against the register at the
mean lane1_clk arrival, and the capture register's leaf arrives 21 ps after
that register, so the path misses by 0.081 ps at FF. The swap-only ECO has
no slower flavour for the buffer. Its FF session read -2.65 ps as the worst
hold slack and kept two swaps elsewhere.

core_clk skew rose from 78.1 to 92.0 ps at SS. The registers alone span 73.0
ps. The SRAM clock pins are hung on the nearest ungated leaf of their branch
after the split, and the split has made new leaves near the SRAMs. The
descriptor RAM now hangs on a leaf of the reassembly branch's ungated
registers and arrives 55.2 ps after the register mean, and banks 2 and 3 hang on a
split leaf at 40.7 and 41.8 ps after it. The split also leaves long wires on
the parent nets of the widest leaves: the input of ``clkbuf_split_2``, the
copy of a leaf whose sinks spanned 156 um, reads 135.5 ps of slew at TT.
Neither is a clock pin of a register or an SRAM, but both add delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 45
   * - Data slew pins over 0.32 ns, FF
     - 0
     - 0
   * - Clock pins over 60 ps at TT
     - 1 (78.3 ps)
     - 0 (57.5 ps at most)
   * - core_clk skew at SS, ps
     - 78.1
     - 92.0
   * - core_clk insertion at SS, ps
     - 323.7
     - 325.9
   * - Setup, func SS, ps
     - +30.7
     - +17.6
   * - Hold, FF, ps
     - -6.1
     - -0.1
   * - IR drop, VDD and VSS
     - 2.69%, 1.52%
     - 2.70%, 1.54%
   * - Idle power at SS
     - 14.1%
     - 13.4%
   * - Hold buffers at the tree stage
     - 4,673
     - 5,310
   * - Cell area, um2
     - 12,991
     - 13,055

Not checked
-----------

The hold buffers by cause were not counted on this run. The clock tree
was not judged on global-route parasitics before detailed routing, since
the run was started to reach sign-off in one pass.
