# Route an ECO's changed nets with every other wire held
#
# A scratch session on the prepared DEF. Every routed net that is not routed again has its wires turned
# into special wires, which the router keeps as they are and routes around, so that only the nets to
# route get new wires, on the layers named. A net that keeps its wires and gained pins is extended
# through a net of its own, which joins the gained pins to the kept pin nearest them; its wires are added
# to the net's. The result is written as DEF, and only the routed nets are taken from it.

proc route_fail {message} {
    puts "ECO route: FAIL: $message"
    exit 1
}

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [split $::env(ECO2_LAYERS) -] bottom top

set changed {}
set handle [open $::env(ECO2_NETS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
        lappend changed [string trim $line]
    }
}
close $handle

# Give each extension a net of its own
# The router sees the kept net's wires as another net's, which it keeps its distance from.
set extensions {}
set handle [open $::env(ECO2_EXTEND)]
foreach line [split [read $handle] \n] {
    if {[llength $line]} {
        lappend extensions $line
    }
}
close $handle
set extended {}
set number 0
foreach fields $extensions {
    set name [lindex $fields 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        route_fail "no net $name to extend"
    }
    set extension [odb::dbNet_create $block eco2_extension_$number]
    $extension setSigType SIGNAL
    foreach pin [lrange $fields 1 end] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne $name} {
            route_fail "$pin is not on $name"
        }
        $term disconnect
        $term connect $extension
    }
    lappend changed eco2_extension_$number
    lappend extended $name
    puts "ECO route: $name extended from [lindex $fields 1] by eco2_extension_$number"
    incr number
}

# Find the nets that may move
# With ECO2_MOVABLE_UM set, a net whose wires lie only on the routing layers and come that close to a
# pin of a changed net keeps its wires as an ordinary net, which the router may move on those layers
# where the changed nets need the room.
set movable_um [expr {[info exists ::env(ECO2_MOVABLE_UM)] ? $::env(ECO2_MOVABLE_UM) : 0}]
set windows {}
if {$movable_um > 0} {
    set reach [expr {round($movable_um * [$block getDbUnitsPerMicron])}]
    foreach name $changed {
        foreach term [[$block findNet $name] getITerms] {
            set box [$term getBBox]
            lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
}
set low_level [[$tech findLayer $bottom] getRoutingLevel]
set high_level [[$tech findLayer $top] getRoutingLevel]

proc movable {wire} {
    global windows low_level high_level
    if {![llength $windows]} {
        return 0
    }
    set near 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                return 0
            }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                if {[$layer getRoutingLevel] > $high_level} {
                    return 0
                }
            }
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $high_level} {
            return 0
        }
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
                set near 1
                break
            }
        }
    }
    return $near
}

# Hold every other net's wires as special wires
set held 0
set moving {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getName] in $changed} {
        if {$wire ne "NULL"} {
            route_fail "[$net getName] still has wires"
        }
        continue
    }
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[movable $wire]} {
        lappend moving [$net getName]
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        route_fail "no net $name"
    }
}

# Show the held wires to the global router as blockages
# The global router counts only blockages and supply wires against a layer's room, so without these
# its guides run where the held wires fill every track, and the detailed router cannot finish. They
# cover the routing layers in a margin around the pins to route. The wires of an extended net stay
# out, since its extension must reach the kept pin that they touch.
set low $low_level
set high $high_level
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set area {}
foreach name $changed {
    foreach term [[$block findNet $name] getITerms] {
        set box [$term getBBox]
        set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        if {$area eq ""} {
            set area $corners
        } else {
            set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
                [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
        }
    }
}
lassign $area left bottom_edge right top_edge
set blockages {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $extended} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
                continue
            }
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom_edge || [$box yMin] > $top_edge} {
                continue
            }
            lappend blockages [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts "ECO route: $held nets held as special wires, [llength $blockages] of their wires shown to the global router"
puts "ECO route: [llength $changed] nets to route on $bottom to $top, [llength $moving] nets near them may move"
set handle [open $::env(ECO2_MOVING) w]
puts $handle [join $moving \n]
close $handle

# Route the changed nets
set_thread_count $::env(ECO2_THREADS)
set_routing_layers -signal $bottom-$top
global_route -verbose -allow_congestion

# Take the blockages off again: the detailed router sees the held wires themselves
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
detailed_route -verbose 1 -output_drc $::env(ECO2_DRC)
write_def $::env(ECO2_ROUTED)
