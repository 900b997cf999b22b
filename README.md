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

![Placed design](runs/placed.png)

The picture is the placed design of run 1 (commit 3d20e42's flow on the RTL
of commit 6c4c6ae), coloured by unit: lanes on the west edge, bonding beside
them, parse and hash in the middle, reassembly east of them, the four data
banks along the south edge and the indirection, flow and descriptor RAMs at
the north edge.

## Status

The design is **not signed off**. The RTL is complete at full size and placed
on the designed floorplan with placed timing met at the slow corner. Clock
trees, routing, GDS and the full sign-off run are still open, and RTL freeze
has not been declared. Every known miss is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup slack, placed, SS | at least 0 ps at sign-off | +71.8 ps (placement parasitics, ideal clocks) | run 1 |
| cfg_clk setup slack, placed, SS | at least 0 ps | +220.9 ps | run 1 |
| lane clocks setup slack, placed, SS | at least 0 ps | +3,292 ps or more | run 1 |
| hold slack, placed, SS and FF | at least 0 ps | +5.0 ps | run 1 |
| standard cells (synthesis) | about 50,000 planned | 69,854 with cross-boundary optimization | run 2 |
| utilization at the derived outline | 52% | 53.1% placed (cells, taps and macros) | run 1 |
| core outline, height to width | 4:3, west edge long | 216.00 x 161.95 um | run 1 |
| SLVT cells | at most 32% | 26.6% | run 1 |
| beats per cycle, drain | at least 1.0 | 1.0 | bench, commit 0504a94 |
| cycles per fragment, stress | at most 4.0 | 4.082 (missed) | bench, commit 0504a94 |
| gated flops | at least 90% | not measured yet | |
| idle power | at most 15% of full load | not measured yet | |
| clock skew and insertion | 80 ps; 350 ps, 420 ps for cfg_clk | not measured yet (no clock tree) | |
| Gray bus spread and launch | 250 ps, 750 ps | not measured yet | |
| static IR drop | at most 3% per rail | not measured yet | |

The table's figures come from the runs recorded in `runs/`, each naming its
commit.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog and, for the protocol
models outside CI, the Debian package `rumur`.

## Use

| command | does |
|---|---|
| `make test` | the landing checks: `signoff` on lock, design and bench, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow stages, each rerun only when its inputs change |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make measure-gated` and the other `measure-*` targets | the project's own figures (`doc/measurements.rst`) |
| `make model` | the Murphi models of reassembly (outside CI) |
| `make signoff` | the full sign-off run |
| `make design` | rewrites `design.json` from the RTL and bench folders (a generated file) |

The test command is `make test`. Builds go to `build/`.
