# Partition constraints, scan shift

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode
# Hold the test controls high, so that every clock gate stays open and resets come straight from the reset pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every timed port
set timed_inputs [get_ports {pix_data[*] pix_valid pix_sof wr_valid wr_slot[*] wr_index[*] rd_valid rd_slot[*] cfg_valid cfg_op[*] cfg_addr[*] cfg_data[*] out_ready rst_n scan_in[*]}]
set timed_outputs [get_ports {rd_done out_valid out_data[*] out_last scan_out[*]}]
set_input_delay {*}$core_outside -max 10.0 $timed_inputs
set_input_delay {*}$core_outside -min 0.0 $timed_inputs
set_output_delay {*}$core_outside -max 10.0 $timed_outputs
set_output_delay {*}$core_outside -min 0.0 $timed_outputs
