# Entiat-APC top level
include = "signoff/entiat_apc.common.toml"

# Functional workload, with each lane at the power of its own sign-off's workload, its SRAMs at 2.0 mW
# each included (60.0 mW in lane run 13's whole sign-off; 59.7 mW in lane run 12)
[power]
mode = "func"
macro_mw.apc_lane = 60.0
