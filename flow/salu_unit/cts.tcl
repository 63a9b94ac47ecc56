# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um. The tree's wires run on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5

# Take the register arrays off the clock
# Their rclk and wclk pins would pull the tree into a branch of its own. They are taken off the clock
# net here and join an early tap once the register tree is built (post_cts.tcl).
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set term [$inst findITerm $pin]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
            incr taken
        }
    }
}
puts "Clock tree: $taken register-array clock pins taken off the clock net"
