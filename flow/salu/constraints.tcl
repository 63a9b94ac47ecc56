# Constraints against the built tree

# Read the functional constraints again
# The flow's own copy of the constraints loses the reference pins of the port delays, which count from
# the mean clock arrival at the registers, so each step after the tree reads the project's file again.
# SDC_FILE is unset after the floorplan, so the file comes from a setting of the design's own.
# The first mode named takes the place of the flow's single mode, so the functional mode is named first.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Add the shift mode at both corners
# Shift times the reset pins against their synchronizers' clear and the scan links, both of which the
# functional mode leaves out, so repairs see both modes. Each scene takes the libraries of its corner
# by name.
proc corner_libraries {corner view} {
  lmap library [get_libs *] {
    set name [get_name $library]
    if {[string match *_${corner}_* $name] || [string match fake* $name] || $name eq "salu_unit_$view"} { set name } else { continue }
  }
}
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [corner_libraries SS slow]
define_scene shift_fast -mode shift -liberty [corner_libraries FF fast]
set_propagated_clock [all_clocks]
set_mode func
puts "Constraints: $::env(TOP_SDC) and $::env(TOP_SHIFT_SDC) read against the built tree"

# Lift and set again the scan enable's case analysis
# Both modes hold scan_en constant, so the design-rule counts and repairs pass its tree by, while sign-off
# still judges its slew. Design-rule work lifts the case analysis, and timing work sets it again.
proc lift_scan_enable {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}

proc hold_scan_enable {} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}
