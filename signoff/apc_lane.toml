# Entiat-APC lane
include = "signoff/apc_lane.common.toml"

# Functional workload, with each SRAM at its 2.0 mW of reads and writes
[power]
mode = "func"
workload = "test=workload,pulses=1"
macro_mw.fakeram_256x64 = 2.0

