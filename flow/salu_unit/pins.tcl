# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

proc port_names {pattern} {
    return [lmap port [get_ports $pattern] { get_name $port }]
}

# Packet and control-plane ports, west edge
# Each bus stays together in bit order. Valids, slots, indexes and the control-plane answer enter
# below the macro row, where the wires can run east at once. The wide operand and write-data buses
# take the edge beside the macros, where the port registers sit.
set macro_height [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set band [expr {$die_height - $macro_height - 1.2}]
set low_groups [list \
    [port_names pkt_valid] [port_names pkt_slot*] [port_names pkt_index*] \
    [port_names cp_valid] [port_names cp_write] [port_names cp_space] [port_names cp_addr*] \
    [port_names cp_half_enable*] [port_names cp_rvalid] [port_names cp_rdata*]]
foreach names $low_groups {
    set_io_pin_constraint -region left:0-$band -group -order -pin_names $names
}
set high_groups [list [port_names pkt_opa*] [port_names pkt_opb*] [port_names pkt_imm*] [port_names cp_wdata*]]
foreach names $high_groups {
    set_io_pin_constraint -region left:$band-$die_height -group -order -pin_names $names
}

# Results, east edge
foreach names [list [port_names res_valid] [port_names res_pred] [port_names res_data*]] {
    set_io_pin_constraint -region right:* -group -order -pin_names $names
}

# Clock, reset and scan, south edge
# The clock pin sits in the middle of the edge, below the middle of the partition's clock tree. Its
# centre is half a pin above the edge, so the pin lies inside the die like the pins that the placer puts.
set clock_pin {0.024 0.084}
set clock_x [expr {round($die_width / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -pin_size $clock_pin -location [list $clock_x [expr {[lindex $clock_pin 1] / 2.0}]]
set south [concat [port_names rst_n] [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -region bottom:* -pin_names $south
