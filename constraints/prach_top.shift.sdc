# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift holds scan_en and test_mode high: every flop takes its scan input, every clock gate
# is open, and rst_n drives the internal reset past the synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
set inputs [get_ports {tone* report_ready rst_n scan_en test_mode scan_in*}]
set outputs [get_ports {report_valid report_data* scan_out*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# The tester holds rst_n steady through shift, and it has no timed relation to clk, so removal
# is not checked. Its paths are bounded to 7,000 ps, the tester's 3,000 ps included, which
# leaves time for the bypassed reset to spread along the strip.
set_max_delay 7000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
