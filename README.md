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

The picture is the GDS of run 8 (the flow of commit fe67c73 on the RTL of
commit 6e38540, detailed routing stopped after two passes), with the signal
metals M2 to M7 shown and the M8 and M9 straps left out. Run 9 has no GDS
yet. The four data banks stand on the south edge and the indirection, flow
and descriptor RAMs at the north edge, and the routing covers the rest.
`runs/placed.png` shows the placed design of run 2 coloured by unit.

## Status

The design is **not signed off**. RTL freeze is declared at commit 6e38540.

Run 9 ran the frozen RTL through the flow of commit 22c8fbb, with detailed
routing set to all its passes (`make final`). Against run 8 it gives each
scan port a buffer of its own and finds each chain's end by it, keeps the
sequencer's state encoding in synthesis, and repairs hold in scan shift
after the tree.
Detailed routing of run 9 was still running at the stop, after three of its
passes (29,584, 4,448 and 3,086 markers) and early in the fourth, so run 9
has no final database, GDS or sign-off on a layout yet. Its netlist is
final, though: the router does not change it. The logic checks, gatesim, the scan shift and the four-state check therefore ran on the
netlist of its global-route database, and they show the scan output fault
of run 8 gone. The timing, slew, clock and power figures below are still
run 8's, from `signoff run --only` in parts on its trial route, and
`signoff/pending` keeps their misses with run 8's figures.

Figures name their run: run 9 is the RTL of 6e38540 through the flow of
commit 22c8fbb, run 8 the same RTL through the flow of fe67c73. Bench,
coverage and mutants figures come from commit 9bb618f, whose RTL, bench and
sign-off settings they share.

| target | specification | measured | run |
|---|---|---|---|
| equivalence to the synthesized netlist | every register | pass (6 of 6 items) | run 9, global-route netlist, `signoff --only equiv` |
| netlist against the RTL | every register | pass (7 of 7 items), 105 of 44,383 points by 20,000 random cycles | run 9, global-route netlist, `signoff --only rtl` |
| bench runs on the netlist | every run | 14 of 14 | run 9, global-route netlist, `signoff --only gatesim` |
| scan shift through every chain | every chain | 26 of 26, every link right | run 9, global-route netlist, `make measure-scan` |
| no unknown control output after reset | none | 6: `m_axis_tlast` to the end of the run, five AXI4-Lite handshakes until 58.404 ns | run 9, global-route netlist, `make measure-fourstate` |
| global routing overflow | none | 0, 21.49% of the resources used | run 9 |
| detailed routing | no marker | 29,584 markers after the first pass, 4,448 after the second, 3,086 after the third; routing not finished at the stop | run 9 |
| utilization at the derived outline | 52% | 52.40% at floorplan | run 9, `make check_floorplan` |
| core outline, height to width | 4:3, west edge long | 215.73 x 161.89 um (1.333) | run 9, `make check_floorplan` |
| setup slack, func, SS | at least 0 ps | -12.0 ps, 3 endpoints at the flow RAM address | run 8, `signoff --only timing` |
| hold slack, func, SS and FF | at least 0 ps | met | run 8, `signoff --only timing` |
| hold slack, shift, FF | at least 0 ps | -16.6 ps, 285 endpoints between cfg_clk and core_clk | run 8, `signoff --only timing` |
| data slew | at most 0.32 ns | 0.359 ns at FF, 49 to 71 pins over | run 8, `signoff --only timing` |
| clock skew, SS | at most 80 ps | core_clk 69.7 ps, cfg_clk 13.7 ps, lanes 20.2 ps or less | run 8, `make measure-clocks` |
| insertion delay, SS | 350 ps, 420 ps for cfg_clk | core_clk 349.3 ps, cfg_clk 390.4 ps, lanes 170.4 ps or less | run 8, `make measure-clocks` |
| Gray bus spread and launch, SS | 250 ps, 750 ps | 59.3 ps, 128.4 ps at most over the eight buses | run 8, `make measure-gray` |
| gated flops | at least 90% | 93.6% | run 8, `make measure-gated` |
| SLVT cells | at most 32% | 25.0% | run 8, `make measure-slvt` |
| idle power | at most 15% of full load | not measured | |
| static IR drop | at most 3% per rail | not measured | |
| beats per cycle, drain | at least 1.0 | 1.000 | bench run workload, commit 9bb618f |
| cycles per fragment, stress | at most 4.0 | 3.999 | bench run stress, commit 9bb618f |
| coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | `signoff --only coverage`, commit 9bb618f |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, commit 9bb618f |

## RTL freeze

The RTL is frozen at commit 6e38540. From here on an RTL change needs a
reason from a report, a review or a failing test. `flow/outline.tcl` gives
the frozen netlist 10,173 um2 of standard cells and 1,052 um2 more for their
scan twins, about 5,571 tap cells (162 um2) and 6,759 um2 of macros, and at
52% with a 4:3 outline and the west edge long a core of 161.784 x 215.730 um
(34,902 um2) inside a die of 163.944 x 217.890 um (35,722 um2), with the
1.08 um margin that holds the pins.

## Closed and open

Closed:
- The specification, interface, reassembly rules and design review in `doc/`,
  with rows R19 to R21 from the review of the clock-gating and clock-tree
  changes, and R22 (open) on a fragment loss after a lane reset.
- Both Murphi models of reassembly pass (`make model`, outside CI), and each
  fails on its broken variant (`doc/models.rst`).
- The RTL of every unit at full size, with `EB_DEPTH` at 6, frozen at
  6e38540. The lane symbol registers and the bank write stage are now gated.
- All seven bench runs pass, and a second build at `EB_DEPTH` = 12 passes its
  depth-dependent runs (`make depth12`). Coverage and mutants run in CI.
- The flow to GDS: clock trees built from the north pin, with the SRAM and
  forwarded-clock pins hung on register leaves, the divider clocked from
  the root, scan chains stitched through port buffers of their own and
  ordered along the tree, repair at SS and FF in the functional mode and
  hold repair in scan shift, every RAM pin on an M4 track, and global
  routing with no overflow. The scan enable is buffered.
- The scan output fault of run 8 is fixed. The reorder had moved a
  functional pin, and where a chain's last flop drove its port, one of that
  flop's own inputs. On run 9's netlist the equivalence check against the
  synthesized netlist, the RTL check (after the state encoding was kept),
  gatesim's 14 runs and the scan shift through all 26 chains pass
  (`runs/007-scan-fixes-full-route.rst`).
- Makefile targets for the hand-off views (`make views`), the project's own
  measurements (`make measure`), the full sign-off (`make signoff`) and an
  ECO on the routed database (`make eco`).

Open (`signoff/pending` lists every miss with its figure):
- Detailed routing takes most of a run: the first pass of run 9 left 29,584
  markers in 57 minutes and the second 4,448 in 76 minutes on 14 threads,
  and the third 3,086 in 55 minutes; the fourth was under way at the stop.
  Run 8's markers after two passes spread over most of the core, 44% of them end-of-line keep-outs on M2, which points at pin access in
  dense rows (`runs/007-scan-fixes-full-route.rst` gives the ideas, none
  tried yet).
- No layout of run 9 has been signed off. On run 8's layout setup missed by
  12.0 ps at the flow RAM address, 49 to 71 pins in reassembly's tag logic
  exceeded the data slew limit, shift hold at FF missed by 16.6 ps on 285
  paths between cfg_clk and core_clk registers, and twelve scan ports met
  logic with no buffer. Run 9 carries the fixes for the last two (the
  shift-hold session after the tree and the port buffers of the stitch);
  the ECO stage is meant for the first two. Power, IR drop and idle power
  wait on a final database whose netlist passes the workload, which run 9's
  does on its global-route database.
- Sign-off has run only in parts, so `goals` and `record` have no whole run,
  and the DRC deck has never run to its end.
- The ECO stage (`make eco`, `flow/eco.tcl`) has run only on run 8's routed
  database. Its repair there saw sign-off's setup and slew figures and met
  setup, but its detailed routing was stopped at 10% of the first pass
  after 20 minutes, so the stage has not run to its end, and sign-off still
  reads the base flow's database.
- The RTL check passes with 105 of its 44,383 compare points resting on
  20,000 random cycles and not on a proof (run 9).
- `m_axis_tlast` is a bit of the output register, which has no reset, so it
  stays unknown from the reset until the first beat, 1.5 us in the
  four-state run of run 9's netlist, while `m_axis_tvalid` is 0. The five
  AXI4-Lite handshakes are unknown for 8.4 ns after the resets end and
  known from 58.404 ns: cfg_clk does not run during a core reset, so the
  cfg registers take their reset only after the release. The four-state
  check counts both as misses. The first needs a reset on that register
  bit, an RTL change; the second a divider that runs during reset, or the
  check's reading of "after reset" narrowed to the domain's own reset.
- The flow keeps `scan_en` under case analysis. Left free, it made 29,423
  scan-enable endpoints unconstrained (with a false path) or crossings into
  the lane domains unbounded. The scan flops' hold check on SI has no
  condition, so shift paths are repaired with it held.
- cfg_clk reaches its registers about 100 ps after core_clk, the divider's
  clock-to-output and the bypass mux. Paths between the two are timed both
  ways, so this costs hold buffers on core-to-cfg paths. The flow's
  two-corner sessions mix the generated clock's corners and chase hold at
  the AXI4-Lite outputs that the single-corner sign-off does not show: the
  tree stage inserted 8,703 hold buffers (+4.1% of area) in run 9 and
  stopped at -22.4 ps at `s_axil_rdata[15]`.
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
- `make signoff` has not yet been run from a clean checkout to its end.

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
| `make eco` | the ECO on the routed database (`flow/eco.tcl`), in the flow variant `eco` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make measure` and the `measure-*` targets | the project's own figures (`doc/measurements.rst`) |
| `make views` | GDS, LEF, netlists, SPEF, SDC and a Liberty view of the ports for each mode and corner, in `build/views` |
| `make picture` | the layout picture of the final GDS |
| `make depth12` | coverage of the bench built at `EB_DEPTH` = 12 |
| `make model` | the Murphi models of reassembly (outside CI) |
| `make signoff` | the flow to GDS, the views, every measurement and the full sign-off run |
| `make design` | rewrites `design.json` from the RTL and bench folders (a generated file) |

The test command is `make test`. Builds go to `build/`.
