# Stage timing view and abstract

# Load one corner
# The partitions are timed by their own view of the same corner, and the memories by their typical
# view with the constraints' 10% derate.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the constraints as after the tree
# SDC_NO_DRIVERS leaves out the port drivers, which the model would otherwise count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    error "Write the stage views with SDC_NO_DRIVERS set"
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write the timing model
# The model holds the tree's own latency, and no source latency.
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/salu_$corner.lib
write_timing_model -library_name salu_$corner -cell_name salu $view
puts "View: $view, [llength [get_ports *]] ports, worst setup [format %.1f [worst_slack -max]] ps and hold [format %.1f [worst_slack -min]] ps at this corner"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    set abstract $::env(VIEW_DIR)/salu.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    puts "View: $abstract"
}
