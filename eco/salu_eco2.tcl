# ECO 2 on the routed top: SNAPSHOT is read-only

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_START)
read_sdc $::env(ECO2_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO2_SPEF)
source $::env(ECO2_POINTS)
source [file join [file dirname [info script]] eco2_edit.tcl]

# Qualify the SNAPSHOT hit with not-a-write
# The hit drives the local targets and the read-data select, so both see the qualified hit. The
# qualifying gate goes on the hit gate's input with the most slack, since the hit itself is on the
# read-data path, and the held write flag's register output is its complement. Cluster c20 is the
# clk-domain cluster beside the control block.
lassign [eco_slack_input {point hit_snapshot true}] hit_gate hit_pin
set hit_input [list pin $hit_gate $hit_pin]
#        spare               pin  net
eco_join spare_c20_nand2_0   A    $hit_input
eco_join spare_c20_nand2_0   B    {point write inverted}
eco_join spare_c20_nand2_0   Y    eco2_snapshot_write_n
eco_join spare_c20_inv_0     A    eco2_snapshot_write_n
eco_join spare_c20_inv_0     Y    eco2_snapshot_read
eco_move_pin $hit_gate $hit_pin eco2_snapshot_read

eco_finish
