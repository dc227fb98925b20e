# Top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set_clock_uncertainty -setup 600 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Test clock
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Test controls
# Both are static in every mode, so case analysis stands in for their timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Beam link
set core_outside [at_mean_arrival clk]
set beam_inputs [get_ports {beam_valid beam_data* beam_id* beam_last}]
set_input_delay {*}$core_outside -max 450 $beam_inputs
set_input_delay {*}$core_outside -min 0 $beam_inputs
set_output_delay {*}$core_outside -max 450 [get_ports beam_ready]
set_output_delay {*}$core_outside -min 0 [get_ports beam_ready]

# Result link
set result_outputs [get_ports {result_valid result_data* result_id* result_last result_exp*}]
set_input_delay {*}$core_outside -max 400 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Element bus
set_input_delay {*}$core_outside -max 500 [get_ports elem_in*]
set_input_delay {*}$core_outside -min 0 [get_ports elem_in*]
set_output_delay {*}$core_outside -max 500 [get_ports elem_out*]
set_output_delay {*}$core_outside -min 0 [get_ports elem_out*]

# Core reset and scan ports at 40% of the core clock
# The scan output gates hold every scan_out low in this mode, where scan_en is 0.
set_input_delay {*}$core_outside -max 400 [get_ports {rst_n scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Register port
set port_outside [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_outside -max 8000 $port_inputs
set_input_delay {*}$port_outside -min 0 $port_inputs
set_output_delay {*}$port_outside -max 8000 $port_outputs
set_output_delay {*}$port_outside -min 0 $port_outputs

# Scan inputs reach no register's state in this mode, where every scan flop selects its functional input.
# The lanes' timing views still carry setup arcs at their scan_in pins, so the paths from the pins get the
# same four core clock periods. The equivalence check of the placed lane, with scan_en held at 0, proves
# the lane's function independent of scan_in, and the bench drives scan_in at random in every functional
# cycle of every run, on the RTL and on the netlists.
set_multicycle_path -setup 4 -from [get_ports scan_in*]
set_multicycle_path -hold 3 -from [get_ports scan_in*]

# Test phase at 40% of the test clock
set test_outside [at_mean_arrival test_clk]
set_output_delay {*}$test_outside -max 1000 [get_ports test_phase]
set_output_delay {*}$test_outside -min 0 [get_ports test_phase]

# Reset assertion at the link and port outputs
# beam_ready, result_valid and reg_ack drop as soon as a reset asserts, through the synchronizers'
# asynchronous set pins. With test_mode held at 0 the bypass is cut, and the sign-off's timer finds no
# path from the reset ports to these outputs, so no bound is given here; the layout constraints keep the
# bypass's paths.

# Crossings between the register port and the core
# Every signal that crosses passes a synchronizer or is held stable by the four-phase handshake, so only
# the wire and cell delay is bounded and no hold check applies. The port's held address, data and
# direction change at the port clock edge that raises the request, and the core uses them only once the
# request has passed both synchronizer stages, two core clock edges after its first sample at the
# earliest, so paths into the core get one and a half core clock periods. Paths into the port get one.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1500
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan inputs into the port clock's registers
# A chain that begins in the register port starts on a flip-flop of the port clock. The chains are
# stitched by location in the layout, so whether a chain begins there depends on the layout (run 18: one
# did; run 23: none), and the synthesized netlist, which has no scan flip-flop, has no such path. The bound
# is set on the scan inputs that have a timed path into a port clock register, and only where there are any.
set scan_port_starts {}
foreach path [find_timing_paths -from [get_ports -quiet scan_in*] -to [get_clocks reg_clk] -group_path_count 1000 -endpoint_path_count 1] {
  lappend scan_port_starts [get_full_name [get_property $path startpoint]]
}
set scan_port_starts [get_ports -quiet [lsort -unique $scan_port_starts]]
if {[llength $scan_port_starts] > 0} {
  # The scan input reaches no state in this mode (see the scan input paths above), so its bound is four core clock periods.
  set_max_delay -ignore_clock_latency -from $scan_port_starts -to [get_clocks reg_clk] 4000
}

# The core reset's input delay counts from the core clock's mean arrival at its registers, which the
# crossing bound above would count against the bound too. Its way into the register port, through
# u_port_core_reset, gets the same period inside the die on top of its 400 ps outside and that arrival.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk] [expr {1400 + [mean_clock_arrival clk]}]
