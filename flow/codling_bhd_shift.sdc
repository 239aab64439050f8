# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are held open and the reset bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester is given a fifth of the 40 ns shift period on each side.
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# Functional ports keep their system budgets during shift, so nothing is left unconstrained.
set_input_delay {*}$outside -max 3.7 [get_ports {near_valid near_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {near_valid near_data[*]}]
set_input_delay {*}$outside -max 4.2 [get_ports {far_valid far_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {far_valid far_data[*]}]
set_input_delay {*}$outside -max 3.3 [get_ports {hit_valid hit_config hit_data[*] hit_orbit}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_config hit_data[*] hit_orbit}]
set_output_delay {*}$outside -max 4.2 [get_ports {trig_valid trig_status trig_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {trig_valid trig_status trig_data[*]}]

# RESET
# rst_n is asynchronous. In test mode it drives every flop's reset directly, so its recovery paths are bounded to
# half the shift period and have no hold check, because the tester holds it inactive while the clock runs.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
