# Surat-SALU stateful unit partition after ECO 1 (saturating updates)
include = "signoff/salu_unit.limits.toml"
design = "designs/salu_unit_eco.json"
patience = 2

[files]
synth = "build/salu_unit_eco/synth/salu_unit.v"
def = "build/salu_unit_eco/final/salu_unit.def"
gds = "build/salu_unit_eco/final/salu_unit.gds"

[[mode]]
name = "func"
sdc = ["constraints/salu_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salu_unit.shift.sdc"]

# Partition budgets, derived in the specification's section on port budgets
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [-0.05, 0.45]

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [-0.05, 0.45]
output_ns = [-0.05, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.05, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.05, 0.45]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Outline of release 1.1
# The die is 76.734 x 53.73 um, as the specification's section "RTL freeze" declares.
[[goal]]
figure = "die_area_um2"
max = 4122.92

# Targets of the specification that the sign-off command measures at this level
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_latency_ns"
max = 0.6

[[goal]]
figure = "clock_skew_ns"
max = 0.1

[[goal]]
figure = "bench_updates_per_kcycle"
min = 4000

[[goal]]
figure = "bench_latency_cycles"
max = 8

# Power of the sustained workload, which gives the activity of the register arrays too
[power]
workload = "test=workload"

# Cells that the repair round changed, which the logic check allows without an entry
# Written by eco/compare_cells.py from release 1.1's and the ECO's DEF (run 032); paste its output here.
# Resized (11):
#   _07061_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
#   _07093_ OA22x2_ASAP7_75t_R -> OA22x2_ASAP7_75t_L
#   _07597_ NAND2x1_ASAP7_75t_R -> NAND2xp33_ASAP7_75t_R
#   _07751_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
#   _07752_ AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_L
#   _08280_ OA21x2_ASAP7_75t_SL -> OA21x2_ASAP7_75t_R
#   _08606_ AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_L
#   u_read.read_a\[9\]$_DFF_P_ SDFHx3_ASAP7_75t_R -> SDFHx2_ASAP7_75t_L
#   u_read.read_instruction\[77\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L
#   u_update.array_word\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R
#   u_update.update_word\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R
# Hold buffers added (17): hold2331 to hold2347

# Release 1.1's layout, which the ECO keeps
[frozen]
start = "build/salu_unit/final/salu_unit.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "eco1_*",
  "u_read.read_saturate*",
  "u_update.update_word*",
  "u_update.array_word*",
  "u_read.read_instruction[34]",
  "u_read.read_instruction[41]",
  "u_read.read_instruction[42]",
  "u_read.read_instruction[52]",
  "u_read.read_instruction[59]",
  "u_read.read_instruction[60]",
  "u_read.read_instruction[70]",
  "u_read.read_instruction[77]",
  "u_read.read_instruction[78]",
  "u_read.read_instruction[88]",
  "u_read.read_instruction[95]",
  "u_read.read_instruction[96]",
  "u_store.g_slot[5].condition[4]",
  "u_store.g_slot[5].condition[13]",
  "u_store.g_slot[5].condition[14]",
]
reason = "ECO 1 adds the saturate flag registers and the fill logic (eco1_*), and its repair round resizes and buffers the cells listed"

# Own checks of the ECO partition, each planted with its bad input from tests/cases
[[fault]]
name = "eco_points_no_adders"
build = "python3 tests/cases/drop_adders.py build/salu_unit/final/salu_unit.v"
command = "make eco-points"
says = "Points: FAIL"
needs = ["build/salu_unit/final/salu_unit.v"]
release = true

[[fault]]
name = "eco_abstract_pin_moved"
build = "python3 tests/cases/shift_lef_pin.py build/salu_unit_eco/views/salu_unit.lef res_valid"
command = "make eco-lef-compare"
says = "ECO abstract: FAIL"
needs = ["build/salu_unit/views/salu_unit.lef", "build/salu_unit_eco/views/salu_unit.lef"]
release = true

[[fault]]
name = "eco_final_check_slvt"
build = "python3 tests/cases/swap_to_slvt.py build/salu_unit_eco/final/salu_unit.def"
command = "make unit-final-check UNIT_CHECK_DEF=build/salu_unit_eco/final/salu_unit.def"
says = "Final check: SLVT share FAIL"
needs = ["build/salu_unit_eco/final/salu_unit.def"]
release = true

[[fault]]
name = "eco_scan_shift_cut"
build = "python3 tests/cases/cut_scan_link.py build/salu_unit_eco/final/salu_unit.v 300"
command = "make unit-scan-shift UNIT_SCAN_DEF=build/salu_unit_eco/final/salu_unit.def SCAN_NETLIST=build/salu_unit_eco/final/salu_unit.v"
says = "SCAN FAIL"
needs = ["build/salu_unit_eco/final/salu_unit.def", "build/salu_unit_eco/final/salu_unit.v"]
release = true

[[fault]]
name = "eco_monitors_store_reads_array"
patch = "tests/cases/store_reads_array.patch"
command = "make eco-monitors"
says = "MONITORS FAIL"
release = true
