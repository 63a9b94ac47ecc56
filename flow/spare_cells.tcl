# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Plan the cover 1 um short of the reach, for the drift of legalization and of later cells
set cover [expr {$reach - $dbu}]
set clocks $::env(SPARE_CLOCKS)

# Cluster contents
# Each spare flop has an AOI22 and an inverter of its own for a hold mux, so a cluster holds four
# inverters. No master may be on the barred list.
set contents {
    inv INVx1 4
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    xor2 XOR2x1 1
    aoi22 AOI22x1 2
    flop SDFHx1 2
    tie TIELOx1 1
}
set masters [dict create]
set cluster_width 0
foreach {kind cell count} $contents {
    set name ${cell}_ASAP7_75t_$::env(SPARE_FLAVOUR)
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "No spare cell $name"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            utl::error FLW 972 "Spare cell $name is barred by $pattern"
        }
    }
    dict set masters $kind $master
    incr cluster_width [expr {$count * [$master getWidth]}]
}

# Follow a clock pin back to its port
# Buffers and clock gates are passed, so a register behind a gate joins the gate's clock.
proc spare_clock_port {term} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set term ""
        foreach pin {CLK A} {
            if {[[$driver getInst] findITerm $pin] ne "NULL"} {
                set term [[$driver getInst] findITerm $pin]
                break
            }
        }
        if {$term eq ""} {
            return ""
        }
    }
    return ""
}

proc spare_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the places that a cluster may not cover
# Macros and partitions count with their halos, and every placement blockage as it is. The soft ones
# keep the feet of the register-array channels clear for their wires, which a cluster would crowd, and
# global placement out of the top's channels. Later cells may still use their rows, so the rows are
# sampled there, and only rows under macros and hard blockages are closed to cells.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins west south east north
    lappend blocked [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
set macro_blocked $blocked
set closed $blocked
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$blockage isSoft]} {
            lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Collect the logic cells and the registers of each clock
# Fixed cells, such as the macros' own tie cells in the channels, are left out, and so are cells that
# global placement left on a macro, which legalization moves off it.
proc spare_inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set logic {}
set registers [dict create]
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 973 "Spare cells are already placed ([$inst getName])"
    }
    set centre [spare_centre [$inst getBBox]]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend registers [spare_clock_port [$inst findITerm CLK]] $centre
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [spare_inside $blocked {*}$centre]} {
        incr outside
    } else {
        lappend logic $centre
    }
}

# List the free places for a cluster's centre
# A cluster fills four rows, about a quarter of its cells' width each. A place is free when that box,
# grown by one row, lies on rows and clear of every blocked area.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [$box yMin] [$box xMin] [$box xMax]
}]]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set half_width [expr {$cluster_width / 8 + $row_height}]
set half_height [expr {3 * $row_height}]
set free {}
set free_open {}
set step [expr {10 * $site_width}]
foreach item $rows {
    lassign $item row y x0 x1
    if {[lsearch -exact -index 1 -integer $rows [expr {$y - 2 * $row_height}]] < 0 ||
        [lsearch -exact -index 1 -integer $rows [expr {$y + 2 * $row_height}]] < 0} {
        continue
    }
    for {set x [expr {$x0 + $half_width}]} {$x <= $x1 - $half_width} {incr x $step} {
        set clear 1
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x + $half_width > $bx0 && $x - $half_width < $bx1 && $y + $half_height > $by0 && $y - $half_height < $by1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free [list $x $y]
        }
        set open 1
        foreach box $macro_blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x + $half_width > $bx0 && $x - $half_width < $bx1 && $y + $half_height > $by0 && $y - $half_height < $by1} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free_open [list $x $y]
        }
    }
}
if {![llength $free]} {
    utl::error FLW 974 "No free place for a spare cluster"
}

proc spare_nearest {points x y} {
    set best ""
    foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

# Lay the grid over the core, centred
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set grid_rows [expr {int(ceil([$core dy] / double($pitch)))}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]

# Move each grid point onto the nearest free place
set candidates {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$origin_x + $column * $pitch}]
        set y [expr {$origin_y + $row * $pitch}]
        lappend candidates [list [spare_nearest $free $x $y] $x $y]
    }
}

# Sample the rows that logic may use
# Repair and hold buffers arrive after this step, also in the channels between macros, so the clusters
# cover every free stretch of row, not only the cells placed so far. A sample every four rows and 20
# sites, and both ends of every row, are close enough for a 15 um reach.
set samples {}
set sample_step [expr {20 * $site_width}]
foreach item [lmap item $rows { if {[lindex $item 1] % (4 * $row_height) == [lindex $rows 0 1] % (4 * $row_height)} { set item } else { continue } }] {
    lassign $item row y x0 x1
    set xs [list [expr {$x0 + $site_width}] [expr {$x1 - $site_width}]]
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
        lappend xs $x
    }
    foreach x $xs {
        if {![spare_inside $closed $x $y]} {
            lappend samples [list $x $y]
        }
    }
}
lappend samples {*}$logic

# Keep the points that serve the rows
# A point on a free place is kept where any row sample lies within reach. A moved point is kept only
# where it reaches samples that no kept point reaches, nearest moves first, so points moved off one
# macro into the same channel do not pile up.
proc spare_reached {points x y reach} {
    set found {}
    set index 0
    foreach point $points {
        lassign $point px py
        if {abs($px - $x) <= $reach && abs($py - $y) <= $reach && hypot($px - $x, $py - $y) <= $reach} {
            lappend found $index
        }
        incr index
    }
    return $found
}
set clusters {}
set covered [dict create]
set moved 0
set dropped 0
set order [lmap item $candidates { if {[lindex $item 0 0] < $step} { set item } else { incr dropped; continue } }]
foreach item $order {
    lassign $item place grid_x grid_y
    lassign $place distance x y
    set reached [spare_reached $samples $x $y $cover]
    if {$distance >= $step} {
        set reached [lmap index $reached { if {[dict exists $covered $index]} { continue } else { set index } }]
    }
    if {![llength $reached]} {
        incr dropped
        continue
    }
    if {$distance >= $step} {
        incr moved
    }
    foreach index $reached {
        dict set covered $index 1
    }
    lappend clusters [list $x $y]
}

# Add a cluster for the samples that are still out of reach
# Of the free places within reach of an uncovered sample, the one that reaches the most uncovered
# samples is taken. Where no free place is within reach, the cluster may stand in a placement
# blockage: in the top's soft-blocked row channel, or in a register-array pair channel of the
# partition, whose hard blockage is opened for it below.
proc spare_within {points x y reach} {
    lmap point $points {
        lassign $point px py
        if {abs($px - $x) <= $reach && abs($py - $y) <= $reach && hypot($px - $x, $py - $y) <= $reach} {
            set point
        } else {
            continue
        }
    }
}
set added 0
set opened {}
set index 0
foreach point $samples {
    if {![dict exists $covered $index]} {
        set places [spare_within $free {*}$point $cover]
        set inside_blockage 0
        if {![llength $places]} {
            set places [spare_within $free_open {*}$point $cover]
            set inside_blockage 1
        }
        if {![llength $places]} {
            utl::warn FLW 975 [format "No free place within reach of the row at %.2f %.2f um" \
                [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
        } else {
            set uncovered {}
            set other_index 0
            foreach other $samples {
                if {![dict exists $covered $other_index]} {
                    lappend uncovered [list {*}$other $other_index]
                }
                incr other_index
            }
            set best ""
            foreach place $places {
                set count [llength [spare_within $uncovered {*}$place $cover]]
                if {$best eq "" || $count > [lindex $best 0]} {
                    set best [list $count {*}$place]
                }
            }
            lassign $best count x y
            lappend clusters [list $x $y]
            incr added
            if {$inside_blockage} {
                lappend opened [list $x $y]
            }
            foreach other [spare_reached $samples $x $y $cover] {
                dict set covered $other 1
            }
        }
    }
    incr index
}

# Open the hard blockages under clusters placed in them
# The blockage is cut across its whole width for the cluster's rows, grown by one row, so that fill
# joins the cluster's wells to the taps in the lanes beside the channel.
set fixed {}
foreach place $opened {
    lassign $place x y
    set cy0 [expr {$y - $half_height - $row_height}]
    set cy1 [expr {$y + $half_height + $row_height}]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
            continue
        }
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        if {$bx1 <= $x || $bx0 >= $x || $by1 <= $cy0 || $by0 >= $cy1} {
            continue
        }
        odb::dbBlockage_destroy $blockage
        foreach part [list [list $bx0 $by0 $bx1 $cy0] [list $bx0 $cy1 $bx1 $by1]] {
            lassign $part px0 py0 px1 py1
            set px0 [expr {max($px0, $bx0)}]
            set py0 [expr {max($py0, $by0)}]
            set px1 [expr {min($px1, $bx1)}]
            set py1 [expr {min($py1, $by1)}]
            if {$px1 > $px0 && $py1 > $py0} {
                odb::dbBlockage_create $block $px0 $py0 $px1 $py1
            }
        }
        lappend fixed $place
        puts [format "Spare cells: placement blockage opened at %.3f %.3f um for a cluster" \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Number the clusters row by row from the south-west
# A cluster belongs to the grid row nearest its place.
set keyed {}
foreach cluster $clusters {
    lassign $cluster x y
    set row [expr {max(0, min($grid_rows - 1, round(($y - $origin_y) / double($pitch))))}]
    lappend keyed [list $row $x $y]
}
set clusters [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lrange $item 1 2 }]
if {[llength $clusters] > 100} {
    utl::error FLW 976 "[llength $clusters] spare clusters exceed two-digit numbers"
}

# Choose each cluster's clock
# A cluster takes the first clock of the list that clocks a register within reach, else the last.
proc spare_clock {clocks registers x y reach} {
    foreach clock [lrange $clocks 0 end-1] {
        if {![dict exists $registers $clock]} {
            continue
        }
        foreach centre [dict get $registers $clock] {
            lassign $centre cx cy
            if {hypot($cx - $x, $cy - $y) <= $reach} {
                return $clock
            }
        }
    }
    return [lindex $clocks end]
}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 977 "No clock net on port $clock for the spare flops"
    }
}

# Place a cell on the row nearest a point, on the site grid
proc spare_place {inst rows x y} {
    set best ""
    foreach item $rows {
        lassign $item row row_y x0 x1
        if {$x < $x0 || $x > $x1 - [[$inst getMaster] getWidth]} {
            continue
        }
        if {$best eq "" || abs($row_y - $y) < [lindex $best 0]} {
            set best [list [expr {abs($row_y - $y)}] $row $x0]
        }
    }
    lassign $best gap row x0
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + (($x - $x0) / $site) * $site}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# Build the clusters
# Every input is tied low through the cluster's tie cell and every output stays open. The gates, the
# tie cell and its net are kept from the repairs. The flops stay free so the tree builder can take them,
# each on the root net of its clock.
set number 0
set area 0
set per_clock [dict create]
set flavour_count 0
foreach cluster $clusters {
    lassign $cluster x y
    set prefix [format "spare_c%02d" $number]
    set clock [spare_clock $clocks $registers $x $y $reach]
    set clock_net [[$block findBTerm $clock] getNet]
    set low [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    foreach {kind cell count} $contents {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_${kind}_$index]
            lappend cells $inst
            incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            if {$kind eq "tie"} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        $term connect $low
                    }
                }
            }
            foreach term [$inst getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                if {$kind eq "flop" && [[$term getMTerm] getName] eq "CLK"} {
                    $term connect $clock_net
                } else {
                    $term connect $low
                }
            }
            if {$kind eq "flop"} {
                dict incr per_clock $clock
            } else {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1

    # Pack the cells into four rows around the centre, widest first
    set lines [lrepeat 4 {}]
    set widths [lrepeat 4 0]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $line [concat [lindex $lines $line] [list $inst]]
        lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
    }
    for {set line 0} {$line < 4} {incr line} {
        set cell_x [expr {$x - [lindex $widths $line] / 2}]
        set cell_y [expr {$y + ($line - 2) * $row_height}]
        foreach inst [lindex $lines $line] {
            spare_place $inst $rows $cell_x $cell_y
            incr cell_x [[$inst getMaster] getWidth]
        }
    }

    # Fix a cluster in an opened blockage where it stands
    # The opening is just the cluster's size, and legalization would push its cells out to the lanes.
    if {[lsearch -exact $fixed $cluster] >= 0} {
        foreach inst $cells {
            $inst setPlacementStatus FIRM
        }
    }
    incr number
}
global_connect

# Report the clusters
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set farthest 0.0
foreach cell $logic {
    lassign $cell cx cy
    lassign [spare_nearest $clusters $cx $cy] distance
    set farthest [expr {max($farthest, $distance)}]
}
set cells_per_cluster [tcl::mathop::+ {*}[lmap {kind cell count} $contents { set count }]]
puts [format "Spare cells: %d clusters on a %.2f um grid from %.3f %.3f um, %d moved off blocked areas, %d dropped, %d added" \
    [llength $clusters] [expr {$pitch / double($dbu)}] [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] \
    $moved $dropped $added]
puts [format "Spare cells: %d cells of flavour %s, %.2f um2, %.2f%% of %.1f um2 of standard cells" \
    [expr {[llength $clusters] * $cells_per_cluster}] $::env(SPARE_FLAVOUR) [expr {$area / double($dbu) / $dbu}] \
    [expr {100.0 * $area / $cell_area}] [expr {$cell_area / double($dbu) / $dbu}]]
puts "Spare cells: flops by clock [join [lmap clock $clocks { format "%s %d" $clock [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}] }] {, }]"
set farthest_row 0.0
foreach point $samples {
    lassign $point px py
    lassign [spare_nearest $clusters $px $py] distance
    set farthest_row [expr {max($farthest_row, $distance)}]
}
puts [format "Spare cells: %d row samples, the farthest %.2f um from a cluster's centre" \
    [llength $samples] [expr {$farthest_row / $dbu}]]
puts [format "Spare cells: %d logic cells, the farthest %.2f um from a cluster's centre, reach %.1f um; %d fixed or misplaced cells left out" \
    [llength $logic] [expr {$farthest / $dbu}] [expr {$reach / double($dbu)}] $outside]
if {$farthest > $reach} {
    utl::warn FLW 978 [format "A logic cell lies %.2f um from its nearest spare cluster" [expr {$farthest / $dbu}]]
}
