# Register-array tap and timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Late rising arrival of a pin at SS, the slowest scene
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# List the nets that clock buffers drive, each with its arrival and whether it reaches a register
proc clock_buffer_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set leaf 0
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        lappend found [list [[$output getNet] getName] [late_arrival $pin] $leaf]
    }
    return $found
}

# Find the taps
# A tap is an inner net of the register tree. Leaf nets are left out, because the wire to an array
# would load their registers and move them against the rest of the tree.
set taps {}
foreach item [clock_buffer_nets] {
    lassign $item net arrival leaf
    if {!$leaf} {
        lappend taps [list $net $arrival]
    }
}
puts "Register-array tap: [llength $taps] inner nets of the register tree"

# Place a cell in the middle of a pair's channel, beside an array's clock pins
# The cell stands on the pins' side of the channel's centre line, the given number of rows below the
# pins. The channel is kept free of other cells, so the cell is locked there.
proc place_in_channel {inst macro rows_below} {
    set block [ord::get_db_block]
    set half_channel [expr {round(3.51 * [$block getDbUnitsPerMicron])}]
    set box [$macro getBBox]
    lassign [[$macro findITerm rclk] getAvgXY] found pin_x pin_y
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x [expr {[$box xMax] + $half_channel - [[$inst getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMin] - $half_channel}]
    }
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$x >= [$row_box xMin] && $x < [$row_box xMax] && [$row_box yMin] <= $pin_y} {
            lappend rows [list [$row_box yMin] $row]
        }
    }
    set row [lindex [lsort -integer -decreasing -index 0 $rows] $rows_below 1]
    if {$row eq ""} {
        utl::error FLW 952 "No row in the channel beside the clock pins of [$macro getName]"
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}] [$row_box yMin]
    $inst setPlacementStatus LOCKED
}

# Place a tap beside the pin of its tree net nearest an array's clock pin
# The tap then drives the long wire to the channel itself, so the tree net only gains a short stub and
# keeps its edge. Detailed placement takes it to a free site nearby.
proc place_at_net {inst net macro} {
    set block [ord::get_db_block]
    lassign [[$macro findITerm rclk] getAvgXY] found x y
    set best ""
    foreach term [$net getITerms] {
        if {[$term getInst] eq $inst || [[[$term getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$term getAvgXY] found term_x term_y
        set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $term_x $term_y]
        }
    }
    lassign $best distance x y
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$x < [$row_box xMin] || $x > [$row_box xMax] - [[$inst getMaster] getWidth]} {
            continue
        }
        set gap [expr {abs([$row_box yMin] - $y)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $row]
        }
    }
    set row [lindex $nearest 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}] [$row_box yMin]
}

# Give each register array a clock branch of two buffers
# The driver stands in the row of the clock pins and drives rclk and wclk, because 34 um of wire from
# the channel's mouth gave the pins a slew of 150 ps at SS. The tap joins the tree and sets the
# branch's delay, since the tree's levels lie about 25 ps apart. It stands in the channel until its
# tree net is chosen.
set macros {}
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    set name [get_full_name $macro]
    set inst [$block findInst $name]
    set index [regsub -all {\D} [lindex [split $name .] 1] ""]
    make_instance regfile_clock_driver_$index BUFx16f_ASAP7_75t_L
    make_instance regfile_clock_tap_$index BUFx4_ASAP7_75t_L
    set driver [$block findInst regfile_clock_driver_$index]
    set tap [$block findInst regfile_clock_tap_$index]
    place_in_channel $driver $inst 0
    place_in_channel $tap $inst 1
    set branch_net [odb::dbNet_create $block regfile_clock_branch_$index]
    [$tap findITerm Y] connect $branch_net
    [$driver findITerm A] connect $branch_net
    set leaf_net [odb::dbNet_create $block regfile_clock_$index]
    [$driver findITerm Y] connect $leaf_net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $leaf_net
    }
    lappend macros [list $name $inst $driver $tap $index]
}
global_connect

# Open the channel blockages for the drivers
# The drivers' row is cut out of each channel's placement blockage, which else fails the placement
# check, and the rest of the channel stays closed. The taps leave the channel for their tree nets.
set branch_boxes {}
foreach item $macros {
    lappend branch_boxes [[lindex $item 2] getBBox]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set low ""
    set high ""
    foreach cell $branch_boxes {
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            set low [expr {$low eq "" ? [$cell yMin] : min($low, [$cell yMin])}]
            set high [expr {$high eq "" ? [$cell yMax] : max($high, [$cell yMax])}]
        }
    }
    if {$low eq ""} {
        continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x0 $y0 $x1 $low
    if {$high < $y1} {
        odb::dbBlockage_create $block $x0 $high $x1 $y1
    }
    puts [format "Channel blockage: rows %.3f to %.3f opened for the register-array clock branches" \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Hang each register array on an early tap
# The branch joins the tree at the inner net that brings the clock pins 40 to 50 ps ahead of the
# earliest register that drives the array at SS, late against late. The read address and enables come
# straight from the ports with their -50 ps minimum, and their hold at FF needs that lead: at 25 to 35
# ps they missed hold by up to 27 ps, and the repair could not pad them, because the same paths have no
# setup to spare at 800 ps. The three taps nearest the aim are tried with each pair of sizes, and the
# nearest to the aim whose edge at the pins is 50 ps or sharper at SS is kept. Each branch loads its
# tap and delays the registers a little, so two more rounds choose again with every branch in place,
# since three arrays can share one tap.
# The routed lead came out 3 ps below this estimate at 800 ps, so the window is raised by that much.
set routing_shift 3.0
set lead_min [expr {40.0 + $routing_shift}]
set lead_max [expr {50.0 + $routing_shift}]
set lead_aim [expr {($lead_min + $lead_max) / 2.0}]
set drivers_of {}
set tap_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set driver_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach round {first second third} {
    foreach item $macros {
        lassign $item name inst driver tap index
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set drivers {}
        set drivers_pins {}
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            set arrival [late_arrival $pin]
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock] && [get_property $cell ref_name] ne "fakeregfile_128x64" && $arrival > -1e6} {
                lappend drivers $arrival
                lappend drivers_pins $pin
            }
        }
        set earliest [tcl::mathfunc::min {*}$drivers]
        set clock_pin [get_pins $name/rclk]

        # Rank the taps by the lead that they give with the first sizes
        set ranked {}
        foreach candidate $taps {
            set tap_net [lindex $candidate 0]
            set input [$tap findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [$block findNet $tap_net]
            place_at_net $tap [$block findNet $tap_net] $inst
            estimate_parasitics -placement
            set lead [expr {$earliest - [late_arrival $clock_pin]}]
            lappend ranked [list $tap_net [expr {abs($lead - $lead_aim)}]]
        }
        set ranked [lsort -real -index 1 $ranked]

        # Try the nearest taps with each pair of sizes
        # The inputs of the branch must stay sharp too. The driver's input ends the long wire from the
        # tap, and a long wire's routed edge came out up to 20 ps slower than this estimate, so it may
        # have 50 ps. The tap's input is a short stub on its tree net and may have 60 ps.
        set best {}
        set fallback {}
        foreach candidate [lrange $ranked 0 2] {
            set tap_net [lindex $candidate 0]
            set input [$tap findITerm A]
            $input disconnect
            $input connect [$block findNet $tap_net]
            place_at_net $tap [$block findNet $tap_net] $inst
            foreach tap_cell $tap_cells {
                $tap swapMaster [[ord::get_db] findMaster $tap_cell]
                foreach driver_cell $driver_cells {
                    $driver swapMaster [[ord::get_db] findMaster $driver_cell]
                    place_in_channel $driver $inst 0
                    estimate_parasitics -placement
                    set lead [expr {$earliest - [late_arrival $clock_pin]}]
                    if {[get_property $clock_pin slew_max_rise] > 50.0} {
                        continue
                    }
                    if {![llength $fallback] || abs($lead - $lead_aim) < abs([lindex $fallback 3] - $lead_aim)} {
                        set fallback [list $tap_net $tap_cell $driver_cell $lead]
                    }
                    if {[get_property [get_pins [$tap getName]/A] slew_max_rise] > 60.0 || [get_property [get_pins [$driver getName]/A] slew_max_rise] > 50.0} {
                        continue
                    }
                    if {![llength $best] || abs($lead - $lead_aim) < abs([lindex $best 3] - $lead_aim)} {
                        set best [list $tap_net $tap_cell $driver_cell $lead]
                    }
                }
            }
        }

        # Keep the best
        if {![llength $best]} {
            utl::warn FLW 952 "No tap of $name keeps its branch's inputs sharp; taking the nearest lead"
            set best $fallback
        }
        lassign $best tap_net tap_cell driver_cell lead
        set input [$tap findITerm A]
        $input disconnect
        $input connect [$block findNet $tap_net]
        $tap swapMaster [[ord::get_db] findMaster $tap_cell]
        $driver swapMaster [[ord::get_db] findMaster $driver_cell]
        place_at_net $tap [$block findNet $tap_net] $inst
        place_in_channel $driver $inst 0
        estimate_parasitics -placement
        puts [format "Register-array tap, %s round: %s on %s by %s and %s, %.1f ps ahead of its earliest driving register (%.1f ps), inputs %.1f and %.1f ps" \
            $round $name $tap_net $tap_cell $driver_cell $lead $earliest [get_property [get_pins [$tap getName]/A] slew_max_rise] \
            [get_property [get_pins [$driver getName]/A] slew_max_rise]]
        if {$round eq "third" && ($lead < $lead_min || $lead > $lead_max)} {
            utl::warn FLW 951 [format "No tap gives %s an estimated lead of %.0f to %.0f ps; best %.1f ps" $name $lead_min $lead_max $lead]
        }
        dict set drivers_of $name $drivers_pins
    }
}

# Keep the branches as built
foreach item $macros {
    lassign $item name inst driver tap index
    set_dont_touch [list [$tap getName] [$driver getName] regfile_clock_branch_$index regfile_clock_$index]
}

# Report the leads with every branch in place
# Each tap loads the tree a little, so the registers of a later array see the earlier branches. The
# mean is that of the design's flops, without the spare flops.
estimate_parasitics -placement
set flop_pins {}
set spare_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^spare_c\d\d_flop_\d+$} [get_full_name $cell]]} {
        lappend spare_pins $pin
    } elseif {[get_property $cell ref_name] ne "fakeregfile_128x64"} {
        lappend flop_pins $pin
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins { late_arrival $pin }]] / [llength $flop_pins]}]
foreach {name pins} $drivers_of {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { late_arrival $pin }]]
    set arrival [late_arrival [get_pins $name/rclk]]
    puts [format "Register-array lead: %s %.1f ps ahead of its earliest driving register, %.1f ps ahead of the flops' mean" \
        $name [expr {$earliest - $arrival}] [expr {$flop_mean - $arrival}]]
}
if {[llength $spare_pins]} {
    set spare_arrivals [lmap pin $spare_pins { late_arrival $pin }]
    puts [format "Spare flops: %d on clk at %.1f to %.1f ps, the flops' mean %.1f ps" [llength $spare_pins] \
        [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals] $flop_mean]
}

# Read both modes against the built tree
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

# Repair the scan enable's tree for slew and load
lift_scan_enable
repair_design
hold_scan_enable
estimate_parasitics -placement

# Repair setup and hold, with margins
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Widen the trunks
# Every net of the tree that drives other clock buffers gets double width and spacing. Leaf nets keep
# the default rule, so the register pins stay easy to reach.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks {}
foreach item [clock_buffer_nets] {
    lassign $item net arrival leaf
    if {!$leaf} {
        lappend trunks $net
    }
}
set root [get_nets -of_objects [get_ports clk]]
if {[llength [get_pins -of_objects $root -filter "direction == input"]] == 1} {
    lappend trunks [get_full_name $root]
}
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net $net
}
puts "Clock trunks: [llength $trunks] nets with double width and spacing"
