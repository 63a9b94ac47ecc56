# Top macro placement

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $scale}]
set core_bottom [expr {[$core yMin] / $scale}]
set core_right [expr {[$core xMax] / $scale}]
set core_top [expr {[$core yMax] / $scale}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {inst} {
  set master [$inst getMaster]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]
}

proc bbox {inst} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $scale} }
}

# Place a macro inside the core on its tracks
# The placer rounds each macro to the track grid of its pins, which can push it past the core's edge, so
# the macro steps back by one track at a time until it lies inside.
proc place {inst x y orientation} {
  global core_left core_bottom core_right core_top
  lassign [master_size $inst] width height
  set x [expr {max($core_left, min($x, $core_right - $width))}]
  set y [expr {max($core_bottom, min($y, $core_top - $height))}]
  set step 0.048
  for {set tries 0} {$tries < 10} {incr tries} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    lassign [bbox $inst] left bottom right top
    if {$top > $core_top} { set y [expr {$y - $step}]; continue }
    if {$right > $core_right} { set x [expr {$x - $step}]; continue }
    if {$bottom < $core_bottom} { set y [expr {$y + $step}]; continue }
    if {$left < $core_left} { set x [expr {$x + $step}]; continue }
    $inst setPlacementStatus LOCKED
    puts "macros: [$inst getName] $orientation at [format {%.3f %.3f %.3f %.3f} $left $bottom $right $top]"
    return [list $left $bottom $right $top]
  }
  error "macros: [$inst getName] does not fit inside the core near $x $y"
}

# Band and channel sizes
# Channels are aimed a little under their limits, because the track grid rounds each position. The east
# band is kept narrow for the output registers, and the west band takes the rest of the width.
set east_band 13.5
set column_channel 8.0
set row_channel 9.9
set channel_limit 10.0
set ram_channel 12.0

# Find the partitions and RAMs
set units [instances_of salu_unit]
set rams [instances_of fakeram_256x64]
if {[llength $units] != 4 || [llength $rams] != 2} {
  error "macros: expected 4 partitions and 2 action RAMs, found [llength $units] and [llength $rams]"
}
lassign [master_size [lindex $units 0]] unit_width unit_height
lassign [master_size [lindex $rams 0]] ram_width ram_height

# Partition grid between the west and east bands
# The north row stands upright and the south row is flipped about x, so both rows put their south edge,
# with clock, reset and scan, on the middle channel and their register arrays on the outer edges.
set east_column [expr {$core_right - $east_band - $unit_width}]
set west_column [expr {$east_column - $column_channel - $unit_width}]
set outer_margin [expr {max(0.0, ($core_top - $core_bottom - 2 * $unit_height - $row_channel) / 2)}]
set south_row [expr {$core_bottom + $outer_margin}]
set north_row [expr {$south_row + $unit_height + $row_channel}]

lassign $units north_west south_west north_east south_east
set south_west_box [place $south_west $west_column $south_row MX]
set north_west_box [place $north_west $west_column $north_row R0]
set south_east_box [place $south_east $east_column $south_row MX]
set north_east_box [place $north_east $east_column $north_row R0]

# Check the channels against their limit
set column_gap [expr {[lindex $south_east_box 0] - [lindex $south_west_box 2]}]
set row_gap [expr {[lindex $north_west_box 1] - [lindex $south_west_box 3]}]
set west_band [expr {[lindex $south_west_box 0] - $core_left}]
set east_band [expr {$core_right - [lindex $south_east_box 2]}]
puts "macros: west band [format %.3f $west_band] um, column channel [format %.3f $column_gap] um, row channel [format %.3f $row_gap] um, east band [format %.3f $east_band] um"
if {$column_gap > $channel_limit || $row_gap > $channel_limit} {
  error "macros: a channel between partitions is wider than $channel_limit um"
}

# Action RAMs at the north end of the west band
# The pair is mirrored so that both pin edges face the channel between them.
set ram_row [expr {$core_top - $ram_height}]
lassign $rams low_bank high_bank
set low_box [place $low_bank $core_left $ram_row MY]
place $high_bank [expr {[lindex $low_box 2] + $ram_channel}] $ram_row R0

# Keep the top's logic out of the row channel
# The channel carries the wires from the west band to the east column and the east band. A soft
# blockage keeps global placement out and leaves its rows to later buffers. With the east half open,
# the placer spread the lanes' slot tables along the whole channel, whose gated clock branches then
# reached from the west band to the east band and came 30 ps late, and the crossing of the channels
# overflowed at global routing.
lassign $south_west_box channel_left - - channel_bottom
lassign $south_east_box - - channel_right -
lassign $north_west_box - channel_top - -
create_blockage -region [list $channel_left $channel_bottom $channel_right $channel_top] -soft

# Keep the top's logic out of the west part of the east band
# The east band holds the output registers beside the east edge. With the band open, the placer put the
# action word's registers and part of the control-plane read mux there, and their wires to the
# partitions' west pins ran back along the row channel, which overflowed at global routing. A soft
# blockage leaves a strip of 5 um at the east edge to the output registers and the rest to later buffers.
set register_strip 5.0
lassign $south_east_box - - band_left -
create_blockage -region [list $band_left $core_bottom [expr {$core_right - $register_strip}] $core_top] -soft
puts "macros: east band open for [format %.1f $register_strip] um at the east edge"
