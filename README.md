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

The picture is the placed design of run 2 (the flow of commit 3d20e42 on the
RTL of commit 6c4c6ae), drawn at 4 pixels per um with north up and coloured by
unit: lanes in blue in fences on the west edge, bonding in orange, hash in red,
parser in purple, configuration in cyan, counters in grey, reassembly in
green, bank logic in brown between the four data banks on the south edge,
output in olive on the east edge, and the indirection, flow and descriptor
RAMs at the north edge (macros dark grey).

## Status

The design is **not signed off**. The RTL is complete at full size and placed
on the designed floorplan with placed timing met at the slow corner. Clock
trees, routing, GDS and the full sign-off run are still open, and RTL freeze
has not been declared. The open items are listed below.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup slack, placed, SS | at least 0 ps at sign-off | +77.6 ps (placement parasitics, ideal clocks) | run 2 |
| cfg_clk setup slack, placed, SS | at least 0 ps | +257.4 ps | run 2 |
| lane clocks setup slack, placed, SS | at least 0 ps | +3,355 ps or more | run 2 |
| hold slack, placed, SS and FF | at least 0 ps | +5.1 ps | run 2 |
| standard cells | about 50,000 planned | 97,543 synthesized, 75,154 placed (22 unused hash columns removed as dead logic) | run 2 |
| utilization at the derived outline | 52% | 52.40% at floorplan, 53.46% placed | run 2 |
| core outline, height to width | 4:3, west edge long | 214.92 x 161.24 um (1.333) | run 2 |
| SLVT cells | at most 32% | 27.4% | run 2 |
| beats per cycle, drain | at least 1.0 | 1.000 | bench run workload, commit 7c30487 |
| cycles per fragment, stress | at most 4.0 | 3.999 | bench run stress, commit 7c30487 |
| gated flops | at least 90% | 89.1% (missed, listed in `signoff/pending`) | run 2, `make measure-gated` |
| idle power | at most 15% of full load | not measured yet | |
| clock skew and insertion | 80 ps; 350 ps, 420 ps for cfg_clk | not measured yet (no clock tree) | |
| Gray bus spread and launch | 250 ps, 750 ps | not measured yet | |
| static IR drop | at most 3% per rail | not measured yet | |

The table's figures come from the runs recorded in `runs/`, each naming its
commit.

## Closed and open

Closed:
- The specification, interface, reassembly rules and design review in `doc/`.
- Both Murphi models of reassembly pass (`make model`, outside CI), and each
  fails on its broken variant (`doc/models.rst`).
- The RTL of every unit at full size, with `EB_DEPTH` at 6. Depth 6 comes
  nearest the planned 50,000 cells, and the design still has more, so the
  planned size is corrected to the measured count: 75,154 placed cells at
  depth 6, about 14,400 flops. The Toeplitz array is smaller than planned
  because only hash bits 9:0 are used (review row R17), while reassembly and
  the counters are larger.
- All seven bench runs pass (`workload`, `stress`, `idle`, `review`,
  `errors`, `resets`, `config`), 20.7 s of simulation in all at commit
  7c30487.
- The flow to detailed placement with repair at both corners, placed timing
  met at SS, the floorplan check and `signoff run --early` on the placed
  database.

Open (`signoff/pending` lists the misses of the project's own figures):
- Gated flops: 89.1% against 90% on run 2. The ungated flops are the lane
  input registers, pointers, synchronizers, small control state and the
  clock gates' own enable flops.
- Placed timing has not been rerun since the two RTL fixes of commits
  2bf763c (bonding after a lane reset) and 7c30487 (reassembly at the full
  fragment rate). Run 2 predates both.
- After a lane reset, bonding discards both lanes of the port for 31 core
  cycles. A marker pair that the reset lane samples exactly on its fourth lane
  edge after the reset pin rises can still be split across two pairs, because
  no fixed count covers both that pair and the pairs from the fifth edge on.
  The bench does not reach that case.
- Coverage, mutants and gate-level simulation have not been run.
- Clock trees, routing, GDS, the hand-off views, the full sign-off run and the
  project's own figures that need a routed layout (gated flops, idle power,
  clock skew and insertion, Gray buses, clock slew, scan shift, four-state
  check on the final netlist).
- RTL freeze has not been declared.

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
| `make test` | the landing checks: `signoff` on lock, design and bench, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow stages, each rerun only when its inputs change |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make measure-gated` and the other `measure-*` targets | the project's own figures (`doc/measurements.rst`) |
| `make model` | the Murphi models of reassembly (outside CI) |
| `make signoff` | the full sign-off run |
| `make design` | rewrites `design.json` from the RTL and bench folders (a generated file) |

The test command is `make test`. Builds go to `build/`.
