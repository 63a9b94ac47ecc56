# Timing repair on the global routes

# Repair setup and hold without the design repair
# The slew, capacitance and fanout limits were repaired at placement and after the tree, so the stock
# step's incremental repair is skipped and only the timing repair runs here.
estimate_parasitics -global_routing
global_route -start_incremental

# Balance the gated branches on the routes
# Routing slows a gated branch more than the placement estimate that balanced it after the tree, so the
# late branches are moved again before the hold repair pads their paths.
source [file join [file dirname [info script]] clock_branches.tcl]
balance_gates 5 global_routing
set arrivals [lmap pin [core_register_pins] { late_arrival $pin }]
puts [format "Clock report: top registers at %.1f to %.1f ps, mean %.1f ps at SS on the global routes" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the guides again for the nets that the repair changed
write_guides $::env(RESULTS_DIR)/route.guide
