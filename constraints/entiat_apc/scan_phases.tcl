# Phases of the scan ports

# Chains per phase
# Lane j's chains are scan ports lane_scan_chains * j onwards, in phase j mod 4. The top's own chain t is
# the port after all the lanes' and lies in the phase that the list gives, which the chain stitching
# follows too. Each phase gets chains in proportion to its flops: phase 2 holds the most and takes seven of
# the 25, the others six.
set ::lane_scan_chains 80
set ::top_chain_phases {0 0 0 0 0 0 1 1 1 1 1 1 2 2 2 2 2 2 2 3 3 3 3 3 3}

proc scan_port_phase {port} {
  set lane_ports [expr {8 * $::lane_scan_chains}]
  if {$port < $lane_ports} {
    return [expr {($port / $::lane_scan_chains) % 4}]
  }
  return [lindex $::top_chain_phases [expr {$port - $lane_ports}]]
}
