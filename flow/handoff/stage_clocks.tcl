# Clock report of the stage for the hand-off

source [file join [file dirname [info script]] .. salu flat_read.tcl]

# Sort the register clock pins of the core domain by level
# The memories are left out here, because the timer counts only one clock pin of a register array.
set groups {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[string match fake* [get_property $inst ref_name]]} {
        continue
    }
    set group [expr {[regexp {^(u_unit[0-9])/} [get_full_name $inst] -> unit] ? "$unit registers" : "top registers"}]
    dict lappend groups $group [get_property $pin arrival_max_rise]
}

# Collect every memory clock pin by instance
set memories [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fake*"] { get_full_name $cell }]]
set memory_pins {}
foreach name $memories {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "name == clk || name == rclk || name == wclk"] {
        lappend memory_pins $pin
    }
}
if {![dict size $groups] || ![llength $memory_pins]} {
    puts "Clock report: FAIL, [dict size $groups] register groups and [llength $memory_pins] memory clock pins on clk"
    exit 1
}

# Report the register groups
puts "Clock report of the stage at $corner, mode $mode, in ps from the clk port"
puts "Registers give their late rising arrival, memory and partition clock pins their early and late one."
puts ""
set all {}
puts [format "%-48s %6s %8s %8s %8s" "Registers" "Pins" "Earliest" "Mean" "Latest"]
foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    lappend all {*}$arrivals
    puts [format "%-48s %6d %8.1f %8.1f %8.1f" $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# Report each memory clock pin and each partition clock pin
# A pin that clk does not reach reads an arrival of 0, so its clocks are checked first.
set failed 0
puts ""
puts [format "%-56s %8s %8s" "Clock pin" "Early" "Late"]
foreach pin [concat $memory_pins [lsort [get_pins -quiet u_unit*/clk]]] {
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        puts [format "%-56s %8s %8s" [get_full_name $pin] none none]
        set failed 1
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$pin in $memory_pins} {
        lappend all $late
    }
    puts [format "%-56s %8.1f %8.1f" [get_full_name $pin] $early $late]
}
if {$failed} {
    puts "Clock report: FAIL, a clock pin has no arrival on clk"
    exit 1
}

# Sum up the domain
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
puts ""
puts [format "Clock report: %d register pins and %d clock pins of %d memories, insertion %.1f to %.1f ps, skew across the hierarchy %.1f ps" \
    [expr {[llength $all] - [llength $memory_pins]}] [llength $memory_pins] [llength $memories] $earliest $latest [expr {$latest - $earliest}]]
