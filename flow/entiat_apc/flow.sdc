# Top, layout constraints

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

# Clock muxes
# test_mode stays free here, so both the core clock and the gated test clock pass every group mux. The
# two never clock the design at once, which the groups state, and shift paths are timed at the core clock.
set_clock_groups -logically_exclusive -group [get_clocks {clk reg_clk}] -group [get_clocks test_clk]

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

# Core reset, test controls and scan ports at 40% of the core clock
set_input_delay {*}$core_outside -max 400 [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n test_mode scan_en scan_in*}]

# test_mode and scan_en change only while the tester holds test_clk, so their trees across the die get
# four core clock periods here and no hold check; the mode constraints fix both by case analysis.
set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# The register port's crossing bound below would otherwise give their paths into the port clock's
# registers one core clock period, which the static controls and the scan inputs never need.
set_false_path -setup -from [get_ports {test_mode scan_en scan_in*}] -to [get_clocks reg_clk]

# rst_n reaches the core reset's loads through the synchronizer's bypass only while test_mode is high, where
# the shift constraints give it four shift cycles, so that path is cut here, or repair would chase a
# one-cycle path from the pin to every reset load.
set_false_path -from [get_ports rst_n] -through [get_pins u_core_reset.u_bypass/A1]

# test_mode reaches reg_ack, beam_ready and result_valid only through the reset muxes, which it holds for
# a whole test, so its paths to the pins are cut here; the mode constraints fix it by case analysis.
set_false_path -from [get_ports test_mode] -to [all_outputs]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# The scan ports carry data only in shift, where each phase has 10 ns, so their paths get ten core clock
# periods here; the shift mode's constraints time them against their own phase.
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold 9 -from [get_ports scan_in*]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]

# Register port
set port_outside [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_outside -max 8000 $port_inputs
set_input_delay {*}$port_outside -min 0 $port_inputs
set_output_delay {*}$port_outside -max 8000 $port_outputs
set_output_delay {*}$port_outside -min 0 $port_outputs

# Test phase at 40% of the test clock
set test_outside [at_mean_arrival test_clk]
set_output_delay {*}$test_outside -max 1000 [get_ports test_phase]
set_output_delay {*}$test_outside -min 0 [get_ports test_phase]

# Reset assertion at the register port
# reg_ack drops as soon as a reset asserts, through the synchronizers' asynchronous pins, not at a clock
# edge. These paths get one core clock period inside the die on top of the budgets outside at both ends.
# After the clock tree the core reset's input delay counts from the core clock's arrival at its reference
# pin, so the mean arrival at the core's registers, as the layout's timer finds it when it reads these
# constraints, is added to the bound, as for the crossing below; with both corners loaded, as in repair,
# it is the slow corner's. Without it run 20 left about 9 ps inside the die for this path.
# beam_ready and result_valid are gated by the links' own synchronizers, whose bypass is tied off, so no
# timed path joins them to rst_n.
if {[catch {mean_clock_arrival clk} core_arrival]} {
  set core_arrival [mean_clock_arrival clk slow]
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports reg_ack] [expr {9400 + $core_arrival}]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack] 17000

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

# The core reset's input delay counts from the core clock's mean arrival at its registers, which the
# crossing bound above would count against the bound too. Its way into the register port, through
# u_port_core_reset, gets the same period inside the die on top of its 400 ps outside and that arrival.
# With both corners loaded, as in repair, the arrival is the slow corner's.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk] [expr {1400 + $core_arrival}]
