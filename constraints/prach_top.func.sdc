# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional mode holds both scan controls low, so every scan mux passes functional data and the
# internal reset comes from the synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TONE BUSES
set_input_delay {*}$outside -max 320 [get_ports tone*]
set_input_delay {*}$outside -min 0 [get_ports tone*]

# REPORT LINK
set_input_delay {*}$outside -max 400 [get_ports report_ready]
set_input_delay {*}$outside -min 0 [get_ports report_ready]
set_output_delay {*}$outside -max 400 [get_ports {report_valid report_data*}]
set_output_delay {*}$outside -min 0 [get_ports {report_valid report_data*}]

# SCAN AND TEST PORTS
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n has no timed relation to clk. It clears the synchronizer asynchronously and its release
# is retimed by the two stages, so removal is not checked. Its paths are bounded to two periods.
# The port budget counts from the flops' clock arrival (about 465 ps), which one period would
# leave no room for, and the reset is held for at least eight cycles.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
