# Surat-SALU stateful unit partition: targets of the specification for the 1.25 GHz grade

kind = "block"
kit = "asap7"
# Twice the planned size at 12 slots (5,692 synthesized cells)
cells = 11400

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# 1.2 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline frozen with the RTL of the 1.25 GHz grade, 76.734 x 53.73 um
[[goal]]
figure = "die_area_um2"
max = 4122.92
