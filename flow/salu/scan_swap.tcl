# Top scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "Port scan_en has no net"
}

# Swap each flop for its scan twin
# The reset synchronizers have an asynchronous clear and no scan twin, so they stay as they are. The
# handshake synchronizers (u_request_sync, u_ack_sync) stay plain by name, since a scan mux would sit on
# their metastable path. DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavour, the old pins keep their
# nets, SE joins scan_en and SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
    continue
  }
  set inst_name [$inst getName]
  if {[regexp {(^|\.)u_\w*sync\.} $inst_name] || ![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $name -> strength flavour]} {
    lappend kept $inst_name
    continue
  }
  set twin [$db findMaster SDFHx${strength}_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 932 "No scan twin SDFHx${strength}_$flavour for $inst_name"
  }

  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops, [llength $kept] synchronizer flops left plain"
foreach name [lsort $kept] {
  puts "Scan swap: kept $name"
}

# Read the constraints again
# The swap replaces every flop, so the exceptions that name flops by instance would be left out of the
# constraints that the floorplan writes, and placement would time the bridge's held fields against the
# closest pair of clk and pclk edges.
read_sdc $::env(TOP_SDC)
puts "Scan swap: constraints read again from $::env(TOP_SDC)"
