# Signal pins against the frozen pin plan

# The caller reads the layout and defines check {name passed detail}, which counts the failures.
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_tolerance [expr {0.001 * $pin_dbu + 1e-6}]
set pin_shown 8

# Read the plan
if {![info exists ::env(CHECK_PIN_PLAN)] || $::env(CHECK_PIN_PLAN) eq ""} {
    check "pin plan" 0 "CHECK_PIN_PLAN not given"
    return
}
set pin_plan_file $::env(CHECK_PIN_PLAN)
if {[catch {open $pin_plan_file} pin_channel]} {
    check "pin plan" 0 "cannot read $pin_plan_file: $pin_channel"
    return
}
set pin_text [read $pin_channel]
close $pin_channel

# Parse each group
# A row reads group,edge,layer,first,pitch,last,width,depth,pins, and a line that starts with # is a
# comment. In the pins, name[lo:hi] stands for the bits from lo to hi in that order.
set pin_rows {}
set pin_errors {}
set pin_line_number 0
foreach pin_line [split $pin_text "\n"] {
    incr pin_line_number
    if {[regexp {^\s*(#|$)} $pin_line]} {
        continue
    }
    set pin_fields [lmap field [split $pin_line ,] { string trim $field }]
    if {[llength $pin_fields] != 9} {
        lappend pin_errors "line $pin_line_number has [llength $pin_fields] fields, 9 expected"
        continue
    }
    lassign $pin_fields group edge layer first pitch last width depth tokens
    set problems {}
    if {$group eq ""} {
        lappend problems "no group name"
    }
    if {$edge ni {west east south north}} {
        lappend problems "edge '$edge' is not west, east, south or north"
    }
    set layer_object [[[ord::get_db] getTech] findLayer $layer]
    if {$layer_object eq "NULL"} {
        lappend problems "layer '$layer' is not in the technology"
    }
    foreach field {first pitch last width depth} {
        set value [set $field]
        if {![string is double -strict $value]} {
            lappend problems "$field '$value' is not a number"
        } elseif {$value < 0 || ($value == 0 && $field ni {first last})} {
            lappend problems "$field $value is out of range"
        }
    }
    set names {}
    foreach token [regexp -all -inline {\S+} $tokens] {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $token -> bus from to]} {
            set step [expr {$to >= $from ? 1 : -1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } elseif {[regexp {[:\[\]]} $token] && ![regexp {^[^\[\]:]+\[\d+\]$} $token]} {
            lappend problems "pin '$token' is neither a name nor name\[lo:hi\]"
        } else {
            lappend names $token
        }
    }
    if {[llength $names] == 0} {
        lappend problems "no pins"
    }
    if {[llength $problems]} {
        lappend pin_errors "line $pin_line_number ($group): [join $problems {, }]"
        continue
    }
    set span [expr {$first + ([llength $names] - 1) * $pitch}]
    if {abs($span - $last) * $pin_dbu > $pin_tolerance} {
        lappend pin_errors [format "line %d (%s): last %.3f is not first + %d x pitch = %.3f" \
            $pin_line_number $group $last [expr {[llength $names] - 1}] $span]
        continue
    }
    lappend pin_rows [list $group $edge $layer $first $pitch $width $depth $names]
}
if {[llength $pin_rows] == 0 && [llength $pin_errors] == 0} {
    lappend pin_errors "no groups"
}
if {[llength $pin_errors]} {
    check "pin plan" 0 "$pin_plan_file cannot be used: [join [lrange $pin_errors 0 [expr {$pin_shown - 1}]] {; }]"
    return
}

# Give each port its planned place
# A place is its group, edge, layer, centre along the edge, width along the edge and depth into the die.
set pin_planned [dict create]
set pin_offenders {}
foreach row $pin_rows {
    lassign $row group edge layer first pitch width depth names
    set index 0
    foreach name $names {
        if {[dict exists $pin_planned $name]} {
            lappend pin_offenders "$name: in groups [lindex [dict get $pin_planned $name] 0] and $group of the plan"
        }
        dict set pin_planned $name [list $group $edge $layer [expr {$first + $index * $pitch}] $width $depth]
        incr index
    }
}

# Find the tracks of each pin layer along each edge
# Pins on the west and east edges sit on the layer's y tracks, and on the south and north edges on its x
# tracks.
set pin_tracks [dict create]
foreach layer [lsort -unique [lmap row $pin_rows { lindex $row 2 }]] {
    set grid [$pin_block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    foreach axis {y x} {
        dict set pin_tracks $layer $axis [dict create]
    }
    if {$grid ne "NULL"} {
        foreach coordinate [$grid getGridY] {
            dict set pin_tracks $layer y $coordinate 1
        }
        foreach coordinate [$grid getGridX] {
            dict set pin_tracks $layer x $coordinate 1
        }
    }
}

# Describe a pin's place: edge, layer, centre and size
proc pin_place {edge layer x y width depth} {
    return [format "%s %s (%.3f, %.3f) %.3f x %.3f" $edge $layer $x $y $width $depth]
}

# Hold every signal pin to its place
set pin_die [$pin_block getDieArea]
set pin_count 0
set pin_seen [dict create]
foreach port [$pin_block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || ([$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND})} {
        continue
    }
    incr pin_count
    set name [$port getName]
    dict set pin_seen $name 1
    if {![dict exists $pin_planned $name]} {
        lappend pin_offenders "$name: in no group of the plan"
        continue
    }
    lassign [dict get $pin_planned $name] group edge layer along width depth

    # Planned centre
    switch $edge {
        west  { set planned_x [expr {[$pin_die xMin] / double($pin_dbu) + $depth / 2.0}]; set planned_y $along }
        east  { set planned_x [expr {[$pin_die xMax] / double($pin_dbu) - $depth / 2.0}]; set planned_y $along }
        south { set planned_x $along; set planned_y [expr {[$pin_die yMin] / double($pin_dbu) + $depth / 2.0}] }
        north { set planned_x $along; set planned_y [expr {[$pin_die yMax] / double($pin_dbu) - $depth / 2.0}] }
    }
    set planned [pin_place $edge $layer $planned_x $planned_y $width $depth]

    # Found shape
    set boxes {}
    foreach pin [$port getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend pin_offenders "$name: planned $planned, found [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set found_layer [[$box getTechLayer] getName]
    set touches [dict create \
        west [expr {[$box xMin] == [$pin_die xMin]}] east [expr {[$box xMax] == [$pin_die xMax]}] \
        south [expr {[$box yMin] == [$pin_die yMin]}] north [expr {[$box yMax] == [$pin_die yMax]}]]
    set found_edge inside
    if {[dict get $touches $edge]} {
        set found_edge $edge
    } else {
        foreach side {west east south north} {
            if {[dict get $touches $side]} {
                set found_edge $side
                break
            }
        }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$edge in {west east}} {
        set found_along $centre_y
        set found_width [expr {[$box yMax] - [$box yMin]}]
        set found_depth [expr {[$box xMax] - [$box xMin]}]
        set axis y
    } else {
        set found_along $centre_x
        set found_width [expr {[$box xMax] - [$box xMin]}]
        set found_depth [expr {[$box yMax] - [$box yMin]}]
        set axis x
    }
    set found [pin_place $found_edge $found_layer [expr {$centre_x / $pin_dbu}] [expr {$centre_y / $pin_dbu}] \
        [expr {$found_width / double($pin_dbu)}] [expr {$found_depth / double($pin_dbu)}]]

    # Compare them
    set faults {}
    if {$found_edge ne $edge} {
        lappend faults "edge"
    }
    if {$found_layer ne $layer} {
        lappend faults "layer"
    }
    if {abs($found_along - $along * $pin_dbu) > $pin_tolerance} {
        lappend faults "position"
    }
    if {abs($found_width - $width * $pin_dbu) > $pin_tolerance || abs($found_depth - $depth * $pin_dbu) > $pin_tolerance} {
        lappend faults "shape"
    }
    if {$found_along != round($found_along) || ![dict exists $pin_tracks $layer $axis [expr {round($found_along)}]]} {
        lappend faults "off the $layer tracks"
    }
    if {[llength $faults]} {
        lappend pin_offenders "$name: planned $planned, found $found ([join $faults {, }])"
    }
}

# Find plan entries that name no port
foreach name [dict keys $pin_planned] {
    if {![dict exists $pin_seen $name]} {
        lappend pin_offenders "$name: in group [lindex [dict get $pin_planned $name] 0] of the plan, but no port of [$pin_block getName]"
    }
}

# Report
set pin_summary "$pin_count signal pins of [$pin_block getName] against [llength $pin_rows] groups of $pin_plan_file"
if {[llength $pin_offenders]} {
    check "pins" 0 "$pin_summary: [llength $pin_offenders] off the plan"
    foreach offender [lrange $pin_offenders 0 [expr {$pin_shown - 1}]] {
        puts "    $offender"
    }
    if {[llength $pin_offenders] > $pin_shown} {
        puts "    and [expr {[llength $pin_offenders] - $pin_shown}] more"
    }
} else {
    check "pins" 1 "$pin_summary: all on the plan"
}
