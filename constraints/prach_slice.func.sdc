source constraints/budgets/prach_slice.tcl

# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The top's tree reaches the clk pin at a latency budgeted for each corner, and
# every timing session loads exactly one corner, so the role picks the figure.
set_clock_latency -source $clock_latency($::env(SIGNOFF_ROLE)) [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, used at every corner, so they
# carry 10% each way in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode: scan_en low makes every scan flop take D and every clock
# gate follow its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TONE BUS
set_input_delay {*}$outside -min [lindex $input_budget(tone) 0] [get_ports tone_*]
set_input_delay {*}$outside -max [lindex $input_budget(tone) 1] [get_ports tone_*]
set_input_delay {*}$outside -min [lindex $input_budget(tone_data) 0] [get_ports tone_data*]
set_input_delay {*}$outside -max [lindex $input_budget(tone_data) 1] [get_ports tone_data*]

# PARTIAL-SUM HOPS
set_input_delay {*}$outside -min [lindex $input_budget(psum_in) 0] [get_ports psum_in_*]
set_input_delay {*}$outside -max [lindex $input_budget(psum_in) 1] [get_ports psum_in_*]
set_output_delay {*}$outside -min [lindex $output_budget(psum_out) 0] [get_ports psum_out_*]
set_output_delay {*}$outside -max [lindex $output_budget(psum_out) 1] [get_ports psum_out_*]

# CONFIGURATION, STATUS AND STRAP
set_input_delay {*}$outside -min [lindex $input_budget(cfg) 0] [get_ports cfg_*]
set_input_delay {*}$outside -max [lindex $input_budget(cfg) 1] [get_ports cfg_*]
set_output_delay {*}$outside -min [lindex $output_budget(status) 0] [get_ports status_*]
set_output_delay {*}$outside -max [lindex $output_budget(status) 1] [get_ports status_*]
set_input_delay {*}$outside -min [lindex $input_budget(strap) 0] [get_ports slice_id*]
set_input_delay {*}$outside -max [lindex $input_budget(strap) 1] [get_ports slice_id*]

# RESET
set_input_delay {*}$outside -min [lindex $input_budget(reset) 0] [get_ports rst_n]
set_input_delay {*}$outside -max [lindex $input_budget(reset) 1] [get_ports rst_n]

# SCAN
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min [lindex $input_budget(scan) 0] $scan_inputs
set_input_delay {*}$outside -max [lindex $input_budget(scan) 1] $scan_inputs
set_output_delay {*}$outside -min [lindex $output_budget(scan) 0] [get_ports scan_out*]
set_output_delay {*}$outside -max [lindex $output_budget(scan) 1] [get_ports scan_out*]
