# Partition power grid, M1 to M5

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# M5 is the partition's top supply layer, so its straps are the block's supply pins and the top joins
# them from M6. The straps cross the macros, whose obstructions stop at M4. Each rail has a strap every
# 2.7 um because the rows in the channels between the register arrays are fed only along their M2
# rails, and at 5.4 um the far end of a channel row lay 4 um from its strap and dropped 1.0%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# Reach the register arrays
# Their supply pins are M4 bars across the whole macro, joined where the M5 straps cross them.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid regfile -layers {M4 M5} -max_columns 3
