# ECO 3 on the routed top: the core-in-reset synchronizer leaves presetn

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO2_START)
source [file join [file dirname [info script]] eco2_edit.tcl]

# Find the synchronizer's flops and the net that presetn reaches them by
set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_apb.u_core_reset_sync.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] != 2} {
    eco_fail "the core-in-reset synchronizer has [llength $flops] flops, not 2"
}
set clear_net [[[$block findInst [lindex $flops 0]] findITerm RESETN] getNet]
set apb_reset_flops 0
foreach term [$clear_net getITerms] {
    if {[string match {u_apb_reset.u_sync.*} [[$term getInst] getName]] && [[$term getMTerm] getName] eq "RESETN"} {
        incr apb_reset_flops
    }
}
if {$apb_reset_flops != 2} {
    eco_fail "[$clear_net getName] clears $apb_reset_flops flops of the APB reset synchronizer, so it is not presetn's net"
}

# Tie each flop's clear to the tie-high net of its own set pin
# Each flop already holds its set pin high through a tie cell beside it, so the clear joins that net
# and no cell is used.
foreach flop $flops {
    set set_net [[[$block findInst $flop] findITerm SETN] getNet]
    set tie ""
    foreach term [$set_net getITerms] {
        if {[$term isOutputSignal] && [string match TIEHI* [[[$term getInst] getMaster] getName]]} {
            set tie [$term getInst]
        }
    }
    if {$tie eq ""} {
        eco_fail "$flop/SETN is on [$set_net getName], which no tie-high cell drives"
    }
    eco_move_pin $flop RESETN [list pin $flop SETN]
}

eco_finish
