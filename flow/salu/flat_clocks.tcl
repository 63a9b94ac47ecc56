# Clock report over both levels

source [file join [file dirname [info script]] flat_read.tcl]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
puts "Clock report: mode $mode, corner $corner, limits $insertion_limit ps insertion and $skew_limit ps skew"

# Sort the clock pins of the core domain into groups
# Each register and memory clock pin counts with its late rising arrival from the clk port. A group is
# the top's own registers, each partition's registers, and each memory by its instance.
set groups {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[string match fake* $ref]} {
    set group $name
  } elseif {[regexp {^(u_unit[0-9])/} $name -> unit]} {
    set group "$unit registers"
  } else {
    set group "top registers"
  }
  dict lappend groups $group [get_property $pin arrival_max_rise]
}
if {![dict size $groups]} {
  puts "Clock report: FAIL, no clock pins on clk"
  exit 1
}

# Report each group, then the whole domain
set all {}
puts [format "%-44s %6s %8s %8s %8s" group pins earliest mean latest]
foreach group [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $group]
  lappend all {*}$arrivals
  puts [format "%-44s %6d %8.1f %8.1f %8.1f" $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set skew [expr {$latest - $earliest}]
puts [format "Clock report: %d clock pins, insertion %.1f to %.1f ps, skew across the hierarchy %.1f ps" [llength $all] $earliest $latest $skew]

# Judge against the limits
set failed 0
if {$latest > $insertion_limit} {
  puts [format "Clock report: FAIL, insertion %.1f ps over %s ps" $latest $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "Clock report: FAIL, skew %.1f ps over %s ps" $skew $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "Clock report: PASS, $mode at $corner"
