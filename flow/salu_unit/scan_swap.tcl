# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "Port scan_en has no net"
}

# Find the synchronizer flops
# Flops of salu_sync stay plain, since a scan mux would sit on their metastable path. They are found by
# their module where the netlist keeps it, and by their asynchronous clear, which no scan flop has.
set synchronizers {}
foreach module [$block getModules] {
    if {[$module getName] eq "salu_sync"} {
        foreach inst [$module getLeafInsts] {
            lappend synchronizers [$inst getName]
        }
    }
}

# Swap each flop for its scan twin
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavour. The ports of the old cell keep their nets, SE
# joins scan_en, and SI stays open until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $name -> strength flavour]} {
        if {[string match DFF* $name]} {
            incr kept
        }
        continue
    }
    if {[$inst getName] in $synchronizers} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${strength}_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 912 "No scan twin SDFHx${strength}_$flavour for [$inst getName]"
    }

    # Replace the cell under the same name
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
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
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops, $kept flops left plain"
