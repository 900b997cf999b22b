Run 9: scan port buffers, kept state encodings, shift hold and the full route
=============================================================================

Run 9 runs the frozen RTL (commit 6e38540) through the flow of commit
22c8fbb with detailed routing set to all its passes (``make final``); the
route was still running at the stop. It carries
four changes decided on run 8.

The scan outputs
----------------

Run 8's final netlist got bit 75 of ``m_axis_tdata`` wrong, and its scan
shift run found 9 of 26 chains unknown at their tails. Both came from the
scan reorder at the tree, which took "an input of the port's driver" as the
chain's end:

- where place repair had split the last flop's net, that input was a
  buffer's, and a load buffer for logic sat on the port's side, so the
  logic went along to the new last flop (tdata bit 75);
- where the last flop drove the port itself, the driver was the flop, and
  the reorder moved one of the flop's own inputs, the last that
  ``getITerms`` listed, to the new last flop. A debug run of the shift bench
  on run 8's netlist found 1 to 50 unknown flops at the tail of each of the
  9 chains (for example chain 0: 4 of 470, from position 466).

Stitching now gives every ``scan_in`` and ``scan_out`` port a buffer of its
own (``scan_in_buffer_K``, ``scan_out_buffer_K``), and the reorder walks back
from ``scan_out_buffer_K`` only through nets that feed nothing but the way to
the port (commit eed43d0). On run 8's placement database the stitch and the
reorder left 0 functional input pins changed and 0 wrong links. The first
start of run 9 stopped in the stitch, since the flow sources hook scripts
inside a proc and a variable shared by the stitcher's procs was not global
(4354979).

The shift bench missed the unknown links: it compared ``x`` with ``x`` and
counted no mismatch. It now counts an unknown value on a link as a break,
and on run 8's netlist the same 9 chains fail with 128 to 3,264 link
mismatches each (39703c0).

State encodings
---------------

Synthesis re-encoded the AXI4-Lite sequencer's ``rd_step`` and ``wr_step``
from two bits to four, so that the RTL check of run 8 found 440 registers
without a matching next state. ``flow/synth_canonicalize.tcl`` marks every
wire ``fsm_encoding "none"`` before FSM extraction; the netlist of run 9
keeps ``rd_step[1:0]`` and ``wr_step[1:0]``, and the cfg_clk domain has 512
scan flops in place of 516.

Hold in shift
-------------

``flow/shift_hold.tcl`` runs after the tree stage with the shift
constraints (c218468). At the tree it found 937 shift endpoints short of the
30 ps margin (worst -53.3 ps, at ``u_rss/request_q``) and inserted 1,043
hold buffers, leaving +29.9 ps on placement estimates.

Tree and global route
---------------------

The tree stage's hold repair (functional, two corners) inserted 8,703
buffers for +4.1% of area and stopped at -22.4 ps at ``s_axil_rdata[15]``,
the two-corner view of the generated clock. Run 8's stopped at -94.4 ps
for +4.3%. Global routing again found no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              708594        275518           38.88%             0 /  0 /  0
   M3              999379        400685           40.09%             0 /  0 /  0
   M4              766668        153659           20.04%             0 /  0 /  0
   Total          4457807        958095           21.49%             0 /  0 /  0

Its repair left +10.4 ps of setup (margin 10 ps) and -31.6 ps of hold at
``s_axil_rdata[2]`` in the two-corner session, after 304 hold buffers.

Checks on the global-route netlist
----------------------------------

Detailed routing does not change the netlist, so the logic checks ran on
the global-route database while the router worked (``signoff run --only
equiv,rtl,structure,crossings`` with ``files.odb`` on ``5_1_grt.odb``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  crossings    7 of 7 items passed, 214 s
   PASS  rtl          7 of 7 items passed, 860 s
         note: not a full proof: 105 of 44383 compare points rest on 20000 random cycles

The equivalence check that named ``u_merge.g_data[2].part[24]`` on run 8
and the RTL check that found 440 registers both pass.

On the same netlist, written from the global-route database without taps,
gatesim passed all 14 runs (``PASS gatesim 14 of 14 items passed, 2736 s``),
where every run of run 8 but idle failed on tdata bit 75. The project's scan
shift through all 26 chains passed (``SCAN PASS: 26 chains shifted end to
end, every link in listed order``). The four-state check still fails on six
outputs. The debug run that printed every sample showed the five AXI4-Lite
handshakes known from 58.404 ns, 8.4 ns after the release, since cfg_clk
does not run during a core reset, and ``m_axis_tlast`` unknown to the end of
the run while ``m_axis_tvalid`` is 0: it is a bit of the output register,
which has no reset. Both are RTL matters and are listed.

The global placement of run 9 passed ``make check_floorplan`` (26 chains,
utilization 52.40% in the floorplan) and ``signoff run --early`` (lock,
placement, exceptions, constrained, sdc).

Detailed routing
----------------

Detailed routing ran on 14 threads. Its markers after each pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29584.     (pass 0, 57 min)
   [INFO DRT-0199]   Number of violations = 4448.      (pass 1, 76 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0      0     85      0     49      0      0      0
   EOL                  0    298      0     66      0     44      0      2      0      0
   Metal Spacing      130    122      0    789      0     56      0     29      1      1
   Recheck              8    241      0    205      0     26      0      0      0      0
   Short                0    165      4    163      4     49      0      4      0      0
   eolKeepOut           0   1455      0    234      0    209      0      9      0      0
   [INFO DRT-0199]   Number of violations = 3086.      (pass 2, 55 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6     M7
   CutSpcTbl            0      0      0      0     63      0     29      0      2      1      0
   EOL                  0    215      0     57      0     30      0      3      0      0      0
   Metal Spacing       82     73      0    549      0     41      0     16      0      0      1
   Recheck              8    151      0    123      0     17      0      0      0      0      0
   Short                0    124      1     87      1     23      0      2      0      0      0
   eolKeepOut           0   1056      0    205      0    117      0      9      0      0      0

The fourth pass was under way at the stop, so run 9 has no routed database.

The first two passes left within 3% of run 8's markers (28,898 and
4,382), with the 1,043 shift hold buffers and the 52 port buffers added. Run 8's 4,382
markers after its second pass spread over most of the core: in 20 um tiles
the worst holds 209, and by 10 um columns they peak at x = 90 to 100 um
(605) and x = 10 to 30 um (915), between y = 90 and 210 um. 44% are
end-of-line keep-outs on M2. This points at pin access in the dense rows
rather than at one crowded channel. Ideas for a faster route, none of them
tried yet: cell padding in detailed placement so that neighbouring pins
are not side by side, a larger global-route adjustment on M2 and M3 so that
the global route leaves the router more room there, and fewer hold buffers
from the two-corner sessions (8,703 at the tree stage).
