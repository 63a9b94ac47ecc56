# Marks for the picture of the top

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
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

# Mark the partitions and the other macros
set columns {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [microns [$inst getBBox]]
  if {[$master getName] == "salu_unit"} {
    puts $marks "box partition $box [$inst getName]"
    lappend columns [list [lindex $box 0] [lindex $box 2]]
    lappend rows [list [lindex $box 1] [lindex $box 3]]
  } else {
    puts $marks "box macro $box [$master getName]"
  }
}
if {[llength $columns] == 0} {
  error "Picture: [$block getName] has no instance of salu_unit"
}

# Mark the bands beside the partitions and the channels between them
set columns [lsort -unique -real -index 0 $columns]
set rows [lsort -unique -real -index 0 $rows]
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set partitions_left [lindex $columns 0 0]
set partitions_right [lindex $columns end 1]
puts $marks "box band $core_left $core_bottom $partitions_left $core_top west band"
puts $marks "box band $partitions_right $core_bottom $core_right $core_top east band"
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  puts $marks "box channel [lindex $left 1] $core_bottom [lindex $right 0] $core_top"
}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  puts $marks "box channel $partitions_left [lindex $lower 1] $partitions_right [lindex $upper 0]"
}

# Follow clk through the repeaters to the macro clock pins and the band branches
# A net that reaches a register or a clock gate ends the walk and is left out, so the picture shows
# the trunk without the leaves of the tree.
set port [$block findBTerm clk]
if {$port == "NULL"} {
  error "Picture: [$block getName] has no clk port"
}
set queue [list [$port getNet]]
set trunk 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set next {}
  set ends 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set inputs [signal_pins $inst INPUT]
    set outputs [signal_pins $inst OUTPUT]
    if {[$iterm getSigType] != "CLOCK" && [llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend next [[lindex $outputs 0] getNet]
    } else {
      incr ends
    }
  }
  if {$ends == 0} {
    puts $marks "net trunk [string map {\\ {}} [$net getName]]"
    incr trunk
    lappend queue {*}$next
  }
}

# Mark the spare clusters, and the spares and nets of an ECO
source [file join [file dirname [info script]] .. spare_marks.tcl]

close $marks
puts "Picture: [llength $columns] partition columns, [llength $rows] rows, $trunk trunk nets"
