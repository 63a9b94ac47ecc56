# Stateful unit partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock slew
set_max_transition -clock_path 80 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register array has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Functional mode keeps the scan multiplexers on their data inputs and the clock gates on their enables.
# The scan enable is static here, so its paths to the flops are not timed at the core clock.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# A session that writes timing views sets SDC_NO_DRIVERS, because a view would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Delays count from the mean clock arrival at the registers
set core [at_mean_arrival clk]

# Packet and control-plane fields, west edge
set west_fields [get_ports {pkt_valid pkt_slot* pkt_index* pkt_opa* pkt_opb* cp_valid cp_write cp_space cp_addr* cp_half_enable*}]
set_input_delay {*}$core -max 250 $west_fields
set_input_delay {*}$core -min -50 $west_fields

# Broadcast immediate and write data, west edge
set west_words [get_ports {pkt_imm* cp_wdata*}]
set_input_delay {*}$core -max 350 $west_words
set_input_delay {*}$core -min -50 $west_words

# Control-plane answer, west edge
set west_outputs [get_ports cp_* -filter "direction == output"]
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min -50 $west_outputs

# Results, east edge
set east_outputs [get_ports res_*]
set_output_delay {*}$core -max 380 $east_outputs
set_output_delay {*}$core -min -50 $east_outputs

# Reset and scan, south edge
set south_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 360 $south_inputs
set_input_delay {*}$core -min -50 $south_inputs
set south_outputs [get_ports scan_out*]
set_output_delay {*}$core -max 400 $south_outputs
set_output_delay {*}$core -min -50 $south_outputs
