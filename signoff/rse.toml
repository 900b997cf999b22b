include = "signoff/rse.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/rse/results/asap7/rse/eco"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[15]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "tuser bit 15 is always 0, and a read or write response is OKAY or SLVERR, whose low bit is 0 (Caliente-RSE interface, AXI4-Stream output and Accesses)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and address bits 1:0 are ignored (Caliente-RSE interface, Accesses)"

# Power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bump feed points, written by scripts/power_sources.tcl from the floorplan
# database. Each rail's bumps stand 50 um apart, the two rails share their
# columns and interleave their rows, and each 16 um pad feeds the M9 straps
# under it at four points each. The columns sit 5.4 um west of the core's
# centre line.
sources.VDD = [
  ["M9", 33.480, 40.445], ["M9", 33.480, 44.445], ["M9", 33.480, 48.445], ["M9", 33.480, 52.445],
  ["M9", 33.480, 90.445], ["M9", 33.480, 94.445], ["M9", 33.480, 98.445], ["M9", 33.480, 102.445],
  ["M9", 33.480, 140.445], ["M9", 33.480, 144.445], ["M9", 33.480, 148.445], ["M9", 33.480, 152.445],
  ["M9", 33.480, 190.445], ["M9", 33.480, 194.445], ["M9", 33.480, 198.445], ["M9", 33.480, 202.445],
  ["M9", 76.680, 40.445], ["M9", 76.680, 44.445], ["M9", 76.680, 48.445], ["M9", 76.680, 52.445],
  ["M9", 76.680, 90.445], ["M9", 76.680, 94.445], ["M9", 76.680, 98.445], ["M9", 76.680, 102.445],
  ["M9", 76.680, 140.445], ["M9", 76.680, 144.445], ["M9", 76.680, 148.445], ["M9", 76.680, 152.445],
  ["M9", 76.680, 190.445], ["M9", 76.680, 194.445], ["M9", 76.680, 198.445], ["M9", 76.680, 202.445],
  ["M9", 119.880, 40.445], ["M9", 119.880, 44.445], ["M9", 119.880, 48.445], ["M9", 119.880, 52.445], ["M9", 130.680, 40.445], ["M9", 130.680, 44.445], ["M9", 130.680, 48.445], ["M9", 130.680, 52.445],
  ["M9", 119.880, 90.445], ["M9", 119.880, 94.445], ["M9", 119.880, 98.445], ["M9", 119.880, 102.445], ["M9", 130.680, 90.445], ["M9", 130.680, 94.445], ["M9", 130.680, 98.445], ["M9", 130.680, 102.445],
  ["M9", 119.880, 140.445], ["M9", 119.880, 144.445], ["M9", 119.880, 148.445], ["M9", 119.880, 152.445], ["M9", 130.680, 140.445], ["M9", 130.680, 144.445], ["M9", 130.680, 148.445], ["M9", 130.680, 152.445],
  ["M9", 119.880, 190.445], ["M9", 119.880, 194.445], ["M9", 119.880, 198.445], ["M9", 119.880, 202.445], ["M9", 130.680, 190.445], ["M9", 130.680, 194.445], ["M9", 130.680, 198.445], ["M9", 130.680, 202.445],
]
sources.VSS = [
  ["M9", 28.080, 15.445], ["M9", 28.080, 19.445], ["M9", 28.080, 23.445], ["M9", 28.080, 27.445],
  ["M9", 28.080, 65.445], ["M9", 28.080, 69.445], ["M9", 28.080, 73.445], ["M9", 28.080, 77.445],
  ["M9", 28.080, 115.445], ["M9", 28.080, 119.445], ["M9", 28.080, 123.445], ["M9", 28.080, 127.445],
  ["M9", 28.080, 165.445], ["M9", 28.080, 169.445], ["M9", 28.080, 173.445], ["M9", 28.080, 177.445],
  ["M9", 71.280, 15.445], ["M9", 71.280, 19.445], ["M9", 71.280, 23.445], ["M9", 71.280, 27.445], ["M9", 82.080, 15.445], ["M9", 82.080, 19.445], ["M9", 82.080, 23.445], ["M9", 82.080, 27.445],
  ["M9", 71.280, 65.445], ["M9", 71.280, 69.445], ["M9", 71.280, 73.445], ["M9", 71.280, 77.445], ["M9", 82.080, 65.445], ["M9", 82.080, 69.445], ["M9", 82.080, 73.445], ["M9", 82.080, 77.445],
  ["M9", 71.280, 115.445], ["M9", 71.280, 119.445], ["M9", 71.280, 123.445], ["M9", 71.280, 127.445], ["M9", 82.080, 115.445], ["M9", 82.080, 119.445], ["M9", 82.080, 123.445], ["M9", 82.080, 127.445],
  ["M9", 71.280, 165.445], ["M9", 71.280, 169.445], ["M9", 71.280, 173.445], ["M9", 71.280, 177.445], ["M9", 82.080, 165.445], ["M9", 82.080, 169.445], ["M9", 82.080, 173.445], ["M9", 82.080, 177.445],
  ["M9", 125.280, 15.445], ["M9", 125.280, 19.445], ["M9", 125.280, 23.445], ["M9", 125.280, 27.445],
  ["M9", 125.280, 65.445], ["M9", 125.280, 69.445], ["M9", 125.280, 73.445], ["M9", 125.280, 77.445],
  ["M9", 125.280, 115.445], ["M9", 125.280, 119.445], ["M9", 125.280, 123.445], ["M9", 125.280, 127.445],
  ["M9", 125.280, 165.445], ["M9", 125.280, 169.445], ["M9", 125.280, 173.445], ["M9", 125.280, 177.445],
]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "reset pins are asserted asynchronously and released through a reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_buffer.write_gray*"]
reason = "the Gray-coded write pointer of each elastic buffer crosses from its lane clock to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_buffer.read_gray*"]
reason = "the Gray-coded read pointer of each elastic buffer crosses from core_clk back to its lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.error_toggle*"]
reason = "each lane's sync-error event crosses to a two-flop synchronizer at the core_clk root as a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_buffer.wake_toggle*"]
reason = "each lane's wake toggle, the parity of its Gray write pointer, crosses to a two-flop synchronizer at the core_clk root so that a lane write opens the bonding branch"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_buffer.g_entry*"]
reason = "buffer entries are read only once the synchronized write pointer shows them written"
