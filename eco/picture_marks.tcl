# Marks for the picture of the ECO partition

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set marks [open $::env(PICTURE_MARKS) w]

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# Mark the register arrays
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $marks "box macro [microns [$inst getBBox]] [[$inst getMaster] getName]"
  }
}

# Mark the cells that the ECO added, as the cell comparison lists them
set added 0
set source [open $::env(PICTURE_NEW_CELLS)]
while {[gets $source line] >= 0} {
  if {![regexp {^Cells: added (\S+) } $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "Picture: $name is not in $::env(PICTURE_DEF)"
  }
  set kind [expr {[string match hold* $name] ? "eco_hold" : "eco_cell"}]
  puts $marks "box $kind [microns [$inst getBBox]]"
  incr added
}
close $source
close $marks
if {$added == 0} {
  error "Picture: no added cell listed in $::env(PICTURE_NEW_CELLS)"
}
puts "Picture: $added cells of the ECO marked"
