# nvme_tx_digest, scan shift at 100 MHz (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro Liberty has a typical corner only, so its delays carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test pins
# The tester holds scan_en high for the whole shift, and scan_mode high so that each
# synchronized reset follows its reset port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Main domain ports, scan chains 0 to 14 among them
set main_in [get_ports {
    rst_n s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_queue[*]
    s_axis_seq[*] s_axis_replay m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set main_out [get_ports {
    s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_queue[*]
    m_axis_seq[*] m_axis_error scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$main_clock -max 2000 $main_in
set_input_delay {*}$main_clock -min 0 $main_in
set_output_delay {*}$main_clock -max 2000 $main_out
set_output_delay {*}$main_clock -min 0 $main_out

# Ring domain ports, scan chain 15 among them
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_clock -max 2000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 2000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# Node address strap
# ring_node_id is tied at the chip level and never changes, so it is bounded by one ring_clk
# period rather than timed to a clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Ring crossing
# No scan chain crosses between the domains, and the functional crossings keep their
# synchronizers, so they keep the functional bound and hold exception, at one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds from clk to ring_clk.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
