# Early partition abstract

set def_file $::env(UNIT_DEF)
set lef_file $::env(UNIT_ESTIMATE_LEF)
set top_layer [expr {[info exists ::env(UNIT_TOP_LAYER)] ? $::env(UNIT_TOP_LAYER) : "M5"}]

# Read the kit and the partition
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name [$block getName]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [expr {([$die xMax] - $x0) / $scale}]
set height [expr {([$die yMax] - $y0) / $scale}]
puts "estimate_abstract: $name is [format %.3f $width] x [format %.3f $height] um from $def_file"

# Convert a shape to microns from the outline's corner, clipped to the outline
# A pin centred on the die edge would otherwise stick out of the abstract.
proc microns {box} {
  global x0 y0 scale width height
  format "%.3f %.3f %.3f %.3f" \
    [expr {max(0.0, ([$box xMin] - $x0) / $scale)}] [expr {max(0.0, ([$box yMin] - $y0) / $scale)}] \
    [expr {min($width, ([$box xMax] - $x0) / $scale)}] [expr {min($height, ([$box yMax] - $y0) / $scale)}]
}

# Collect the routing layers up to the partition's top layer
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend layers [$layer getName]
  if {[$layer getName] eq $top_layer} break
}

# Collect signal pins by their shapes
set signal_pins {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [microns $box]]
    }
  }
  if {![llength $shapes]} { incr unplaced }
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $shapes]
}
if {$unplaced} {
  error "estimate_abstract: $unplaced pins of $name have no place in $def_file; place the pins in its floorplan first"
}

# Take the supply straps on the top layer as supply pins
set supply_pins {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $top_layer} continue
      lappend shapes [list $top_layer [microns $box]]
    }
  }
  puts "estimate_abstract: [$net getName] has [llength $shapes] straps on $top_layer"
  lappend supply_pins [list [$net getName] $use $shapes]
}

# Write the abstract
set out [open $lef_file w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $name"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $name 0 0 ;"
puts $out "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $out "  SYMMETRY X Y ;"
foreach pin [concat $signal_pins $supply_pins] {
  lassign $pin pin_name kind shapes
  puts $out "  PIN $pin_name"
  switch $kind {
    POWER { puts $out "    DIRECTION INOUT ;\n    USE POWER ;" }
    GROUND { puts $out "    DIRECTION INOUT ;\n    USE GROUND ;" }
    default { puts $out "    DIRECTION $kind ;\n    USE SIGNAL ;" }
  }
  puts $out "    PORT"
  foreach shape $shapes {
    lassign $shape layer rect
    puts $out "      LAYER $layer ;"
    puts $out "        RECT $rect ;"
  }
  puts $out "    END"
  puts $out "  END $pin_name"
}

# Obstruct every layer that the partition routes on, over the whole outline
puts $out "  OBS"
foreach layer $layers {
  puts $out "    LAYER $layer ;"
  puts $out "      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
}
puts $out "  END"
puts $out "END $name"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "estimate_abstract: wrote [llength $signal_pins] signal pins, [llength $supply_pins] supplies and obstructions on $layers to $lef_file"
