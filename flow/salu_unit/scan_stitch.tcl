# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(UNIT_SCAN_CHAINS)
set chain_limit $::env(UNIT_SCAN_LENGTH)

# Follow a clock pin back to its port
# Clock gates pass the clock from GCLK back to CLK, so every flop behind them joins the same domain.
proc clock_source {term} {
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
        set inst [$driver getInst]
        set term ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set term [$inst findITerm $pin]
                break
            }
        }
        if {$term eq ""} {
            return ""
        }
    }
    return ""
}

# Collect the scan flops with their places and clocks
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set domain [clock_source [$inst findITerm CLK]]
    dict lappend domains $domain $inst
    lappend flops [list $inst $x $y]
}
if {[dict size $domains] != 1} {
    utl::error FLW 921 "Scan flops fall into [dict size $domains] clock domains ([dict keys $domains]), one expected"
}
set total [llength $flops]
puts "Scan stitch: $total flops on clock [dict keys $domains], $chain_count chains"

# Order the flops
# Each chain takes a vertical strip of the partition, cut so that the chains are equal. Inside a strip
# the chain runs up and down columns about 2 um wide, an even number of them, so it starts and ends near
# the scan pins on the south edge and its links run mostly on the vertical layers, which have room.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
    utl::error FLW 922 "$total flops need chains of $per_chain, over the limit of $chain_limit"
}
set dbu [$block getDbUnitsPerMicron]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set x0 [lindex $strip 0 1]
    set x1 [expr {[lindex $strip end 1] + 1}]
    set columns [expr {max(2, 2 * round(($x1 - $x0) / (4.0 * $dbu)))}]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set column [expr {min($columns - 1, int(($x - $x0) * $columns / double($x1 - $x0)))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lappend chains [lmap item $ordered { lindex $item 0 }]
}

# Return a net on an output, made if the output is open
proc output_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each link inverts the shifted data. A shift test must follow that parity.
set chain 0
foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_link"]
    }

    # Move scan_out off its tie cell and onto the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach term [$tied getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach term [$tied getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "Scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
}
