# Surat-SALU stateful unit partition, release 2.2 (ECO 2 on release 2.1)
include = "signoff/salu_unit.limits.toml"
design = "designs/salu_unit_eco.json"
patience = 2

[files]
synth = "build/salu_unit_eco2/synth/salu_unit.v"
def = "build/salu_unit_eco2/final/salu_unit.def"
gds = "build/salu_unit_eco2/final/salu_unit.gds"

[[mode]]
name = "func"
sdc = ["constraints/salu_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salu_unit.shift.sdc"]

# Partition budgets, derived in the specification's section on port budgets
[[timing.port]]
name = "pkt_imm*"
modes = ["func"]
input_ns = [-0.05, 0.35]

[[timing.port]]
name = "cp_wdata*"
modes = ["func"]
input_ns = [-0.05, 0.35]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [-0.05, 0.25]

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [-0.05, 0.25]
output_ns = [-0.05, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.05, 0.38]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.05, 0.36]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The action RAM stands in the top's RTL, which is the partition's bench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Both compares of the update stage against a reference, on operands that differ first at every bit
[[extra_bench]]
top = "salu_unit_compare_tb"
files = ["tests/salu_unit_compare_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power of the sustained workload, which gives the activity of the register arrays too
[power]
workload = "test=workload"

