# Clock slew report of a final layout

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set report $::env(SLEW_REPORT)
set partitions [expr {[info exists ::env(SLEW_PARTITIONS)] ? $::env(SLEW_PARTITIONS) : {}}]
file delete -force $report

# Check every input before reading any
set inputs [concat $::env(SLEW_LIBS) $::env(SLEW_NETLISTS) [list $::env(SLEW_SPEF) $::env(SLEW_SDC)]]
if {[llength $partitions]} {
  lappend inputs $::env(SLEW_PARTITION_SPEF)
}
set missing [lmap file $inputs { if {[file readable $file]} { continue } else { set file } }]
if {[llength $missing]} {
  puts "Clock slew: FAIL, missing inputs: $missing"
  exit 1
}

# Read the netlists, the constraints and the parasitics
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SLEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SLEW_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(SLEW_PARTITION_SPEF)
}
report_parasitic_annotation

# Walk each clock from its source through the tree
# The walk follows the netlist, not the timer's clock network, so a branch that case analysis stops
# is still listed. It passes buffers, inverters, delay cells, clock gates (from CLK only) and any
# other combinational cell such as a mux, and ends at the clock pins of registers and memories. At a
# partition's clock pin it goes on along the net inside the partition, and never through the
# partition's outputs.
proc pin_kind {cell} {
  set ref [get_property $cell ref_name]
  switch -regexp -- $ref {
    {^(BUF|INV|HB)} { return buffer }
    {^ICG} { return gate }
    {^(DFF|SDF|DHL|DLL|ASYNC)} { return register }
    {^fake} { return macro }
    {MUX} { return mux }
    default { return logic }
  }
}

set found [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set found [get_full_name $source] port
    lappend pending $source
  }
}
while {[llength $pending]} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set pin_name [get_full_name $pin]
  if {[dict get $found $pin_name] eq "partition"} {
    set net [get_nets -quiet $pin_name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $found $name]} {
      continue
    }
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_hierarchical]} {
      dict set found $name partition
      lappend pending $load
      continue
    }
    set kind [pin_kind $cell]
    dict set found $name $kind
    if {$kind in {register macro} || ($kind eq "gate" && [get_property $load lib_pin_name] ne "CLK")} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_name [get_full_name $output]
      if {![dict exists $found $output_name]} {
        dict set found $output_name $kind
        lappend pending $output
      }
    }
  }
}

# Write the slew of every pin of the tree, late rise and fall
# A pin that the timer gives no slew is written as "none", so the judge fails it.
set out [open $report w]
puts $out "# Clock slew of $::env(SLEW_DESIGN), mode $mode, corner $corner, ps"
set count 0
dict for {name kind} $found {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    lappend slews [expr {$slew eq "" || abs($slew) > 1e6 ? "none" : [format %.2f $slew]}]
  }
  puts $out [format "%s %s %s %s" $name $kind {*}$slews]
  incr count
}
puts $out "# End of report, $count pins"
close $out
puts "Clock slew: $count pins of the tree written to $report ($mode, $corner)"
