# Top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the tree's wires run on M5 and M6 with about 19.
set_wire_rc -clock -layer M5

# Take the memories and the partitions off the clock
# The action RAMs join an early tap and the partitions a tap that allows for their own tree, once the
# register tree is built (post_cts.tcl). Left on, the tree builder would put them on a branch of their own.
set clock_net [[$block findBTerm clk] getNet]
set taken 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 - salu_unit {
      set term [$inst findITerm clk]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
        incr taken
      }
    }
  }
}
puts "Clock trunk: $taken macro and partition clock pins taken off clk"

# Find the crossing of the channels from the partitions
set unit_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "salu_unit"} {
    set box [$inst getBBox]
    lappend unit_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_left [tcl::mathfunc::min {*}[lmap box $unit_boxes { lindex $box 2 }]]
set column_right [tcl::mathfunc::max {*}[lmap box $unit_boxes { lindex $box 0 }]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $unit_boxes { lindex $box 3 }]]
set row_top [tcl::mathfunc::max {*}[lmap box $unit_boxes { lindex $box 1 }]]
set crossing_x [expr {($column_left + $column_right) / 2}]
set crossing_y [expr {($row_bottom + $row_top) / 2}]

# Place a cell on the row nearest a point, on the site grid, and fix it there
proc place_fixed {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - [[$inst getMaster] getWidth]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "No row near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# Place the trunk's root at the crossing
# The wire from the clk pin runs north up the column channel, and the root buffer stands where the
# channels cross. It drives the register tree, and later the partition and RAM taps.
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root]
set root_x [expr {int($crossing_x) - [[$root getMaster] getWidth] / 2}]
place_fixed $root $root_x [expr {int($crossing_y)}]
set core_net [odb::dbNet_create $block clock_core]
$core_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $core_net

# Delay the register tree behind the root
# The partitions and RAMs hang on the root's net after the tree is built. A partition's own tree takes
# about 170 ps, so the top's registers are held back by a delay cell beside the root, which lets the
# partitions' registers arrive with them.
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TREE_DELAY_CELL)] clock_delay]
place_fixed $delay [expr {$root_x - [[$delay getMaster] getWidth]}] [expr {int($crossing_y)}]
set tree_net [odb::dbNet_create $block clock_tree]
$tree_net setSigType CLOCK
foreach term [$clock_net getITerms] {
  if {[$term getInst] ne $root} {
    $term disconnect
    $term connect $tree_net
  }
}
[$delay findITerm A] connect $core_net
[$delay findITerm Y] connect $tree_net
global_connect
set_dont_touch [get_cells {clock_root clock_delay}]


# Report the root's place
# The tree builder starts from the clk pin, keeps the fixed root and balances the branches behind the
# clock gates against the rest. A list of nets to build on (-clk_nets) leaves those branches unbalanced,
# about 100 ps late, so none is given.
lassign [$root getLocation] x y
puts [format "Clock trunk: clock_root at %.2f %.2f um, clock_delay (%s) drives %d sinks" [expr {$x / double($dbu)}] \
  [expr {$y / double($dbu)}] $::env(TOP_TREE_DELAY_CELL) [llength [$tree_net getITerms]]]
