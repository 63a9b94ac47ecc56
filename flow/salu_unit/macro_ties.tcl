# Tie cells beside the macro pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row piece that starts beside a macro edge
# Rows are cut 1 um off the macro and snapped to the site grid, so the nearest piece within 2 um is taken.
proc row_beside {edge east y} {
    set block [ord::get_db_block]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set gap [expr {$east ? [$box xMin] - $edge : $edge - [$box xMax]}]
        if {$gap >= 0 && $gap <= $reach} {
            return $row
        }
    }
    return ""
}

# Lock each macro tie beside its pin
# The legalizer pulls a tie cell towards a block pin as if the block were not mirrored, which puts the
# write-mask ties of the MY macros on their far side, with wires around the macro. Each tie that feeds
# a macro pin is therefore placed on the pin's own side, in the row of the pin, and locked there.
set used [dict create]
set placed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set output $term
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach term [[$output getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }

    # Start at the first site past the halo and the end cap, on the side of the pin
    set pin [lindex $loads 0]
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set east [expr {abs($pin_x - [$macro xMax]) < abs($pin_x - [$macro xMin])}]
    set row [row_beside [expr {$east ? [$macro xMax] : [$macro xMin]}] $east $pin_y]
    if {$row eq ""} {
        utl::warn FLW 941 "No row beside [$pin getName] for [$inst getName]"
        continue
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set end_cap [expr {round(0.108 * $dbu)}]

    # Take the next free slot outwards from the macro
    set key [list [$row getName] $east]
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$east} {
        set x [expr {[$row_box xMin] + $end_cap + $taken}]
    } else {
        set x [expr {[$row_box xMax] - $end_cap - $taken - $width}]
    }
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    dict set used $key [expr {$taken + $width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    incr placed
}
puts "Macro ties: $placed tie cells locked beside their macro pins"
