# Placed partition checks and timing reports

# Load the placed partition with the project's constraints alone
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set ::failures {}

# Read the constraints, refusing any query that matches nothing
# The search commands are wrapped while the file is read, so that a name that matches nothing stops the
# check instead of passing as a warning.
puts "Checking the constraints"
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::failures "constraint query matches nothing: QUERY $args"
        }
        return $found
    }]
}
source $::env(UNIT_SDC)
foreach query $queries {
    rename $query ""
    rename checked_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained
puts "Checking the endpoints"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
    -generated_clocks > $::env(REPORTS_DIR)/3_check_setup.rpt
set file [open $::env(REPORTS_DIR)/3_check_setup.rpt]
set setup_report [string trim [read $file]]
close $file
if {$setup_report ne ""} {
    puts $setup_report
    lappend ::failures "check_setup found unconstrained or unclocked objects (3_check_setup.rpt)"
}

# Check the macros
puts "Checking the macros"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend ::failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend ::failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend ::failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend ::failures "macros $name_a and $name_b overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend ::failures "check_placement: $message"
}

# Check the supplies
puts "Checking the supplies"
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend ::failures "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt} message]} {
        lappend ::failures "power grid $net: $message"
    }
}

# Report the placed timing at SS
puts "Reporting the placed timing"
set reports $::env(REPORTS_DIR)
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports/3_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $reports/3_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 > $reports/3_hold_slow.rpt
set regfile_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] -filter "name == rclk || name == wclk"]
report_checks -corner slow -path_delay max -from $regfile_clocks -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports/3_setup_regfile.rpt
set regfile_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"]
report_checks -corner slow -path_delay max -to $regfile_inputs -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports/3_setup_to_regfile.rpt
puts "Setup, all corners:"
report_worst_slack -max
report_tns -max
puts "Hold, all corners:"
report_worst_slack -min
report_tns -min

# Stop on any failure
if {[llength $::failures]} {
    foreach failure $::failures {
        puts "FAIL: $failure"
    }
    puts "Placed-partition checks: [llength $::failures] failed"
    exit 1
}
puts "Placed-partition checks passed: constraints, endpoints, macros, supplies"
