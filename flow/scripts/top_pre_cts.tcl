# Top before the clock tree

source [file join [file dirname [info script]] pre_cts.tcl]

# Keep clock trunks on M6 and M7
# The tree builder prices a trunk by the clock layer range, but the router put the long trunks to the far
# lane columns on M6 and M7, so those groups arrived early (run 31). Nets at register and lane clock pins
# keep the full range.
set_routing_layers -clock M6-M7
