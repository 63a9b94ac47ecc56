# Scan chain order for the shift test

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# Follow a net back to the flop or port that drives it
# Returns the source and the number of inverters on the way.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName] $inversions]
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
        } else {
            return [list inst [$inst getName] $inversions]
        }
    }
    return ""
}

# Name an instance as the netlist does
proc verilog_name {name} {
    return "\\[string map {\\ {}} $name] "
}

# Link each scan flop to the one before it
# Spare flops stay out of the chains.
set next [dict create]
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_c\d\d_flop_\d+$} [$inst getName]]} {
        incr spare_count
        continue
    }
    incr flop_count
    lassign [source_of [[$inst findITerm SI] getNet]] kind name inversions
    dict set next [list $kind $name] [list [$inst getName] $inversions]
}

# Read each chain from scan_in to scan_out
set chains {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set key [list port "scan_in\[$chain\]"]
    set members {}
    set parities {}
    while {[dict exists $next $key] && [llength $members] <= $flop_count} {
        lassign [dict get $next $key] flop inversions
        lappend members $flop
        lappend parities $inversions
        set key [list inst $flop]
    }
    set end [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {![llength $members] || [lrange $end 0 1] ne [list inst [lindex $members end]]} {
        puts "Scan order: chain $chain does not reach scan_out\[$chain\] from scan_in\[$chain\]"
        exit 1
    }
    lappend chains [list $members $parities [lindex $end 2]]
    puts "Scan order: chain $chain has [llength $members] flops, from [lindex $members 0] to [lindex $members end]"
    incr chain
}

# Write the order for the testbench
# Each chain gets its length, the inversions on each link ahead of a flop and on the way to scan_out,
# and a task that reads the flops' outputs in chain order.
set max_length [tcl::mathfunc::max {*}[lmap item $chains { llength [lindex $item 0] }]]
set file [open $::env(SCAN_ORDER) w]
puts $file "localparam int CHAIN_COUNT = [llength $chains];"
puts $file "localparam int MAX_LENGTH = $max_length;"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap item $chains { llength [lindex $item 0] }] {, }]};"
puts $file "localparam int OUT_INVERSIONS \[CHAIN_COUNT\] = '{[join [lmap item $chains { lindex $item 2 }] {, }]};"
set rows {}
foreach item $chains {
    set parities [lindex $item 1]
    while {[llength $parities] < $max_length} {
        lappend parities 0
    }
    lappend rows "'{[join $parities {, }]}"
}
puts $file "localparam int LINK_INVERSIONS \[CHAIN_COUNT\]\[MAX_LENGTH\] = '{[join $rows {, }]};"
puts $file ""
puts $file "task automatic read_chains(output logic values \[CHAIN_COUNT\]\[MAX_LENGTH\], output string names \[CHAIN_COUNT\]\[MAX_LENGTH\]);"
set chain 0
foreach item $chains {
    set position 0
    foreach flop [lindex $item 0] {
        puts $file "  values\[$chain\]\[$position\] = dut.[verilog_name $flop].QN;"
        puts $file "  names\[$chain\]\[$position\] = \"[string map {\\ {}} $flop]\";"
        incr position
    }
    incr chain
}
puts $file "endtask"
close $file
puts "Scan order: [llength $chains] chains written to $::env(SCAN_ORDER), $spare_count spare flops outside them"
