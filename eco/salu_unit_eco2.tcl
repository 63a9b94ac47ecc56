# ECO 2 on the routed partition: compare operators 6 and 7 as strict greater-than

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(ECO2_FLOW) constraints.tcl]
read_spef $::env(ECO2_SPEF)
source $::env(ECO2_POINTS)
source [file join [file dirname [info script]] eco2_edit.tcl]

# Nets of a patch point, and the one of a polarity nearest a spare cell
proc point_nets {name} {
    global points
    return [lmap match $points($name) {lindex $match 0}]
}

proc point_polarity {name net_name} {
    global points
    foreach match $points($name) {
        if {[lindex $match 0] eq $net_name} {
            return [lindex $match 1]
        }
    }
    eco_fail "$net_name is not a net of $name"
}

proc tap {name polarity spare} {
    global points block
    set origin [[$block findInst $spare] getLocation]
    set best ""
    foreach match $points($name) {
        lassign $match net_name match_polarity
        if {$match_polarity ne $polarity} {
            continue
        }
        foreach term [[$block findNet $net_name] getITerms] {
            if {[$term isOutputSignal]} {
                set place [[$term getInst] getLocation]
                set distance [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net_name
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        eco_fail "$name has no $polarity net"
    }
    return $best
}

proc instruction_register {bit} {
    return "u_read.read_instruction\\\[$bit\\\]\$_DFF_P_"
}

proc opposite {polarity} {
    return [expr {$polarity eq "true" ? "inverted" : "true"}]
}

# Decoder pins of each source field
# The read-stage instruction register holds each compare's sources one-hot: source_a in bits 0 to 5 and
# source_b in bits 6 to 11 of compare 0, and the same at bit 17 for compare 1. Each decoder input that
# sits on a net of a field bit is noted with the bit and the net's polarity.
array set decoder {}
foreach compare {0 1} {
    foreach field {a b} {
        set first [expr {17 * $compare + ($field eq "a" ? 0 : 6)}]
        set registers {}
        for {set bit $first} {$bit < $first + 6} {incr bit} {
            lappend registers [instruction_register $bit]
        }
        set stop {}
        for {set bit 0} {$bit < 3} {incr bit} {
            foreach net_name [point_nets c${compare}_${field}${bit}] {
                lappend stop $net_name
                set bit_of($net_name) [list $bit [point_polarity c${compare}_${field}${bit} $net_name]]
            }
        }
        set found [eco_cone_pins $registers $stop]
        foreach pin $found {
            lassign $pin instance pin_name net_name
            lassign $bit_of($net_name) bit polarity
            lappend decoder($compare,$field,$bit,$polarity) [list $instance $pin_name]
        }
        puts "ECO: compare $compare source $field: [llength $found] decoder pins"
    }
}

# Drive a field bit's decoder pins from the exchanged bit
# Pins of the output's polarity take the output, and the others take the inverter's output.
proc drive_decoder {compare field bit net polarity inverter} {
    global decoder
    if {[info exists decoder($compare,$field,$bit,$polarity)]} {
        foreach pin $decoder($compare,$field,$bit,$polarity) {
            eco_move_pin {*}$pin $net
        }
    }
    set other [opposite $polarity]
    if {![info exists decoder($compare,$field,$bit,$other)]} {
        return
    }
    if {$inverter eq ""} {
        eco_fail "compare $compare source $field bit $bit needs an inverter"
    }
    set inverted eco2_c${compare}_${field}${bit}_${other}
    eco_join $inverter A $net
    eco_join $inverter Y $inverted
    foreach pin $decoder($compare,$field,$bit,$other) {
        eco_move_pin {*}$pin $inverted
    }
}

# Exchange one bit of a compare's two source fields
# The select is the compare's operator 6 or 7. Three forms share the clusters: an AOI22 (inverting),
# three NAND2 functions (an OAI21 with A2 left on the tie net is one) and three NOR2 functions (an AOI21
# with A1 and A2 joined is one); each is followed by an inverter where the decoder uses both polarities.
proc exchange {compare field bit polarity form cells} {
    set other [expr {$field eq "a" ? "b" : "a"}]
    set own [tap c${compare}_${field}${bit} $polarity [lindex $cells 0]]
    set swapped [tap c${compare}_${other}${bit} $polarity [lindex $cells 0]]
    set greater eco2_c${compare}_greater
    set greater_n eco2_c${compare}_greater_n
    set name eco2_c${compare}_${field}${bit}
    switch $form {
        aoi22 {
            lassign $cells aoi22 inverter
            set out ${name}_[opposite $polarity]
            eco_join $aoi22 A1 $greater
            eco_join $aoi22 A2 $swapped
            eco_join $aoi22 B1 $greater_n
            eco_join $aoi22 B2 $own
            eco_join $aoi22 Y $out
            drive_decoder $compare $field $bit $out [opposite $polarity] $inverter
        }
        nand {
            lassign $cells first second last inverter
            set out ${name}_$polarity
            eco_join $first A $own
            eco_join $first B $greater_n
            eco_join $first Y ${name}_keep
            eco_join $second A $swapped
            eco_join $second B $greater
            eco_join $second Y ${name}_take
            eco_join $last A1 ${name}_keep
            eco_join $last B ${name}_take
            eco_join $last Y $out
            drive_decoder $compare $field $bit $out $polarity $inverter
        }
        nor {
            lassign $cells first second last inverter
            set out ${name}_$polarity
            eco_join $first A $own
            eco_join $first B $greater
            eco_join $first Y ${name}_keep
            eco_join $second A $swapped
            eco_join $second B $greater_n
            eco_join $second Y ${name}_take
            eco_join $last A1 ${name}_keep
            eco_join $last A2 ${name}_keep
            eco_join $last B ${name}_take
            eco_join $last Y $out
            drive_decoder $compare $field $bit $out $polarity $inverter
        }
    }
}

# Decode operators 6 and 7 of each compare
# greater is op2 and op1; compare 0 takes its complement from both operator bits at once, and compare 1,
# whose op1 has only its complement, from an inverter.
eco_join spare_c07_nor2_0 A [tap c0_op2 inverted spare_c07_nor2_0]
eco_join spare_c07_nor2_0 B [tap c0_op1 inverted spare_c07_nor2_0]
eco_join spare_c07_nor2_0 Y eco2_c0_greater
eco_join spare_c07_inv_1  A eco2_c0_greater
eco_join spare_c07_inv_1  Y eco2_c0_greater_n
eco_join spare_c08_nor2_0 A [tap c1_op2 inverted spare_c08_nor2_0]
eco_join spare_c08_nor2_0 B [tap c1_op1 inverted spare_c08_nor2_0]
eco_join spare_c08_nor2_0 Y eco2_c1_greater
eco_join spare_c08_inv_2  A eco2_c1_greater
eco_join spare_c08_inv_2  Y eco2_c1_greater_n

# Exchange the source fields
# Each bit pair takes the polarity whose nets need the fewest new branches from wires on held layers.
#        compare field bit polarity form   cells
exchange 0 a 0 inverted aoi22 {spare_c06_aoi22_0 spare_c06_inv_0}
exchange 0 b 0 inverted aoi22 {spare_c06_aoi22_1 spare_c06_inv_1}
exchange 0 a 2 inverted nand  {spare_c06_nand2_0 spare_c06_nand2_1 spare_c06_oai21_0 spare_c06_inv_2}
exchange 0 b 2 inverted nor   {spare_c06_nor2_0 spare_c06_nor2_1 spare_c06_aoi21_0 spare_c06_inv_3}
exchange 0 a 1 inverted aoi22 {spare_c07_aoi22_0 spare_c07_inv_0}
exchange 0 b 1 inverted nand  {spare_c07_nand2_0 spare_c07_nand2_1 spare_c07_oai21_0 {}}
exchange 1 b 0 true     aoi22 {spare_c05_aoi22_0 spare_c05_inv_0}
exchange 1 b 2 true     aoi22 {spare_c05_aoi22_1 spare_c05_inv_1}
exchange 1 a 2 true     nand  {spare_c05_nand2_0 spare_c05_nand2_1 spare_c05_oai21_0 spare_c05_inv_2}
exchange 1 b 1 true     nor   {spare_c05_nor2_0 spare_c05_nor2_1 spare_c05_aoi21_0 spare_c05_inv_3}
exchange 1 a 0 true     aoi22 {spare_c08_aoi22_0 spare_c08_inv_0}
exchange 1 a 1 true     aoi22 {spare_c08_aoi22_1 spare_c08_inv_1}

# Add operator 6 to the signed compare
# signed = signed | greater & !op0, compare 0 from op0 and compare 1 from its complement.
set signed_0 [list pin [instruction_register 16] D]
set signed_1 [list pin [instruction_register 33] D]
eco_join spare_c08_inv_3   A $signed_0
eco_join spare_c08_inv_3   Y eco2_c0_signed_old_n
eco_join spare_c08_oai21_0 A1 eco2_c0_greater_n
eco_join spare_c08_oai21_0 A2 [tap c0_op0 true spare_c08_oai21_0]
eco_join spare_c08_oai21_0 B eco2_c0_signed_old_n
eco_join spare_c08_oai21_0 Y eco2_c0_signed
eco_move_pin [instruction_register 16] D eco2_c0_signed
eco_join spare_c08_aoi21_0 A1 eco2_c1_greater
eco_join spare_c08_aoi21_0 A2 [tap c1_op0 inverted spare_c08_aoi21_0]
eco_join spare_c08_aoi21_0 B $signed_1
eco_join spare_c08_aoi21_0 Y eco2_c1_signed_n
eco_join spare_c11_inv_0   A eco2_c1_signed_n
eco_join spare_c11_inv_0   Y eco2_c1_signed
eco_move_pin [instruction_register 33] D eco2_c1_signed

# Add operators 6 and 7 to the less test
# Compare 0's less test is an AO33 of !control & op2 & (op 0 or 4) and !control & signed & !op0. With its
# op-0-or-4 input on the existing term "not op 1 or 5", it gives !control & op in {2, 4, 6, 7} with no
# spare. Compare 1's gets less | greater & !control, which a control-plane access clears as before.
set less_0 {}
foreach term [[eco_net [list pin [instruction_register 13] D]] getITerms] {
    if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in [point_nets c0_op_0_or_4]} {
                lappend less_0 [list [[$term getInst] getName] [[$input getMTerm] getName]]
            }
        }
    }
}
if {[llength $less_0] != 1} {
    eco_fail "compare 0's less test has [llength $less_0] inputs on the op-0-or-4 term"
}
eco_move_pin {*}[lindex $less_0 0] [[eco_point c0_op_not_1_or_5 true] getName]
set less_1 [list pin [instruction_register 30] D]
eco_join spare_c11_inv_1   A $less_1
eco_join spare_c11_inv_1   Y eco2_c1_less_old_n
eco_join spare_c11_oai21_0 A1 eco2_c1_greater_n
eco_join spare_c11_oai21_0 A2 [tap control true spare_c11_oai21_0]
eco_join spare_c11_oai21_0 B eco2_c1_less_old_n
eco_join spare_c11_oai21_0 Y eco2_c1_less
eco_move_pin [instruction_register 30] D eco2_c1_less

eco_finish
