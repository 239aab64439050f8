# CORE CLOCK
create_clock -name core_clk -period 8.32 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: scan shift is off and the clock gates and reset synchronizer work normally.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses of the clock gates and the reset synchronizer are off.
set_case_analysis 0 [get_ports test_mode]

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
set outside [at_mean_arrival core_clk]

# Near station
set_input_delay {*}$outside -max 3.7 [get_ports {near_valid near_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {near_valid near_data[*]}]

# Far station
set_input_delay {*}$outside -max 4.2 [get_ports {far_valid far_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {far_valid far_data[*]}]

# Hit counts, configuration and orbit marker
set_input_delay {*}$outside -max 3.3 [get_ports {hit_valid hit_config hit_data[*] hit_orbit}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_config hit_data[*] hit_orbit}]

# Trigger words
set_output_delay {*}$outside -max 4.2 [get_ports {trig_valid trig_status trig_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {trig_valid trig_status trig_data[*]}]

# Scan chains
# Scan data ports carry nothing in this mode. Half a period keeps them timed so that no endpoint is left unconstrained.
set_input_delay {*}$outside -max 4.16 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.16 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and reaches only the synchronizer in this mode. Its recovery path is bounded to half a period
# and has no hold check, because the release is resynchronized.
set_max_delay 4.16 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# OCCUPANCY READ
# Bank read data is captured two cycles after the read is issued, and a bank is never accessed in the cycle between.
# Slow-corner clock-to-output of the 512x64 is 6.3 to 6.7 ns, which leaves under 1 ns in one cycle.
# The schedule assertions in bhd_occupancy check both conditions in every bench run.
set occupancy_banks [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set read_capture [get_cells *read_capture*]
set_multicycle_path -setup 2 -from $occupancy_banks -to $read_capture
set_multicycle_path -hold 1 -from $occupancy_banks -to $read_capture
