# Placed timing and congestion of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Count cells and registers by clock
set block [ord::get_db_block]
set logic 0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr logic
  }
}
puts "report_place: $logic standard cells, $taps taps, macros $macros"
foreach clock {clk pclk} {
  puts "report_place: [llength [all_registers -clock $clock -edge_triggered -cells]] registers on $clock"
}
report_design_area

# Report setup and hold at each corner
foreach corner {slow fast} {
  puts "report_place: worst paths at the $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_wns
report_tns
report_wns -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -format full_clock
check_setup -verbose

# Route globally for congestion
global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -allow_congestion -verbose

# Write the placement for the pictures, with and without the supply grid
# The grid is dropped only in this session, which saves no database.
write_def $::env(RESULTS_DIR)/3_place.def
foreach supply {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $supply] getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(RESULTS_DIR)/3_place_cells.def
