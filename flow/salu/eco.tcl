# ECO round on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SALU_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the constraints against the built tree, with the global router's layer settings
source [file join [file dirname [info script]] global_route.tcl]

# List the nets over a limit
proc limit_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set report [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::warn FLW 971 "No pin $name for a limit violation"
            continue
        }
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL"} {
            dict set nets $net [$net getName]
        }
    }
    return $nets
}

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
    dict set counts slew_slack [sta::max_slew_check_slack]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    dict set counts fanout [sta::max_fanout_violation_count]
    puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew (worst slack %.1f ps), %d capacitance and %d fanout violations" \
        $stage [dict get $counts setup] [dict get $counts setup_tns] [dict get $counts hold] [dict get $counts hold_tns] \
        [dict get $counts slew] [dict get $counts slew_slack] [dict get $counts capacitance] [dict get $counts fanout]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    hold_scan_enable
    return $counts
}

# Tell whether anything fails
# Sign-off's extraction read hold up to 4.9 ps lower and setup up to 2.1 ps lower than the flow's (run
# 030), so slack under these margins counts as failing, as the specification derives.
set hold_margin 7.0
set setup_margin 5.0
proc failing {counts} {
    expr {[dict get $counts setup] < $::setup_margin || [dict get $counts hold] < $::hold_margin ||
          [dict get $counts slew] || [dict get $counts capacitance] || [dict get $counts fanout]}
}
set before [extract_and_count "before"]

# Repair only if something fails
if {[failing $before]} {

    # Note every cell's master and place
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair the nets over a limit on the extracted wires
    # Fillers come out first, so repairs find room. Every other net is held with dont_touch, because the
    # design repair would otherwise buffer hundreds of nets into or over the partitions for sharper edges
    # than any limit asks. The repair times the nets that it changes on estimates, which can fall short
    # of the extraction (353 against 380 ps at the end of a 120 um enable net), so it keeps a fifth of
    # each limit in hand.
    lift_scan_enable
    set repaired [limit_violations]
    puts "ECO: [dict size $repaired] nets over a limit: [dict values $repaired]"
    remove_fillers
    global_route -start_incremental
    if {[dict size $repaired]} {
        set held {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $repaired $net]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        repair_design -slew_margin 20 -cap_margin 20
        foreach net $held {
            $net setDoNotTouch 0
        }
    }
    hold_scan_enable

    # Repair setup and hold where they are within their margins
    # Hold repair also pads every end under its margin (175 buffers on the routed top at 5 ps), so it runs
    # only where the worst hold is under the margin.
    if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Legalize the new and resized cells
    # Cells that are already placed are locked, so the routes of the rest stay valid.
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
    if {[failing [extract_and_count "after"]]} {
        utl::warn FLW 972 "Timing or limits still fail after the ECO"
    }
}

# Report the share of hold buffers
# The repairs name their hold buffers hold*, and their area must stay under 10% of the standard cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron] ** 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "ECO: %d hold buffers, %.1f um2 of %.1f um2 of standard cells, %.1f%%" $hold_count $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]

# Write the result as the fill stage of this flow variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
