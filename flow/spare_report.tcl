# Spare-cell report and check of either level

set failures 0

proc check {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [string trimright "Spare check: $name [expr {$passed ? "PASS" : "FAIL"}] $detail"]
}

proc give_up {} {
    puts "Spare check: FAIL"
    exit 1
}

proc examples {items} {
    if {![llength $items]} {
        return ""
    }
    set more [expr {[llength $items] > 5 ? "; ..." : ""}]
    return ": [join [lrange $items 0 4] {; }]$more"
}

proc count_of {counts key} {
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# Read the settings
# SPARE_CLOCKS lists the clock ports that spare flops may hang on. The first is the default domain, and
# a cluster within SPARE_DOMAIN_REACH of a functional register of a later one takes that clock instead.
foreach name {FLOW_HOME SPARE_DEF SPARE_REPORT SPARE_CLOCKS SPARE_REACH SPARE_DOMAIN_REACH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check "setting $name" 0 "not given"
    } elseif {[string match *_REACH $name] && ![string is double -strict $::env($name)]} {
        check "setting $name" 0 "'$::env($name)' is not a number"
    }
}
if {$failures} {
    give_up
}
set clocks $::env(SPARE_CLOCKS)
set default_clock [lindex $clocks 0]
set reach_limit $::env(SPARE_REACH)
set domain_limit $::env(SPARE_DOMAIN_REACH)

# Check the inputs
set def_file $::env(SPARE_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(SPARE_LEFS)]} {
    lappend lefs {*}$::env(SPARE_LEFS)
}
foreach file [list {*}$lefs $def_file] {
    if {![file isfile $file] || ![file readable $file]} {
        check "input" 0 "cannot read $file"
    }
}
set used_file [expr {[info exists ::env(SPARE_USED)] ? [string trim $::env(SPARE_USED)] : ""}]
if {$used_file ne "" && (![file isfile $used_file] || ![file readable $used_file])} {
    check "used list" 0 "cannot read $used_file"
}
if {$failures} {
    give_up
}

# Read the layout
puts "Checking $def_file"
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
        check "input" 0 "cannot read $lef: $message"
        give_up
    }
}
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    check "input" 0 "cannot read $def_file: $message"
    give_up
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
puts "Read $design: [llength [$block getInsts]] instances"

# Sort the instances
# Logic cells are the standard cells of class CORE that are not spares: fill and decaps (CORE SPACER),
# taps (CORE WELLTAP), tie cells (CORE TIEHIGH and TIELOW), macros and partitions (BLOCK) are left out.
# The share counts the spares against every other standard cell, tie cells included and fill,
# decaps and taps left out.
set mix {inv 4 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1 aoi22 2 flop 2 tie 1}
set families {inv INV nand2 NAND2 nor2 NOR2 aoi21 AOI21 oai21 OAI21 xor2 XOR2 aoi22 AOI22 flop SDFH tie TIELO}
set pattern "^spare_c(\[0-9\]\[0-9\])_([join [dict keys $mix] |])_(\[0-9\]+)\$"
set clusters [dict create]
set spares {}
set spare_kinds [dict create]
set misnamed {}
set unplaced {}
set logic {}
set registers {}
set other_count 0
set other_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match spare_* $name]} {
        if {![regexp $pattern $name -> number kind index]
            || ![regexp "^[dict get $families $kind]x" [$master getName]]} {
            lappend misnamed "$name ([$master getName])"
            continue
        }
        if {![$inst isPlaced]} {
            lappend unplaced $name
        }
        dict lappend clusters $number [list $kind $index $inst $x $y $area]
        dict set spare_kinds $name $kind
        lappend spares $inst
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr other_count
        set other_area [expr {$other_area + $area}]
        if {$type eq "CORE"} {
            lappend logic [list $name $x $y]
        }
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
            lappend registers [list $inst $x $y]
        }
    }
}
puts "Logic cells: [llength $logic], registers [llength $registers]"
check "names" [expr {[llength $misnamed] == 0}] \
    "[llength $misnamed] spare_ instances off the scheme spare_c<NN>_<kind>_<i> or their kind's cell[examples $misnamed]"
if {![llength $spares]} {
    check "spare cells" 0 "none found in $def_file"
    give_up
}
check "placement" [expr {[llength $unplaced] == 0}] "[llength $unplaced] spare cells not placed[examples $unplaced]"

# Read the list of used spares
# The ECO writes one row for each connected pin of a spare that it used, under a comment line and the
# header. Without a list every spare is free, as in release 2.1.
set used [dict create]
if {$used_file ne ""} {
    set channel [open $used_file]
    set text [read $channel]
    close $channel
    set problems {}
    set header ""
    set line_number 0
    foreach line [split $text "\n"] {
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
        } elseif {![regexp $pattern $instance -> number name_kind]} {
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
        "[dict size $used] used spares in $used_file[examples $problems]"
    if {[llength $problems]} {
        give_up
    }
}

# Check that each used spare is connected as listed
# A listed pin must be on the listed net. Every other pin of a used spare is judged with the free
# spares below.
set absent {}
set misconnected {}
dict for {instance pins} $used {
    if {![dict exists $spare_kinds $instance]} {
        lappend absent $instance
        continue
    }
    set inst [$block findInst $instance]
    dict for {pin net_name} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            lappend misconnected "$instance has no pin $pin"
            continue
        }
        set net [$term getNet]
        set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$found ne $net_name} {
            lappend misconnected "$instance/$pin on $found, listed on $net_name"
        }
    }
}
if {$used_file ne ""} {
    check "used spares found" [expr {[llength $absent] == 0}] \
        "[expr {[dict size $used] - [llength $absent]}] of [dict size $used] listed spares in $design[examples $absent]"
    set listed_pins [tcl::mathop::+ 0 {*}[lmap {instance pins} $used { dict size $pins }]]
    check "used connections" [expr {[llength $misconnected] == 0}] \
        "[expr {$listed_pins - [llength $misconnected]}] of $listed_pins listed pins on their listed nets[examples $misconnected]"
}

# Follow a clock net back through the tree to its port
# The walk passes buffers, inverters and delay cells from A and clock gates from CLK, and returns the
# source with the number of clock gates on the way. Each net's answer is kept, because the leaves of a
# tree share their nets.
set sources [dict create]
proc clock_source {net} {
    global sources
    set seen {}
    set gates 0
    set answer ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            set answer [list "no net" 0]
            break
        }
        set net_name [$net getName]
        if {[dict exists $sources $net_name]} {
            set answer [dict get $sources $net_name]
            break
        }
        lappend seen $net_name $gates
        set port ""
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                set port [$term getName]
            }
        }
        if {$port ne ""} {
            set answer [list "port $port" 0]
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            set answer [list "undriven net $net_name" 0]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
        } else {
            set answer [list "[$inst getName] ($master)" 0]
            break
        }
    }
    if {$answer eq ""} {
        set answer [list "no port within 64 stages" 0]
    }
    lassign $answer source beyond
    foreach {net_name before} $seen {
        dict set sources $net_name [list $source [expr {$gates - $before + $beyond}]]
    }
    return [list $source [expr {$gates + $beyond}]]
}

# Sum each cluster and trace its flops' clocks
set kinds [dict keys $mix]
set rows {}
set totals [dict create]
set domain_clusters [dict create]
set domain_flops [dict create]
set spare_area 0.0
set untraced {}
set gated {}
set flop_domains [dict create]
dict for {number members} $clusters {
    set counts [dict create]
    set domains {}
    set x_sum 0.0
    set y_sum 0.0
    set area 0.0
    foreach member $members {
        lassign $member kind index inst x y cell_area
        dict incr counts $kind
        dict incr totals $kind
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        set area [expr {$area + $cell_area}]
        if {$kind eq "flop"} {
            lassign [clock_source [[$inst findITerm CLK] getNet]] source gates
            if {[regexp {^port (\S+)$} $source -> port] && $port in $clocks} {
                lappend domains $port
                dict incr domain_flops $port
                dict set flop_domains [$inst getName] $port
                if {$gates} {
                    lappend gated "[$inst getName] ($gates gates)"
                }
            } else {
                lappend domains none
                lappend untraced "[$inst getName] from $source"
            }
        }
    }
    set domains [lsort -unique $domains]
    set domain [expr {[llength $domains] ? [join $domains /] : "none"}]
    dict incr domain_clusters $domain
    set spare_area [expr {$spare_area + $area}]
    set count [llength $members]
    lappend rows [list $number [expr {$x_sum / $count}] [expr {$y_sum / $count}] $counts $count $domain $area]
}
set rows [lsort -index 0 $rows]

# Count the used cells by kind and cluster
set used_kinds [dict create]
set used_cells [dict create]
set used_domains [dict create]
dict for {instance pins} $used {
    if {[dict exists $spare_kinds $instance] && [regexp $pattern $instance -> number kind]} {
        dict incr used_kinds $kind
        dict incr used_cells $number,$kind
        if {[dict exists $flop_domains $instance]} {
            dict incr used_domains [dict get $flop_domains $instance]
        }
    }
}

# Sample the rows
# As at placement, every fourth row is sampled every 20 sites and at both ends, away from macros and
# partitions with their halos and from hard placement blockages, and every logic cell is a sample too.
set samples {}
if {$used_file ne ""} {
    set closed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        lassign [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}] \
            west south east north
        lappend closed [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
            [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            set box [$blockage getBBox]
            lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set row_boxes [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [[$row getSite] getHeight]
    }]]
    set first_y [lindex $row_boxes 0 0]
    foreach row_box $row_boxes {
        lassign $row_box y x0 x1 site height
        if {($y - $first_y) % (4 * $height)} {
            continue
        }
        set step [expr {20 * $site}]
        set xs [list [expr {$x0 + $site}] [expr {$x1 - $site}]]
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            lappend xs $x
        }
        foreach x $xs {
            set open 1
            foreach box $closed {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                    set open 0
                    break
                }
            }
            if {$open} {
                lappend samples [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    set row_samples [llength $samples]
    foreach cell $logic {
        lappend samples [lrange $cell 1 2]
    }
}

# Measure the reach of each kind's free cells
# A sample's reach for a kind is its distance to the nearest cluster centre that still holds a free
# cell of that kind. The reach of all clusters is release 2.1's, since the ECO moves no cell.
set reach_kinds [lsearch -all -inline -not -exact $kinds tie]
set free_clusters [dict create]
set reach_left [dict create]
foreach kind $reach_kinds {
    dict set free_clusters $kind {}
    dict set reach_left $kind 0.0
}
foreach row $rows {
    lassign $row number x y counts
    foreach kind $reach_kinds {
        if {[count_of $counts $kind] > [count_of $used_cells $number,$kind]} {
            dict lappend free_clusters $kind $number
        }
    }
}
set reach_all 0.0
foreach sample $samples {
    lassign $sample x y
    set nearest [lsort -real -index 1 [lmap row $rows {
        list [lindex $row 0] [expr {hypot([lindex $row 1] - $x, [lindex $row 2] - $y)}]
    }]]
    set reach_all [expr {max($reach_all, [lindex $nearest 0 1])}]
    foreach kind $reach_kinds {
        foreach item $nearest {
            lassign $item number distance
            if {$number in [dict get $free_clusters $kind]} {
                dict set reach_left $kind [expr {max([dict get $reach_left $kind], $distance)}]
                break
            }
        }
    }
}

# Write the table
set lines {}
lappend lines "Spare cells of $design in $def_file"
lappend lines "Centres and areas in um and um2. The share is of the other standard cells: every standard cell but"
lappend lines "fill, decaps, taps and the spares themselves."
lappend lines ""
set header [format "%-8s %8s %8s" cluster x y]
foreach kind $kinds {
    append header [format " %5s" $kind]
}
append header [format " %5s %-8s %7s" cells clock area]
lappend lines $header
foreach row $rows {
    lassign $row number x y counts count domain area
    set line [format "%-8s %8.2f %8.2f" c$number $x $y]
    foreach kind $kinds {
        append line [format " %5d" [count_of $counts $kind]]
    }
    append line [format " %5d %-8s %7.3f" $count $domain $area]
    lappend lines $line
}
set line [format "%-26s" all]
foreach kind $kinds {
    append line [format " %5d" [count_of $totals $kind]]
}
append line [format " %5d %-8s %7.3f" [llength $spares] "" $spare_area]
lappend lines $line
lappend lines ""
dict for {domain count} $domain_clusters {
    lappend lines "Clock $domain: $count clusters, [count_of $domain_flops $domain] spare flops"
}
lappend lines [format "Spare cells: %d in %d clusters, %.3f um2, %.2f%% of the other standard-cell area (%.1f um2 in %d cells)" \
    [llength $spares] [dict size $clusters] $spare_area [expr {$other_area > 0 ? 100.0 * $spare_area / $other_area : 0.0}] \
    $other_area $other_count]
lappend lines [format "Spare cells against all standard cells, spares included: %.2f%% of %.1f um2" \
    [expr {100.0 * $spare_area / ($other_area + $spare_area)}] [expr {$other_area + $spare_area}]]
if {$used_file ne ""} {
    lappend lines ""
    lappend lines "Spare cells used by the ECO, from $used_file"
    lappend lines ""
    lappend lines [format "%-8s %-6s %-22s %s" cluster kind cell connections]
    set order [lmap instance [dict keys $used] {
        regexp $pattern $instance -> number kind index
        list $instance $number [lsearch -exact $kinds $kind] $index
    }]
    foreach item [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $order]]] {
        set instance [lindex $item 0]
        regexp $pattern $instance -> number kind
        set connections [lmap {pin net} [dict get $used $instance] { string cat $pin " " $net }]
        if {[dict exists $flop_domains $instance]} {
            lappend connections "clock [dict get $flop_domains $instance]"
        }
        lappend lines [format "%-8s %-6s %-22s %s" c$number $kind $instance [join $connections ", "]]
    }
    if {![dict size $used]} {
        lappend lines "none"
    }
    lappend lines ""
    lappend lines "Cells used and left by kind, with the clusters that hold a free cell of the kind. The reach is the"
    lappend lines "worst distance in um from $row_samples row samples and [llength $logic] logic cells to the nearest"
    lappend lines "such cluster's centre, against the reach of every cluster as in release 2.1."
    lappend lines ""
    lappend lines [format "%-8s %5s %5s %5s %8s %9s %9s" kind cells used left clusters "reach 2.1" reach]
    foreach kind $reach_kinds {
        set left_clusters [llength [dict get $free_clusters $kind]]
        set reach none
        if {$left_clusters && [llength $samples]} {
            set reach [format %.2f [dict get $reach_left $kind]]
        }
        lappend lines [format "%-8s %5d %5d %5d %8d %9.2f %9s" $kind [count_of $totals $kind] [count_of $used_kinds $kind] \
            [expr {[count_of $totals $kind] - [count_of $used_kinds $kind]}] $left_clusters $reach_all $reach]
    }
    lappend lines ""
    dict for {domain count} $domain_flops {
        lappend lines "Spare flops on $domain: $count, [count_of $used_domains $domain] used"
    }
}
if {[catch {
    set out [open $::env(SPARE_REPORT) w]
    puts $out [join $lines "\n"]
    close $out
} message]} {
    check "report" 0 "cannot write $::env(SPARE_REPORT): $message"
    give_up
}
# Print the table line by line, because one long puts came out garbled past about 4 kB
foreach line $lines {
    puts $line
}
puts "Report written to $::env(SPARE_REPORT)"

# Check that every cluster holds the whole mix
set incomplete {}
dict for {number members} $clusters {
    set indexes [dict create]
    foreach member $members {
        dict lappend indexes [lindex $member 0] [lindex $member 1]
    }
    set wrong {}
    dict for {kind wanted} $mix {
        set found [expr {[dict exists $indexes $kind] ? [lsort -integer [dict get $indexes $kind]] : {}}]
        set expected {}
        for {set index 0} {$index < $wanted} {incr index} {
            lappend expected $index
        }
        if {$found ne $expected} {
            lappend wrong "$kind [expr {[llength $found] ? [join $found ,] : "none"}]"
        }
    }
    if {[llength $wrong]} {
        lappend incomplete "c$number ([join $wrong {; }])"
    }
}
check "clusters complete" [expr {[llength $incomplete] == 0}] \
    "[expr {[dict size $clusters] - [llength $incomplete]}] of [dict size $clusters] clusters hold the mix ([join [lmap {kind count} $mix { list $count $kind }] {, }])[examples $incomplete]"

# Check the ties and the open outputs
# A flop's CLK is judged by the clock check. The tie cell's output drives the tie net, which must hold
# nothing but the cluster's own pins. The pins that the list gives for a used spare are exempt, but a
# used flop keeps SI and SE on the tie net, because it stays out of the scan chains.
set loose {}
set driving {}
set strangers {}
set scan_loose {}
dict for {number members} $clusters {
    set tie_name spare_c${number}_low
    set tie_net [$block findNet $tie_name]
    foreach member $members {
        lassign $member kind index inst
        set name [$inst getName]
        set listed [expr {[dict exists $used $name] ? [dict get $used $name] : {}}]
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            set net [$term getNet]
            if {$kind eq "flop" && $pin in {SI SE} && [dict exists $used $name]} {
                if {$net eq "NULL" || [$net getName] ne $tie_name} {
                    lappend scan_loose "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                }
                continue
            }
            if {[dict exists $listed $pin]} {
                continue
            }
            if {[$term isInputSignal]} {
                if {$kind eq "flop" && $pin eq "CLK"} {
                    continue
                }
                if {$net eq "NULL" || [$net getName] ne $tie_name} {
                    lappend loose "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                }
            } elseif {[$term isOutputSignal]} {
                if {$kind eq "tie"} {
                    if {$net eq "NULL" || [$net getName] ne $tie_name} {
                        lappend loose "[$inst getName]/$pin drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                    }
                } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend driving "[$inst getName]/$pin on [$net getName]"
                }
            }
        }
    }
    if {$tie_net ne "NULL"} {
        foreach term [$tie_net getITerms] {
            if {![string match spare_c${number}_* [[$term getInst] getName]]} {
                lappend strangers "[[$term getInst] getName]/[[$term getMTerm] getName] on $tie_name"
            }
        }
        foreach term [$tie_net getBTerms] {
            lappend strangers "port [$term getName] on $tie_name"
        }
    }
}
check "inputs tied" [expr {[llength $loose] == 0}] \
    "[llength $loose] spare inputs or tie outputs off their cluster's spare_c<NN>_low[examples $loose]"
check "tie nets" [expr {[llength $strangers] == 0}] \
    "[llength $strangers] pins of other instances or ports on the tie nets[examples $strangers]"
check "outputs open" [expr {[llength $driving] == 0}] \
    "[llength $driving] spare outputs drive a pin[examples $driving]"
if {$used_file ne ""} {
    set used_flops 0
    foreach instance [dict keys $used] {
        if {[dict exists $spare_kinds $instance] && [dict get $spare_kinds $instance] eq "flop"} {
            incr used_flops
        }
    }
    check "used flops' scan pins tied" [expr {[llength $scan_loose] == 0}] \
        "$used_flops used spare flops, [llength $scan_loose] of their SI and SE pins off the tie net[examples $scan_loose]"
}

# Check the spare flops' clocks
check "flop clocks" [expr {[llength $untraced] == 0}] \
    "[expr {[count_of $totals flop] - [llength $untraced]}] of [count_of $totals flop] spare flops traced to [join $clocks { or }][examples $untraced]"

# Check for clock gates ahead of the spare flops
check "free-running clocks" [expr {[llength $gated] == 0}] \
    "[llength $gated] spare flops behind a clock gate[examples $gated]"

# Check the domain of each cluster
# A cluster takes a later clock of SPARE_CLOCKS when its centre lies within the domain reach of a
# functional register of that clock, and the default clock otherwise.
set local_registers [dict create]
foreach register $registers {
    lassign $register inst x y
    set source [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    if {[regexp {^port (\S+)$} $source -> port] && $port in [lrange $clocks 1 end]} {
        dict lappend local_registers $port [list $x $y]
    }
}
foreach clock [lrange $clocks 1 end] {
    set count [expr {[dict exists $local_registers $clock] ? [llength [dict get $local_registers $clock]] : 0}]
    puts "Functional registers on $clock: $count"
}
set misclocked {}
set limit_squared [expr {$domain_limit * $domain_limit}]
foreach row $rows {
    lassign $row number x y counts count domain
    set expected $default_clock
    foreach clock [lrange $clocks 1 end] {
        if {![dict exists $local_registers $clock]} {
            continue
        }
        foreach point [dict get $local_registers $clock] {
            lassign $point register_x register_y
            if {($register_x - $x) ** 2 + ($register_y - $y) ** 2 <= $limit_squared} {
                set expected $clock
                break
            }
        }
        if {$expected ne $default_clock} {
            break
        }
    }
    if {$domain ne $expected} {
        lappend misclocked "c$number on $domain, $expected expected"
    }
}
set rule [expr {[llength $clocks] > 1 ? "[join [lrange $clocks 1 end] { or }] within $domain_limit um of its registers, else $default_clock" : $default_clock}]
check "domains" [expr {[llength $misclocked] == 0}] \
    "[expr {[llength $rows] - [llength $misclocked]}] of [llength $rows] clusters on their domain's clock ($rule)[examples $misclocked]"

# Measure the reach from every logic cell to its nearest cluster
set centres [lmap row $rows { list c[lindex $row 0] [lindex $row 1] [lindex $row 2] }]
set worst -1.0
set worst_cell ""
set beyond 0
set limit_squared [expr {$reach_limit * $reach_limit}]
foreach cell $logic {
    lassign $cell name x y
    set nearest 1e30
    foreach centre $centres {
        lassign $centre cluster cluster_x cluster_y
        set distance [expr {($cluster_x - $x) ** 2 + ($cluster_y - $y) ** 2}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_centre $centre
        }
    }
    if {$nearest > $limit_squared} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [list $name $x $y {*}$nearest_centre]
    }
}
if {$worst_cell eq ""} {
    check "reach" 0 "no logic cell found"
} else {
    lassign $worst_cell name x y cluster cluster_x cluster_y
    check "reach" [expr {$beyond == 0}] \
        [format "worst %.2f um, limit %s um, from %s (%.2f, %.2f) to %s (%.2f, %.2f); %d of %d logic cells beyond" \
            [expr {sqrt($worst)}] $reach_limit $name $x $y $cluster $cluster_x $cluster_y $beyond [llength $logic]]
}

if {$failures} {
    give_up
}
puts "Spare check: PASS"
