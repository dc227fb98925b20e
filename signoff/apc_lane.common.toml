# Entiat-APC lane, common to both workloads
include = "signoff/apc_lane.limits.toml"
design = "designs/apc_lane.json"

# The workload run takes one 1,024-cell pulse a beam, about 245,000 cycles, with all eight lanes as
# netlists in the gate simulation, and the toggle-counting run is slower still; patience 5 makes the
# command's 20 and 40 minute time-outs 100 and 200 minutes.
patience = 5

[files]
synth = "build/apc_lane/synth/apc_lane.v"
def = "build/apc_lane/final/apc_lane.def"
gds = "build/apc_lane/final/apc_lane.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/apc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apc_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/apc_lane/capture.sdc"]

# lane port budgets, first split: 550 ps outside the lane
[[timing.port]]
name = ["beam_*", "result_*", "cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# test ports, and every port in the test modes
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# scan is added by the physical flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# matrix store, re-encoded by synthesis
[[retimed]]
registers = ["u_solver.u_store.*"]
reason = "synthesis re-encodes the shared register file's mantissa and exponent fields, so about 1,700 of its registers have next states that the register check cannot pair with the RTL's; the equivalence check proves the placed and the final lane equal to the RTL"
