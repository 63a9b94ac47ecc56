# Flat timing of the assembled design

source [file join [file dirname [info script]] flat_read.tcl]
puts "Flat timing: mode $mode, corner $corner"

# Report the worst paths
puts "Flat timing: setup"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance} -format full_clock_expanded
puts "Flat timing: hold"
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew capacitance} -format full_clock_expanded

# Report the boundary paths into and out of every partition
# A path counts when it passes a partition's data port: port registers on one side, top registers on
# the other.
set boundary [get_pins -quiet [lmap unit $units { format "%s/*" $unit }] -filter "name != clk"]
puts "Flat timing: boundary paths, [llength $boundary] partition ports"
foreach delay {max min} {
  report_checks -path_delay $delay -through $boundary -group_path_count 5 -format end
  report_checks -path_delay $delay -through $boundary -format full_clock_expanded
}

# Report the memory inputs
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name != clk && name != rclk && name != wclk"]
puts "Flat timing: memory inputs, [llength $memories] memories, [llength $memory_inputs] pins"
foreach delay {max min} {
  report_checks -path_delay $delay -to $memory_inputs -group_path_count 5 -format end
  report_checks -path_delay $delay -to $memory_inputs -format full_clock_expanded
}

# Judge the worst slacks
set failed 0
foreach {delay check} {max setup min hold} {
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
  set paths [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack]
  set boundary_worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set paths [find_timing_paths -path_delay $delay -to $memory_inputs -sort_by_slack]
  set memory_worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts [format "Flat timing: %s %s %s worst %.1f ps, boundary %s ps, memory inputs %s ps" $mode $corner $check $worst $boundary_worst $memory_worst]
  if {$worst < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "Flat timing: FAIL, negative slack in $mode at $corner"
  exit 1
}
puts "Flat timing: PASS, $mode at $corner"
