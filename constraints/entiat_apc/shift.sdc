# Top, scan shift

source /opt/signoff/sdc.tcl

# Core, register port and test clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set_clock_uncertainty -setup 600 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Shift phases
# Gate k passes the test clock pulse that ends count value k, so phase k rises k test clock periods
# after phase 0 and every phase repeats each four periods.
for {set phase 0} {$phase < 4} {incr phase} {
  set first [expr {2 * $phase + 1}]
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins u_test_clocks.u_gate$phase.u_icg/GCLK]
  set_clock_uncertainty -setup 300 [get_clocks shift_clk$phase]
  set_clock_uncertainty -hold 10 [get_clocks shift_clk$phase]
}

# Test controls
# Both are static in every mode, so case analysis stands in for their timing.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan flops in shift
# Every scan flop takes SI while scan_en is high. The library's checks on D apply only while SE is low, a
# condition that the timer does not draw from case analysis, so those checks are disabled in this mode.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports at 40% of the phase of the strip that serves them
# The west strip is phase 0, the register port phase 1 and the east strip phase 3.
set phase0 [at_mean_arrival shift_clk0]
set phase1 [at_mean_arrival shift_clk1]
set phase2 [at_mean_arrival shift_clk2]
set phase3 [at_mean_arrival shift_clk3]
set west_inputs [get_ports {beam_valid beam_data* beam_id* beam_last elem_in*}]
set_input_delay {*}$phase0 -max 4000 $west_inputs
set_input_delay {*}$phase0 -min 0 $west_inputs
set_output_delay {*}$phase0 -max 4000 [get_ports beam_ready]
set_output_delay {*}$phase0 -min 0 [get_ports beam_ready]
set east_outputs [get_ports {result_valid result_data* result_id* result_last result_exp* elem_out*}]
set_input_delay {*}$phase3 -max 4000 [get_ports result_ready]
set_input_delay {*}$phase3 -min 0 [get_ports result_ready]
set_output_delay {*}$phase3 -max 4000 $east_outputs
set_output_delay {*}$phase3 -min 0 $east_outputs
set south_inputs [get_ports {rst_n reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$phase1 -max 4000 $south_inputs
set_input_delay {*}$phase1 -min 0 $south_inputs
set_output_delay {*}$phase1 -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$phase1 -min 0 [get_ports {reg_ack reg_rdata*}]

# Resets in shift
# In the test modes a reset port drives the core's and the port's resets directly. Interface has the tester
# change it only while test_clk is stopped, and start test_clk again no sooner than 40 ns after the change,
# so its paths get four shift cycles, and hold is checked at the launch edge. The bench asserts that rule.
set_multicycle_path -setup 4 -from [get_ports {rst_n reg_rst_n}]
set_multicycle_path -hold 3 -from [get_ports {rst_n reg_rst_n}]

# Scan ports against the phase of their chain
source constraints/entiat_apc/scan_phases.tcl
set scan_ports [get_ports scan_in*]
for {set port 0} {$port < [llength $scan_ports]} {incr port} {
  set outside [set phase[scan_port_phase $port]]
  set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$port\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$port\]"]
  set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$port\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$port\]"]
}

# Test phase at 40% of the test clock
set test_outside [at_mean_arrival test_clk]
set_output_delay {*}$test_outside -max 1000 [get_ports test_phase]
set_output_delay {*}$test_outside -min 0 [get_ports test_phase]
