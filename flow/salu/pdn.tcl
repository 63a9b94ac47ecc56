# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# M6 and M7 carry no straps, because they are the top's signal layers over the partitions.
# M5 joins M8 through stacked vias at 78 nm cut pitch, which V6 and V7 spacing need. A stack has at
# most four rows of cuts. Its M6 pad across a whole M8 strap would break the 640 nm width limit of M6,
# and each pad blocks the horizontal M6 tracks that it spans: over the partitions and the action
# RAMs M6 is the top's only horizontal layer, and with six rows (444 nm pads, 7 tracks) the global
# route overflowed at the pads of the first strap column of a partition and over the second RAM.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Supply mesh on M8 and M9
# M8 and M9 have the sheet resistance of M7 in this kit, so both carry the widest straps that the deck
# allows (2 um) at its spacing for wide metal (1 um), which covers two thirds of each layer.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Each partition has its supply straps on M5, joined from the top's M8 straps by stacked vias. Four
# rows and four columns of cuts (16, against 18 in six rows of three) keep the stacks' resistance
# and shorten their M6 pads to five tracks; the M7 pads stay narrow, since M7 carries the top's
# wires over the partitions.
define_pdn_grid -name units -macro -cells salu_unit -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid units -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4

# Action RAMs
# The RAM supply stripes lie on M4 under the top's M5 straps.
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid rams -layers {M4 M5}
