# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS (run 12 in `runs/`): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** Both levels are synthesized at full size, routed to GDS and have been through the sign-off command.
The lane met setup and hold at every corner in its whole sign-off run (run 11), and since then meets its size limit with a shared register file (run 12), which the command has not yet checked whole.
The top routes and finishes. Its whole sign-off run (run 11) failed slack, clocks, electrical, crossings, exceptions and gate-level simulation; after the fixes that followed, a partial run (run 13) misses func setup by 83 ps on one register, 4 slew limits and 11 input buffers, and the rest has not been run again.
CI passed on commit `814c928`; the commits after it change only documents, comments and the pending list's wording. Each figure below names its run; `runs/README.rst` gives the commit of every run (lane runs 11 and 12 at `0197adb` and `9a286c2`, top runs 11, 12 and 13 at `af44c12`, `9fd5c51` and `cb79d06`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: routed setup +18.7 ps, hold +14.1 ps at both corners (layout constraints); sign-off of run 11: setup +24.6 ps, hold +13.7 ps in every mode. Top: sign-off func setup -83.2 ps on 17 endpoints (the result link's reset register), hold met in every mode | lane runs 11 and 12, top run 13 |
| pulse interval | at most 285,714 cycles (3.5 kHz) | 243,702 cycles (`FIGURE pulse_cycles`, 2 MACs) | bench `test=workload` in CI of commit `814c928` |
| testbench | every run passes | 10 of 10 runs pass at both levels, 113 and 114 s in all, above the 40 s that the command advises | CI of commit `814c928` |
| mutants | 26 of 30, and 14 of 20 in control | top: 26 of 30 and 17 of 20 (in CI); lane: 28 of 30 and 19 of 20 (run by hand, not in CI, where it would add 14 minutes) | CI of commits `9a286c2` and `814c928`; lane run of commit `2efa0ec` |
| coverage | 90% of lines and branches | lane RTL: 98.4% of lines, 97.1% of branches; the top's check passes | lane run 11, top run 11 |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 70,873 cells, 15,325 registers | run 12 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 22,604 cells, 8,479 registers (lanes as blocks) | run 12 |
| lane utilization | 53% | 52.99% at the outline, 54.29% placed, 57.02% routed | run 12 |
| lane outline | from the first synthesis with scan flip-flops | 197.964 x 155.520 um die | run 12 |
| top outline | 2:1, channels at most 12 um | 867.888 x 434.160 um, 12 um channels | run 12 |
| SLVT cells | at most 35% | lane 9.2%, top 11.1% | run 12 |
| hold buffers | under 8% of cell area | lane 4.76% | run 12 |
| core clock skew | within 100 ps at each level | lane 88.7 ps (insertion 254.7 to 343.4 ps); top: not measured by the own script | run 12 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 80 chains of 191 to 192; top 25 chains of 237 to 430 | run 12, open |
| routing | lane M6, top M7, power on M8 and M9 | both routed with no router violation; the lane's DRC and LVS pass in sign-off, and the top's LVS and routing checks in run 11, whose DRC had not finished when this was written | runs 11 and 12 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power | top passes (run 11); the lane's workload did not finish on its routed netlist | run 11, open |

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`); the bit-accurate reference model with its error run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`); unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run and meets the mutant bars (`tb/`);
constraints by mode (`constraints/`); synthesis, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold ECOs and GDS of both levels (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session;
the floorplan check (`scripts/check_floorplan.py`) and the layout-targets check (`scripts/layout_targets.py`), each of which fails as it should on its bad case;
the equivalence check of the placed lane against its RTL (`make equiv-lane`, in CI), which finds the difference in its bad case (`make equiv-lane-bad`);
the scan shift simulation of the placed netlists and the four-state reset simulation of both levels, each with its bad case.

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The top misses func setup by 83 ps on the result link's reset register, has 4 pins over the slew limit at the lanes' scan outputs, and 11 beam inputs lost their port buffers in the layout's repairs (run 13).
  Its core clock reaches its registers about 0.8 ns after the pin, which every budget taken from the mean arrival carries, and its port skew was 80.9 ps against 50 in run 11.
* The top's 25 scan chains hold up to 430 flip-flops since the links were re-pipelined, over the 250 limit, and the phases' flip-flop counts admit no split within 5% of the lane's chains.
* The new lane of run 12 has not been through the sign-off command whole; run 11's lane failed only on the workload's gate-level run, power and IR (the workload did not finish on the routed netlist), the register check on the old matrix store, and the record.
* At 60 and 70 dB above the noise, 20-bit matrix entries leave some covariance matrices indefinite (45 and 60 failed pivots in 512 cells of the error run).
* The bench's runs take 113 to 114 s (CI of commit `814c928`), above the 40 s that the command advises, because the workload needs two 1,024-cell pulses a beam.
* The lane's mutant check passes when run by hand but is not in CI yet.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it.
* Not built yet: flat timing across the hierarchy, the top's own clock measurements, the shift workload's IR, and RTL freeze.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, sign-off function checks at both levels (mutants at the top), lane flow through placement with the floorplan check and the layout-targets bad case, equivalence of the placed lane to its RTL, scan shift of the placed lane, four-state reset of both levels, early sign-off of both levels |
| `make check-model` | reference model tests, and the committed vectors against a fresh run |
| `make unit` | unit testbenches of the lane's units and of the top |
| `make bench` | the top-level testbench, every run |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make cts-lane`, `grt-lane`, `route-lane`, `eco-lane`, `final-lane` | the lane's clock tree, global and detailed routing, hold ECO on the routed database, and GDS; the same with `-top` for the top |
| `make layout-targets-lane` | SLVT share, hold-buffer area and core clock skew of the routed lane |
| `make scan-shift-lane`, `make scan-shift-top` | shift a pattern through every scan chain of the placed netlist and check every bit at every `scan_out` |
| `make xcheck` | reset each level's RTL from unknown state and check that no control output stays unknown |
| `make signoff` | every level to GDS, then the sign-off command and the own checks at each level |

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, lane formats, numerics, model, top, verification, design review |
| `rtl/` | SystemVerilog of both levels, and the SRAM's simulation model in `rtl/models/` |
| `model/` | reference model, schedule, error run, vector generator |
| `tb/`, `tests/` | top-level testbench, unit testbenches, scan and reset simulations, generated vectors in `tests/cases/` |
| `constraints/`, `flow/`, `scripts/` | constraints by level and mode, flow settings and hooks, floorplan and layout-target checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | everything that names the tools behind the flow |
