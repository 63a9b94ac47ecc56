# Final layout checks of either level

set failures 0

proc check {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "Final check: $name [expr {$passed ? "PASS" : "FAIL"}] $detail"
}

proc give_up {} {
    puts "Final check: FAIL"
    exit 1
}

# Read the settings
# CHECK_PARTITION names the partition master and is set only at the top, where it also asks for the
# channel check and its limit.
set required {FLOW_HOME CHECK_DEF CHECK_HOLD_LIMIT CHECK_SLVT_LIMIT}
set partition [expr {[info exists ::env(CHECK_PARTITION)] ? $::env(CHECK_PARTITION) : ""}]
if {$partition ne ""} {
    lappend required CHECK_CHANNEL_LIMIT
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check "setting $name" 0 "not given"
    } elseif {[string match *_LIMIT $name] && ![string is double -strict $::env($name)]} {
        check "setting $name" 0 "'$::env($name)' is not a number"
    }
}
if {$failures} {
    give_up
}

# Check the inputs
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
    lappend lefs {*}$::env(CHECK_LEFS)
}
foreach file [list {*}$lefs $def_file] {
    if {![file isfile $file] || ![file readable $file]} {
        check "input" 0 "cannot read $file"
    }
}
if {$failures} {
    give_up
}

# Read the routed design
puts "Checking $def_file"
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
        check "input" 0 "cannot read $lef: $message"
        give_up
    }
}
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    check "input" 0 "cannot read $def_file: $message"
    give_up
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Read [$block getName]: [llength [$block getInsts]] instances"

# Count the standard cells
# Logic and tie cells are counted (classes CORE, CORE TIEHIGH and CORE TIELOW). Fillers and decaps
# (CORE SPACER), taps (CORE WELLTAP), macros and partitions (BLOCK) are left out. The SL flavour has
# fillers and decaps of its own, which the class test keeps out of the SLVT count.
# The hold repair names every buffer it inserts hold<n>, and a later resize keeps the name but may
# change the master to a BUFx. Match the name, not the master, because the port, rebuffer and load_slew
# buffers and the top's clock tap and delay cells use HB masters too.
# Spare cells (spare_c<NN>_<kind>_<i>) are counted apart and left out of both shares.
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set spare_count 0
set spare_area 0.0
set spare_slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {^spare_c\d\d_[a-z0-9]+_\d+$} [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr spare_slvt
        }
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cell_count == 0} {
    check "standard cells" 0 "none found in $def_file"
    give_up
}

# Hold buffers against standard-cell area
set limit $::env(CHECK_HOLD_LIMIT)
set share [expr {100.0 * $hold_area / $cell_area}]
check "hold buffers" [expr {$share < $limit}] \
    [format "%.2f%% of standard-cell area without spare cells (%d cells, %.1f of %.1f um2), limit under %s%%" \
        $share $hold_count $hold_area $cell_area $limit]

# SLVT share of standard cells
set limit $::env(CHECK_SLVT_LIMIT)
set share [expr {100.0 * $slvt_count / $cell_count}]
check "SLVT share" [expr {$share <= $limit}] \
    [format "%.2f%% of standard cells without spare cells (%d of %d), limit %s%%" $share $slvt_count $cell_count $limit]

# Spare cells, for the record
puts [format "Spare cells: %d cells, %.2f um2, %.2f%% of the standard-cell area with them, %d SLVT" \
    $spare_count $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] $spare_slvt]

# Channels between the partitions
# The copies are sorted into a north and a south row by their centres, then west to east in each row.
# A channel of zero or less means the copies touch or overlap.
if {$partition ne ""} {
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            set box [$inst getBBox]
            lappend copies [list [expr {[$box yMin] + [$box yMax]}] [expr {[$box xMin] + [$box xMax]}] $box [$inst getName]]
        }
    }
    if {[llength $copies] != 4} {
        check "partitions" 0 "[llength $copies] copies of $partition found, 4 expected"
        give_up
    }
    set copies [lsort -integer -index 0 $copies]
    set south [lsort -integer -index 1 [lrange $copies 0 1]]
    set north [lsort -integer -index 1 [lrange $copies 2 3]]
    puts "Partitions: north row [lindex $north 0 3] and [lindex $north 1 3],\
        south row [lindex $south 0 3] and [lindex $south 1 3], west to east"

    set limit $::env(CHECK_CHANNEL_LIMIT)
    set columns {}
    foreach row [list $north $south] {
        lassign $row west east
        lappend columns [expr {([[lindex $east 2] xMin] - [[lindex $west 2] xMax]) / double($dbu)}]
    }
    set rows {}
    foreach upper $north lower $south {
        lappend rows [expr {([[lindex $upper 2] yMin] - [[lindex $lower 2] yMax]) / double($dbu)}]
    }
    foreach {name widths first second} [list "column channel" $columns "north row" "south row" \
                                             "row channel" $rows "west column" "east column"] {
        set widest [tcl::mathfunc::max {*}$widths]
        set narrowest [tcl::mathfunc::min {*}$widths]
        check $name [expr {$narrowest > 0 && $widest <= $limit}] \
            [format "%.2f um (%s %.2f um, %s %.2f um), limit %s um" $widest $first [lindex $widths 0] \
                $second [lindex $widths 1] $limit]
    }
}

# Pins against the frozen plan
source [file join [file dirname [info script]] check_pins.tcl]

if {$failures} {
    give_up
}
puts "Final check: PASS"
