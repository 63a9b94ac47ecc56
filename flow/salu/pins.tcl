# Top pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc boxes_of {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Move a coordinate onto a track, rounding as asked (ceil, floor or round)
proc on_track {grid value rounding} {
  lassign $grid origin step
  set steps [tcl::mathfunc::$rounding [expr {($value - $origin) / double($step)}]]
  expr {$origin + $step * int($steps)}
}

# Expand a group's runs of bits into pin names
# A run is a scalar's name, or a bus name with its first and last bit.
proc run_pins {runs} {
  set names {}
  foreach run $runs {
    lassign $run name low high
    if {$low eq ""} {
      lappend names $name
      continue
    }
    set step [expr {$high >= $low ? 1 : -1}]
    for {set bit $low} {$bit != $high + $step} {incr bit $step} {
      lappend names "$name\[$bit\]"
    }
  }
  return $names
}

proc run_text {runs} {
  set words {}
  foreach run $runs {
    lassign $run name low high
    if {$low eq ""} {
      lappend words $name
    } elseif {$low == $high} {
      lappend words "$name\[$low\]"
    } else {
      lappend words "$name\[$low:$high\]"
    }
  }
  join $words " "
}

# Find the partitions, the action RAMs and the bands
set unit_boxes [boxes_of salu_unit]
set ram_boxes [boxes_of fakeram_256x64]
if {[llength $unit_boxes] != 4 || [llength $ram_boxes] != 2} {
  utl::error FLW 961 "Pins: expected 4 partitions and 2 action RAMs, found [llength $unit_boxes] and [llength $ram_boxes]"
}
set west_column_left [tcl::mathfunc::min {*}[lmap box $unit_boxes { lindex $box 0 }]]
set west_column_right [tcl::mathfunc::min {*}[lmap box $unit_boxes { lindex $box 2 }]]
set east_column_left [tcl::mathfunc::max {*}[lmap box $unit_boxes { lindex $box 0 }]]
set ram_bottom [tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 1 }]]
set ram_gap_left [tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 2 }]]
set ram_gap_right [tcl::mathfunc::max {*}[lmap box $ram_boxes { lindex $box 0 }]]

# Keep-out around the macros
# The placement stage no longer holds the floorplan's MACRO_PLACE_HALO, so its value is repeated here.
set halo [expr {round(1.08 * $dbu)}]

# Read the track grids of the pin layers
# M4 carries the west and east pins and M5 the south and north pins, each centred on a track.
set grids {}
foreach {layer_name direction} {M4 Y M5 X} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid eq "NULL" || [$grid getNumGridPatterns$direction] == 0} {
    utl::error FLW 962 "Pins: $layer_name has no tracks across its edges"
  }
  lassign [$grid getGridPattern$direction 0] origin count step
  dict set grids $layer_name [list $origin $step]
}
set track [lindex [dict get $grids M4] 1]
if {[lindex [dict get $grids M5] 1] != $track} {
  utl::error FLW 963 "Pins: M4 and M5 tracks differ in pitch"
}

# Pin shape and corners
# Every pin keeps the shape that release 2.0's pins had. Both ends of an edge stay 2 um clear of the
# die's corners, where the other edge's pins begin.
set pin_width [[$tech findLayer M4] getWidth]
set pin_depth [expr {round(0.084 * $dbu)}]
set corner [expr {round(2.0 * $dbu)}]
set die_width [$die xMax]
set die_height [$die yMax]

# Each group: name, edge, layer, first pin's centre, pitch, runs of bits, and the stretch of edge that
# must hold it

# Header on the west edge
# The bus starts at the south end of the west band and ends below the action RAMs.
set header_first [on_track [dict get $grids M4] $corner ceil]
set groups [list [list header west M4 $header_first [expr {2 * $track}] {{hdr_data 0 511} {hdr_valid}} \
  [list $corner [expr {$ram_bottom - $halo}]]]]

# Match result on the north edge
# The bus is centred over the channel between the action RAMs, at 7 tracks a pin. The wide pitch keeps
# release 2.0's span and leaves M5 tracks between its wires to the RAM pins in the same channel.
set match_runs {{match_addr 0 8}}
for {set unit 0} {$unit < 4} {incr unit} {
  lappend match_runs [list match_enable $unit $unit] [list match_slot [expr {4 * $unit}] [expr {4 * $unit + 3}]]
}
set match_pitch [expr {7 * $track}]
set match_span [expr {([llength [run_pins $match_runs]] - 1) * $match_pitch}]
set match_first [on_track [dict get $grids M5] [expr {($ram_gap_left + $ram_gap_right - $match_span) / 2.0}] round]
lappend groups [list match north M5 $match_first $match_pitch $match_runs \
  [list [expr {$ram_gap_left + $halo}] [expr {$ram_gap_right - $halo}]]]

# Find the partition copy of each unit
# A result port is driven through an inverter by its output register, whose data input is gated from
# one partition's result pin.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

proc partition_behind {port} {
  set inst [driver_of [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$inst ne "" && ![[$inst getMaster] isSequential]} {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return "" }
    set inst [driver_of [[lindex $inputs 0] getNet]]
  }
  if {$inst eq ""} { return "" }
  set found {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      set source [driver_of $net]
      if {$source eq ""} continue
      if {[[$source getMaster] isBlock]} {
        lappend found $source
        continue
      }
      if {[[$source getMaster] isSequential]} continue
      lappend next {*}[lmap iterm [signal_inputs $source] { $iterm getNet }]
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set copies {}
for {set unit 0} {$unit < 4} {incr unit} {
  set found {}
  foreach port [list "res_valid\[$unit\]" "res_pred\[$unit\]" "res_data\[[expr {32 * $unit}]\]"] {
    lappend found {*}[partition_behind $port]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 964 "Pins: the results of unit $unit come from [llength $found] partition copies"
  }
  set copy [lindex $found 0]
  set box [$copy getBBox]
  set column [expr {[$box xMin] == $east_column_left ? "east" : "west"}]
  set row [expr {[$box yMin] > $die_height / 2 ? "north" : "south"}]
  set heights {}
  foreach iterm [$copy getITerms] {
    if {[string match res_data* [[$iterm getMTerm] getName]]} { lappend heights [lindex [$iterm getAvgXY] 2] }
  }
  dict set copies $row $column [list $unit [$copy getName] \
    [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]]
  puts "Pins: unit $unit is [$copy getName], $row row, $column column"
}

# Results on the east edge
# Each unit's bus is centred on the result data pins of its own partition in the east column, beside
# the output registers at the east edge. A unit of the west column crosses the east column at the same
# height, so its bus follows on the outer side of that row's east bus, which keeps the crossing short.
set result_pitch [expr {4 * $track}]
set result_span [expr {33 * $result_pitch}]
set result_groups {}
foreach row {north south} {
  if {[llength [dict get $copies $row]] != 4} {
    utl::error FLW 965 "Pins: the $row row does not hold one partition of each column"
  }
  set centre [lindex [dict get $copies $row east] 2]
  set east_first [on_track [dict get $grids M4] [expr {$centre - $result_span / 2.0}] round]
  set step [expr {$result_span + $result_pitch}]
  set west_first [expr {$row eq "north" ? $east_first + $step : $east_first - $step}]
  foreach column {east west} first [list $east_first $west_first] {
    set unit [lindex [dict get $copies $row $column] 0]
    set runs [list [list res_valid $unit $unit] [list res_pred $unit $unit] \
      [list res_data [expr {32 * $unit}] [expr {32 * $unit + 31}]]]
    dict set result_groups $unit [list result$unit east M4 $first $result_pitch $runs \
      [list $corner [expr {$die_height - $corner}]]]
  }
}
foreach unit [lsort [dict keys $result_groups]] {
  lappend groups [dict get $result_groups $unit]
}

# APB, clocks, resets and test controls on the south edge
# The bus keeps release 2.0's span over the south end of the west band, where the APB slave and the
# reset synchronizers sit, at 13 tracks a pin.
set control_first [on_track [dict get $grids M5] $corner ceil]
set control_runs {{apb_psel} {apb_penable} {apb_pwrite} {apb_paddr 0 15} {apb_pwdata 0 31} {apb_prdata 0 31}
  {apb_pready} {apb_pslverr} {pclk} {presetn} {rst_n} {test_mode} {scan_en}}
lappend groups [list control south M5 $control_first [expr {13 * $track}] $control_runs \
  [list $corner [expr {$west_column_left - $halo}]]]

# Scan chains on the south edge
# The bus ends at the east edge of the west column, where the partitions' chains leave by the column
# channel.
set scan_runs {{scan_in 0 15} {scan_out 0 15}}
set scan_last [on_track [dict get $grids M5] [expr {$west_column_right - $pin_width / 2.0}] floor]
set scan_first [expr {$scan_last - ([llength [run_pins $scan_runs]] - 1) * 2 * $track}]
lappend groups [list scan south M5 $scan_first [expr {2 * $track}] $scan_runs \
  [list [expr {$west_column_left - $halo}] $west_column_right]]

# Core clock under the column channel
# The pin stays on the track nearest the channel's centre, where the clock trunk starts.
set clock_x [on_track [dict get $grids M5] [expr {($west_column_right + $east_column_left) / 2.0}] round]
lappend groups [list clock south M5 $clock_x [expr {2 * $track}] {{clk}} [list $west_column_right $east_column_left]]

# Place every group
# Each pin is fixed, so the pin placer that follows has nothing left to move.
set rows {}
set placed {}
foreach group $groups {
  lassign $group name edge layer first pitch runs stretch
  set pins [run_pins $runs]
  set last [expr {$first + ([llength $pins] - 1) * $pitch}]
  lassign $stretch low high
  if {$first - $pin_width / 2 < $low || $last + $pin_width / 2 > $high} {
    utl::error FLW 966 "Pins: group $name from [microns $first] to [microns $last] um leaves its stretch of\
      [microns $low] to [microns $high] um"
  }
  switch $edge {
    west { set across [expr {$pin_depth / 2}]; set size [list $pin_depth $pin_width] }
    east { set across [expr {$die_width - $pin_depth / 2}]; set size [list $pin_depth $pin_width] }
    south { set across [expr {$pin_depth / 2}]; set size [list $pin_width $pin_depth] }
    north { set across [expr {$die_height - $pin_depth / 2}]; set size [list $pin_width $pin_depth] }
  }
  set along $first
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 967 "Pins: group $name names $pin, which is no port of the design"
    }
    if {[dict exists $placed $pin]} {
      utl::error FLW 968 "Pins: $pin is in group [lindex [dict get $placed $pin] 0] and in $name"
    }
    set centre [expr {$edge in {west east} ? [list $across $along] : [list $along $across]}]
    place_pin -pin_name $pin -layer $layer -location [lmap value $centre { microns $value }] \
      -pin_size [lmap value $size { microns $value }]
    dict set placed $pin [list $name $layer $centre $size]
    incr along $pitch
  }
  lappend rows [join [list $name $edge $layer [microns $first] [microns $pitch] [microns $last] \
    [microns $pin_width] [microns $pin_depth] [run_text $runs]] ,]
  puts [format "Pins: %-8s %-5s %s, %3d at %s um from %s to %s um" $name $edge $layer [llength $pins] \
    [microns $pitch] [microns $first] [microns $last]]
}

# Check that every signal port has its pin where it was put
set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  if {![dict exists $placed $name]} {
    lappend misplaced "$name (in no group)"
    continue
  }
  lassign [dict get $placed $name] group layer centre size
  set pins [$port getBPins]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set shape [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
  if {[llength $pins] != 1 || $found ne $centre || $shape ne $size || [[$box getTechLayer] getName] ne $layer
      || [[lindex $pins 0] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend misplaced "$name ([[$box getTechLayer] getName] [lmap value $found { microns $value }])"
  }
}
if {[llength $misplaced] > 0} {
  utl::error FLW 969 "Pins: [llength $misplaced] ports are off their computed place: [lrange $misplaced 0 9]"
}

# Write the positions used, then hold them to the committed plan
set header "# group,edge,layer,first,pitch,last,width,depth,pins"
set report [open [file join $::env(REPORTS_DIR) 3_pin_plan.csv] w]
puts $report $header
puts $report [join $rows \n]
close $report

if {![info exists ::env(TOP_PIN_PLAN)] || ![file readable $::env(TOP_PIN_PLAN)]} {
  utl::error FLW 970 "Pins: the pin plan TOP_PIN_PLAN is not given or cannot be read"
}
set plan [open $::env(TOP_PIN_PLAN)]
set plan_rows {}
foreach line [split [read $plan] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend plan_rows $line
}
close $plan
set differences 0
foreach row $rows {
  if {$row ni $plan_rows} {
    puts "Pins: computed, not planned: $row"
    incr differences
  }
}
foreach row $plan_rows {
  if {$row ni $rows} {
    puts "Pins: planned, not computed: $row"
    incr differences
  }
}
if {$differences > 0} {
  utl::error FLW 971 "Pins: $differences rows differ between the computed pins and $::env(TOP_PIN_PLAN)"
}
puts "Pins: [dict size $placed] signal pins placed as $::env(TOP_PIN_PLAN) gives"
