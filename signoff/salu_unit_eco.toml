# Surat-SALU stateful unit partition, release 2.2 (release 2.1's layout; ECO 2 leaves it unchanged)
include = "signoff/salu_unit.limits.toml"
design = "designs/salu_unit_eco.json"
patience = 2

[files]
synth = "build/salu_unit/synth/salu_unit.v"
def = "build/salu_unit/final/salu_unit.def"
gds = "build/salu_unit/final/salu_unit.gds"

# Release 2.2 keeps release 2.1's partition: its compare change stopped at the layout, so the partition's
# layout, netlist and views are release 2.1's own files, and the patched sources change only its bench.
# There is no [frozen] table, because the sign-off refuses a start that is the final layout itself.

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

# Own checks of release 2.1's partition, which release 2.2 keeps, each planted with its bad input from
# tests/cases
[[fault]]
name = "placed_checks_result_ports"
patch = "tests/cases/unit_result_ports.patch"
command = "make unit-place-checks"
says = "constraint query matches nothing: get_ports result_*"
needs = ["build/salu_unit/flow/results/asap7/salu_unit/base/3_place.odb"]
release = true

[[fault]]
name = "floorplan_check_pin_moved"
build = "python3 tests/cases/move_pin.py build/salu_unit/placed/salu_unit.def res_valid"
command = "make unit-check-floorplan UNIT_CHECK_PLACED_DEF=build/salu_unit/placed/salu_unit.def"
says = "res_valid: planned east M4 (76.692, 11.724) 0.024 x 0.084, found west M4 (0.042, 11.724)"
needs = ["build/salu_unit/placed/salu_unit.def"]
release = true

[[fault]]
name = "floorplan_check_pin_shifted"
build = "python3 tests/cases/shift_pin.py build/salu_unit/placed/salu_unit.def 'cp_wdata[63]' 2"
command = "make unit-check-floorplan UNIT_CHECK_PLACED_DEF=build/salu_unit/placed/salu_unit.def"
says = "cp_wdata[63]: planned west M4 (0.042, 46.380) 0.024 x 0.084, found west M4 (0.042, 46.476)"
needs = ["build/salu_unit/placed/salu_unit.def"]
release = true

[[fault]]
name = "floorplan_check_spare_untied"
build = "python3 tests/cases/untie_spare_flop.py build/salu_unit/placed/salu_unit.def spare_c05_flop_0 SE"
command = "make unit-check-floorplan UNIT_CHECK_PLACED_DEF=build/salu_unit/placed/salu_unit.def"
says = "not tied low spare_c05_flop_0/SE"
needs = ["build/salu_unit/placed/salu_unit.def"]
release = true

[[fault]]
name = "final_check_slvt"
build = "python3 tests/cases/swap_to_slvt.py build/salu_unit/final/salu_unit.def"
command = "make unit-final-check UNIT_CHECK_DEF=build/salu_unit/final/salu_unit.def"
says = "Final check: SLVT share FAIL"
needs = ["build/salu_unit/final/salu_unit.def"]
release = true

[[fault]]
name = "spare_report_cluster_removed"
build = "python3 tests/cases/remove_spare_cluster.py build/salu_unit/final/salu_unit.def"
command = "make unit-spare-report UNIT_SPARE_DEF=build/salu_unit/final/salu_unit.def"
says = "Spare check: reach FAIL"
needs = ["build/salu_unit/final/salu_unit.def"]
release = true

[[fault]]
name = "clock_report_loaded_root"
build = "python3 tests/cases/load_clock_net.py build/salu_unit/flow/results/asap7/salu_unit/eco/6_final.spef clknet_0_clk 1.5"
command = "make unit-clock-report-only"
says = "FAIL: flops: insertion"
needs = ["build/salu_unit/flow/results/asap7/salu_unit/eco/6_final.odb", "build/salu_unit/flow/results/asap7/salu_unit/eco/6_final.spef"]
release = true

[[fault]]
name = "clock_slew_resistive_branch"
build = "python3 tests/cases/resist_clock_net.py build/salu_unit/final/salu_unit.spef regfile_clock_0 20"
command = "make unit-clock-slew"
says = "Clock slew: FAIL, salu_unit has"
needs = ["build/salu_unit/final/salu_unit.v", "build/salu_unit/final/salu_unit.spef"]
release = true

[[fault]]
name = "scan_shift_cut"
build = "python3 tests/cases/cut_scan_link.py build/salu_unit/final/salu_unit.v 300"
command = "make unit-scan-shift UNIT_SCAN_DEF=build/salu_unit/placed/salu_unit.def SCAN_NETLIST=build/salu_unit/final/salu_unit.v"
says = "SCAN FAIL"
needs = ["build/salu_unit/placed/salu_unit.def", "build/salu_unit/final/salu_unit.v"]
release = true

[[fault]]
name = "monitors_bank_read_stuck"
patch = "tests/cases/bank_read_stuck.patch"
command = "make monitors"
says = "MONITORS FAIL"
release = true

[[fault]]
name = "monitors_read_writes_back"
patch = "tests/cases/read_writes_back.patch"
command = "make monitors"
says = "MONITORS FAIL"
release = true

[[fault]]
name = "monitors_store_reads_array"
patch = "tests/cases/store_reads_array.patch"
command = "make monitors"
says = "MONITORS FAIL"
release = true
