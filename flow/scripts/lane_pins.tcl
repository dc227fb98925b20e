# Lane pins

# Put every signal pin on the outer edge
set signal_ports {}
foreach port [get_ports *] {
  if {[get_name $port] ni {VDD VSS}} {
    lappend signal_ports [get_name $port]
  }
}
set_io_pin_constraint -region top:* -pin_names $signal_ports
