# Top pin placement

proc macro_boxes {master_name} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $scale} }]
  }
  return $boxes
}

# Find the bands from the placed macros
set unit_boxes [macro_boxes salu_unit]
set ram_boxes [macro_boxes fakeram_256x64]
set west_edge [tcl::mathfunc::min {*}[lmap box $unit_boxes { lindex $box 0 }]]
set column_gap_left [tcl::mathfunc::min {*}[lmap box $unit_boxes { lindex $box 2 }]]
set column_gap_right [tcl::mathfunc::max {*}[lmap box $unit_boxes { lindex $box 0 }]]
set ram_bottom [tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 1 }]]
set ram_gap_left [tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 2 }]]
set ram_gap_right [tcl::mathfunc::max {*}[lmap box $ram_boxes { lindex $box 0 }]]
set clock_x [expr {($column_gap_left + $column_gap_right) / 2}]

# Header on the west edge below the action RAMs
set_io_pin_constraint -pin_names {hdr_*} -region left:2-[expr {int($ram_bottom) - 2}]

# Match result on the north edge over the channel between the RAMs
set_io_pin_constraint -pin_names {match_*} -region top:[expr {int($ram_gap_left) + 1}]-[expr {int($ram_gap_right) - 1}]

# Results on the east edge
set_io_pin_constraint -pin_names {res_*} -region right:*

# APB, resets and test controls on the south edge under the APB slave
set_io_pin_constraint -pin_names {apb_* pclk presetn rst_n test_mode scan_en} -region bottom:2-[expr {int($west_edge) - 2}]

# Scan chains on the south edge between the APB pins and the clock
set_io_pin_constraint -pin_names {scan_in* scan_out*} -region bottom:[expr {int($west_edge)}]-[expr {int($clock_x) - 4}]

# Core clock under the column channel, where its trunk starts
# The pin is fixed, so the pin placer works around it.
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
puts "pins: clk at x [format %.3f $clock_x], header below y [format %.1f $ram_bottom], match between x [format %.1f $ram_gap_left] and [format %.1f $ram_gap_right]"
