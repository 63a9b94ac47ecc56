# Partition floorplan and register-array macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Measure the starting utilization
# The scan flops are already in, so the cell area is the synthesized area after scan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set target [expr {$::env(UNIT_UTILIZATION) / 100.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Standard cells %.1f um2, macros %.1f um2, core %.2f x %.2f um: starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

# Size the outline that the target asks for
# The core is 1.44 times as wide as it is tall and snaps to the site grid (0.054 x 0.270 um).
set proportion 1.44
set sized_area [expr {($cell_area + $macro_area) / $target}]
set sized_height [expr {round(sqrt($sized_area / $proportion) / 0.270) * 0.270}]
set sized_width [expr {round($sized_area / $sized_height / 0.054) * 0.054}]
puts [format "An outline at %.0f%% has a core of %.2f x %.2f um" $::env(UNIT_UTILIZATION) $sized_width $sized_height]
if {abs($utilization - $::env(UNIT_UTILIZATION)) > 2.0} {
    utl::error FLW 901 [format "Starting utilization %.1f%% is more than 2 points from %s%%: set CORE_AREA to a core of %.2f x %.2f um" \
        $utilization $::env(UNIT_UTILIZATION) $sized_width $sized_height]
}

# Find the register-array macros in bank order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
    utl::error FLW 902 "Expected four fakeregfile_128x64 macros, found [llength $macros]"
}
puts "Register-array macros in bank order: $macros"

# Place the macros along the north edge
# Each pair is MY beside R0, so both macros' pins (on the R0 west edge) face the channel between them.
# The pairs stand 2 um apart in the middle, which leaves the margins beside the row to the port and
# result registers and keeps the read-data wires of the two channels short. The top edge stays on the
# M4 track grid (0.048 um), so the macro pins lie on tracks.
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel 7.02
set pair_width [expr {2 * $macro_width + $channel}]
set middle 2.0
set gap [expr {($core_width - 2 * $pair_width - $middle) / 2.0}]
set macro_y [expr {floor(($core_y1 - $macro_height) / 0.048) * 0.048}]
set channels {}
foreach pair {0 1} {
    set pair_x [expr {$core_x0 + $gap + $pair * ($pair_width + $middle)}]
    set pair_x [expr {round($pair_x / 0.054) * 0.054}]
    set left [lindex $macros [expr {2 * $pair}]]
    set right [lindex $macros [expr {2 * $pair + 1}]]
    place_macro -macro_name $left -location [list $pair_x $macro_y] -orientation MY -exact
    set right_x [expr {$pair_x + $macro_width + $channel}]
    place_macro -macro_name $right -location [list $right_x $macro_y] -orientation R0 -exact
    lappend channels [list [expr {$pair_x + $macro_width}] $macro_y $right_x [expr {$macro_y + $macro_height}]]
    puts [format "Pair %d: %s MY at %.3f, %s R0 at %.3f, y %.3f" $pair $left $pair_x $right $right_x $macro_y]
}

# Fix the macros and give each a keep-out
# The halo keeps standard cells 1 um off the macro edges, where the tap cutter also stops the rows.
set halo [expr {round(1.0 * $dbu)}]
foreach name $macros {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep the pair channels for routing
# Each channel carries about 300 macro signals on M3 and M5. Cells are kept out of it but for a lane
# along each macro, past the 1 um halo, that holds the row's end cap and the two tie cells that feed
# the write-mask pins of that row (1.5 um from the macro in all).
foreach channel_box $channels {
    lassign $channel_box x0 y0 x1 y1
    set x0 [expr {$x0 + 1.5}]
    set x1 [expr {$x1 - 1.5}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "Channel blockage: %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

# Keep the foot of each channel open for its wires
# The channel's wires fan out below the macro row to the read and write logic. With cells packed up to
# the halo there, the detailed router left 300 to 470 violations under the channels in half of the
# placements tried. Eight rows below each channel and its two halos are kept free of cells, up to the
# first row that the halo cuts. The blockage is soft because the fixed tap cells in those rows would
# fail the placement check under a hard one.
foreach channel_box $channels {
    lassign $channel_box x0 y0 x1 y1
    set x0 [expr {$x0 - 1.0}]
    set x1 [expr {$x1 + 1.0}]
    set y1 [expr {$core_y0 + floor(($y0 - 1.0 - $core_y0) / 0.270) * 0.270}]
    set y0 [expr {$y1 - 8 * 0.270}]
    set foot [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $foot setSoft
    puts [format "Channel foot blockage: %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}
