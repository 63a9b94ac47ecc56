# Lane and output registers beside their pins

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# List the connected inputs of a cell
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

# Follow a net back to the register that drives it
# Synthesis puts an inverter after each register's QN, so the walk passes through cells with one input.
# It returns the cells from the register on, or nothing where the net starts at a port or a gate.
proc driving_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    if {[[$inst getMaster] isSequential]} { return $cells }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return {} }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Check that a cell feeds one partition alone, through cells with one input
proc feeds_only {inst unit} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {$sink eq $output} continue
      set load [$sink getInst]
      if {$load eq $unit} continue
      set inputs [signal_inputs $load]
      if {[llength $inputs] != 1 || [[$load getMaster] isSequential]} { return 0 }
      if {![feeds_only $load $unit]} { return 0 }
    }
  }
  return 1
}

# Find the partitions and the channel between the columns
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "salu_unit"} { lappend units $inst }
}
if {[llength $units] != 4} {
  utl::error FLW 951 "Expected 4 partitions, found [llength $units]"
}
set west_left [tcl::mathfunc::min {*}[lmap unit $units { [$unit getBBox] xMin }]]
set west_right [tcl::mathfunc::min {*}[lmap unit $units { [$unit getBBox] xMax }]]
set east_left [tcl::mathfunc::max {*}[lmap unit $units { [$unit getBBox] xMin }]]

# Move each partition's own input registers beside its west pins
# A lane of the west column keeps them at the east edge of the west band, and a lane of the east column
# in the channel between the columns, each at the height of the pin that it drives. The wires that cross
# the west column then end at edge 3, and the partition's own inputs stay short. Fences of the same
# boxes, given to global placement, pulled other registers of the lanes and the action word into the
# east band, so the registers move after it instead and detailed placement legalizes them.
set channel_rows {}
set band_ends {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] >= $west_right && [$row_box xMax] <= $east_left} { lappend channel_rows [$row_box xMin] }
  if {[$row_box xMax] <= $west_left} { lappend band_ends [$row_box xMax] }
}
if {[llength $channel_rows] == 0} {
  utl::error FLW 953 "The channel between the partition columns has no rows"
}
set channel_start [tcl::mathfunc::min {*}$channel_rows]
set band_end [tcl::mathfunc::max {*}$band_ends]
set chain_width [expr {round(2.0 * $scale)}]

foreach unit $units {
  set box [$unit getBBox]
  if {[$box xMin] == $west_left} {
    set column west
    set left [expr {$band_end - $chain_width}]
  } else {
    set column east
    set left $channel_start
  }

  set moved {}
  foreach iterm [$unit getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set cells [driving_cells [$iterm getNet]]
    if {[llength $cells] == 0 || ![feeds_only [lindex $cells 0] $unit]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x $left
    foreach cell $cells {
      if {[lsearch -exact $moved $cell] >= 0} continue
      $cell setLocation $x $pin_y
      $cell setPlacementStatus PLACED
      lappend moved $cell
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
  }
  if {[llength $moved] == 0} {
    utl::error FLW 952 "No register drives [$unit getName] alone"
  }

  set registers 0
  foreach cell $moved {
    if {[[$cell getMaster] isSequential]} { incr registers }
  }
  puts [format "Lanes: %s, %s column, %d registers and %d other cells moved to x %.2f um" \
    [$unit getName] $column $registers [expr {[llength $moved] - $registers}] [expr {$left / $scale}]]
}

# Move each output register beside its result pin
# A unit of the west column reaches the east band across the east column. Global placement left some of
# its output registers beside the partition's own pins in the column channel, and their output paths to
# the east edge lost about 70 ps of setup. Every register that drives a result port therefore moves to
# the east edge at the height of its pin, followed by its inverter and port buffer, so that the long
# wire is the crossing into the register.
set core_right [[$block getCoreArea] xMax]
set moved 0
foreach port [$block getBTerms] {
  if {![string match res_* [$port getName]]} continue
  set cells [driving_cells [$port getNet]]
  if {[llength $cells] == 0} {
    utl::error FLW 954 "No register drives the result port [$port getName]"
  }
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x $core_right
  foreach cell [lreverse $cells] {
    set x [expr {$x - [[$cell getMaster] getWidth]}]
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
puts "Lanes: $moved output registers moved beside their result pins"
