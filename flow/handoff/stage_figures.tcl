# Port figures of the stage, flat or from its timing view

set side $::env(FIGURE_SIDE)
set corner $::env(FLAT_CORNER)
set figures $::env(FIGURE_FILE)

# Read the assembled design, or the timing view in a wrapper of the stage's ports
# The view keeps the constraints' derates, as the top keeps them on the partition's views, because
# its delay arcs carry none.
if {$side eq "flat"} {
    source [file join [file dirname [info script]] .. salu flat_read.tcl]
} elseif {$side eq "model"} {
    foreach library $::env(FLAT_LIBS) {
        read_liberty $library
    }
    read_liberty $::env(STAGE_LIB)
    set ports {}
    set declarations {}
    set netlist [open $::env(TOP_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {[llength $ports] && [string trim $line] ne ""} {
            break
        }
    }
    close $netlist
    set wrapper [file rootname $figures].v
    set out [open $wrapper w]
    puts $out "module salu_stage ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "  salu u_stage ([join [lmap name $ports { format .%s(%s) $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design salu_stage
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
} else {
    error "FIGURE_SIDE is flat or model, not $side"
}

# Time every port from its clock port alone
# Uncertainty and the budgets of the constraints are taken off, so an input's setup is the time it
# must arrive before the edge at its clock port, its hold the time it must stay after that edge, and
# an output's figures are its arrivals after the edge.
set_clock_uncertainty 0 [all_clocks]
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
}
set groups {
    hdr   input  clk  hdr_*
    match input  clk  match_*
    apb   input  pclk apb_*
    res   output clk  res_*
    apb   output pclk apb_*
}

# Figure of one port, or an empty string where no path reaches it
proc figure {kind port clock} {
    set period [get_property [get_clocks $clock] period]
    switch $kind {
        setup { set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max] }
        hold { set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min] }
        latest { set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max] }
        earliest { set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min] }
    }
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    switch $kind {
        setup { return [expr {$period - [get_property $path slack]}] }
        hold { return [expr {-[get_property $path slack]}] }
        default { return [get_property $path arrival] }
    }
}

# Measure each group and write every port's figures
set out [open $figures w]
set failed 0
foreach {group direction clock pattern} $groups {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] $ports
        set kinds {setup hold}
    } else {
        set_output_delay 0 -clock [get_clocks $clock] $ports
        set kinds {latest earliest}
    }
    foreach kind $kinds {
        set values {}
        foreach port $ports {
            set value [figure $kind $port $clock]
            puts $out [format "%s\t%s\t%s\t%s" $group $kind [get_name $port] $value]
            if {$value ne ""} {
                lappend values $value
            }
        }
        if {![llength $values]} {
            puts "Stage figures: $side $corner $group $kind: no port of [llength $ports] has a path on $clock"
            set failed 1
            continue
        }
        set worst [expr {$kind eq "earliest" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
        puts [format "Stage figures: %s %s %s %s worst %.1f ps, %d of %d ports on %s" $side $corner $group $kind \
            $worst [llength $values] [llength $ports] $clock]
    }
    if {$direction eq "input"} {
        unset_input_delay -clock [get_clocks $clock] $ports
    } else {
        unset_output_delay -clock [get_clocks $clock] $ports
    }
}
close $out
if {$failed} {
    puts "Stage figures: FAIL, a group has no figure on the $side side at $corner"
    exit 1
}
puts "Stage figures: $figures"
