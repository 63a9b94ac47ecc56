# Surat-SALU top level
include = "signoff/salu.limits.toml"
design = "designs/salu.json"
patience = 4

[files]
synth = "build/salu/netlist/salu.v"
def = "build/salu/final/salu.def"
gds = "build/salu/final/salu.gds"

# Supply feed points
# The M9 mesh stands for the chip's bump array above the block: each rail is fed on a 50 um grid, VSS
# half a pitch from VDD, on the strap of its net nearest each grid point.
[power]
sources.VDD = [
  ["M9", 26.38, 25.0],
  ["M9", 26.38, 75.0],
  ["M9", 74.98, 25.0],
  ["M9", 74.98, 75.0],
  ["M9", 123.58, 25.0],
  ["M9", 123.58, 75.0],
  ["M9", 177.58, 25.0],
  ["M9", 177.58, 75.0],
  ["M9", 226.18, 25.0],
  ["M9", 226.18, 75.0],
]
sources.VSS = [
  ["M9", 50.68, 25.0],
  ["M9", 50.68, 75.0],
  ["M9", 99.28, 25.0],
  ["M9", 99.28, 75.0],
  ["M9", 147.88, 25.0],
  ["M9", 147.88, 75.0],
  ["M9", 201.88, 25.0],
  ["M9", 201.88, 75.0],
]

[[mode]]
name = "func"
sdc = ["constraints/salu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salu.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "salu_unit"
lef = "build/salu_unit/views/salu_unit.lef"
gds = "build/salu_unit/final/salu_unit.gds"
lib = { slow = "build/salu_unit/views/salu_unit_slow.lib", fast = "build/salu_unit/views/salu_unit_fast.lib", typical = "build/salu_unit/views/salu_unit_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32-bit words, so the two low address bits select nothing"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_control.ack"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-flop salu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.pipelined_n"]
reason = "core-in-reset flag, a level held for the whole core reset, into a two-flop salu_sync cleared by presetn"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_wdata", "u_apb.request_write"]
to = ["u_control.address", "u_control.wdata", "u_control.write"]
reason = "the held access is stable while the request is high, and the core side copies it on the accept edge that follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data", "u_control.error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "read data and error are loaded with the acknowledge and held while it is high, and the APB side loads them on the acknowledge synchronizer's output"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first", "u_core_reset.u_sync.second"]
reason = "rst_n is asserted at any time and released through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.first", "u_apb_reset.u_sync.second", "u_apb.u_core_reset_sync.first", "u_apb.u_core_reset_sync.second"]
reason = "presetn is asserted at any time and clears the APB reset synchronizer and the core-in-reset synchronizer, both on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the shift-mode bypass of the reset synchronizer (test_mode ? rst_n : pipelined_n) is mapped into gates that the search does not resolve; test_mode is 0 in func, so the core registers and the partitions' rst_n see only the synchronized reset"

