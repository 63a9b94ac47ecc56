# Global route settings

# Ease the horizontal layers
# Every M5 strap joins the M2 rails through a via stack in each row, and the global router counts
# the stacks' M3 and M4 pads as blockages. The horizontal wires from the west inputs to the macro
# channels and the east outputs cross those columns, where the platform's 25% derating on top of the
# pads overflowed by about 450 tracks while every edge still had free tracks. Every layer is derated
# by 10% instead.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# Keep M5 off the register-array pin edges
# The arrays' M4 pins abut their supply bars, and the macro leaves M4 open for 0.1 um behind its
# pins. A via dropped from M5 into a pin, or into that strip, puts M4 beside the bar, and the router
# left such knots at a few pins in every run. With the M5 tracks over the pins and the strip closed,
# each pin is reached by an M4 stub to a track in the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set open_strip [expr {round(0.1 * $dbu)}]
set half_width [expr {round(0.012 * $dbu)}]
set closed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set low [expr {[$box xMin] - $half_width}]
        set high [expr {[$box xMin] + $open_strip}]
    } else {
        set low [expr {[$box xMax] - $open_strip}]
        set high [expr {[$box xMax] + $half_width}]
    }
    foreach x $tracks {
        if {$x > $low && $x < $high} {
            odb::dbObstruction_create $block $m5 [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
            incr closed
        }
    }
}
puts "Register-array pin edges: $closed M5 tracks closed"
