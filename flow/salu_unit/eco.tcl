# ECO round on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UNIT_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read both modes as after the tree
source [file join [file dirname [info script]] constraints.tcl]

# Extract the routed wires and count what fails
proc extract_and_count {stage} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set counts [dict create \
        setup [worst_slack -max] \
        setup_tns [total_negative_slack -max] \
        hold [worst_slack -min] \
        hold_tns [total_negative_slack -min]]
    lift_scan_enable
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    dict set counts fanout [sta::max_fanout_violation_count]
    hold_scan_enable
    puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew, %d capacitance and %d fanout violations" \
        $stage [dict get $counts setup] [dict get $counts setup_tns] [dict get $counts hold] [dict get $counts hold_tns] \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    return $counts
}
set before [extract_and_count "before"]

# Repair only if something fails, or is within its margin
# Sign-off's extraction read hold up to 4.9 ps lower and setup up to 2.1 ps lower than the flow's (run
# 030), so hold under 7 ps and setup under 5 ps count as failing here, as the specification derives.
set hold_margin 7.0
set setup_margin 5.0
set failing [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin ||
                   [dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]}]
if {$failing} {

    # Note every cell's master and place
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair on the extracted wires
    # Fillers come out first, so repairs find room. Cells that are already placed are locked while the
    # new and resized cells are legalized, so the routes of the rest stay valid.
    remove_fillers
    global_route -start_incremental
    lift_scan_enable
    repair_design
    hold_scan_enable
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $cells [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose cells changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [llength $touched] nets to route again"

    # Route the changes and fill the rows again
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract_and_count "after"
}

# Report the share of hold buffers
# The repair names its hold buffers hold*, and their area must stay under 10% of the standard cells.
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron] ** 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "ECO: hold buffers %.1f um2 of %.1f um2 of standard cells, %.1f%%" $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]

# Remove the array vias with tall M4 pads
# Where an M5 strap overlaps a register array's M4 supply bar by only two cuts, the grid's via grows its
# M4 pad to the bar's full 96 nm height, an even multiple of the M4 width, which breaks M4.W.3. The
# sign-off's drc found them in windows that its default draw leaves out. Each bar keeps its vias to the
# straps that cross it whole, whose M4 pads are 24 nm tall.
set m4 [[ord::get_db_tech] findLayer M4]
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            foreach part [[$box getBlockVia] getBoxes] {
                if {[$part getTechLayer] eq $m4 && [$part getDY] > [$m4 getWidth]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "ECO: removed $removed supply vias with an M4 pad taller than the M4 width"

# Write the result as the fill stage of this flow variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
