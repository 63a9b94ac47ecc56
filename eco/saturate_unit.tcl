# ECO 1 on the routed partition: saturating updates

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_POINTS)

# Note every instance's master and place, and every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
        lappend pins [$port getName]
    }
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# Report the slack on the routed wires before the patch
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "ECO: setup %.1f ps, hold %.1f ps before the patch" [worst_slack -max] [worst_slack -min]]

# Take the fillers out and open the incremental global route
remove_fillers
global_route -start_incremental

# Helpers for the patch
set new_cells {}
set created 0
proc new_net {stem} {
    incr ::created
    return [odb::dbNet_create $::block "eco1_${stem}_$::created"]
}
proc new_cell {master_name stem} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master "eco1_${stem}"]
    lappend ::new_cells $inst
    return $inst
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}
proc gate {master stem inputs} {
    set inst [new_cell $master $stem]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [new_net $stem]
    [$inst findITerm Y] connect $out
    return $out
}

# Take a patch point in the wanted polarity
# The finder lists every net with the function or its complement. A net of the wanted polarity is
# taken as it is, otherwise the complement gets an inverter of its own.
proc point {name polarity} {
    foreach candidate $::points($name) {
        lassign $candidate net_name have
        if {$have eq $polarity} {
            return [$::block findNet $net_name]
        }
    }
    lassign [lindex $::points($name) 0] net_name
    return [gate INVx2_ASAP7_75t_R "invert_$name" [list A [$::block findNet $net_name]]]
}

# Name the registers as synthesis of the patched RTL does
proc register {base bit} {
    return "$base\\\[$bit\\\]\$_DFF_P_"
}

# Decode the saturating codes beside each operation's flags
# Operation m is low op0, low op1, high op0, high op1. Its flags sit in read_instruction from bit
# 34 + 18m: keep at +0, subtract at +7 and add at +8. The old keep flag is set for codes 10 to 15, so a
# saturating code is keep with code bit 2 clear, and code bit 0 tells the subtract from the add.
set halves {low low high high}
set saturate_flops {}
for {set operation 0} {$operation < 4} {incr operation} {
    set half [lindex $halves $operation]
    set slot [expr {$operation % 2}]
    set base [expr {34 + 18 * $operation}]
    set keep_flop [find_inst [register u_read.read_instruction $base]]
    set subtract_flop [find_inst [register u_read.read_instruction [expr {$base + 7}]]]
    set add_flop [find_inst [register u_read.read_instruction [expr {$base + 8}]]]
    set keep_next [pin_net $keep_flop D]
    set subtract_next [pin_net $subtract_flop D]
    set add_next [pin_net $add_flop D]
    set code_bit_0 [point code_${half}_${slot}_0 true]
    set code_bit_0_low [point code_${half}_${slot}_0 inverted]
    set code_bit_2 [point code_${half}_${slot}_2 true]
    set code_bit_2_low [point code_${half}_${slot}_2 inverted]

    # Split codes 10 and 11 off the old keep flag
    set saturate_next [gate AND2x2_ASAP7_75t_R "saturate_next_$operation" [list A $keep_next B $code_bit_2_low]]
    set add_next_new [gate AO21x1_ASAP7_75t_R "add_next_$operation" [list A1 $saturate_next A2 $code_bit_0_low B $add_next]]
    set subtract_next_new [gate AO21x1_ASAP7_75t_R "subtract_next_$operation" [list A1 $saturate_next A2 $code_bit_0 B $subtract_next]]
    set keep_next_new [gate AND2x2_ASAP7_75t_R "keep_next_$operation" [list A $keep_next B $code_bit_2]]
    [$add_flop findITerm D] connect $add_next_new
    [$subtract_flop findITerm D] connect $subtract_next_new
    [$keep_flop findITerm D] connect $keep_next_new

    # Add the saturate flag register
    # It takes the clock leaf and scan enable of the add flag that it extends, behind no other gate.
    set master [$db findMaster SDFHx1_ASAP7_75t_R]
    set flop [odb::dbInst_create $block $master [register u_read.read_saturate $operation]]
    lappend new_cells $flop
    lappend saturate_flops $flop
    [$flop findITerm CLK] connect [pin_net $add_flop CLK]
    [$flop findITerm SE] connect [pin_net $add_flop SE]
    [$flop findITerm D] connect $saturate_next
    set saturate_low [new_net "saturate_low_$operation"]
    [$flop findITerm QN] connect $saturate_low
    puts "ECO: operation $operation flag register [$flop getName] on [[pin_net $add_flop CLK] getName]"

    # Keep the flag outputs for the fill, which the flops hold inverted
    set add_low [pin_net $add_flop QN]
    set subtract_low [pin_net $subtract_flop QN]
    set code_inputs($operation) [list $saturate_low $add_low $subtract_low]
}

# Fill each adder's output when it saturates
# Code 10 fills the sum with ones on the adder's carry out and code 11 with zeros without it, in front
# of the update's own select, so the fill has the depth of the min and max select. Where no net holds
# a sum bit, the fill goes on the sum bit gated by the add and subtract flags. Either way the next word
# equals the patched RTL's for every value of the flag registers, not only for those that the decoder
# gives.
proc root_point {name} {
    foreach candidate $::points($name) {
        lassign $candidate net_name polarity cell
        if {![regexp {^(INV|BUF|HB)} $cell]} {
            return [list [$::block findNet $net_name] $polarity]
        }
    }
    lassign [lindex $::points($name) 0] net_name polarity
    return [list [$::block findNet $net_name] $polarity]
}
proc move_loads {from to keep} {
    foreach term [$from getITerms] {
        if {![$term isOutputSignal] && [$term getInst] ne $keep} {
            $term connect $to
        }
    }
}
foreach operation {0 1 2 3} {
    set half [lindex $halves $operation]
    set slot [expr {$operation % 2}]
    set carry [point carry_${half}_$slot true]
    set borrow [point carry_${half}_$slot inverted]
    lassign $code_inputs($operation) saturate_low add_low subtract_low
    set fill_gate(ones) [list AND2x6_ASAP7_75t_R $carry [list NOR2x1_ASAP7_75t_R $saturate_low $add_low]]
    set fill_gate(ones_low) [list OR2x6_ASAP7_75t_R $borrow [list OR2x2_ASAP7_75t_R $saturate_low $add_low]]
    set fill_gate(zeros) [list AND2x6_ASAP7_75t_R $borrow [list NOR2x1_ASAP7_75t_R $saturate_low $subtract_low]]
    set fill_gate(zeros_low) [list OR2x6_ASAP7_75t_R $carry [list OR2x2_ASAP7_75t_R $saturate_low $subtract_low]]
    array unset fill

    # Correct each bit of the adder
    # Each fill signal is one strong gate, from the carry and the code flag, that drives its 32 bits
    # itself. A true sum bit takes AO21 (sum and not zeros, or ones), an inverted one OA21 (its dual).
    for {set bit 0} {$bit < 32} {incr bit} {
        if {[info exists ::points(sum_${half}_${slot}_$bit)]} {
            lassign [root_point sum_${half}_${slot}_$bit] net polarity
        } else {
            lassign [root_point gated_${half}_${slot}_$bit] net polarity
        }
        if {$polarity eq "true"} {
            set master AO21x2_ASAP7_75t_R
            set signals {zeros_low ones}
        } else {
            set master OA21x2_ASAP7_75t_R
            set signals {zeros ones_low}
        }
        foreach signal $signals {
            if {![info exists fill($signal)]} {
                lassign $fill_gate($signal) driver carry_net flag
                set flag_net [gate [lindex $flag 0] "${signal}_flag_$operation" [list A [lindex $flag 1] B [lindex $flag 2]]]
                set fill($signal) [gate $driver "${signal}_$operation" [list A $carry_net B $flag_net]]
            }
        }
        set corrected [new_net "fill_${operation}_$bit"]
        set inst [new_cell $master "fill_${operation}_$bit"]
        [$inst findITerm A1] connect $net
        move_loads $net $corrected $inst
        [$inst findITerm A2] connect $fill([lindex $signals 0])
        [$inst findITerm B] connect $fill([lindex $signals 1])
        [$inst findITerm Y] connect $corrected
    }
}

puts "ECO: [llength $new_cells] cells added"

# Place the new cells beside what they drive and read
# Each starts at the mean place of the placed cells on its nets, taken in rounds so that a cell between
# new cells follows them, and the legalizer then moves only the new cells into free sites, with every
# old cell locked.
set unplaced $new_cells
while {[llength $unplaced]} {
    set waiting {}
    set placed_now {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend waiting $inst
        } else {
            lappend placed_now [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    if {![llength $placed_now]} {
        error "ECO: [llength $waiting] new cells have no placed neighbour"
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst $locked {
    if {[lrange [dict get $start_cells [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    error "ECO: $moved old cells moved"
}

# Follow a scan input back through buffers and inverters to the flop or port that drives it
proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst [$inst getName]]
        }
    }
    return ""
}

# Read the partition's chains
set following [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $saturate_flops $inst] < 0} {
        dict set following [scan_source [[$inst findITerm SI] getNet]] $inst
    }
}
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set members {}
    set key [list port "scan_in\[$chain\]"]
    while {[dict exists $following $key]} {
        set inst [dict get $following $key]
        lappend members $inst
        set key [list inst [$inst getName]]
    }
    lappend chains $members
    puts "ECO: chain $chain holds [llength $members] flops"
}

# Stitch the new flops into the shortest chain
# Each goes in after the chain flop nearest its own place, so the scan wires stay short.
set shortest 0
for {set chain 1} {$chain < [llength $chains]} {incr chain} {
    if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
        set shortest $chain
    }
}
set members [lindex $chains $shortest]
foreach flop $saturate_flops operation {0 1 2 3} {
    lassign [$flop getLocation] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        if {[lsearch -exact $saturate_flops [lindex $members $index]] >= 0} {
            continue
        }
        lassign [[lindex $members $index] getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set before [lindex $members $best]
    set after [lindex $members [expr {$best + 1}]]
    set link [[$after findITerm SI] getNet]
    [$flop findITerm SI] connect $link
    [$after findITerm SI] connect [[$flop findITerm QN] getNet]
    set members [linsert $members [expr {$best + 1}] $flop]
    puts "ECO: [$flop getName] stitched into chain $shortest after [$before getName]"
}
set chains [lreplace $chains $shortest $shortest $members]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    puts "ECO: chain $chain now holds [llength [lindex $chains $chain]] flops"
}

# Take the wires off every net whose pins changed
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "ECO: $touched nets to route, new ones among them"

# Route the changes and fill the rows again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_saturate_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the slack on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "ECO: setup %.1f ps, hold %.1f ps after the patch" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_0_saturate.odb
