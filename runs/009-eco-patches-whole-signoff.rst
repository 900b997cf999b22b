Run 10 sign-off: the ECO's lost patches and wires
=================================================

``make signoff`` ran to its end on run 10 twice, both times in the main
checkout on run 10's build folder, so that only the stages whose inputs had
changed ran again. The first run, at commit fba0403, took 2 h 06 min from the
ECO through the views, the measurements, the whole sign-off run and the
depth-12 coverage. Its sign-off run failed routing, DRC, LVS and parasitics
on the ECO's database. The causes were all in the ECO stage, which commit
05a6762 fixed, and the second run rebuilt the ECO and everything after it.

What the first run found
------------------------

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 448 s
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS
           fail opens: 5 of 92471 nets open: u_reasm/u_tags/net9472 (u_reasm/u_tags/_14879_/A on M1 at 103.923 147.285 um does not reach u_reasm/u_tags/_15891_/A1), ...
   FAIL  parasitics   0 of 3 items passed, 1043 s
   FAIL  drc          2 of 8 items passed, 2018 s
           fail rule/V1.M2.EN.2: 22266 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      4 of 20 items passed, 2686 s
           fail rules/Min_Area/M2: 20504 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL rse (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, record; open: ir, clocks

Three faults lay behind these failures.

Patches. ``flow/eco.tcl`` extracted the wires with OpenRCX and wrote its
database after that. ``extract_parasitics`` rewrites every wire in memory
without the router's patches. The base flow's final DEF holds 153,601
``RECT`` patches and the ECO's held 886. A reading of the base and ECO GDS
over a 14 um window (x = 128 to 142 um, y = 188 to 202 um) found 774 M2
shapes and 187 M4 shapes in the base that the ECO's lacked, and none the
other way. Those patches are the M2 and M3 minimum areas and the V1
enclosures that the DRC and routing checks then missed. A test session that
wrote a DEF before and after ``extract_parasitics`` on run 10's routed
database gave 153,601 and 886 patches.

Open nets. ``repair_timing`` takes the wires off each net of a cell that it
changes. The ECO's two swaps (``u_reasm/u_tags/place9472`` and
``u_reasm/u_tags/_15353_``, LVT to SLVT) left the five nets on their pins
without wires, and the slack check had timed them without parasitics. In a
test session on run 10's routed database, a ``repair_timing`` with the
flavour swap alone changed 890 cells and left 942 nets without wires, while
``replace_cell`` on the same cells kept every wire.

The path walk. The ECO's own hold loop walked each path from its first pin,
but OpenSTA lists a path's pins from the endpoint back. The walk therefore
started after the clock root and found no data cell, and run 10's ECO
reported no cell to slow on its 41 hold endpoints for that reason.

The fix
-------

Commit 05a6762 changes the ECO stage:

- ``flow/eco_extract.tcl`` extracts the routed database in a session of its
  own, which writes only the SPEF, and ``flow/eco.tcl`` reads that SPEF.
  The rerouting mode writes its database before its own extraction.
- Setup is repaired by the stage's own loop with ``replace_cell``, as hold
  is, one flavour at a time, on the cells whose slack is still short. A swap
  stays only if it improves the slack it was made for and keeps the other
  check above its margin, or no worse.
- The walk reverses the pins when the first is the endpoint.
- The stage stops if any net has lost its wires.

On run 10's routed database the new stage swapped one cell for setup
(``u_reasm/u_flow/_0965_``, INVx6 RVT to SLVT, -1.3 ps to +5.6 ps through
it). It tried four hold swaps and undid them all, because slowing those
cells lowered the hold slack of its two-corner session. A trial of an
earlier form of the loop, which still tried cells already within the margin
and kept a hold swap that lowered the slack, kept all 153,601 patches in
its DEF.

Results
-------

The second ``make signoff`` ran the ECO (one swap, above), the views, the
measurements, the whole sign-off run (``--record``) and the depth-12
coverage, in 2 h 21 min. It exits with status 2, because the four-state
and idle power measurements miss their targets. Its sign-off run ended OPEN with 25 checks passed, and its three
open checks are the pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (commit fba0403)
     - Second run (commit 05a6762)
   * - routing
     - 4 of 20: 5 open nets; 906 M2, 6,685 M3, 1,466 M4 and 58 M5 corner
       spacings; 20,504 M2 and 1,418 M3 minimum areas; and others
     - 5 of 6: the router's last marker, an M4 spacing at the descriptor
       RAM (pending)
   * - drc, on 75 of the 374 windows
     - 2 of 8: 13 database wires missing from the GDS; 294 M2 and 1,844 M3
       corner spacings, 22,266 V1 enclosures, 15 V1 spacings and 1 M2
       spacing that stock blocks do not have
     - 3 of 3
   * - lvs
     - 5 of 7: the 13 missing wires and the 5 open nets
     - 7 of 7
   * - parasitics
     - 0 of 3: the 5 open nets have none
     - 3 of 3
   * - slack
     - 42 of 42, with the 5 open nets timed without wires
     - 42 of 42: setup +5.6 ps, hold +1.4 ps
   * - ir
     - open: 6.47% on VDD, 6.01% on VSS
     - the same (pending)
   * - clocks
     - open: 69.2 ps at TT at the divider's clock pin, 1 of 14,472
     - the same (pending)
   * - record
     - 19 of 21: hold and wire length had moved from run 9's figures
     - figures written to ``runs/signoff.csv``
   * - the other 21 checks
     - pass
     - pass

The measurements of the second run: core_clk skew 53.3 ps and insertion
325.7 ps at SS, cfg_clk 10.9 ps and 383.2 ps, the lanes at most 21.3 ps and
173.7 ps. The Gray buses spread at most 63.7 ps and launch at most 136.0 ps.
93.6% of the flops are gated and 25.1% of the cells are SLVT. All 26 scan
chains shift end to end. Idle power is 57.7% of the workload's at SS and
43.6% at TT, and the four-state check finds six control outputs unknown
after the resets, as in run 9. The depth-12 build passes design and
coverage.

Not run
-------

``make picture`` did not run again, and ``runs/routed.png`` is still run
10's base GDS, which differs from the ECO's GDS only by the one swapped
cell. The 299 DRC windows that the sign-off run did not draw were not
checked.
