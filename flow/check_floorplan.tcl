# Floorplan and scan checks of the placed partition

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set failures 0

proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

# Read the flow's settings
set settings [dict create]
set file [open $config_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
foreach name {CORE_AREA UNIT_UTILIZATION UNIT_SCAN_CHAINS UNIT_SCAN_LENGTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        check "setting $name" 0 "missing from $config_file"
    }
}
if {$failures} {
    exit 1
}

# Read the placed partition
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
puts "Checking $def_file against $config_file"

# Routing layers
set layers_ok [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M5"}]
check "routing layers" $layers_ok "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], planned M2 to M5"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 5} {
                incr high_shapes
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} {
                incr high_shapes
            }
        }
    }
}
check "supply and pin layers" [expr {$high_shapes == 0}] "$high_shapes shapes above M5"

# Outline and starting utilization
# Placement adds buffers and upsizes cells, so the placed figure may stand up to 5 points over the
# starting utilization, and 1 point under it.
set core [$block getCoreArea]
set core_planned [lmap value [dict get $settings CORE_AREA] { expr {round($value * $dbu)} }]
set core_found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check "outline" [expr {$core_found eq $core_planned}] "core [lmap v $core_found {um $v}] um, planned [dict get $settings CORE_AREA]"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings UNIT_UTILIZATION]
check "utilization" [expr {$utilization >= $target - 1 && $utilization <= $target + 5}] \
    [format "%.1f%% of the core (cells %.1f um2, macros %.1f um2), target %s%% -1/+5" $utilization $cell_area $macro_area $target]

# Macros: count, orientation, north edge, pairs, keep-outs
set regfiles {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend regfiles [$inst getName]
    }
}
set regfiles [lsort -dictionary $regfiles]
check "macro count" [expr {[llength $regfiles] == 4 && [llength $macros] == 4}] "[llength $regfiles] register-array macros of [llength $macros]"
set index 0
foreach name $regfiles {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set planned [expr {$index % 2 ? "R0" : "MY"}]
    check "orientation $name" [expr {[$inst getOrient] eq $planned}] "[$inst getOrient], planned $planned"
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    check "north edge $name" [expr {$gap >= 0 && $gap < 0.5}] [format "top %.3f um below the core edge" $gap]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        check "keep-out $name" 0 "no halo"
    } else {
        set least [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
        check "keep-out $name" [expr {$least >= 1.0}] [format "halo of %.2f um, 1 um planned" $least]
    }
    incr index
}
foreach {left right} $regfiles {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    check "pair channel $left" [expr {$channel > 2.0 && $channel < 10.0}] [format "%.2f um between the MY and R0 pin edges" $channel]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set halo [expr {round(1.0 * $dbu)}]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
check "keep-outs clear" [expr {$intruders == 0}] "$intruders cells within 1 um of a macro"

# Pins against the frozen plan
source [file join [file dirname [info script]] check_pins.tcl]

# Scan chains
# Each scan flop's SI is traced back through buffers and inverters to the flop or port that feeds it;
# the chains are then read forwards from scan_in, and each flop's clock is traced back to its port.
# Spare flops (spare_c<NN>_flop_<i>) stay out of the chains, with D, SI and SE tied low by a tie cell.
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set source ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set source $other
            }
        }
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst [$inst getName]]
        }
    }
    return ""
}
set next [dict create]
set flop_count 0
set spares {}
set untied {}
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_c\d\d_flop_\d+$} [$inst getName]]} {
        lappend spares [$inst getName]
        foreach pin {D SI SE} {
            set from [source_of [[$inst findITerm $pin] getNet]]
            if {[lindex $from 0] ne "inst" || ![string match TIELO* [[[$block findInst [lindex $from 1]] getMaster] getName]]} {
                lappend untied "[$inst getName]/$pin"
            }
        }
        continue
    }
    incr flop_count
    set from [source_of [[$inst findITerm SI] getNet]]
    dict set next $from [$inst getName]
    dict set domains [$inst getName] [source_of [[$inst findITerm CLK] getNet]]
}
set chain_count [dict get $settings UNIT_SCAN_CHAINS]
set limit [dict get $settings UNIT_SCAN_LENGTH]
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set key [list port "scan_in\[$chain\]"]
    set members {}
    while {[dict exists $next $key] && [llength $members] <= $flop_count} {
        set flop [dict get $next $key]
        lappend members $flop
        set key [list inst $flop]
    }
    set length [llength $members]
    incr chained $length
    set last [expr {$length ? [lindex $members end] : ""}]
    set end_port [$block findBTerm "scan_out\[$chain\]"]
    set end_ok [expr {$end_port ne "NULL" && $length && [source_of [$end_port getNet]] eq [list inst $last]}]
    set clocks [lsort -unique [lmap flop $members { dict get $domains $flop }]]
    check "scan chain $chain" [expr {$length > 0 && $length <= $limit && $end_ok}] \
        "$length flops, limit $limit, ends on scan_out\[$chain\]: [expr {$end_ok ? "yes" : "no"}]"
    check "scan chain $chain clock" [expr {[llength $clocks] == 1}] "clocked from [join $clocks {, }]"
}
check "scan coverage" [expr {$chained == $flop_count}] \
    "$chained of $flop_count scan flops in chains, [llength $spares] spare flops outside them"
check "spare flops tied" [expr {[llength $untied] == 0}] \
    "[llength $spares] spare flops, [llength $untied] of their D, SI and SE pins not tied low [lrange $untied 0 4]"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
