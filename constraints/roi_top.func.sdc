# Top constraints, functional mode

# Core and link clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name link_clk -period 6.666 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
# Hold the test controls low, so that clock gates follow their enables and resets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free with an input budget, so that hold repair also
# covers the shift paths from each register to the next one's scan input.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# Pixel interface
set pixel_inputs [get_ports {pix_valid pix_sof pix_q*_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# Decision and downlink interfaces
set west_inputs [get_ports {dec_valid dec_data[*] dl_valid dl_data[*]}]
set_input_delay {*}$core_outside -max 4.2 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# Lanes
set lane_outputs [get_ports {lane*_valid lane*_data[*] lane*_last}]
set_output_delay {*}$link_outside -max 3.0 $lane_outputs
set_output_delay {*}$link_outside -min 0.0 $lane_outputs
set_input_delay {*}$link_outside -max 3.0 [get_ports {lane*_ready}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {lane*_ready}]

# Scan ports
# Scan carries no function in this mode. Chains 0 to 18 take the core budgets and chain 19 the lane budgets, so that no port stays untimed.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4.2 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.2 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$link_outside -max 3.0 [get_ports {scan_in[19]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$link_outside -max 3.0 [get_ports {scan_out[19]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous resets
# Each reset pin asserts without a clock and is released through its synchronizers. Bound its paths to the synchronizers
# of both domains by the link period and drop their hold checks, since the pin has no clock relation to either domain.
# The inputs count from the clock's edge, not from its mean arrival, so that the bound covers the reset net alone.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock link_clk 0.0 [get_ports link_rst_n]
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# Lane FIFO crossings
# The Gray pointers pass two-flop synchronizers and the entries are read only after their pointer has crossed. Bound
# every path between the asynchronous clocks by the link period and drop the hold checks, which have no meaning there.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Scan enable in the flow
# scan_en changes only between shift and capture at the 40 ns test clocks, so the flow gives it the whole period.
# With the functional budget its fan-out tree to every scan register was the worst path, and at the top its paths to
# link_clk registers fell under the crossing bound.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

  # Leave the setup of scan_en at the link_clk registers out of the flow. The input counts from the core clock's
  # mean arrival, 4.7 ns into the tree, so the crossing bound cut the path short by 1.1 ns. The shift mode times it
  # at the test clocks, where both clocks run at 40 ns.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks link_clk]
}
