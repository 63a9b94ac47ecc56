# Timing repair on the global routes

# Repair setup and hold without the design repair
# The stock step's design repair buffers every net that runs into or over a partition for sharper edges
# than any limit asks (about 12,000 buffers, which overflowed the routes), so the flow skips it and runs
# the timing repair alone here. The limits were met at the tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the guides again for the nets that the repair changed
write_guides $::env(RESULTS_DIR)/route.guide
