# Clock report of the routed partition

# Load one corner with the routed parasitics
set corner $::env(REPORT_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]

# Insertion delay of a clock pin: late, early and their middle, from the clk pin
proc insertion {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [list $late $early [expr {($late + $early) / 2.0}]]
}

# Sort the clock pins into flops, spare flops, clock gates and register-array pins
set flops {}
set spares {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^spare_c\d\d_flop_\d+$} [get_full_name $cell]]} {
        lappend spares $pin
    } elseif {$master ne "fakeregfile_128x64" && ![string match ICG* $master]} {
        lappend flops $pin
    }
}
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set macros [dict create]
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    dict set macros [get_full_name $cell] [get_pins -of_objects $cell -filter "name == rclk || name == wclk"]
}

# Sum up the flops
set limit 600.0
set failures {}
set lates {}
set middles {}
set slews {}
foreach pin $flops {
    lassign [insertion $pin] late early middle
    lappend lates $late
    lappend middles $middle
    lappend slews [get_property $pin slew_max_rise]
}
set flop_latest [tcl::mathfunc::max {*}$lates]
set flop_earliest [tcl::mathfunc::min {*}$middles]
set flop_spread [expr {[tcl::mathfunc::max {*}$middles] - $flop_earliest}]
set flop_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
puts "Clock report at $corner, with the typical register-array view, times in ps from the clk pin"
puts "Each row gives the middle of the early and late arrival, and the late arrival as latest."
puts ""
puts [format "%-44s %6s %8s %8s %8s %8s" "Sinks" "Count" "Earliest" "Mean" "Latest" "Slew"]
puts [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" "flops" [llength $flops] $flop_earliest $flop_mean $flop_latest \
    [tcl::mathfunc::max {*}$slews]]
if {[llength $gates]} {
    set gate_times [lmap pin $gates { lindex [insertion $pin] 2 }]
    puts [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" "clock gates" [llength $gates] [tcl::mathfunc::min {*}$gate_times] \
        [expr {[tcl::mathop::+ {*}$gate_times] / [llength $gate_times]}] [tcl::mathfunc::max {*}$gate_times] \
        [tcl::mathfunc::max {*}[lmap pin $gates { get_property $pin slew_max_rise }]]]
}
if {[llength $spares]} {
    set spare_times [lmap pin $spares { insertion $pin }]
    set spare_middles [lmap times $spare_times { lindex $times 2 }]
    set spare_latest [tcl::mathfunc::max {*}[lmap times $spare_times { lindex $times 0 }]]
    puts [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" "spare flops" [llength $spares] [tcl::mathfunc::min {*}$spare_middles] \
        [expr {[tcl::mathop::+ {*}$spare_middles] / [llength $spare_middles]}] $spare_latest \
        [tcl::mathfunc::max {*}[lmap pin $spares { get_property $pin slew_max_rise }]]]
    if {$spare_latest > $limit} {
        lappend failures [format "spare flops: insertion %.1f ps, over %.0f ps" $spare_latest $limit]
    }
}
if {$flop_latest > $limit} {
    lappend failures [format "flops: insertion %.1f ps, over %.0f ps" $flop_latest $limit]
}

# Report each register array against the earliest flop that drives it
set macro_latest 0.0
set macro_earliest ""
foreach name [lsort [dict keys $macros]] {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set driver_middles {}
    set driver_lates {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {$pin in $flops} {
            lassign [insertion $pin] late early middle
            lappend driver_middles $middle
            lappend driver_lates $late
        }
    }
    foreach pin [lsort [dict get $macros $name]] {
        lassign [insertion $pin] late early middle
        set macro_latest [expr {max($macro_latest, $late)}]
        set macro_earliest [expr {$macro_earliest eq "" ? $middle : min($macro_earliest, $middle)}]
        puts [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f   %.1f ps ahead of its earliest driving flop (%.1f late to late)" \
            [string map {u_array. {} .u_regfile.u_macro {}} $name]/[get_name $pin] 1 $middle $middle $late \
            [get_property $pin slew_max_rise] [expr {[tcl::mathfunc::min {*}$driver_middles] - $middle}] \
            [expr {[tcl::mathfunc::min {*}$driver_lates] - $late}]]
        if {$late > $limit} {
            lappend failures [format "%s: insertion %.1f ps, over %.0f ps" [get_full_name $pin] $late $limit]
        }
    }
}

# Spread and skew
# The skew is taken between registers joined by a path, with the derates and CRPR of the constraints
# but without their uncertainty.
set all_middles [concat $middles [lmap pin [concat {*}[dict values $macros]] { lindex [insertion $pin] 2 }]]
set all_spread [expr {[tcl::mathfunc::max {*}$all_middles] - [tcl::mathfunc::min {*}$all_middles]}]
set_clock_uncertainty 0 [all_clocks]
puts ""
puts [format "Insertion: at most %.1f ps (late) to flops and %.1f ps to register-array pins, limit %.0f ps" $flop_latest $macro_latest $limit]
puts [format "Spread: flops %.1f ps; flops and register-array pins together %.1f ps" $flop_spread $all_spread]
puts [format "Skew: %.1f ps for setup and %.1f ps for hold between registers on a common path" \
    [worst_clock_skew -setup] [worst_clock_skew -hold]]

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "Clock report at $corner: insertion within $limit ps"
