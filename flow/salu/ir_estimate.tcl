# Static IR estimate of the top grid

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give each layer its sheet resistance
# The extraction figures per um of minimum width give ohms per square. M8 and M9 have none in the kit,
# so they take M7's, as sign-off does. Cuts are in ohms each.
foreach {layer per_um} {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311} {
    set routing [$tech findLayer $layer]
    $routing setResistance [expr {$per_um * [$routing getWidth] / double($dbu)}]
}
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}

# Read each instance's power from the sign-off run
# The run lists Liberty power alone, so each macro gets the power that the specification assumes for it,
# and each partition the total of its own run. A partition's load is spread over all its supply pins here,
# rather than sunk at the middle of each.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set powers [open $::env(IR_POWERS)]
gets $powers header
set total 0.0
set count 0
while {[gets $powers line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage watts
    if {![dict exists $by_name $name]} {
        utl::error FLW 980 "Power for $name, which the database does not hold"
    }
    set inst [$block findInst [dict get $by_name $name]]
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(IR_MACRO_MW) $master]} {
        set watts [expr {$watts + 1e-3 * [dict get $::env(IR_MACRO_MW) $master]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr count
}
close $powers
if {$count == 0} {
    utl::error FLW 981 "No instance power in $::env(IR_POWERS)"
}
puts [format "IR estimate: %d instances, %.2f mW" $count [expr {$total * 1e3}]]

# Feed each rail at its bump pads and solve
set limit $::env(IR_LIMIT_PCT)
set volts $::env(IR_VOLTS)
set worst 0.0
foreach net {VDD VSS} {
    set feeds [open $::env(IR_FEEDS)]
    set file [open $net.vsrc.csv w]
    set points 0
    while {[gets $feeds line] >= 0} {
        lassign [split $line ,] rail x y size
        if {$rail ne $net} {
            continue
        }
        puts $file "$x, $y, $size, [expr {$net eq "VDD" ? $volts : 0.0}]"
        incr points
    }
    close $feeds
    close $file
    if {$points == 0} {
        utl::error FLW 982 "No feed point for $net in $::env(IR_FEEDS)"
    }
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
    analyze_power_grid -net $net -vsrc $net.vsrc.csv -voltage_file $net.voltage.csv

    # Find the worst instance pin
    set voltages [open $net.voltage.csv]
    gets $voltages
    set drop 0.0
    set at ""
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields 5]
        set here [expr {$net eq "VDD" ? $volts - $value : $value}]
        if {$here > $drop} {
            set drop $here
            set at "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $voltages
    set percent [expr {100.0 * $drop / $volts}]
    puts [format "IR estimate: %s drops %.1f mV (%.2f%%) at %s, from %d feed points" $net [expr {$drop * 1e3}] $percent $at $points]
    set worst [expr {max($worst, $percent)}]
}

if {$worst > $limit} {
    puts [format "IR estimate: FAIL, %.2f%% against %.1f%%" $worst $limit]
    exit 1
}
puts [format "IR estimate: PASS, %.2f%% against %.1f%%" $worst $limit]
