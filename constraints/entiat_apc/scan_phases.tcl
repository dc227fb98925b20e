# Phases of the scan ports

# Chains per phase
# Lane j's chains are scan ports lane_scan_chains * j onwards, in phase j mod 4. The top's own chain t is
# the port after all the lanes' and lies in the phase that the list gives, which the chain stitching
# follows too. Each phase gets as many chains as bring its flops nearest the lanes' 184 to 185 a chain:
# 11, 14, 9 and 12 chains for the 2,030, 2,578, 1,664 and 2,192 flip-flops of phases 0 to 3 (synthesis of
# the top with links one column a cycle), which gives chains of 182 to 185 flip-flops.
set ::lane_scan_chains 100
set ::top_chain_phases [concat [lrepeat 11 0] [lrepeat 14 1] [lrepeat 9 2] [lrepeat 12 3]]

proc scan_port_phase {port} {
  set lane_ports [expr {8 * $::lane_scan_chains}]
  if {$port < $lane_ports} {
    return [expr {($port / $::lane_scan_chains) % 4}]
  }
  return [lindex $::top_chain_phases [expr {$port - $lane_ports}]]
}
