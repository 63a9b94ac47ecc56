# Surat-SALU top, functional mode

# Core and APB clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
set_max_transition -clock_path 80 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Functional mode keeps scan shift and the reset and clock-gate bypasses off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# A session that writes timing views sets SDC_NO_DRIVERS, because a view would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Header slice, west edge
set header [get_ports hdr_*]
set_input_delay {*}$core -max 284 $header
set_input_delay {*}$core -min 0 $header

# Match result, north edge
set match [get_ports match_*]
set_input_delay {*}$core -max 356 $match
set_input_delay {*}$core -min 0 $match

# Results, east edge
set results [get_ports res_*]
set_output_delay {*}$core -max 320 $results
set_output_delay {*}$core -min 0 $results

# APB, south edge
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains, 30% of the period of their own clock
# Chains 0 to 14 are clocked by clk and chain 15 by pclk.
set apb_chain 15
set core_scan_in [get_ports scan_in* -filter "name != scan_in\[$apb_chain\]"]
set core_scan_out [get_ports scan_out* -filter "name != scan_out\[$apb_chain\]"]
set apb_scan_in [get_ports scan_in\[$apb_chain\]]
set apb_scan_out [get_ports scan_out\[$apb_chain\]]
set_input_delay {*}$core -max 240 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 240 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 1500 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 1500 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# Bridge from pclk to clk
set request_sync [get_cells u_control.u_request_sync.first*]
set held_request [get_cells {u_apb.request_address* u_apb.request_wdata* u_apb.request_write*}]
set copied_request [get_cells {u_control.address* u_control.wdata* u_control.write*}]
# The request level enters a two-flop synchronizer, so only its wire is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# The request synchronizer resolves the race between the clocks, so the request has no hold check.
set_false_path -hold -from [get_clocks pclk] -to $request_sync
# Address, data and direction are stable while the request is high and are copied two core cycles after it rises, so one core period bounds them.
set_max_delay 800 -ignore_clock_latency -from $held_request -to $copied_request
# The held access cannot change while the core side copies it, so it has no hold check.
set_false_path -hold -from $held_request -to $copied_request

# Bridge from clk to pclk
set ack_sync [get_cells u_apb.u_ack_sync.first*]
set core_flag_sync [get_cells u_apb.u_core_reset_sync.first*]
set held_answer [get_cells {u_control.read_data* u_control.error*}]
set answer [get_cells {u_apb.apb_prdata* u_apb.apb_pslverr*}]
# The acknowledge level enters a two-flop synchronizer, so only its wire is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_control.ack*] -to $ack_sync
# The acknowledge synchronizer resolves the race between the clocks, so the acknowledge has no hold check.
set_false_path -hold -from [get_cells u_control.ack*] -to $ack_sync
# The core-in-reset flag enters a two-flop synchronizer, so only its wire is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_core_reset.pipelined_n*] -to $core_flag_sync
# The core-in-reset synchronizer resolves the race between the clocks, so the flag has no hold check.
set_false_path -hold -from [get_cells u_core_reset.pipelined_n*] -to $core_flag_sync
# Read data and error are loaded with the acknowledge and held while it is high, and the APB side reads them two pclk cycles after it rises, so one core period bounds them.
set_max_delay 800 -ignore_clock_latency -from $held_answer -to $answer
# The held answer cannot change while the APB side takes it, so it has no hold check.
set_false_path -hold -from $held_answer -to $answer

# Asynchronous resets
set core_reset_sync [get_cells u_core_reset.u_sync.*]
set apb_reset_sync [get_cells {u_apb_reset.u_sync.* u_apb.u_core_reset_sync.*}]
# rst_n is asserted at any time and released through its synchronizer, so only its wire to the clear pins is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# The reset synchronizer takes the release on its own clock, so rst_n has no removal check.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
# presetn is asserted at any time and released through its synchronizers, so only its wire to the clear pins is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
# The reset synchronizers take the release on their own clock, so presetn has no removal check.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync
