# Top after the clock tree

# Put back the port buffers and buffer the lanes' scan outputs
source [file join [file dirname [info script]] port_buffers.tcl]

# Read the constraints again and repair
source [file join [file dirname [info script]] post_cts.tcl]
