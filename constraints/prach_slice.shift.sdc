source constraints/budgets/prach_slice.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift uses the same tree as functional mode, so the pin latency is the same.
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
# Shift: scan_en high makes every scan flop take SI and opens every clock
# gate.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {tone_* psum_in_* cfg_* slice_id* rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min [lindex $shift_input_budget 0] $inputs
set_input_delay {*}$outside -max [lindex $shift_input_budget 1] $inputs
set_input_delay {*}$outside -min [lindex $shift_tone_data_budget 0] [get_ports tone_data*]
set_input_delay {*}$outside -max [lindex $shift_tone_data_budget 1] [get_ports tone_data*]
set_output_delay {*}$outside -min [lindex $shift_output_budget 0] [all_outputs]
set_output_delay {*}$outside -max [lindex $shift_output_budget 1] [all_outputs]
