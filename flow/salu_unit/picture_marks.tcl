# Marks for the picture of the partition

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set marks [open $::env(PICTURE_MARKS) w]

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] == $direction && [$iterm getNet] != "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] == "CLOCK"} { return 1 }
  }
  return 0
}

proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Walk from the ports of one edge through the logic to the first registers
# Forward from inputs, the walk enters cells by their inputs, and backward from outputs by their outputs.
proc edge_registers {edge direction} {
  global block
  set exit [expr {$direction == "INPUT" ? "OUTPUT" : "INPUT"}]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] == $direction && [port_edge $bterm] == $edge} { lappend queue [$bterm getNet] }
  }
  set visited [dict create]
  set registers [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != $direction} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      } elseif {[is_register $inst]} {
        dict set registers $inst 1
      } else {
        foreach pin [signal_pins $inst $exit] { lappend queue [$pin getNet] }
      }
    }
  }
  return [dict keys $registers]
}

# Mark the register arrays and the channel blockages
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $marks "box macro [microns [$inst getBBox]] [[$inst getMaster] getName]"
    incr macros
  }
}
set blockages [$block getBlockages]
foreach blockage $blockages {
  puts $marks "box blockage [microns [$blockage getBBox]]"
}

# Mark the port registers behind the west inputs and the result registers before the east outputs
set port_registers [edge_registers west INPUT]
set result_registers [edge_registers east OUTPUT]
if {[llength $port_registers] == 0 || [llength $result_registers] == 0} {
  error "Picture: found [llength $port_registers] port and [llength $result_registers] result registers"
}
foreach inst $port_registers { puts $marks "box port_register [microns [$inst getBBox]]" }
foreach inst $result_registers { puts $marks "box result_register [microns [$inst getBBox]]" }

# Follow clk through the tree, with the nets that reach registers apart from the trunk
set port [$block findBTerm clk]
if {$port == "NULL"} {
  error "Picture: [$block getName] has no clk port"
}
set queue [list [$port getNet]]
set trunk 0
set leaves 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set next {}
  set ends 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} continue
    set inst [$iterm getInst]
    set inputs [signal_pins $inst INPUT]
    set outputs [signal_pins $inst OUTPUT]
    if {![[$inst getMaster] isBlock] && [$iterm getSigType] != "CLOCK"
        && [llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend next [[lindex $outputs 0] getNet]
    } else {
      incr ends
    }
  }
  set name [string map {\\ {}} [$net getName]]
  if {$ends == 0} {
    puts $marks "net trunk $name"
    incr trunk
  } else {
    puts $marks "net clock $name"
    incr leaves
  }
  lappend queue {*}$next
}

# Mark the spare clusters, and the spares and nets of an ECO
source [file join [file dirname [info script]] .. spare_marks.tcl]

close $marks
puts "Picture: $macros macros, [llength $blockages] blockages, [llength $port_registers] port registers,\
  [llength $result_registers] result registers, $trunk trunk and $leaves leaf clock nets"
