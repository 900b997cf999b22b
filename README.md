# Caliente-RSE

Caliente-RSE is the inter-domain receive steering engine of a two-port USB4
host router. It takes the four 20 Gbps lanes from the PHYs on the west edge,
absorbs lane skew in elastic buffers, bonds each port's two lanes, merges both
ports into one 128-bit core stream, parses the tunneled Ethernet, IPv4 and IPv6
headers, steers each frame to one of 64 receive rings by a Toeplitz hash and a
1,024-entry indirection table, puts the fragments of each flow back in order,
and hands them to the host DMA engine over AXI4-Stream on the east edge.
AXI4-Lite on the north edge carries the key, the table and the counters.

It is one flat ASAP7 block at 1.0625 GHz with seven SRAM macros, signed off
at SS (0.63 V, 100 C) with hold also at FF, in functional and scan-shift modes.
The specification is in `doc/` (start at `doc/index.rst`).

![Routed design](runs/routed.png)

The picture is the GDS of run 10 (the flow of commit fc36a62 on the RTL of
commit 6e38540, routed to one router marker), drawn by `make picture`, with
the signal metals M2 to M7 shown and the M8 and M9 straps left out. M3
covers most of it. The four data banks stand on the south edge and the
indirection, flow and descriptor RAMs at the north edge, and the routing
covers the rest. `runs/placed.png` shows the placed design of run 2
coloured by unit.

## Status

The design is **not signed off**. Sign-off's run on the handed-off layout
ends OPEN: 25 checks pass, and three stay open with one miss each, all in
`signoff/pending`. RTL freeze is declared at commit 6e38540, with one later
change (below).

Run 10 ran the frozen RTL through the flow of commit fc36a62 to GDS, and
`make signoff` at commit 05a6762 then ran to its end as one command in the
same checkout and build folder: the ECO on the routed database, the views,
the measurements, the whole sign-off run and the depth-12 coverage. Every
stage before the ECO was reused, since its inputs had not changed. The
whole run passes timing in both modes at every corner (setup +5.6 ps, hold
+1.4 ps), DRC, LVS, parasitics, equivalence, the RTL check, gatesim, the
bench, coverage, mutants, crossings, power and the grid. Its open checks:

- IR drop: 6.47% on VDD and 6.01% on VSS against 3%, at the descriptor RAM.
- Clock slew at TT: 69.2 ps against 60 ps at the clock pin of the cfg_clk
  divider, the one pin over in 14,472, in both modes.
- Routing: the router's last marker after 64 passes, an M4 spacing where
  the flow RAM's lowest pin touches the abutted descriptor RAM.

An earlier `make signoff` at commit fba0403 had failed routing, DRC, LVS and
parasitics on the ECO's database. The ECO wrote its database after OpenRCX
had rewritten every wire without the router's patches, and
`repair_timing`'s two swaps had left five nets without wires. Commit
05a6762 fixed both (`runs/009-eco-patches-whole-signoff.rst`).

Run 11 carries the fixes for the three open checks and for the four-state
miss on `m_axis_tlast`: a denser grid over the north RAMs, the descriptor
RAM 96 nm below the flow RAM, a clock buffer of its own for the divider, and
a reset on `m_axis_tlast`, all in commit d63dd76. It has reached global
routing with no overflow, in a build folder of its own, and has not been
routed (`runs/010-north-grid-desc-gap-divider.rst`). A `make signoff` in a
fresh build folder therefore builds run 11, not run 10.

Figures name their run. Run 10's come from `make signoff` at commit
05a6762 on the RTL of 6e38540 and the flow of fc36a62 before the ECO, with
sign-off 1.6d, and the whole run's figures are in `runs/signoff.csv`
(written by `signoff run --record`). Run 9 is the same RTL through the flow
of commit 22c8fbb.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, func and shift | at least 0 ps | +5.6 ps (func SS) | run 10, `signoff run` |
| hold slack, func and shift, SS and FF | at least 0 ps | +1.4 ps (FF) | run 10, `signoff run` |
| data slew | at most 0.32 ns | met | run 10, `signoff run` |
| clock slew, TT | at most 60 ps (sign-off's clock slew check) | 69.2 ps at the divider's clock pin, 1 of 14,472 pins, both modes; 106.3 ps at 7 pins in run 9 | run 10, `signoff run` |
| clock skew, SS | at most 80 ps | core_clk 53.3 ps, cfg_clk 10.9 ps, lanes 21.3 ps or less | run 10, `make measure-clocks` |
| insertion delay, SS | 350 ps, 420 ps for cfg_clk | core_clk 325.7 ps, cfg_clk 383.2 ps, lanes 173.7 ps or less | run 10, `make measure-clocks` |
| Gray bus spread and launch, SS | 250 ps, 750 ps | 63.7 ps, 136.0 ps at most over the eight buses | run 10, `make measure-gray` |
| idle power | at most 15% of full load | 57.7% at SS (9.473 against 16.407 mW), 43.6% at TT | run 10, `make measure-idle` |
| gated flops | at least 90% | 93.6% | run 10, `make measure-gated` |
| SLVT cells | at most 32% | 25.1% | run 10, `make measure-slvt` |
| static IR drop | at most 3% per rail | 6.47% on VDD, 6.01% on VSS, both at the descriptor RAM | run 10, `signoff run` |
| utilization at the derived outline | 52% | 52.4% | run 10, `make measure-utilization` |
| core outline, height to width | 4:3, west edge long | 215.7 x 161.9 um (1.333) | run 10, `make measure-utilization` |
| DRC and LVS | no class of error beyond a stock block's | pass: DRC clean on the 75 of 374 windows that the deck ran, beyond 50,767 markers in 18 rules that stock blocks break too; no short or open | run 10, `signoff run` |
| global routing overflow | none | 0, 22.34% of the resources used | run 10 |
| detailed routing | no marker | 1 marker after 64 passes, as in run 9 | run 10 |
| equivalence, netlist against the RTL | every register | pass; the RTL check rests 105 of 44,383 points on 20,000 random cycles | run 10, `signoff run` |
| bench runs on the netlist | every run | 14 of 14 | run 10, `signoff run` |
| scan shift through every chain | every chain | 26 of 26, every link right | run 10, `make measure-scan` |
| no unknown control output after reset | none | 6: `m_axis_tlast` to the end of the run, five AXI4-Lite handshakes until 58.404 ns; 5 on run 11's synthesized netlist | run 10, `make measure-fourstate` |
| beats per cycle, drain | at least 1.0 | 1.000 | run 10, `signoff run` (bench run workload) |
| cycles per fragment, stress | at most 4.0 | 3.999 | run 10, `signoff run` (bench run stress) |
| coverage | 90% of lines and branches | pass (3 of 3 items), 5 branches uncovered | run 10, `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (one equivalent mutant left out) | run 10, `signoff run` |

## RTL freeze

The RTL is frozen at commit 6e38540. From here on an RTL change needs a
reason from a report, a review or a failing test. `flow/outline.tcl` gives
the frozen netlist 10,173 um2 of standard cells and 1,052 um2 more for their
scan twins, about 5,571 tap cells (162 um2) and 6,759 um2 of macros, and at
52% with a 4:3 outline and the west edge long a core of 161.784 x 215.730 um
(34,902 um2) inside a die of 163.944 x 217.890 um (35,722 um2), with the
1.08 um margin that holds the pins.

One RTL change has come since, in commit d63dd76: `m_axis_tlast` is a
register with a reset beside `m_axis_tvalid`, because the four-state check
found it unknown from the reset to the first beat on run 10's netlist.

## Closed and open

Closed:
- The specification, interface, reassembly rules and design review in `doc/`,
  with rows R19 to R21 from the review of the clock-gating and clock-tree
  changes, and R22 (open) on a fragment loss after a lane reset.
- Both Murphi models of reassembly pass (`make model`, outside CI), and each
  fails on its broken variant (`doc/models.rst`).
- The RTL of every unit at full size, with `EB_DEPTH` at 6, frozen at
  6e38540. The lane symbol registers and the bank write stage are gated.
- All seven bench runs pass, and a second build at `EB_DEPTH` = 12 passes its
  depth-dependent runs (`make depth12`). Coverage and mutants run in CI.
- The flow to GDS: clock trees built from the north pin, with each SRAM
  clock pin on a buffer of its own beside a register leaf and the
  forwarded-clock pin on a register leaf, the divider clocked from the
  root, scan chains stitched through port buffers of their own and ordered
  along the tree, repair at SS and FF in the functional mode, hold repair
  in scan shift with every register behind a clock gate timed and cfg_clk's
  bypass input balanced against core_clk, every RAM pin on an M4 track, and
  global routing with no overflow. The scan enable is buffered.
- The ECO stage (`make eco`) swaps threshold-voltage flavours on the routed
  database for setup and hold with `replace_cell`, which keeps every wire
  and every router patch, and stops if a net loses its wires. On run 10 it
  closed the last setup miss (-1.3 ps at a flow RAM address) with one swap.
- `make signoff` runs to its end as one command and hands off the ECO's
  database: GDS, LEF, the netlists, SPEF, SDC and a Liberty view of the
  ports for each mode and corner (`make views`).
- Timing is met in both modes at every corner on run 10's layout: setup
  +5.6 ps, hold +1.4 ps. Run 9 had missed hold in scan shift by 26.6 ps on
  300 endpoints from the key registers in u_cfg to those in u_hash. The
  flow's shift session never saw those paths, because it read the kit's
  clock-gate views, whose clock arc is conditioned on the enables, and with
  `scan_en` held at 1 OpenSTA passes no edge through the gate. Sign-off
  reads the views without that condition, and so does the shift session
  now, which also moves cfg_clk's bypass input down the core tree until the
  two clocks arrive together (`runs/008-shift-balance-density.rst`).
- On run 10's layout the sign-off run passes lock, design, bench, coverage,
  mutants, gatesim, size, structure, equiv, rtl, crossings, placement,
  macros, grid, drc, lvs, parasitics, corners, slack, electrical, power,
  sdc, constrained, exceptions and goals.
- Clock skew, insertion delay, the Gray buses, gated flops, SLVT cells,
  utilization, the outline and the scan shift through all 26 chains meet
  their targets on run 10 (`make measure`).

Open (`signoff/pending` lists every miss with its figure):
- Static IR drop is 6.47% on VDD and 6.01% on VSS against 3% on run 10,
  both worst at the descriptor RAM, whose own connection to the grid (3 M5
  to M6 vias and 1 M6 to M7 via, with no M8 strap over it) loses about
  20 mV a rail. A denser grid over the north RAMs read 3.68% and 2.66% on a
  rebuilt copy of run 9's grid, and run 11 carries it in `flow/pdn.tcl`.
  Its DRC and IR drop through the flow are not yet known.
- The ir check adds the locked `macro_mw` of 4 mW to each SRAM's own
  Liberty power, about 3.0 mW in the workload, so it loads each SRAM at
  about 7 mW, where the requirements assume 4 mW a macro. The pending row
  for IR says so; the limit is the specification's and is left as locked.
- The divider's clock pin has 69.2 ps of slew at TT against 60 ps in both
  modes. It hangs on the root net, which runs from the north pin 55 um west
  to the divider and 103 um south to the tree's first buffer. Run 11 gives
  it a BUFx16f of its own.
- The router leaves one marker after 64 passes, an M4 spacing between the
  descriptor RAM's edge and `u_reasm/flow_rdata[0]`, in runs 9 and 10. The
  flow RAM's lowest pin touches the abutted descriptor RAM, and M4 needs
  72 nm from wide metal. Run 11 places the descriptor RAM two M4 tracks
  (96 nm) lower.
- Idle power is 57.7% of the workload's at SS (43.6% at TT) against 15%.
  In run 9 the clock network took 5.9 of the 9.5 mW in the idle run. The
  gates sit next to their flops, so the tree above them still toggles every
  cycle; gating whole branches nearer the root is the likely remedy, and it
  is an RTL and clock-structure change.
- The four-state check finds six control outputs unknown after the resets
  on run 10's netlist. `m_axis_tlast` was a bit of the output register,
  which has no reset, and stayed unknown until the first beat; the RTL now
  gives it a register with a reset beside `m_axis_tvalid`, and on run 11's
  synthesized netlist it is known. The five AXI4-Lite handshakes are
  unknown for 8.4 ns after the resets end and known from 58.404 ns: cfg_clk
  does not run during a core reset, so the cfg registers take their reset
  only after the release. The harness releases every reset together, where
  the interface specification (Resets, Minimum lengths) asks a cfg reset
  that overlaps a core reset to last 50 ns past `core_rst_n`'s rise. The
  check counts them as misses; a divider that runs during reset would
  remove them.
- Run 11 has reached global routing only. Its detailed routing was stopped
  by the kernel (signal 9) at 20% of the first pass, when it ran beside run
  10's whole sign-off run and its memory reached 24.6 GB. Detailed routing
  needs about 3 h on 14 threads and must run alone.
- The flow's two-corner sessions mix the generated clock's corners and
  chase hold at the AXI4-Lite outputs that the single-corner sign-off does
  not show (-47.2 ps at the end of run 11's global-route repair, -34.2 ps
  in run 10's), which costs hold buffers. cfg_clk reaches its registers
  about 60 ps after core_clk, and paths between the two are timed both
  ways.
- The ECO stage's rerouting mode (`RSE_ECO_REROUTE=1`), which adds cells,
  has run only on run 8's database, where its detailed routing was stopped
  at 10% of the first pass after 20 minutes.
- The RTL check passes with 105 of its 44,383 compare points resting on
  20,000 random cycles and not on a proof.
- The flow keeps `scan_en` under case analysis. Left free, it made 29,423
  scan-enable endpoints unconstrained (with a false path) or crossings into
  the lane domains unbounded. The scan flops' hold check on SI has no
  condition, so shift paths are repaired with it held.
- After a lane reset, bonding discards both lanes of the port for 31 core
  cycles, and the specification promises alignment on the first marker pair
  after the reset lane writes again. A probe bench that swept a lane 3 reset
  over 48 release phases found the promise broken. Where the reset lane
  misses a pair on its fourth lane edge and takes the next on its sixth, the
  partner lane's copy of the missed pair reaches bonding 34 to 41 core cycles
  after the reset, past the discard, and the fragment behind the second pair
  was lost in all 16 such phases. A pair taken on the fifth edge reaches
  bonding from about 33 cycles and must be kept, so no settle length serves
  both. Bonding needs another way to drop the partner's entries written
  before the reset lane's first write, or the promise must be narrowed. The
  bench's own runs do not reach the case.
- Three mutants survive. Mutant 100 (the settle count 31 changed to 29)
  differs only inside the window above, so a test that catches it fails the
  frozen RTL too. Mutant 10 (the elastic buffer's lap guard stuck open) acts
  only when a lane writes 11 entries ahead of its copy of the read pointer,
  which needs a lane clock about seven times the specified rate, and a probe
  saw no such write in any run. Mutant 94 (slot 47's dead flag stuck at 1)
  changes no output for legal inputs, because the dead slot number names
  slot 47 only in the cycle after it was picked, when the flag is set. Five
  branches stay uncovered, listed by the coverage check.
- The mutants check builds the design once with the defines of
  `design.json`, so the depth-12 bench keeps its own configuration
  (`signoff/rse_depth12.toml`) and runs under coverage alone.
- The sign-off's DRC deck draws 75 of the die's 374 windows in a run; the
  others have not been checked on run 10.

`design.json` is generated by `scripts/design_json.py` from the RTL and bench
folders.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog and, for the protocol
models outside CI, the Debian package `rumur`.

## Use

| command | does |
|---|---|
| `make test` | the landing checks: `signoff` on lock, design, bench, coverage and mutants, beside the flow through global placement, then `signoff --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth` to `make final` | the flow stages (`synth`, `floorplan`, `global_place`, `place`, `cts`, `grt`, `route`, `final`), each rerun only when its inputs change |
| `make final RSE_ROUTE_ITERATIONS=1` | a trial to GDS with detailed routing stopped after two passes |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`, flavour swaps only unless `RSE_ECO_REROUTE=1`), in the flow variant `eco`, whose database is the one handed off |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make measure` and the `measure-*` targets | the project's own figures (`doc/measurements.rst`) |
| `make views` | GDS, LEF, netlists, SPEF, SDC and a Liberty view of the ports for each mode and corner, in `build/views` |
| `make picture` | the layout picture of the final GDS |
| `make depth12` | coverage of the bench built at `EB_DEPTH` = 12 |
| `make model` | the Murphi models of reassembly (outside CI) |
| `make signoff` | the flow to GDS and the ECO, then the views, every measurement and the full sign-off run on the ECO's database |
| `make design` | rewrites `design.json` from the RTL and bench folders (a generated file) |

The test command is `make test`. Builds go to `build/`.
