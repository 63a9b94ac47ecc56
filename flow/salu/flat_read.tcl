# Assembled design for flat timing

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set units {u_unit0 u_unit1 u_unit2 u_unit3}

# Check every input before reading any
set inputs [concat $::env(FLAT_LIBS) [list $::env(TOP_NETLIST) $::env(UNIT_NETLIST) $::env(TOP_SPEF) $::env(UNIT_SPEF) $::env(FLAT_SDC)]]
set missing [lmap file $inputs { if {[file readable $file]} { continue } else { set file } }]
if {[llength $missing]} {
  puts "Flat: FAIL, missing inputs: $missing"
  exit 1
}

# Read both levels and link the top
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(UNIT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design salu
if {[llength [get_cells -quiet u_unit0/*]] == 0} {
  puts "Flat: FAIL, the partitions did not link to their netlist"
  exit 1
}

# Read the constraints, then each level's parasitics
# The top's constraints time the whole design, since the partition has no clock of its own.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach unit $units {
  read_spef -path $unit $::env(UNIT_SPEF)
}
report_parasitic_annotation

