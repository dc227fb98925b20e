# Entiat-APC lane in shift
# Power and static drop of the shift workload: the shift run's random patterns through every chain, with
# each SRAM at 0.1 mW, since the SRAMs are idle while the chains shift.
include = "signoff/apc_lane.common.toml"
name = "apc_lane_shift"

[power]
mode = "shift"
workload = "test=shift +period_ns=10"
macro_mw.fakeram_256x64 = 0.1
