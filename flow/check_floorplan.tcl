# Floorplan and scan checks of the partition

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

# Check the inputs
# CHECK_STAGE is placed or routed. A routed layout holds the clock tree and the repairs' cells, so its
# utilization is reported and not held to the starting figure. SPARE_USED names the ECO's list of used
# spare cells, if any.
foreach name {CHECK_DEF CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check "setting $name" 0 "not given"
    } elseif {$name ne "FLOW_HOME" && (![file isfile $::env($name)] || ![file readable $::env($name)])} {
        check "input $name" 0 "cannot read $::env($name)"
    }
}
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
    check "setting CHECK_STAGE" 0 "'$stage' is neither placed nor routed"
}
set used_file [expr {[info exists ::env(SPARE_USED)] ? [string trim $::env(SPARE_USED)] : ""}]
if {$used_file ne "" && (![file isfile $used_file] || ![file readable $used_file])} {
    check "used list" 0 "cannot read $used_file"
}
if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)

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
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    check "input CHECK_DEF" 0 "cannot read $def_file: $message"
    puts "Floorplan check: $failures failed"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
puts "Checking the $stage layout $def_file against $config_file"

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
if {$stage eq "placed"} {
    check "utilization" [expr {$utilization >= $target - 1 && $utilization <= $target + 5}] \
        [format "%.1f%% of the core (cells %.1f um2, macros %.1f um2), target %s%% -1/+5" $utilization $cell_area $macro_area $target]
} else {
    puts [format "NOTE  utilization: %.1f%% of the routed core (cells %.1f um2, macros %.1f um2), starting target %s%%" \
        $utilization $cell_area $macro_area $target]
}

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

# Spare cells used by the ECO
# The list holds one row for each connected pin of a used spare, under a comment line and the header.
# Each listed pin must be on its listed net. Without a list every spare is free.
set used [dict create]
if {$used_file ne ""} {
    set channel [open $used_file]
    set used_text [read $channel]
    close $channel
    set problems {}
    set header ""
    set line_number 0
    foreach line [split $used_text "\n"] {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [lmap field [split $line ,] { string trim $field }]
        if {$header eq ""} {
            set header $line
            if {$fields ne {instance cluster kind pin net}} {
                lappend problems "line $line_number '$line' is not the header instance,cluster,kind,pin,net"
            }
            continue
        }
        lassign $fields instance cluster kind pin net
        if {[llength $fields] != 5 || "" in $fields} {
            lappend problems "line $line_number '$line' does not hold five fields"
        } elseif {![regexp {^spare_c(\d\d)_(inv|nand2|nor2|aoi21|oai21|xor2|aoi22|flop|tie)_\d+$} $instance -> number name_kind]} {
            lappend problems "line $line_number names $instance, which is not a spare cell"
        } elseif {$cluster ne "c$number" || $kind ne $name_kind} {
            lappend problems "line $line_number gives cluster $cluster and kind $kind for $instance"
        } elseif {$kind eq "tie"} {
            lappend problems "line $line_number names the tie cell $instance, which ties its cluster"
        } elseif {[dict exists $used $instance $pin]} {
            lappend problems "line $line_number lists $instance/$pin again"
        } else {
            dict set used $instance $pin $net
        }
    }
    if {$header eq ""} {
        lappend problems "no header"
    }
    check "used list" [expr {[llength $problems] == 0}] \
        "[dict size $used] used spares in $used_file [join [lrange $problems 0 4] {; }]"

    set wrong {}
    set pin_count 0
    dict for {instance pins} $used {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            lappend wrong "$instance is not in the layout"
            continue
        }
        dict for {pin net_name} $pins {
            incr pin_count
            set term [$inst findITerm $pin]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
            set found [expr {$term eq "NULL" ? "no pin" : $net eq "NULL" ? "no net" : [$net getName]}]
            if {$found ne $net_name} {
                lappend wrong "$instance/$pin on $found, listed on $net_name"
            }
        }
    }
    check "used spares" [expr {[llength $wrong] == 0}] \
        "$pin_count listed pins of [dict size $used] used spares, [llength $wrong] faults against the layout [join [lrange $wrong 0 4] {; }]"
}

# Scan chains
# Each scan flop's SI is traced back through buffers and inverters to the flop or port that feeds it;
# the chains are then read forwards from scan_in, and each flop's clock is traced back to its port.
# Spare flops (spare_c<NN>_flop_<i>) stay out of the chains, with D, SI and SE tied low by a tie cell.
# A used spare flop keeps SI and SE tied, and its D stays tied unless the list connects it.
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
set used_flops 0
set untied {}
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_c\d\d_flop_\d+$} [$inst getName]]} {
        lappend spares [$inst getName]
        set tied_pins {D SI SE}
        if {[dict exists $used [$inst getName]]} {
            if {[dict exists $used [$inst getName] D]} {
                set tied_pins {SI SE}
            }
            incr used_flops
        }
        foreach pin $tied_pins {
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
set used_note [expr {$used_file eq "" ? "" : ", $used_flops used"}]
check "spare flops tied" [expr {[llength $untied] == 0}] \
    "[llength $spares] spare flops$used_note, [llength $untied] of their D, SI and SE pins not tied low [lrange $untied 0 4]"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
