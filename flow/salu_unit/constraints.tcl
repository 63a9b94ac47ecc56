# Constraints against the built tree

# Read the functional constraints again
# Port delays then count from the mean clock arrival at the registers. SDC_FILE is unset after the
# floorplan, so the file comes from the flow's own setting. The first mode named takes the place of the
# flow's single mode, so the functional mode is named first.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]

# Add the shift mode at both corners
# The functional mode holds scan_en at 0, so the scan links and scan_in get their hold repair from
# the shift mode. Each scene takes the libraries of its corner by name.
proc corner_libraries {corner} {
    lmap library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { set name } else { continue }
    }
}
read_sdc -mode shift $::env(UNIT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [corner_libraries SS]
define_scene shift_fast -mode shift -liberty [corner_libraries FF]
set_propagated_clock [all_clocks]
set_mode func
puts "Constraints: $::env(UNIT_SDC) and $::env(UNIT_SHIFT_SDC) read against the built tree"
