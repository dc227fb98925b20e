# Lane, layout constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Lane links, configuration, status and reset
set data_inputs [get_ports {rst_n beam_valid beam_data* beam_last beam_commit result_ready cfg_*}]
set data_outputs [get_ports {beam_ready result_valid result_data* result_last result_exp* stat_*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 550 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports and test controls
# test_mode and scan_en stay free here, so that shift paths are timed at the core clock and get hold repair.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test_mode and scan_en change only while the tester holds test_clk, so their trees and the operand holds
# that they drive get four core clock periods here and no hold check. The mode constraints fix both by
# case analysis.
set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
