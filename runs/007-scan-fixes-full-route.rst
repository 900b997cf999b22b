Run 9: scan port buffers, kept state encodings, shift hold and the full route
=============================================================================

Run 9 runs the frozen RTL (commit 6e38540) through the flow of commit
22c8fbb with detailed routing set to all its passes (``make final``), to
GDS and a whole sign-off run. It carries four changes decided on run 8.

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

The route was stopped in its fourth pass, and ``make final`` was started
again later from the stored global-route database. The stamps of every
stage up to global routing were unchanged, so only detailed routing, fill,
the final report and the GDS ran again. At a fixed thread count the router
repeats itself exactly: the first three passes left the same 29,584, 4,448
and 3,086 markers, in 46, 67 and 49 minutes with nothing else running on
the machine. The fourth pass then cleared almost all of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76.        (pass 3, 31 min)
   [INFO DRT-0199]   Number of violations = 16.        (pass 4, 3 min)
   [INFO DRT-0199]   Number of violations = 1.         (pass 60)
   [INFO DRT-0200] Skipping iteration 61
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 47:23:30, elapsed time = 03:39:06, memory = 28845.45 (MB), peak = 34108.97 (MB)

The router's last marker is a metal spacing on M4 at the edge of the
descriptor RAM:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_reasm/desc_ram/u_macro net:u_reasm/flow_rdata\[0\]
           bbox = (127.8820, 174.7680) - (127.9060, 174.8160) on Layer M4

Passes 5 to 60 spent 22 minutes on the last 16 markers. Fill, the final
report and the GDS took 11 minutes more, so ``make final`` took 3 h 56 min
from the global-route database.

The first two passes left within 3% of run 8's markers (28,898 and
4,382), with the 1,043 shift hold buffers and the 52 port buffers added. Run 8's 4,382
markers after its second pass spread over most of the core: in 20 um tiles
the worst holds 209, and by 10 um columns they peak at x = 90 to 100 um
(605) and x = 10 to 30 um (915), between y = 90 and 210 um. 44% are
end-of-line keep-outs on M2. This points at pin access in the dense rows
rather than at one crowded channel.

Sign-off on the routed layout
-----------------------------

``signoff run signoff/rse.toml -j 9 --record`` ran whole on the final
database, beside ``make views``, ``make measure`` and ``make depth12``:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 491 s
         fail pending/shorts: nothing fails under the pending row rse:lvs:shorts: remove the row
   FAIL  electrical   13 of 15 items passed, 699 s
         fail pending/slew/*: nothing fails under the pending row rse:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row rse:electrical:port_buffers: remove the row
   FAIL  slack        38 of 42 items passed, 704 s
         fail hold/func/FF: -0.003053 ns (at least 0), u_reasm/u_flow/write_high[29]$_DFF_P_/QN to u_reasm/flow_ram/u_macro/wd_in[61]; 2 of 30084 endpoints miss
         fail hold/shift/TT: -0.001952 ns (at least 0), u_cfg/g_key[3].u_word/q[9]$_SDFFE_PP0P_/QN to u_hash/g_key[6].key_q[9]$_DFF_P_/D; 1 of 30084 endpoints miss
         fail setup/func/SS: -0.006527 ns (at least 0), u_reasm/u_flow/issue_slot[1]$_DFF_P_/QN to u_reasm/flow_ram/u_macro/addr_in[0]; 1 of 30120 endpoints miss
         fail hold/shift/FF: -0.026631 ns (at least 0), u_cfg/g_key[3].u_word/q[9]$_SDFFE_PP0P_/QN to u_hash/g_key[6].key_q[9]$_DFF_P_/D; 300 of 30084 endpoints miss, by 3.208 ns in all
   FAIL  clocks       38 of 40 items passed, 3092 s
         fail slew/func/TT: 106.26 ps (at most 60), u_reasm/u_flow/clear_addr[3]$_SDFFE_PP0P_/CLK; 7 of 14472 pins over
   FAIL  routing      5 of 6 items passed, 3731 s
         fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_reasm/desc_ram/u_macro and u_reasm/flow_rdata[0] at 127.894 174.792 um
   OPEN  ir           0 of 2 items passed, 3773 s
         fail drop/VSS: 7.0533 % (at most 3), 44.4 mV at u_reasm/desc_ram/u_macro (120.591, 171.504)
         fail drop/VDD: 8.0668 % (at most 3), 50.8 mV at u_reasm/desc_ram/u_macro (120.591, 171.888)
   PASS  gatesim      14 of 14 items passed, 3775 s
   PASS  drc          3 of 3 items passed, 3844 s
         note: the deck ran on 75 of the die's 374 windows; --seed draws others
         note: 52016 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL rse (not signed off): 20 passed; failed: routing, power, lvs, slack, clocks, electrical, goals, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Power, goals and record failed only on pending rows that nothing fails
under any more, and those rows are removed. The run wrote its figures to
``runs/signoff.csv`` (setup -6.527 ps, hold -26.631 ps, 65.528 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (two passes of routing)
     - Run 9
   * - setup, func, SS
     - -12.0 ps, 3 endpoints
     - -6.5 ps, 1 endpoint
   * - hold, shift, FF
     - -16.6 ps, 285 endpoints
     - -26.6 ps, 300 endpoints
   * - data slew
     - 49 to 71 pins over 0.32 ns
     - met
   * - LVS shorts
     - 179
     - 0
   * - scan ports without a buffer
     - 12
     - 0
   * - gatesim
     - 1 of 14 runs
     - 14 of 14 runs
   * - router markers
     - 4,382
     - 1
   * - core_clk skew and insertion, SS
     - 69.7 ps, 349.3 ps
     - 79.7 ps, 344.2 ps

The shift hold repair after the tree did not hold. It left +29.9 ps on
placement estimates, and sign-off reads -26.6 ps. The failing paths run
from cfg_clk registers (135 ps of clock at the key register at FF) to
core_clk registers behind the hash's key clock gates (222 ps at u_hash).
Every one of them ends behind a clock gate. The kit's view of the ICG
conditions its clock arc on ENA and SE, and with ``scan_en`` held at 1 in
shift OpenSTA passes no edge through it, so the flow's shift session never
timed these registers. Sign-off reads the same views without the
condition. A session on the final database with the flow's extracted
parasitics, the fast corner alone and sign-off's gate views reported the
path at -26.63 ps, exactly sign-off's figure:

.. code-block:: text

     25.6577   25.6577 ^ core_clk (in)
     30.8684   56.5261 ^ u_clk/u_bypass/Y (AO22x2_ASAP7_75t_R)
      0.3380  135.0314 ^ u_cfg/g_key[3].u_word/q[9]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     42.2159   42.2159 ^ core_clk (in)
      2.2061  222.3625 ^ u_hash/g_key[6].key_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
              -26.6312   slack (VIOLATED)

With the kit's views, the same session found no path to that register and
a worst hold slack of +17.5 ps, with one corner loaded or two, so the
mixing of corners in a generated clock's latency is not the cause.

The shift session was then run with condition-free copies of the gate
views (120 conditions removed from each corner's sequential views) on a
scratch copy of run 9's tree database, which already held the 1,043
buffers of the first shift repair:

.. code-block:: text

   shift: before hold repair
   worst slack min -55.41
   [INFO RSZ-0046] Found 16903 endpoints with hold violations.
       13810 |       0 |   16409 |            0 |    +5.8% | -17.307 | -61.276 | u_hash/g_key[0].key_q[29]$_DFF_P_/D

At the 30 ps margin, 16,903 endpoints fell short, and the repair had
inserted 16,409 buffers (+5.8% of area) with -17.3 ps still left when it
was stopped. In shift, cfg_clk comes from the core clock pin through the
bypass and a short tree, and reaches its registers about 90 ps before
core_clk reaches the registers that they feed, so each of the many paths
from the configuration registers into core logic (the key words into the
hash's key registers, for one) needs that much delay. Buffers are
the wrong remedy at this count, and they would crowd the rows further. The
shift clock of the cfg_clk domain needs the latency of the functional one,
for example by taking the bypass from a point of the core_clk tree at the
divider's depth, and the session then needs the condition-free views with
a smaller margin. The flow is unchanged in this run.

The project's measurements on the final database: Gray buses at most
74.0 ps of spread and 141.2 ps of launch, core_clk skew 79.7 ps and
insertion 344.2 ps at SS, 93.6% of flops gated, 24.9% SLVT cells, 52.4%
utilization, and all 26 scan chains shifted with every link right. Idle
power is 57.9% of the workload's at SS (9.542 against 16.467 mW) and 44.0%
at TT, with the clock network at 5.9 mW of the idle figure at SS.

Cell density
------------

A count of standard-cell area in 10 um bins of run 9's global-route
database (taps left out) shows why. 63 bins hold cells on 70% or more of
their area and 17 on 80 to 90%, against 48.5% on average over the core
outside the macros. The densest bins are the lane fences along the west edge (x = 10 to
30 um, y = 40 to 160 um) and a patch at x = 90 to 100 um, y = 180 to 210 um
with about 3,200 cell pins in 100 um2, which is where run 8's markers
peaked. ``flow/regions.tcl`` sizes each region at 55% of its unit's
synthesized area, but the units grow after that: the scan twins add 10%,
and repair and the hold buffers bring the
standard-cell area from 11,225 um2 at scan insertion to 13,656 um2. Repair
buffers that land in a lane fence join it, so the fences end near 80%.
For the next run the regions need sizing for the grown area, with a
region density near 0.45, and the placement density needs lowering from
0.62 so that the placer leaves room for the repair. Fewer hold buffers
from the two-corner sessions (8,703 at the tree stage) would help too.
None of these has been tried.
