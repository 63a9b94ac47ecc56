# Static IR estimate of the top grid

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Powers that no view gives
# Each partition counts 1.3 W/mm2 over its area and 1.2 mW for each of its four register-array macros.
# Each action RAM counts 1.8 mW.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set corner slow
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    salu_unit {
      set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
      set power [expr {1.3 * $area * 1e-6 + 4 * 1.2e-3}]
      set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
    }
    fakeram_256x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3 -corner $corner
    }
  }
}
puts "ir_estimate: each partition counts [format %.2f [expr {$power * 1e3}]] mW"
report_power -corner $corner

# Place the feed points
# Each rail is fed on a 50 um grid, VSS half a pitch from VDD, on the nearest M9 strap of its net.
proc m9_straps {net_name} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lsort -integer -unique $centers
}

set die [$block getDieArea]
set pitch 50.0
set feeds_dir $::env(REPORTS_DIR)
foreach {net volts offset} [list VDD [lindex $::env(PWR_NETS_VOLTAGES) 1] 0.0 VSS 0.0 [expr {$pitch / 2}]] {
  set straps [m9_straps $net]
  set file [open $feeds_dir/feeds_$net.csv w]
  set count 0
  for {set x [expr {$pitch / 2 + $offset}]} {$x < [$die xMax] / $scale} {set x [expr {$x + $pitch}]} {
    set nearest [lindex [lsort -real -command {apply {{a b} {upvar 1 x x; expr {abs($a / 1000.0 - $x) < abs($b / 1000.0 - $x) ? -1 : 1}}}} $straps] 0]
    for {set y [expr {$pitch / 2}]} {$y < [$die yMax] / $scale} {set y [expr {$y + $pitch}]} {
      puts $file "[expr {$nearest / $scale}], $y, 1.6, $volts"
      incr count
    }
  }
  close $file
  puts "ir_estimate: $count feed points for $net"
  analyze_power_grid -net $net -corner $corner -vsrc $feeds_dir/feeds_$net.csv \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
