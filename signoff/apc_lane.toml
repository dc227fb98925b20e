# Entiat-APC lane
include = "signoff/apc_lane.common.toml"

# Functional workload, with each SRAM at its 2.0 mW of reads and writes
# One pulse a beam stands for the workload here: the run of two took over 40 minutes on the routed
# netlist, and a pulse's processing repeats the same schedule.
[power]
mode = "func"
workload = "test=workload +pulses=1"
macro_mw.fakeram_256x64 = 2.0

