# Partition pin plan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the track grid of each pin layer
foreach layer {M4 M5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set track_origin($layer) $origin
    set track_step($layer) $step
}

# Set the pitch and shape of every pin
# Pins stand two tracks apart. Each is 0.024 um wide along its edge and reaches 0.084 um into the die.
set pitch [expr {2 * $track_step(M4)}]
if {$track_step(M5) != $track_step(M4)} {
    utl::error FLW 991 "M4 and M5 tracks differ in pitch ($track_step(M4) and $track_step(M5)), so one pin pitch does not fit both"
}
set pin_width [expr {round(0.024 * $dbu)}]
set pin_depth [expr {round(0.084 * $dbu)}]

# Find the macro row
set row_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set bottom [[$inst getBBox] yMin]
        if {$row_bottom eq "" || $bottom < $row_bottom} {
            set row_bottom $bottom
        }
    }
}
if {$row_bottom eq ""} {
    utl::error FLW 992 "No register-array macro found, so the pins have no reference"
}
puts [format "Macro row: lower edge at %.3f um" [expr {$row_bottom / double($dbu)}]]

# Sort the signal ports into groups, each in bit order
set groups [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> group bit]} {
        dict lappend groups $group [list $bit $name]
    } else {
        dict lappend groups $name [list -1 $name]
    }
}
dict for {group members} $groups {
    dict set groups $group [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
}

# Give the track on a layer nearest to a position, or the highest one at or under it
proc nearest_track {origin step position} {
    return [expr {$origin + round(double($position - $origin) / $step) * $step}]
}
proc track_under {origin step position} {
    return [expr {$origin + int(floor(double($position - $origin) / $step)) * $step}]
}

# West edge under the macro row
# Valids, slots, indexes and the control-plane answer run north without gaps, up to the highest track
# at least one track under the row. Their order is that of release 2.0, so each group keeps its span.
set low_groups {cp_rvalid cp_space cp_write cp_valid pkt_valid cp_half_enable cp_rdata pkt_slot cp_addr pkt_index}
set low_count 0
foreach group $low_groups {
    incr low_count [llength [dict get $groups $group]]
}
set low_last [track_under $track_origin(M4) $track_step(M4) [expr {$row_bottom - $track_step(M4)}]]
set runs {}
lappend runs [list west M4 [expr {$low_last - ($low_count - 1) * $pitch}] $low_groups]

# West edge beside the macro row
# The operand buses and the immediate with the write data keep the spans that they had in release 2.0,
# 7.308 um and 15.180 um above the row's lower edge, so the top's lane registers beside them stay put.
lappend runs [list west M4 [nearest_track $track_origin(M4) $track_step(M4) [expr {$row_bottom + round(7.308 * $dbu)}]] \
    {pkt_opb pkt_opa}]
lappend runs [list west M4 [nearest_track $track_origin(M4) $track_step(M4) [expr {$row_bottom + round(15.180 * $dbu)}]] \
    {pkt_imm cp_wdata}]

# East edge
# The result data keeps its span of release 2.0, 7.092 um under the row, with the valid and the
# predicate just under it.
set data_first [nearest_track $track_origin(M4) $track_step(M4) [expr {$row_bottom - round(7.092 * $dbu)}]]
lappend runs [list east M4 [expr {$data_first - 2 * $pitch}] {res_valid res_pred res_data}]

# South edge
# The clock pin sits on the track nearest the middle of the edge, below the middle of the partition's
# clock tree. The reset and scan pins keep their places of release 2.0: rst_n and scan_en at a fixed
# distance west and east of the clock pin, and the scan chains' ends near the corners.
set clock_x [nearest_track $track_origin(M5) $track_step(M5) [expr {([$die xMin] + [$die xMax]) / 2}]]
lappend runs [list south M5 [expr {[$die xMin] + round(0.780 * $dbu)}] {scan_in}]
lappend runs [list south M5 [expr {$clock_x - round(2.256 * $dbu)}] {rst_n}]
lappend runs [list south M5 $clock_x {clk}]
lappend runs [list south M5 [expr {$clock_x + round(8.592 * $dbu)}] {scan_en}]
lappend runs [list south M5 [expr {[$die xMax] - round(1.074 * $dbu) - $pitch}] {scan_out}]

# Place every pin of each run at the pitch
set plan {}
set placed {}
foreach run $runs {
    lassign $run edge layer position names
    if {$position != [nearest_track $track_origin($layer) $track_step($layer) $position]} {
        utl::error FLW 993 [format "The $edge run from %s starts off the $layer tracks at %.3f um" [lindex $names 0] \
            [expr {$position / double($dbu)}]]
    }
    foreach group $names {
        if {![dict exists $groups $group]} {
            utl::error FLW 994 "The pin plan names $group, which is no port of [$block getName]"
        }
        set first $position
        foreach name [dict get $groups $group] {
            switch $edge {
                west  { set location [list [expr {[$die xMin] + $pin_depth / 2.0}] $position] }
                east  { set location [list [expr {[$die xMax] - $pin_depth / 2.0}] $position] }
                south { set location [list $position [expr {[$die yMin] + $pin_depth / 2.0}]] }
                north { set location [list $position [expr {[$die yMax] - $pin_depth / 2.0}]] }
            }
            if {$edge in {west east}} {
                set size [list $pin_depth $pin_width]
            } else {
                set size [list $pin_width $pin_depth]
            }
            place_pin -pin_name $name -layer $layer \
                -location [lmap value $location { expr {$value / double($dbu)} }] \
                -pin_size [lmap value $size { expr {$value / double($dbu)} }]
            set last $position
            incr position $pitch
        }
        set bits [dict get $groups $group]
        if {[llength $bits] > 1} {
            regexp {\[(\d+)\]$} [lindex $bits 0] -> low
            regexp {\[(\d+)\]$} [lindex $bits end] -> high
            set pins "$group\[$low:$high\]"
        } else {
            set pins [lindex $bits 0]
        }
        lappend plan [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $group $edge $layer \
            [expr {$first / double($dbu)}] [expr {$pitch / double($dbu)}] [expr {$last / double($dbu)}] \
            [expr {$pin_width / double($dbu)}] [expr {$pin_depth / double($dbu)}] $pins]
        puts [format "Pins %-15s %-5s %s, %3d at %.3f um from %.3f to %.3f um" $group $edge $layer \
            [llength $bits] [expr {$pitch / double($dbu)}] [expr {$first / double($dbu)}] [expr {$last / double($dbu)}]]
        lappend placed $group
    }
}

# Stop on a port that no run places
set left {}
foreach group [dict keys $groups] {
    if {$group ni $placed} {
        lappend left $group
    }
}
if {[llength $left]} {
    utl::error FLW 995 "The pin plan places no pin of [join $left {, }]"
}

# Write the plan that was placed
set report $::env(REPORTS_DIR)/3_pin_plan.csv
set file [open $report w]
puts $file "# group,edge,layer,first,pitch,last,width,depth,pins"
puts $file [join $plan "\n"]
close $file
puts "Pin plan written to $report"

# Hold the placed plan to the frozen one
set file [open $::env(UNIT_PIN_PLAN)]
set frozen [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#|$)}]
close $file
foreach computed $plan planned $frozen {
    if {$computed ne $planned} {
        utl::error FLW 996 "Pins differ from the frozen plan $::env(UNIT_PIN_PLAN): placed '$computed', planned '$planned'"
    }
}
puts "Pins match the frozen plan, [llength $plan] groups"
