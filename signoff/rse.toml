include = "signoff/rse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rse/results/asap7/rse/base/1_synth.v"
odb = "build/rse/results/asap7/rse/base/6_final.odb"
gds = "build/rse/results/asap7/rse/base/6_final.gds"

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

# Power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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
reason = "each lane's sync-error event crosses to core_clk as a toggle"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_buffer.g_entry*"]
reason = "buffer entries are read only once the synchronized write pointer shows them written"
