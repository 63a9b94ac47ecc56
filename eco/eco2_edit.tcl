# ECO 2 netlist edits on a routed database
#
# A level's script sets its table and sources this file. Every row joins a spare cell's pin to a net:
# an existing net found by query, or a new net of the ECO. A used spare's inputs leave the cluster's tie
# net, and its output drives the pins that move. The patched layout is written as DEF with its wires as
# they were, with the list of spares used and, for every net whose pins changed, its kept, lost and
# gained pins, from which the routing steps decide what each net needs.

set block [ord::get_db_block]
set eco_nets {}
set eco_used {}
array set eco_pins {}

proc eco_fail {message} {
    puts "ECO: FAIL: $message"
    exit 1
}

# Note a net whose pins change, with its pins before the change
# A pin is given by its metal shapes in the layout, which the routing steps match against the wires.
proc eco_pin_shapes {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach pin [[$term getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getType] ne "ROUTING"} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set xs [list [$shape xMin] [$shape xMax]]
            set ys [list [$shape yMin] [$shape yMax]]
            if {$orient in {MY R180}} {
                set xs [lmap x $xs {expr {$width - $x}}]
            }
            if {$orient in {MX R180}} {
                set ys [lmap y $ys {expr {$height - $y}}]
            }
            if {$orient ni {R0 MX MY R180}} {
                eco_fail "[$inst getName] has orientation $orient"
            }
            lappend shapes [list $layer [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
                [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
        }
    }
    if {![llength $shapes]} {
        eco_fail "[$inst getName]/[[$term getMTerm] getName] has no metal shape"
    }
    return $shapes
}

proc eco_pin_list {net} {
    set pins {}
    foreach term [$net getITerms] {
        foreach shape [eco_pin_shapes $term] {
            lappend pins [list "[[$term getInst] getName]/[[$term getMTerm] getName]" {*}$shape]
        }
    }
    return $pins
}

proc eco_touch {net} {
    global eco_nets eco_pins
    if {[$net getName] ni $eco_nets} {
        lappend eco_nets [$net getName]
        set eco_pins([$net getName]) [eco_pin_list $net]
    }
}

# Find a patch point's net by name and polarity
# The root is the matching net whose driver takes no input from another match of the same point: a
# buffered or inverted copy of a point never stands in for it.
proc eco_point {name polarity} {
    global points block
    if {![info exists points($name)]} {
        eco_fail "no patch point $name"
    }
    set matches {}
    foreach match $points($name) {
        lappend matches [lindex $match 0]
    }
    set roots {}
    foreach match $points($name) {
        lassign $match net_name match_polarity
        if {$match_polarity ne $polarity} {
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            eco_fail "patch point $name: no net $net_name"
        }
        set copy 0
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in $matches} {
                    set copy 1
                }
            }
        }
        if {!$copy} {
            lappend roots $net
        }
    }
    if {[llength $roots] != 1} {
        eco_fail "patch point $name has [llength $roots] $polarity roots"
    }
    return [lindex $roots 0]
}

# Find or make a net: {point NAME POLARITY}, {pin INSTANCE PIN} or a new net's name
proc eco_net {spec} {
    global block
    switch [lindex $spec 0] {
        point {
            return [eco_point [lindex $spec 1] [lindex $spec 2]]
        }
        pin {
            set inst [$block findInst [lindex $spec 1]]
            if {$inst eq "NULL"} {
                eco_fail "no instance [lindex $spec 1]"
            }
            set net [[$inst findITerm [lindex $spec 2]] getNet]
            if {$net eq "NULL"} {
                eco_fail "[lindex $spec 1]/[lindex $spec 2] is not connected"
            }
            return $net
        }
        default {
            set net [$block findNet $spec]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $spec]
                $net setSigType SIGNAL
            }
            return $net
        }
    }
}

# Join a spare's pin to a net
proc eco_join {instance pin spec} {
    global block eco_used
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || ![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} $instance -> cluster kind]} {
        eco_fail "$instance is not a spare cell"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        eco_fail "$instance has no pin $pin"
    }
    # Spares are kept from the repairs by dont_touch, which also stops an edit
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        if {[$term isInputSignal] && ![string match spare_${cluster}_low [$old getName]]} {
            eco_fail "$instance/$pin is on [$old getName], not on its cluster's tie net"
        }
        eco_touch $old
        $term disconnect
    }
    set net [eco_net $spec]
    $net setDoNotTouch 0
    eco_touch $net
    $term connect $net
    lappend eco_used [list $instance $cluster $kind $pin [$net getName]]
}

# Move every load of a net, or the loads named, to another net
proc eco_move_loads {from_spec to_spec {only {}}} {
    global block
    set from [eco_net $from_spec]
    set to [eco_net $to_spec]
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    eco_touch $from
    eco_touch $to
    set moved 0
    foreach term [$from getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        if {[string match spare_* [[$term getInst] getName]]} {
            continue
        }
        if {$only ne {} && $name ni $only} {
            continue
        }
        $term disconnect
        $term connect $to
        incr moved
    }
    if {$moved == 0} {
        eco_fail "no load moved from [$from getName]"
    }
    puts "ECO: moved $moved loads from [$from getName] to [$to getName]"
}

# Find the pins of a register's fan-in cone that sit on the nets named
# The walk goes back from the registers' D pins through gates until it reaches a named net. An inner
# net of the cone must drive nothing outside it, so that moving the cone's inputs changes the cone alone.
proc eco_cone_pins {registers stop_nets} {
    global block
    set found {}
    set inner {}
    set todo {}
    foreach register $registers {
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            eco_fail "no register $register"
        }
        lappend todo [$inst findITerm D]
    }
    while {[llength $todo]} {
        set term [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set net [$term getNet]
        if {$net eq "NULL"} {
            eco_fail "[[$term getInst] getName]/[[$term getMTerm] getName] is not connected"
        }
        if {[$net getName] in $stop_nets} {
            lappend found [list [[$term getInst] getName] [[$term getMTerm] getName] [$net getName]]
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            eco_fail "the cone of $registers reaches [$net getName], which no gate drives"
        }
        if {[$net getName] in $inner} {
            continue
        }
        lappend inner [$net getName]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend todo $input
            }
        }
    }
    foreach name $inner {
        foreach other [[$block findNet $name] getITerms] {
            if {[$other isInputSignal] && [[$other getInst] findITerm D] ne "NULL" &&
                [[$other getInst] getName] in $registers} {
                continue
            }
            if {[$other isInputSignal]} {
                set load [$other getInst]
                set in_cone 0
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] in $inner} {
                        set in_cone 1
                    }
                }
                if {!$in_cone} {
                    eco_fail "inner net $name of the cone of $registers also drives [$load getName]"
                }
            }
        }
    }
    return $found
}

# Find the input of a point's driving gate that has the most setup slack
# A qualifying gate on that input leaves the point's latest path as it was.
proc eco_slack_input {spec} {
    set net [eco_net $spec]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq ""} {
        eco_fail "[$net getName] has no driving gate"
    }
    set best ""
    set best_slack ""
    foreach term [$driver getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set pin_name "[$driver getName]/[[$term getMTerm] getName]"
        set slack [get_property [get_pins $pin_name] slack_max]
        puts [format "ECO: %s on %s has %.1f ps of setup slack" $pin_name [[$term getNet] getName] $slack]
        if {$best eq "" || $slack > $best_slack} {
            set best [list [$driver getName] [[$term getMTerm] getName]]
            set best_slack $slack
        }
    }
    return $best
}

# Move an existing cell's input pin to another net
proc eco_move_pin {instance pin spec} {
    global block
    set inst [$block findInst $instance]
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set net [eco_net $spec]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    eco_touch $old
    eco_touch $net
    $term disconnect
    $term connect $net
    puts "ECO: moved $instance/$pin from [$old getName] to [$net getName]"
}

# Write the patched layout, the spares used and each changed net's pins
# A pin is kept, lost or gained against the net's pins before the ECO, with its box in DEF units.
proc eco_finish {} {
    global block eco_nets eco_used eco_pins
    set out [open $::env(ECO2_USED) w]
    puts $out "# spares used by ECO 2, written by the ECO script"
    puts $out "instance,cluster,kind,pin,net"
    foreach row $eco_used {
        puts $out [join $row ,]
    }
    close $out
    set out [open $::env(ECO2_CHANGES) w]
    puts $out "# net pin kept|lost|gained layer xmin ymin xmax ymax, written by the ECO script"
    foreach name [lsort $eco_nets] {
        set before {}
        foreach pin $eco_pins($name) {
            dict lappend before [lindex $pin 0] [lrange $pin 1 end]
        }
        set after {}
        foreach pin [eco_pin_list [$block findNet $name]] {
            dict lappend after [lindex $pin 0] [lrange $pin 1 end]
        }
        dict for {pin shapes} $before {
            foreach box $shapes {
                puts $out "$name $pin [expr {[dict exists $after $pin] ? "kept" : "lost"}] $box"
            }
        }
        dict for {pin shapes} $after {
            if {![dict exists $before $pin]} {
                foreach box $shapes {
                    puts $out "$name $pin gained $box"
                }
            }
        }
    }
    close $out
    puts "ECO: [llength [lsort -unique [lmap row $eco_used {lindex $row 0}]]] spares used, [llength $eco_nets] nets changed"
    write_def $::env(ECO2_DEF)
}
