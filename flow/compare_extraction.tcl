# Flow and sign-off parasitics on the same paths

proc give_up {reason} {
  puts "Compare: FAIL, $reason"
  exit 1
}

# Read the settings
# COMPARE_UNIT_SPEF is set only at the top, whose partitions keep their flow parasitics throughout.
foreach name {COMPARE_DESIGN COMPARE_MODE COMPARE_CORNER COMPARE_LIBS COMPARE_NETLIST COMPARE_SDC
              COMPARE_FLOW_SPEF COMPARE_SIGNOFF_SPEF COMPARE_REPORT COMPARE_PATHS COMPARE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set design $::env(COMPARE_DESIGN)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set count $::env(COMPARE_PATHS)
set flow_spef $::env(COMPARE_FLOW_SPEF)
set signoff_spef $::env(COMPARE_SIGNOFF_SPEF)
set report $::env(COMPARE_REPORT)
set units {}
if {[info exists ::env(COMPARE_UNIT_SPEF)]} {
  if {![info exists ::env(COMPARE_UNITS)] || ![info exists ::env(COMPARE_UNIT_NETLIST)]} {
    give_up "COMPARE_UNIT_SPEF needs COMPARE_UNITS and COMPARE_UNIT_NETLIST"
  }
  set units $::env(COMPARE_UNITS)
}
switch $corner {
  SS { set delay max; set check setup }
  FF { set delay min; set check hold }
  default { give_up "corner $corner is neither SS nor FF" }
}

# Check every input before reading any
set inputs [concat $::env(COMPARE_LIBS) [list $::env(COMPARE_NETLIST) $::env(COMPARE_SDC) $flow_spef $signoff_spef $report]]
if {[llength $units]} {
  lappend inputs $::env(COMPARE_UNIT_NETLIST) $::env(COMPARE_UNIT_SPEF)
}
set missing [lmap file $inputs { if {[file isfile $file] && [file readable $file]} { continue } else { set file } }]
if {[llength $missing]} {
  give_up "cannot read [join $missing {, }]"
}

# Check that both parasitics files describe this design
# The timer takes a file of another design with only a warning and times the nets whose names match.
proc spef_design {file} {
  set channel [open $file]
  set name ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> name]} {
      break
    }
  }
  close $channel
  return $name
}
foreach file [list $flow_spef $signoff_spef] {
  set found [spef_design $file]
  if {$found ne $design} {
    give_up "$file is not a SPEF of $design (*DESIGN \"$found\")"
  }
}

# Read the sign-off run's worst slack for this check
set channel [open $report]
set text [read $channel]
close $channel
set key ${check}_slack_${mode}_${corner}_ns
if {![regexp "\"$key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $text -> signoff_worst]} {
  give_up "$report gives no $key"
}
set signoff_worst [expr {$signoff_worst * 1000.0}]

# Read the design
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
if {[llength $units]} {
  read_verilog $::env(COMPARE_UNIT_NETLIST)
}
read_verilog $::env(COMPARE_NETLIST)
link_design $design
puts "Compare: $design, mode $mode, corner $corner, $check on the $count worst endpoints"

# Count the drivers that have no parasitics
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> none] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> part]} {
    give_up "no count of annotated drivers in: $text"
  }
  return [expr {$none + $part}]
}

# Read a level's parasitics, with the partitions' under the top, or give up
# The partitions are read after the top every time, because sta times a net that crosses a partition's
# edge from the file read last, and the top's file alone leaves out the partition's driver and its wires
# (87 ps of setup on one path).
proc read_parasitics {file} {
  global units
  set reads [list [list $file]]
  foreach unit $units {
    lappend reads [list $::env(COMPARE_UNIT_SPEF) -path $unit]
  }
  foreach read $reads {
    puts "Compare: reading [join $read]"
    if {[catch {read_spef {*}[lrange $read 1 end] [lindex $read 0]} message]} {
      give_up "cannot read [lindex $read 0]: $message"
    }
  }
}

# Read the flow's parasitics
set drivers [unannotated]
read_parasitics $flow_spef
set left [unannotated]
puts "Compare: $left of $drivers drivers without parasitics from the flow"
if {$left > 0.01 * $drivers} {
  give_up "the flow's parasitics leave $left of $drivers drivers without wires"
}

# Read the constraints, and name the register that each clock's port budgets count from
# The parasitics are read again after the constraints, because the output loads that the
# constraints set are timed wrongly until then. The constraints come after a first reading of the
# parasitics, because the port budgets count from a register picked near the mean clock arrival.
proc constrain {spef} {
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(COMPARE_SDC)} message]} {
    give_up "cannot read $::env(COMPARE_SDC): $message"
  }
  set_propagated_clock [all_clocks]
  if {[info commands at_mean_arrival] ne ""} {
    foreach clock [all_clocks] {
      set options [at_mean_arrival [get_name $clock]]
      set at [lsearch $options -reference_pin]
      if {$at >= 0} {
        puts "Compare: [get_name $clock] port budgets count from [get_full_name [lindex $options $at+1]]"
      }
    }
  }
  read_parasitics $spef
}
constrain $flow_spef

# Pick the worst endpoints of a set of paths under the flow's parasitics
# Each path group gives its own worst paths, so the groups are merged and cut to the count. At the top a
# path that starts and ends in one partition is passed by, because only the top's parasitics change.
proc inside {name units} {
  foreach unit $units {
    if {[string match $unit/* $name]} {
      return $unit
    }
  }
  return ""
}
proc worst_pairs {label queries} {
  global count units
  set paths {}
  foreach query $queries {
    foreach path [find_timing_paths {*}$query -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack]} {
        lappend paths [list $slack [get_property $path startpoint] [get_property $path endpoint]]
      }
    }
  }
  set pairs {}
  set seen [dict create]
  set passed_by 0
  foreach entry [lsort -real -index 0 $paths] {
    lassign $entry slack start end
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} {
      continue
    }
    set unit [inside $end_name $units]
    if {$unit ne "" && [inside [get_full_name $start] $units] eq $unit} {
      incr passed_by
      continue
    }
    dict set seen $end_name 1
    lappend pairs [list $start $end [get_full_name $start] $end_name $slack]
    if {[llength $pairs] == $count} {
      break
    }
  }
  if {![llength $pairs]} {
    give_up "no constrained endpoint among the $label paths"
  }
  set note [expr {$passed_by ? ", $passed_by worse ones inside one partition passed by" : ""}]
  puts [format "Compare: %s paths, %d endpoints from %.1f to %.1f ps%s" \
    $label [llength $pairs] [lindex $pairs 0 4] [lindex $pairs end 4] $note]
  return $pairs
}

# Pick every path, and the paths through the ports
# Port paths are picked apart, because their budgets count from a register that the constraints pick by
# its clock arrival, which moves with the parasitics. Each search is read out before the next, because
# sta frees the paths of a search when the next one starts.
set candidates [expr {[llength $units] ? 20 * $count : $count}]
set sets [dict create]
dict set sets all [worst_pairs all [list [list -path_delay $delay -group_path_count $candidates]]]
dict set sets port [worst_pairs port [list \
  [list -path_delay $delay -from [all_inputs -no_clocks] -group_path_count $count] \
  [list -path_delay $delay -to [all_outputs] -group_path_count $count]]]
if {[llength [dict get $sets all]] < $count} {
  give_up "only [llength [dict get $sets all]] constrained endpoints for $check"
}
set flow_worst [worst_slack -$delay]

# Time each pair again
proc retime {pairs delay} {
  set slacks {}
  foreach pair $pairs {
    lassign $pair start end start_name end_name
    set found [find_timing_paths -path_delay $delay -from $start -to $end]
    if {![llength $found]} {
      give_up "no $delay path from $start_name to $end_name"
    }
    lappend slacks [get_property [lindex $found 0] slack]
  }
  return $slacks
}

# Read sign-off's parasitics over the flow's and time the same pairs
# Nets that the file lacks keep the flow's wires, so the net counts of both files are shown.
set flow_nets [exec grep -c {^\*D_NET} $flow_spef]
set signoff_nets [exec grep -c {^\*D_NET} $signoff_spef]
puts "Compare: $flow_nets nets in the flow's file, $signoff_nets in sign-off's"
if {$signoff_nets < 0.99 * $flow_nets} {
  give_up "sign-off's parasitics hold $signoff_nets nets against the flow's $flow_nets"
}
read_parasitics $signoff_spef
set held [dict map {label pairs} $sets { retime $pairs $delay }]
set held_worst [worst_slack -$delay]

# Read the constraints again, so the port budgets count from sign-off's own pick
constrain $signoff_spef
set again [dict map {label pairs} $sets { retime $pairs $delay }]
set again_worst [worst_slack -$delay]

# Sum up the difference, flow minus sign-off
# A positive difference means the flow reads more slack than sign-off does.
proc summary {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
  set p95 [lindex $sorted [expr {int(ceil(0.95 * $n)) - 1}]]
  list $mean $p95 [lindex $sorted end] [lindex $sorted 0]
}
set table [open $::env(COMPARE_TABLE) w]
puts $table [join {set rank startpoint endpoint flow_ps signoff_ps signoff_reread_ps difference_ps difference_reread_ps} \t]
dict for {label pairs} $sets {
  set differences {}
  set reread_differences {}
  set rank 0
  foreach pair $pairs slack [dict get $held $label] reread [dict get $again $label] {
    lassign $pair start end start_name end_name flow_slack
    set difference [expr {$flow_slack - $slack}]
    set reread_difference [expr {$flow_slack - $reread}]
    lappend differences $difference
    lappend reread_differences $reread_difference
    puts $table [join [list $label [incr rank] $start_name $end_name [format %.2f $flow_slack] [format %.2f $slack] \
      [format %.2f $reread] [format %.2f $difference] [format %.2f $reread_difference]] \t]
  }
  foreach {constraints values} [list "same constraints" $differences "constraints read again" $reread_differences] {
    lassign [summary $values] mean p95 max min
    puts [format "Compare: %s %s %s, %s paths (%d), %s: difference mean %+.2f, p95 %+.2f, max %+.2f, min %+.2f ps" \
      $design $corner $check $label [llength $values] $constraints $mean $p95 $max $min]
  }
}
close $table
puts "Compare: per path in $::env(COMPARE_TABLE)"

# Set the worst slacks beside the sign-off run's
puts [format "Compare: worst %s slack %.1f ps with the flow's parasitics, %.1f ps with sign-off's, %.1f ps with the constraints read again, %.1f ps in sign-off's report" \
  $check $flow_worst $held_worst $again_worst $signoff_worst]
puts "Compare: PASS, $design $corner $check compared on [llength [dict get $sets all]] paths and [llength [dict get $sets port]] port paths"
