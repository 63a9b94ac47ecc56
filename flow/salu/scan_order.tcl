# Scan chain order of the assembled top

set platform $::env(FLOW_HOME)/platforms/asap7
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set clock_ports {clk pclk}

# Report a fault and stop
proc fail {message} {
    puts "Scan order: $message"
    exit 1
}

# Read a DEF into a database of its own
# Both levels are read side by side, and the top's DEF needs the partition's abstract for its copies.
proc read_level {def lefs} {
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} {
        fail "cannot read $def"
    }
    return [$chip getBlock]
}

set unit_block [read_level $::env(SCAN_UNIT_DEF) [list {*}$cell_lefs $platform/lef/fakeregfile_128x64.lef]]
set unit_master [$unit_block getName]
set top_block [read_level $::env(SCAN_DEF) [list {*}$cell_lefs $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeregfile_128x64.lef $::env(SCAN_UNIT_LEF)]]

# Follow a net back to what drives it
# Buffers and inverters are passed and the inverters counted. The source is a port, a scan flop or
# the pin of any other instance, which ends a chain unless it is a partition's scan output.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [list port [$port getName]] $inversions]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDFH* $master]} {
            return [list [list flop [$inst getName]] $inversions]
        } else {
            return [list [list pin [$inst getName] [[$driver getMTerm] getName]] $inversions]
        }
    }
    return ""
}

# Follow a clock pin back to its port
# Clock gates pass the clock from GCLK back to CLK. Returns the port and the inversions on the way.
proc clock_of {term} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [list [$port getName] $inversions]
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
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inversions
        }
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

# Count the chains of a level by its scan ports
proc chain_count {block} {
    set highest -1
    foreach port [$block getBTerms] {
        if {[regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> side index]} {
            set highest [expr {max($highest, $index)}]
        }
    }
    for {set chain 0} {$chain <= $highest} {incr chain} {
        foreach side {in out} {
            if {[$block findBTerm "scan_${side}\[$chain\]"] eq "NULL"} {
                fail "[$block getName] has no port scan_${side}\[$chain\]"
            }
        }
    }
    return [expr {$highest + 1}]
}

# Read the chain count from a netlist's port declarations
proc netlist_chains {netlist module} {
    set file [open $netlist]
    set text [read $file]
    close $file
    if {![regexp "module $module \\(.*?\nendmodule" $text body]} {
        fail "$netlist has no module $module"
    }
    foreach {side direction} {in input out output} {
        if {![regexp "\n *$direction +\\\[(\\d+):0\\\] +scan_$side;" $body -> highest]} {
            fail "module $module in $netlist declares no scan_$side bus"
        }
        lappend counts [expr {$highest + 1}]
    }
    if {[lindex $counts 0] != [lindex $counts 1]} {
        fail "module $module in $netlist has [lindex $counts 0] scan inputs and [lindex $counts 1] scan outputs"
    }
    return [lindex $counts 0]
}

# Tell a spare flop by its name
# Spare flops stay out of the chains, with their scan inputs tied low.
proc is_spare {inst} {
    regexp {^spare_c\d\d_flop_\d+$} [$inst getName]
}

proc spare_count {block} {
    llength [lmap inst [$block getInsts] { if {[is_spare $inst]} { set inst } else { continue } }]
}

# Link every scan input of a level to its source
# Sinks are the scan flops, the partitions' scan inputs and the level's scan outputs.
proc scan_links {block unit_master} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && ![is_spare $inst]} {
            lappend sinks [list flop [$inst getName]] [[$inst findITerm SI] getNet]
        } elseif {$master eq $unit_master} {
            foreach term [$inst getITerms] {
                if {[regexp {^scan_in\[(\d+)\]$} [[$term getMTerm] getName] -> chain]} {
                    lappend sinks [list unit [$inst getName] $chain] [$term getNet]
                }
            }
        }
    }
    foreach port [$block getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
            lappend sinks [list out $chain] [$port getNet]
        }
    }
    set next [dict create]
    foreach {sink net} $sinks {
        set found [source_of $net]
        if {$found eq ""} {
            continue
        }
        lassign $found source inversions
        if {[dict exists $next $source]} {
            fail "[join $source] in [$block getName] drives two scan inputs"
        }
        dict set next $source [list $sink $inversions]
    }
    return $next
}

# Walk one chain from scan_in to scan_out
# Returns its flops, the inversions on the link ahead of each flop and those ahead of scan_out, and its
# parts: runs of the level's own flops and whole partition chains. A flop is named by its partition
# copy, empty for the level's own, and its name. A partition chain is spliced in whole, and its own
# inversions on each side join the links around it.
proc walk_chain {block next chain units} {
    set key [list port "scan_in\[$chain\]"]
    set flops {}
    set links {}
    set parts {}
    set carried 0
    for {set step 0} {$step <= [dict size $next]} {incr step} {
        if {![dict exists $next $key]} {
            fail "chain $chain of [$block getName] stops after [join $key]"
        }
        lassign [dict get $next $key] sink inversions
        incr inversions $carried
        set carried 0
        switch [lindex $sink 0] {
            flop {
                lappend flops [list {} [lindex $sink 1]]
                lappend links $inversions
                if {[lindex $parts end 0] eq "own"} {
                    lset parts end 1 [expr {[lindex $parts end 1] + 1}]
                } else {
                    lappend parts [list own 1]
                }
                set key $sink
            }
            unit {
                lassign $sink kind inst unit_chain
                if {![dict exists $units $unit_chain]} {
                    fail "chain $chain enters $inst at scan_in\[$unit_chain\], which the partition lacks"
                }
                lassign [dict get $units $unit_chain] unit_flops unit_links unit_out
                lset unit_links 0 [expr {[lindex $unit_links 0] + $inversions}]
                lappend flops {*}[lmap flop $unit_flops { list $inst [lindex $flop 1] }]
                lappend links {*}$unit_links
                lappend parts [list unit $inst $unit_chain]
                set carried $unit_out
                set key [list pin $inst "scan_out\[$unit_chain\]"]
            }
            out {
                if {[lindex $sink 1] != $chain} {
                    fail "chain $chain of [$block getName] leaves at scan_out\[[lindex $sink 1]\]"
                }
                if {![llength $flops]} {
                    fail "chain $chain of [$block getName] holds no flop"
                }
                return [list $flops $links $inversions $parts]
            }
        }
    }
    fail "chain $chain of [$block getName] runs in a loop"
}

# Find each flop's clock port
proc flop_clocks {block} {
    set clocks [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
            continue
        }
        set found [clock_of [$inst findITerm CLK]]
        if {$found eq ""} {
            fail "scan flop [$inst getName] in [$block getName] has no clock from a port"
        }
        dict set clocks [$inst getName] $found
    }
    return $clocks
}

# Read the partition's chains
set unit_count [chain_count $unit_block]
set unit_netlist_count [netlist_chains $::env(SCAN_UNIT_NETLIST) $unit_master]
if {$unit_count != $unit_netlist_count} {
    fail "$unit_master has $unit_count chains in its DEF and $unit_netlist_count in its netlist"
}
set unit_next [scan_links $unit_block $unit_master]
set unit_chains [dict create]
set unit_flops 0
for {set chain 0} {$chain < $unit_count} {incr chain} {
    dict set unit_chains $chain [walk_chain $unit_block $unit_next $chain {}]
    incr unit_flops [llength [lindex [dict get $unit_chains $chain] 0]]
}
set unit_clocks [flop_clocks $unit_block]
if {[dict size $unit_clocks] != $unit_flops} {
    fail "$unit_master has [dict size $unit_clocks] scan flops and $unit_flops on its chains"
}
puts "Scan order: $unit_master has $unit_count chains of [lmap chain [dict values $unit_chains] { llength [lindex $chain 0] }] flops,\
      [spare_count $unit_block] spare flops outside them"

# Read the top's chains
set top_name [$top_block getName]
set chain_total [chain_count $top_block]
set netlist_total [netlist_chains $::env(SCAN_NETLIST) $top_name]
if {$chain_total != $netlist_total} {
    fail "$top_name has $chain_total chains in its DEF and $netlist_total in $::env(SCAN_NETLIST)"
}
set top_next [scan_links $top_block $unit_master]
set chains {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
    lappend chains [walk_chain $top_block $top_next $chain $unit_chains]
}

# Check that every scan flop is on a chain
set top_clocks [flop_clocks $top_block]
set used [dict create]
foreach item $chains {
    foreach flop [lindex $item 0] {
        dict set used $flop 1
    }
}
set units [lmap inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] ne $unit_master} { continue }
    $inst getName
}]
foreach name [dict keys $top_clocks] {
    if {![dict exists $used [list {} $name]]} {
        fail "scan flop $name of $top_name is on no chain"
    }
}
foreach inst $units {
    foreach name [dict keys $unit_clocks] {
        if {![dict exists $used [list $inst $name]]} {
            fail "scan flop $name in $inst is on no chain"
        }
    }
}

# Find each chain's clock
# A partition flop's clock port is followed on from the partition's pin in the top.
proc chain_clock {item chain} {
    global clock_ports top_block top_clocks unit_clocks
    set found {}
    foreach flop [lindex $item 0] {
        lassign $flop inst name
        if {$inst eq ""} {
            lassign [dict get $top_clocks $name] port inversions
        } else {
            lassign [dict get $unit_clocks $name] pin inversions
            set term [[$top_block findInst $inst] findITerm $pin]
            if {$term eq "NULL"} {
                fail "$inst has no pin $pin for the clock of $name"
            }
            set top [clock_of $term]
            if {$top eq ""} {
                fail "pin $pin of $inst has no clock from a port"
            }
            lassign $top port outer
            incr inversions $outer
        }
        if {$inversions % 2} {
            fail "scan flop $name on chain $chain takes an inverted $port"
        }
        if {$port ni $clock_ports} {
            fail "scan flop $name on chain $chain is clocked from $port, not from [join $clock_ports { or }]"
        }
        dict incr found $port
    }
    if {[dict size $found] != 1} {
        fail "chain $chain mixes clocks: $found"
    }
    return [lindex [dict keys $found] 0]
}

# Report each chain
proc flop_name {flop} {
    string map {\\ {}} [join [lsearch -all -inline -not -exact $flop {}] /]
}

set chain_clocks {}
set own_core {}
set own_apb {}
set chain 0
foreach item $chains {
    lassign $item flops links out parts
    set clock [chain_clock $item $chain]
    lappend chain_clocks $clock
    set described [lmap part $parts {
        if {[lindex $part 0] eq "own"} {
            format "%d own flops" [lindex $part 1]
        } else {
            format "%s chain %d" {*}[lrange $part 1 2]
        }
    }]
    puts "Scan order: chain $chain on $clock has [llength $flops] flops ([join $described {, }]),\
          from [flop_name [lindex $flops 0]] to [flop_name [lindex $flops end]]"
    if {[lsearch -exact -index 0 $parts own] < 0} {
        if {$clock ne "clk"} {
            fail "chain $chain runs through a partition on $clock"
        }
    } elseif {$clock eq "pclk"} {
        lappend own_apb $chain
    } else {
        lappend own_core $chain
    }
    incr chain
}

# Compare the top's own chains with the layout settings
set file [open $::env(SCAN_CONFIG)]
set config [read $file]
close $file
foreach name {TOP_SCAN_CORE_CHAINS TOP_SCAN_APB_CHAINS} {
    if {![regexp -line "^export $name *= *(.*)$" $config -> value]} {
        fail "$::env(SCAN_CONFIG) does not set $name"
    }
    set planned($name) [lsort -integer $value]
}
if {$own_core ne $planned(TOP_SCAN_CORE_CHAINS) || $own_apb ne $planned(TOP_SCAN_APB_CHAINS)} {
    fail "the layout has the top's own chains {$own_core} on clk and {$own_apb} on pclk,\
          the settings {$planned(TOP_SCAN_CORE_CHAINS)} and {$planned(TOP_SCAN_APB_CHAINS)}"
}
puts "Scan order: $chain_total chains, the top's own {$own_core} on clk and {$own_apb} on pclk as the settings say"
puts "Scan order: [dict size $top_clocks] own scan flops of $top_name in chains, [spare_count $top_block] spare flops outside them"

# Name an instance as the netlist does
proc verilog_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Write the order for the testbench
# Each chain gets its length, its clock (0 for clk, 1 for pclk), the inversions on each link ahead of a
# flop and on the way to scan_out, and a task that reads the flops' outputs in chain order.
set lengths [lmap item $chains { llength [lindex $item 0] }]
set max_length [tcl::mathfunc::max {*}$lengths]
set file [open $::env(SCAN_ORDER) w]
puts $file "localparam int CHAIN_COUNT = $chain_total;"
puts $file "localparam int MAX_LENGTH = $max_length;"
puts $file "localparam int CLOCK_COUNT = [llength $clock_ports];"
puts $file "localparam string CLOCK_NAMES \[CLOCK_COUNT\] = '{\"[join $clock_ports {", "}]\"};"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $file "localparam int CHAIN_CLOCK \[CHAIN_COUNT\] = '{[join [lmap clock $chain_clocks { lsearch -exact $clock_ports $clock }] {, }]};"
puts $file "localparam int OUT_INVERSIONS \[CHAIN_COUNT\] = '{[join [lmap item $chains { lindex $item 2 }] {, }]};"
set rows {}
foreach item $chains {
    set links [lindex $item 1]
    while {[llength $links] < $max_length} {
        lappend links 0
    }
    lappend rows "'{[join $links {, }]}"
}
puts $file "localparam int LINK_INVERSIONS \[CHAIN_COUNT\]\[MAX_LENGTH\] = '{[join $rows ",\n  "]};"
puts $file ""
puts $file "task automatic read_chains(output logic values \[CHAIN_COUNT\]\[MAX_LENGTH\], output string names \[CHAIN_COUNT\]\[MAX_LENGTH\]);"
set chain 0
foreach item $chains {
    set position 0
    foreach flop [lindex $item 0] {
        set path [join [lmap part [list dut {*}$flop] { if {$part eq ""} { continue }; verilog_name $part }] .]
        puts $file "  values\[$chain\]\[$position\] = $path.QN;"
        puts $file "  names\[$chain\]\[$position\] = \"[flop_name $flop]\";"
        incr position
    }
    incr chain
}
puts $file "endtask"
close $file
puts "Scan order: $chain_total chains written to $::env(SCAN_ORDER)"
