# Partition constraints, functional mode

# Core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
# Hold the test controls low, so that clock gates follow their enables and resets come from the boundary register.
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

# Pixel word
set_input_delay {*}$core_outside -max 3.6 [get_ports {pix_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pix_data[*]}]

# Frame controls
set_input_delay {*}$core_outside -max 4.3 [get_ports {pix_valid pix_sof}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pix_valid pix_sof}]

# Write and read commands
set command_inputs [get_ports {wr_valid wr_slot[*] wr_index[*] rd_valid rd_slot[*]}]
set_input_delay {*}$core_outside -max 4.5 $command_inputs
set_input_delay {*}$core_outside -min 0.0 $command_inputs
set_output_delay {*}$core_outside -max 4.5 [get_ports rd_done]
set_output_delay {*}$core_outside -min 0.0 [get_ports rd_done]

# Configuration bus
set config_inputs [get_ports {cfg_valid cfg_op[*] cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$core_outside -max 4.5 $config_inputs
set_input_delay {*}$core_outside -min 0.0 $config_inputs

# Output stream
set stream_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -max 4.5 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 4.5 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# Staged reset
set_input_delay {*}$core_outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$core_outside -max 4.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Scan enable in the flow
# scan_en changes only between shift and capture at the 40 ns test clocks, so the flow gives it the whole period.
# With the functional budget its fan-out tree to every scan register was the worst path, and at the top its paths to
# link_clk registers fell under the crossing bound.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
