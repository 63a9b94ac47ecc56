# Partition and RAM taps, and timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock tree queries and the balance of gated branches
source [file join [file dirname [info script]] clock_branches.tcl]


# List the inner nets of the register tree with the arrival at their driver
# Leaf nets and the branches are left out.
proc tree_taps {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match *_clock_tap [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] < 0} {
      continue
    }
    set leaf 0
    set inner 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        set inner 1
      } else {
        set leaf 1
      }
    }
    if {$inner && !$leaf && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [list [[$output getNet] getName] [late_arrival $pin]]
    }
  }
  return $found
}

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
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# Make a branch of two buffers beside a clock pin, or three for a RAM
# The driver stands in the row next to the pin and the tap buffer a few rows further into the channel. A
# RAM's branch has an HB delay cell between the two, because the RAM clocks close to the registers.
# side is the direction from the pin into the free area: east, west, north or south.
proc make_branch {name term side {stages 2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_clock_tap]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_clock_driver]
  set branch [odb::dbNet_create $block ${name}_clock_branch]
  set leaf [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  $leaf setSigType CLOCK
  [$driver findITerm A] connect $branch
  [$driver findITerm Y] connect $leaf
  $term connect $leaf
  set cells [list $tap $driver]
  if {$stages == 3} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] ${name}_clock_delay]
    set stage [odb::dbNet_create $block ${name}_clock_stage]
    $stage setSigType CLOCK
    [$tap findITerm Y] connect $stage
    [$delay findITerm A] connect $stage
    [$delay findITerm Y] connect $branch
    lappend cells $delay
  } else {
    [$tap findITerm Y] connect $branch
  }
  global_connect
  lassign [$term getAvgXY] - x y
  set gap [expr {round(1.4 * $dbu)}]
  set step [expr {round(1.1 * $dbu)}]
  set width [[[ord::get_db] findMaster BUFx24_ASAP7_75t_L] getWidth]
  switch $side {
    east { set column [expr {$x + $gap}]; set rows [list [expr {$y - $step / 2}] [expr {$y - 3 * $step}] [expr {$y - 5 * $step}]] }
    west { set column [expr {$x - $gap - $width}]; set rows [list [expr {$y - $step / 2}] [expr {$y - 3 * $step}] [expr {$y - 5 * $step}]] }
    north { set column [expr {$x - $width / 2}]; set rows [list [expr {$y + $gap}] [expr {$y + $gap + 2 * $step}] [expr {$y + $gap + 4 * $step}]] }
    south { set column [expr {$x - $width / 2}]; set rows [list [expr {$y - $gap - $step}] [expr {$y - $gap - 3 * $step}] [expr {$y - $gap - 5 * $step}]] }
  }
  foreach inst [list $driver $tap] row [lrange $rows 0 1] {
    place_fixed $inst $column $row
    $inst setPlacementStatus PLACED
  }
  if {$stages == 3} {
    place_fixed $delay $column [lindex $rows 2]
    $delay setPlacementStatus PLACED
  }
  return [list $tap $driver $leaf $cells]
}


# Place a RAM's tap beside the pin of a tree net nearest the RAM's clock pin
# The tap then drives the long wire to the RAM itself, so the tree net only gains a short stub and its
# own edge stays sharp.
proc place_tap_at {tap net target} {
  lassign [$target getAvgXY] - x y
  set best ""
  foreach term [$net getITerms] {
    if {[$term getInst] eq $tap || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$term getAvgXY] - tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tx $ty]
    }
  }
  if {$best ne ""} {
    place_fixed $tap [lindex $best 1] [lindex $best 2]
    $tap setPlacementStatus PLACED
  }
}

# Check the rising slew at the inputs of a branch's cells
# The input at the end of the branch's long wire may have 50 ps, because routing made such an edge up to
# 25 ps slower than this estimate. The others sit beside their drivers, route as estimated, and may
# have 60 ps. Both leave room under the 80 ps limit.
proc branch_inputs_sharp {cells long} {
  foreach inst $cells {
    set limit [expr {$inst eq $long ? 50.0 : 60.0}]
    if {[get_property [get_pins [$inst getName]/A] slew_max_rise] > $limit} {
      return 0
    }
  }
  return 1
}

# Rising slew at each input of a branch, for the log
proc branch_input_list {cells} {
  join [lmap inst $cells { format "%s/A %.1f" [$inst getName] [get_property [get_pins [$inst getName]/A] slew_max_rise] }] ", "
}

# Size a branch to bring its clock pin nearest an aimed arrival
# A partition's branch hangs on the root's net, the earliest tap of the tree. A RAM must come later than
# the root's net allows, so its branch may also hang on an inner net of the tree, but never on one that
# reaches the registers that drive the RAM, because the branch would load them and move its own aim.
# The wire from the clk pin to the root is never a tap, because a branch there slows the root's edge
# and so the whole tree. The delay is then set by the sizes of the buffers, the HB cells among them. A
# RAM's tap stands by its tree net and drives the wire to the RAM, so it is a buffer and the middle
# stage sets the delay.
proc hang_branch {pin_name tap driver cells aim {avoid {}}} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  set target [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set ram [expr {[llength $cells] == 3}]
  set candidates [list [list clock_core 0]]
  if {[llength $avoid]} {
    foreach candidate [tree_taps] {
      lassign $candidate net arrival
      if {$arrival < $aim - 200.0 || $arrival > $aim - 40.0} {
        continue
      }
      set sinks [tree_sinks [$block findNet $net]]
      if {[llength [lmap name $avoid { if {$name in $sinks} { set name } else { continue } }]]} {
        continue
      }
      lappend candidates $candidate
    }
  }
  set long $tap
  if {$ram} {
    set delay [lindex $cells 2]
    set long $delay
    set tap_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set delay_cells {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
    $delay swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  } else {
    set tap_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set delay_cells {{}}
  }
  set ranked {}
  $tap swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach candidate $candidates {
    set net [lindex $candidate 0]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$block findNet $net]
    if {$ram} {
      place_tap_at $tap [$block findNet $net] $target
    }
    estimate_parasitics -placement
    lappend ranked [list $net [expr {abs([late_arrival [get_pins $pin_name]] - $aim)}]]
  }
  set ranked [lsort -real -index 1 $ranked]

  # Keep every input of the branch sharp too, since a long wire or a weak stage leaves a slow edge that
  # the clock-slew limit reads.
  set chosen {}
  set fallback {}
  foreach candidate [lrange $ranked 0 1] {
    set net [lindex $candidate 0]
    $input disconnect
    $input connect [$block findNet $net]
    if {$ram} {
      place_tap_at $tap [$block findNet $net] $target
    }
    foreach tap_cell $tap_cells {
      $tap swapMaster [[ord::get_db] findMaster $tap_cell]
      foreach delay_cell $delay_cells {
        if {$ram} {
          $delay swapMaster [[ord::get_db] findMaster $delay_cell]
        }
        foreach driver_cell {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
          $driver swapMaster [[ord::get_db] findMaster $driver_cell]
          estimate_parasitics -placement
          set pin [get_pins $pin_name]
          set arrival [late_arrival $pin]
          if {[get_property $pin slew_max_rise] > 45.0} {
            continue
          }
          set choice [list $net $tap_cell $driver_cell $arrival $delay_cell]
          if {![llength $fallback] || abs($arrival - $aim) < abs([lindex $fallback 3] - $aim)} {
            set fallback $choice
            set fallback_inputs [branch_input_list $cells]
          }
          if {![branch_inputs_sharp $cells $long]} {
            continue
          }
          if {![llength $chosen] || abs($arrival - $aim) < abs([lindex $chosen 3] - $aim)} {
            set chosen $choice
          }
        }
      }
    }
  }
  if {![llength $chosen]} {
    utl::warn FLW 964 "No tap of $pin_name keeps its inputs sharp; taking the nearest aim, with $fallback_inputs"
    set chosen $fallback
  }
  lassign $chosen net tap_cell driver_cell arrival delay_cell
  $input disconnect
  $input connect [$block findNet $net]
  if {$ram} {
    place_tap_at $tap [$block findNet $net] $target
    $delay swapMaster [[ord::get_db] findMaster $delay_cell]
  }
  $tap swapMaster [[ord::get_db] findMaster $tap_cell]
  $driver swapMaster [[ord::get_db] findMaster $driver_cell]
  estimate_parasitics -placement
  return $chosen
}

# Internal clock delay of the partition
# The partition's slow view gives it as max_clock_tree_path on clk, a table over the input slew, read
# here at 10 ps since each branch drives its pin with a sharp edge. Without a view the balanced tree of
# the partition's plan is taken.
proc unit_insertion {} {
  set delay $::env(UNIT_CLOCK_INSERTION)
  set source "its plan"
  if {[info exists ::env(UNIT_SLOW_LIB)] && [file exists $::env(UNIT_SLOW_LIB)]} {
    set file [open $::env(UNIT_SLOW_LIB)]
    set text [read $file]
    close $file
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    set pattern {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp $pattern $text -> template values]} {
      utl::error FLW 963 "No max_clock_tree_path on clk in $::env(UNIT_SLOW_LIB)"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {[lindex $slews $i] >= 10.0} {
        set low [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        set fraction [expr {(10.0 - $low) / ($high - $low)}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set delay [expr {$delay * $scale}]
    set source [file tail $::env(UNIT_SLOW_LIB)]
  }
  return [list $delay $source]
}

# Read the constraints against the built tree
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement


# Keep the tree as built
# Timing repair would otherwise swap the tree's buffers to slower flavours and move every register
# against the partitions, which are hung on their taps below.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$term getInst] getMaster] getName]]} {
      lappend tree_cells [[$term getInst] getName]
    }
  }
}
set_dont_touch [get_cells $tree_cells]
puts "Clock trunk: [llength $tree_cells] cells of the tree kept as built"

# Spread of the top's registers
set arrivals [lmap pin [core_register_pins] { late_arrival $pin }]
puts [format "Clock report: %d top registers on clk arrive at %.1f to %.1f ps, mean %.1f ps at SS" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]

# Make the branches of the partitions and the action RAMs
# North-row partition pins face south into the row channel and south-row pins face north. Each RAM's
# branch stands in the channel between the pair, beside its pin.
set branches {}
foreach inst [get_cells -filter "ref_name == salu_unit" *] {
  set name [get_full_name $inst]
  set odb_inst [$block findInst $name]
  set side [expr {[$odb_inst getOrient] eq "R0" ? "south" : "north"}]
  dict set branches $name [make_branch $name [$odb_inst findITerm clk] $side]
}
set ram_drivers {}
foreach inst [get_cells -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $inst]
  set odb_inst [$block findInst $name]
  set side [expr {[$odb_inst getOrient] eq "MY" ? "east" : "west"}]
  set short [regsub -all {[^0-9]} [lindex [split $name .] 1] ""]
  dict set branches $name [make_branch action_ram_$short [$odb_inst findITerm clk] $side 3]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set driving {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
      lappend driving $pin
    }
  }
  dict set ram_drivers $name $driving
}

# Hang each branch on its tap
# Each partition aims at the mean arrival of the top's registers less its own clock delay, so its
# registers arrive with the top's. Each RAM aims 45 ps ahead of the earliest register that drives it at
# SS, so its inputs keep their hold without a buffer each.
proc hang_round {round branches ram_drivers insertion} {
  set register_mean [mean [lmap pin [core_register_pins] { late_arrival $pin }]]
  dict for {name branch} $branches {
    lassign $branch tap driver leaf cells
    unset_dont_touch [lmap inst $cells { $inst getName }]
    set avoid {}
    if {[dict exists $ram_drivers $name]} {
      set earliest [tcl::mathfunc::min {*}[lmap pin [dict get $ram_drivers $name] { late_arrival $pin }]]
      set aim [expr {$earliest - 45.0}]
      set avoid [lmap pin [dict get $ram_drivers $name] { get_full_name [get_property $pin instance] }]
    } else {
      set aim [expr {$register_mean - $insertion}]
    }
    lassign [hang_branch $name/clk $tap $driver $cells $aim $avoid] net tap_cell driver_cell arrival delay_cell
    puts [format "Clock tap: round %d, %s on %s by %s %s and %s, pin at %.1f ps, aim %.1f ps, inputs %s" \
      $round $name $net $tap_cell $delay_cell $driver_cell $arrival $aim [branch_input_list $cells]]
    set_dont_touch [lmap inst $cells { $inst getName }]
  }
  estimate_parasitics -placement
}

# Hang the branches twice, repair, and hang them twice more
# The branches load the root, which moves the whole tree, so the second round aims again from the tree
# as loaded. The repair resizes registers, which moves them a little, so a third round aims from the
# repaired design and a second, shorter repair follows. A last round aims once more, and the repair
# after global routing takes in what it moves.
lassign [unit_insertion] insertion source
puts [format "Clock report: partition clock delay %.1f ps from %s" $insertion $source]
hang_round 1 $branches $ram_drivers $insertion
hang_round 2 $branches $ram_drivers $insertion
balance_gates 2 placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
hang_round 3 $branches $ram_drivers $insertion
balance_gates 3 placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
hang_round 4 $branches $ram_drivers $insertion
balance_gates 4 placement
set branch_cells [concat {*}[lmap {name branch} $branches { lindex $branch 3 }]]
unset_dont_touch [lmap inst $branch_cells { $inst getName }]
detailed_placement
check_placement
set_dont_touch [lmap inst $branch_cells { $inst getName }]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Count the hold buffers
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Hold buffers: %d cells, %.1f of %.1f um2 of standard cells (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# Report the spread again after repair
set arrivals [lmap pin [core_register_pins] { late_arrival $pin }]
puts [format "Clock report: top registers at %.1f to %.1f ps, mean %.1f ps at SS after repair" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
foreach inst [get_cells -filter "ref_name == salu_unit" *] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts [format "Clock report: %s/clk at %.1f ps, slew %.1f ps, registers at %.1f ps" [get_full_name $inst] \
    [late_arrival $pin] [get_property $pin slew_max_rise] [expr {[late_arrival $pin] + $insertion}]]
}
foreach clock {clk pclk} {
  set pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_spare_flop [get_property $pin instance]]} { set pin } else { continue }
  }]
  if {[llength $pins]} {
    set arrivals [lmap pin $pins { late_arrival $pin }]
    puts [format "Clock report: %d spare flops on %s at %.1f to %.1f ps, slew up to %.1f ps" [llength $pins] $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]]
  }
}
dict for {name driving} $ram_drivers {
  set pin [get_pins $name/clk]
  set earliest [tcl::mathfunc::min {*}[lmap register $driving { late_arrival $register }]]
  set lead [expr {$earliest - [late_arrival $pin]}]
  puts [format "Clock report: %s/clk at %.1f ps, slew %.1f ps, %.1f ps ahead of its earliest driving register" \
    $name [late_arrival $pin] [get_property $pin slew_max_rise] $lead]
  if {$lead < 40.0 || $lead > 50.0} {
    utl::warn FLW 962 [format "%s is %.1f ps ahead of its earliest driving register, outside 40 to 50 ps" $name $lead]
  }
}

# Widen the trunk
# The trunk gets double width and spacing: the net from the clk pin, the root's net to the taps of the
# partitions and RAMs, the taps' branches and every net of the register tree before the clock gates
# that drives other clock buffers. The nets behind a clock gate are short branches in the bands, and
# keep the default rule: with it, a gated branch's inner net that crossed the second action RAM on
# M6 overflowed the global route beside the supply stacks there. Leaf nets keep the default rule too,
# so the register pins stay easy to reach.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks [list clock_core [get_full_name [get_nets -of_objects [get_ports clk]]]]
set ungated [concat clock_tree [lmap item [tree_nets] { lindex $item 0 }]]
foreach item [tree_taps] {
  if {[lindex $item 0] in $ungated} {
    lappend trunks [lindex $item 0]
  }
}
foreach inst [get_cells *_clock_tap] {
  lappend trunks [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
}
foreach net [lsort -unique $trunks] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "Clock trunks: [llength [lsort -unique $trunks]] nets with double width and spacing"
