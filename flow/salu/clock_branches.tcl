# Clock branches of the top

# Late rising arrival of a pin at SS
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pins of the top's own registers on clk
# Spare flops are left out, so that they move no aim of the tree.
proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]] && ![is_spare_flop $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_spare_flop {cell} {
  regexp {^spare_c\d\d_flop_\d+$} [get_full_name $cell]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# List the cells that a clock net reaches through the tree's buffers and gates
proc tree_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Nets of the tree below a net, through its buffers and gates
proc subtree_nets {net} {
  set found [list [$net getName]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend found {*}[subtree_nets [$output getNet]]
    }
  }
  return $found
}

# Late arrivals at the clock pins of a gate's registers
proc gate_arrivals {sinks} {
  set arrivals {}
  foreach name $sinks {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend arrivals [late_arrival $pin]
    }
  }
  return $arrivals
}

# How far a gate's registers stand outside the window around the mean of the top's registers
# The window reaches 15 ps after the mean, and 40 ps before it, which is still after the action RAMs'
# taps. A branch outside it sets the skew across the hierarchy.
proc gate_excess {sinks register_aim} {
  set arrivals [gate_arrivals $sinks]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  expr {max($latest - $register_aim - 15.0, $register_aim - 40.0 - $earliest, 0.0)}
}

# Estimate the wires again after a change of the tree
# On global routes the changed nets are routed again first.
proc estimate_again {estimate} {
  if {$estimate eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# List the nets of the register tree with the arrival and place of their driver
# Only the tree before the clock gates counts: a gate hung on a net behind another gate would take that
# gate's enable too. The branch cells of the partitions and RAMs are left out.
proc tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [$block findNet clock_tree]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [regexp {_clock_(tap|driver|delay)$} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend found [list [$output getName] [late_arrival [get_pins [$inst getName]/Y]] $x $y]
      lappend pending $output
    }
  }
  return $found
}

# Arrival at the driver of a net
proc driver_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [late_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
    }
  }
  return ""
}

# Move late gated branches to an earlier net of the tree
# The tree builder balances the branches behind clock gates coarsely. The action word's gate drives 64
# registers spread around the channel crossing, and once the taps loaded the tree its branch came 50 ps
# after the mean of the top's registers, which set the skew across the hierarchy. A gate whose latest
# register arrives more than 15 ps after that mean takes its clock from the net of the tree that brings
# its registers nearest the window of gate_excess. Of the nets that arrive up to 60 ps earlier than
# needed and have few loads, the four whose drivers stand nearest the gate are tried, each timed on the
# given estimate of the wires: the placement after the tree, and the routes after global routing, which
# slow a gated branch by about 20 ps more.
proc balance_gates {round estimate} {
  set block [ord::get_db_block]
  set register_aim [mean [lmap pin [core_register_pins] { late_arrival $pin }]]
  set nets [tree_nets]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set clock_term [$inst findITerm CLK]
    if {$gated eq "NULL" || [$clock_term getNet] eq "NULL"} {
      continue
    }
    set sinks [tree_sinks $gated]
    if {![llength $sinks]} {
      continue
    }
    set excess [gate_excess $sinks $register_aim]
    if {$excess <= 0.0} {
      continue
    }
    set below [subtree_nets $gated]
    set original [[$clock_term getNet] getName]
    set original_arrival [driver_arrival [$clock_term getNet]]
    if {$original_arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set ranked {}
    foreach candidate $nets {
      lassign $candidate net arrival driver_x driver_y
      set shift [expr {$arrival - $original_arrival}]
      if {$net eq $original || $net in $below || $shift > 10.0 - $excess || $shift < -$excess - 60.0} {
        continue
      }
      if {[llength [[$block findNet $net] getITerms]] > 8} {
        continue
      }
      lappend ranked [list $net [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]]
    }
    set best [list $original $excess]
    unset_dont_touch [get_cells [$inst getName]]
    foreach candidate [lrange [lsort -integer -index 1 $ranked] 0 3] {
      set net [lindex $candidate 0]
      $clock_term disconnect
      $clock_term connect [$block findNet $net]
      estimate_again $estimate
      set outside [gate_excess $sinks $register_aim]
      if {$outside < [lindex $best 1]} {
        set best [list $net $outside]
      }
    }
    if {[[$clock_term getNet] getName] ne [lindex $best 0]} {
      $clock_term disconnect
      $clock_term connect [$block findNet [lindex $best 0]]
      estimate_again $estimate
    }
    set_dont_touch [get_cells [$inst getName]]
    if {[lindex $best 0] ne $original} {
      incr moved
    }
    puts [format "Clock gate: round %s, %s on %s, its %d registers %.1f ps outside the window, %.1f ps on %s" \
      $round [$inst getName] $original [llength $sinks] $excess [lindex $best 1] [lindex $best 0]]
  }
  puts "Clock gate: round $round on the $estimate estimate, $moved gated branches moved"
}
