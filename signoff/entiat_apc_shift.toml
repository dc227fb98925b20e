# Entiat-APC top in shift
# Power and static drop of the shift workload: the shift run's random patterns through every chain, with
# each lane at the power of its own shift workload, its SRAMs at 0.1 mW each since they are idle while the
# chains shift (5.96 mW in lane run 12).
include = "signoff/entiat_apc.common.toml"
name = "entiat_apc_shift"

[power]
mode = "shift"
workload = "test=shift"
macro_mw.apc_lane = 5.96
