# Write the ECO's routed DEF as the fill stage of its flow variant

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_ROUTED_DEF)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO2_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
