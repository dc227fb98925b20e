# Entiat-APC top level, common to both workloads
include = ["signoff/entiat_apc.limits.toml", "signoff/entiat_apc.bumps.toml"]
design = "design.json"

# The workload run takes one 1,024-cell pulse a beam, about 245,000 cycles, which the routed netlist
# does not finish within the command's own time-out.
patience = 3

[files]
synth = "build/entiat_apc/synth/entiat_apc.v"
def = "build/entiat_apc/final/entiat_apc.def"
gds = "build/entiat_apc/final/entiat_apc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/entiat_apc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/entiat_apc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/entiat_apc/capture.sdc"]

# SRAM inside the lanes
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# hardened lane
[[macro]]
name = "apc_lane"
lef = "build/apc_lane/views/apc_lane.lef"
gds = "build/apc_lane/final/apc_lane.gds"
lib = { slow = "build/apc_lane/views/apc_lane_slow.lib", fast = "build/apc_lane/views/apc_lane_fast.lib", typical = "build/apc_lane/views/apc_lane_typical.lib" }
# The lane's own whole sign-off report, kept with the block (signoff/reports/README.rst)
report = "signoff/reports/apc_lane.report.json"

# scan is added by the physical flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# register port and core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.port_req"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_beam_dist.u_link_reset.u_stage0", "u_beam_dist.u_link_reset.u_stage1", "u_result_merge.u_link_reset.u_stage0", "u_result_merge.u_link_reset.u_stage1"]
modes = ["shift", "capture"]
reason = "the link reset synchronizers are not bypassed in the test modes, so the core reset, which there is rst_n itself, enters phase 0 and phase 3 only through them"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.*", "u_regs.*", "u_control_north.*", "u_control_south.*", "g_row[0].g_column[0].u_stage.*", "g_row[1].g_column[0].u_stage.*"]
modes = ["shift", "capture"]
reason = "in the test modes the core's and the register port's reset synchronizers are bypassed, so that the tester drives those resets directly while test_clk is stopped: the registers that they reset and the synchronizers' own stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_port_core_reset.u_stage0", "u_regs.u_port_core_reset.u_stage1", "u_core_reset.u_stage0", "u_core_reset.u_stage1"]
modes = ["func"]
reason = "the core reset enters the core clock and the register port's clock only through their reset synchronizers, which the links' own synchronizers follow"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.port_rdata"]
reason = "read data held by the core from its acknowledge until the request falls, and taken by the port only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "address, data and direction held by the port from its request until the acknowledge returns, and used by the core only on the synchronized request"
