# Top scan chains and scan enable tree

set block [ord::get_db_block]
set chain_limit $::env(TOP_SCAN_LENGTH)
set chains_of [dict create clk $::env(TOP_SCAN_CORE_CHAINS) pclk $::env(TOP_SCAN_APB_CHAINS)]

# Follow a clock pin back to its port
# Clock gates pass the clock from GCLK back to CLK, so every flop behind them joins the gate's domain.
proc clock_source {term} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set term ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set term [$inst findITerm $pin]
        break
      }
    }
    if {$term eq ""} {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $domain]} {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$domain', neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}

# Order a domain's flops into chains
# Each chain takes a vertical strip, cut so that the chains are equal. Inside a strip the chain runs up
# and down columns about 2 um wide, an even number of them, so it starts and ends near the south edge
# where the scan pins are, and its links run mostly on the vertical layers.
proc order_chains {flops count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set x0 [lindex $strip 0 1]
    set x1 [expr {[lindex $strip end 1] + 1}]
    set columns [expr {max(2, 2 * round(($x1 - $x0) / (4.0 * $dbu)))}]
    set keyed {}
    foreach flop $strip {
      lassign $flop inst x y
      set column [expr {min($columns - 1, int(($x - $x0) * $columns / double($x1 - $x0)))}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lappend chains [lmap item $ordered { lindex $item 0 }]
  }
  return $chains
}

# Return a net on an output, made if the output is open
proc output_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Return the net of a port, made if the port has none
proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

# Stitch each chain from its scan_in to its scan_out
# SDFH has only QN, so each link inverts the shifted data. A shift test must follow that parity.
# Synchronizer flops are plain, so no chain starts or ends on one.
dict for {domain flops} $domains {
  set ports [dict get $chains_of $domain]
  set count [llength $ports]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  puts "Scan stitch: [llength $flops] flops on $domain, $count chains of up to $per_chain"
  if {$per_chain > $chain_limit} {
    utl::warn FLW 942 "$domain needs [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}] chains to stay within $chain_limit flops; $count chains hold $per_chain each"
  }
  foreach members [order_chains $flops $count] chain $ports {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [port_net $scan_in]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_link"]
    }

    # Move scan_out off its tie cell and onto the last flop
    # A last flop whose output also feeds logic drives the port through a buffer of its own, so no
    # port meets logic directly.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
    }
    set logic_loads [llength [lmap term [$previous getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]]
    if {$logic_loads > 0} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_$chain"]
      [$buffer findITerm Y] connect $previous
      lassign [[lindex $members end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "Scan chain $chain: scan_out buffered, since its last flop also drives $logic_loads logic inputs"
    }
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach term [$tied getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach term [$tied getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "Scan chain $chain ($domain): [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# Place a new buffer at the centre of its loads
proc place_buffer {inst terms} {
  set xs [lmap term $terms { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $terms { lindex [$term getAvgXY] 2 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Group terms by place into clusters of at most the given size
# Terms are cut into columns by x and each column into runs by y, so a cluster covers a small area.
proc clusters {terms size} {
  set keyed [lsort -integer -index 1 [lmap term $terms { list $term {*}[lrange [$term getAvgXY] 1 2] }]]
  set groups [expr {([llength $keyed] + $size - 1) / $size}]
  set columns [expr {max(1, int(round(sqrt($groups / 2.0))))}]
  set per_column [expr {([llength $keyed] + $columns - 1) / $columns}]
  set found {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $size} {
      lappend found [lmap item [lrange $strip $start [expr {$start + $size - 1}]] { lindex $item 0 }]
    }
  }
  return $found
}

# Report or build the scan enable tree
# scan_en reaches every scan flop and the partitions' scan_en pins. Timing-driven global placement
# usually buffers it already. Where it has not, leaves of BUFx4 drive 24 loads each and BUFx8 cells
# drive 16 leaves each, because no later repair step buffers a net that is constant in both modes.
proc tree_below {net depth} {
  set buffers 0
  set deepest $depth
  set widest 0
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    incr loads
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [tree_below [[$inst findITerm Y] getNet] [expr {$depth + 1}]] count level fanout
      incr buffers [expr {$count + 1}]
      set deepest [expr {max($deepest, $level)}]
      set widest [expr {max($widest, $fanout)}]
    }
  }
  list $buffers $deepest [expr {max($widest, $loads)}]
}

set scan_net [[$block findBTerm scan_en] getNet]
set loads [lmap term [$scan_net getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
set level 0
set cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set fanouts {24 16}
while {[llength $loads] > 16} {
  set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, 1)}]]]
  set drivers {}
  set index 0
  foreach group [clusters $loads [lindex $fanouts [expr {min($level, 1)}]]] {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm A] connect $scan_net
    place_buffer $buffer $group
    $buffer setDoNotTouch 1
    lappend drivers [$buffer findITerm A]
    incr index
  }
  set loads $drivers
  incr level
}
lassign [tree_below $scan_net 0] buffers depth fanout
puts "Scan enable tree: $buffers buffers in $depth levels, largest fanout $fanout"
