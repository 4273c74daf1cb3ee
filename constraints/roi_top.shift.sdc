# Top constraints, scan shift

# Core and link clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode
# Hold the test controls high, so that every clock gate stays open and resets come straight from the reset pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# Core ports, with chains 0 to 18
set core_inputs [get_ports {pix_valid pix_sof pix_q*_data[*] dec_valid dec_data[*] dl_valid dl_data[*]}]
set core_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Link ports, with chain 19
set link_outputs [get_ports {lane*_valid lane*_data[*] lane*_last scan_out[19]}]
set_output_delay {*}$link_outside -max 10.0 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs
set_input_delay {*}$link_outside -max 10.0 [get_ports {lane*_ready scan_in[19]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {lane*_ready scan_in[19]}]

# Asynchronous resets
# Hold both reset pins inactive in shift. The test bypass takes them straight to every register, so a reset during
# shift would clear the chains, and the test program keeps them high.
set_case_analysis 1 [get_ports {core_rst_n link_rst_n}]

# Lane FIFO crossings
# Scan chains stay within one clock, and the FIFO paths between the clocks keep the bound they have in functional mode.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
