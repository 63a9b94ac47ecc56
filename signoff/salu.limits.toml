# Surat-SALU top level: targets of the specification for the 1.25 GHz grade

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 1.8 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram_256x64 = 2.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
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

[[goal]]
figure = "bench_updates_per_kcycle"
min = 4000

[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline frozen with the RTL of the 1.25 GHz grade, 238.68 x 119.34 um
[[goal]]
figure = "die_area_um2"
max = 28484.08
