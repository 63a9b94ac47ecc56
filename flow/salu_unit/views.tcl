# Partition timing view and abstract

# Load one corner
# The register arrays have a typical view only, which every corner takes with the constraints' 10%
# derate, as in sign-off.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints as after the tree
# SDC_NO_DRIVERS leaves out the port drivers, which the model would otherwise count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    utl::error FLW 961 "Write the views with SDC_NO_DRIVERS set"
}
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
# The model holds the tree's own latency, and no source latency.
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/salu_unit_$corner.lib
write_timing_model -library_name salu_unit_$corner -cell_name salu_unit $view
puts "View: $view, [llength [get_ports *]] ports, worst setup [format %.1f [worst_slack -max]] ps and hold [format %.1f [worst_slack -min]] ps at this corner"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    set abstract $::env(VIEW_DIR)/salu_unit.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    puts "View: $abstract"
}
