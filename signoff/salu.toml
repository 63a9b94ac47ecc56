# Surat-SALU top level
include = "signoff/salu.limits.toml"
design = "designs/salu.json"
patience = 4

[files]
synth = "build/salu/synth/salu.v"
def = "build/salu/final/salu.def"
gds = "build/salu/final/salu.gds"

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
