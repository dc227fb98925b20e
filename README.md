# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS (run 31 in `runs/`): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane (run 15) is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** Both levels were laid out again (lane run 15, top run 31) for the 26-bit matrix entries, the test-clock counter, the lane assertions and the test-mode reset rule, and neither whole sign-off finished on them.
The lane's whole sign-off (commit `1660179`) passed every check that it finished (DRC, LVS, routing, timing in every mode and corner, equivalence, crossings, bench and coverage among them) but its size, which is open, and stopped on its gate-level and power runs: 38 of its 80 gate-level runs passed and none failed, but the workload on the final netlist ended without a verdict at the command's 100-minute time-out from two of four starts (the synthesized netlist's workload from seed 1 passed in 42 minutes of CPU), and the other gate-level runs and the power run were stopped unfinished, so it wrote no report.
The top ran its timing, electrical and layout checks alone: every mode and corner met (setup +57.1 ps at SS, hold +51.9 ps at FF, with the lanes as their Liberty views), and lock, size, structure, design, equivalence, RTL, placement, grid, macros, LVS, routing and crossings passed, while its DRC reached 90 of 847 windows and was stopped; its bench, coverage and mutants ran in CI, and its gate-level runs, power and static drop were not run on run 31.
The kept lane report in `signoff/reports/` is still that of lane run 14 (20-bit RTL) and does not match run 15.

The lane's matrix entries and solver values have 26-bit mantissas, because the 20-bit ones left C(l) indefinite or barely positive definite beside echoes 55 to 70 dB above the noise and gave false echoes there.
In the bit-accurate model every result of 64 scenes a level at 0 to 70 dB lies within 0.1 of the double-precision result plus the amplitude of a noise-level echo (the worst at 70 dB uses 0.95 of that allowance), and the bench's four accuracy cases, among them an external 55 dB scene, judge the RTL the same way on lanes 4 to 7.
The widening costs size: the lane synthesizes to 84,967 cells against the sign-off's bar of 72,000, which stands open, and both outlines were frozen again (lane 209.196 x 166.590 um at 53%, top 912.816 x 456.570 um), with 96 scan chains a lane so that every chain of the design holds 182 to 185 flip-flops.
The test-clock counter is cleared asynchronously while `test_mode` is low, so the first `test_clk` pulse of a test session always fires phase 0 (or the capture edge); the lane's three assertions are back, enabled once the lane has been reset; *Interface* gives the tester's rule for the reset ports in the test modes, which the shift constraints rest on; and the crossing check judges the three link reset synchronizers that the test modes keep.
All figures below come from lane run 15 and top run 31 (`runs/entries_26bit.rst`), built at commit `4b56559` with the bump points of `aa65607`; the lane's whole sign-off ran at `1660179` and the top's partial runs at `a8a9040`.
A local run of `.ci/run` passed on `a8a9040` on a clean clone in 43.3 minutes, most of it the mutant checks of both levels, since the bench's runs now take over 200 s together.
Earlier runs are listed in `runs/README.rst`; no ECO script or patch of an earlier layout stands outside the flow that `make` runs.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: sign-off setup +21.9 ps at SS and hold +13.8 ps at FF in every mode and corner (whole run, timing checks finished). Top, lanes as their Liberty views: setup +57.1 ps at SS, hold +51.9 ps at FF, every mode and corner met (partial run) | lane run 15, top run 31 |
| placed timing | within about 5% of the period at SS | lane -61.4 ps after detailed placement, ideal clocks, met after the clock tree's repair; top -595.5 ps before and -3.6 ps after the placed setup repair | lane run 15, top run 31 |
| flat timing | every mode at SS and FF across the hierarchy | 12 of 12 met: func setup +2.1 ps at SS, hold +11.6 ps at FF, on 306,242 endpoints (`make flat-timing`) | top run 31 with lane run 15 |
| accuracy | every result within 0.1 of double precision plus a noise-level echo, 0 to 70 dB | no cell outside in 64 scenes a level (81,920 cells, `model/accuracy_run.py`); the four accuracy cases pass in the bench | model at `9509332`; the bench's `cases` run in the local CI run of `a8a9040` |
| pulse interval | at most 285,714 cycles (3.5 kHz) | 243,702 cycles (`FIGURE pulse_cycles`, 2 MACs) on the RTL | the bench at `4b56559` |
| testbench | every run passes | 10 of 10 runs pass at both levels on the RTL. On the lane's netlists 38 of 80 gate-level runs passed and none failed: the final netlist's workload ended without a verdict at the 100-minute time-out from two starts, and the other 40 were stopped unfinished (open); the top's netlists were not simulated | the lane's whole sign-off of run 15 and the local CI run of `a8a9040` |
| mutants | 26 of 30, and 14 of 20 in control | lane 29 of 30 and 19 of 20; top 29 of 30 and 17 of 20. The 6 survivors are listed, 5 argued to change no port without proof and one not traced (open) | the command's function checks in the local CI run of `a8a9040` |
| coverage | 90% of lines and branches | lane 99.54% of lines, 99.08% of branches; top 99.04% of lines, 98.66% of branches; both in CI | the local CI run of `a8a9040` |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 84,967 cells synthesized (84,626 by the sign-off's count), open; 102,119 placed, 15,356 um2 of cells and 4,213 um2 of SRAM | run 15 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 22,180 cells synthesized with the lanes as blocks; 79,103 placed, 9,086 um2 of cells | run 31 |
| lane utilization | 53% | the outline set at 53.03% from the synthesis of run 15a; run 15 54.78% placed, 57.48% routed | runs 15a and 15 |
| outlines | lane from its first synthesis with scan; top 2:1, channels at most 12 um | lane 209.196 x 166.590 um; top 912.816 x 456.570 um, 10.8 to 11.988 um channels (`make top-channels`, 9 of 9) | runs 15 and 31 |
| SLVT cells | at most 35% | lane 12.9%, top 2.5% of its own cells | runs 15 and 31 |
| hold buffers | under 8% of cell area | lane 4.01% (7,734 buffers); top 16.25% (17,600 buffers, 1,475.9 um2), open, after the routed ECO took back 307 | runs 15 and 31 |
| core clock skew | within 100 ps at each level, across the hierarchy and within each shift phase; phase windows apart | lane 72.9 ps; across the hierarchy 226.5 ps and 158.2 to 184.3 ps within each phase, open, each the latest late against the earliest early arrival; the late arrivals alone spread 129.1 ps, and 52.4 to 68.2 ps within a phase; the four phase windows do not overlap (`make layout-targets-top`) | runs 15 and 31 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 96 chains of 184 to 185, top 46 of 182 to 185: 1.6% apart, judged by the scan trace of the final netlists; every top `scan_out` leaves through a gate with `scan_en` | runs 15 and 31 |
| routing | lane M6, top M7, power on M8 and M9 | both routed with no router violation; the command's routing and LVS checks pass at both levels, and its DRC passes at the lane; the top's DRC reached 90 of 847 windows and was stopped (open) | runs 15 and 31 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power; shift workload with the SRAMs at 0.1 mW too | not measured on runs 15 and 31: the lane's power run was stopped unfinished and the top's was not run. Lane run 14 read 0.175% and 0.273%, and top run 30 0.924% and 0.779% spread over the lanes' outlines (3.11% in the command's own analysis, a `tool:` row) | runs 15 and 31 |

## RTL freeze

The RTL was frozen at commit `fcebfdd`. Since then it has changed for four reasons, each from a failing test:
the 26-bit mantissas of the matrix entries and solver values (`03b5f2b`, from the accuracy cases and the model's error run), the test-clock counter's asynchronous clear (`8c91b11`, from the bench's and the unit test's second entry into shift), the three lane assertions, which are simulation-only (`9ea4d7b`), and the scan port widths of 81 and then 96 chains a lane (`SCAN_CHAINS`, `LANE_SCAN_CHAINS`), for the chain balance.
The lane now synthesizes to 84,967 cells with 17,671 registers and six 256 x 64 SRAMs, the top to 22,180 cells with 8,479 registers with the lanes as blocks.
A further change of the RTL needs a reason from a report, a review or a failing test, stated in its commit.

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`), with the accuracy that the lane meets over 0 to 70 dB; the bit-accurate reference model with its error run, accuracy run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`) with 26-bit matrix entries; unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run, with its accuracy cases against double precision and its test-clock counter checks, and coverage and mutants of both levels in CI (`tb/`);
the lane's three assertions, enabled once the lane has been reset, with their forced cases in CI (`make assertions`);
constraints by mode (`constraints/`), with the tester's rule for the reset ports in the test modes stated in *Interface*; synthesis, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold and setup ECOs and GDS of both levels (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session, and the netlist views of both levels;
flat timing across the hierarchy in every mode at SS and FF, and the top's own clock, cell and phase-window measurements from it (`make flat-timing`, `make layout-targets-top`);
the floorplan check, the layout-targets check, the flat timing judge, the channel check and the spread drop judge (`scripts/`), each of which fails as it should on its bad case;
the equivalence check of the placed lane against its RTL (`make equiv-lane`, in CI);
the scan shift simulation of the placed netlists in CI and of the final netlists at sign-off, and the four-state reset simulation of both levels, each with its bad case;
the scan output gates, which hold every top `scan_out` low outside shift, with the chain trace's bad case `make scan-gate-case` in CI;
the scan chain balance: 96 chains a lane bring the design's chains within 1.6% of one another, which the scan trace judges against 5%;
the crossing check in the test modes, which takes the three link reset synchronizers as reset crossings and lists only the registers behind the bypassed synchronizers under its test-mode entry.

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The lane's size: 84,967 synthesized cells (84,626 by the sign-off's count) against the bar of 72,000, from the 26-bit entries (`apc_lane:size:cells`). A lane that is open leaves the top open on its levels check (`entiat_apc:levels`).
* The whole sign-offs of lane run 15 and top run 31 (`apc_lane:gatesim`, `apc_lane:power`, `apc_lane:ir` and the top's unrun checks): the gate-level workload of the 26-bit lane runs past the command's time-out, so gate-level simulation, power and static drop of both levels, the shift workload and `make top-ir-spread` were not measured on the new layouts. The top's static drop in the command's own analysis stays a `tool:` row (`entiat_apc:ir`, 3.11% on run 30).
* Core clock skew across the hierarchy is 226.5 ps and within each shift phase 158.2 to 184.3 ps, against 100 ps (run 31; run 30 read 177.9 ps), each taken as the latest late against the earliest early arrival; the late arrivals alone spread 129.1 ps. A pin's late arrival lies about 110 to 130 ps after its own early one, from the 5% derates on a path of about 800 ps (`runs/top_clock.rst`, on run 23).
* Hold buffers take 16.25% of the top's cell area against 8% (run 31, 17,600 buffers; run 30 15.43%). In run 23, 46% of them served the ports' first registers and output pins, whose hold checks bear about 70 ps of derate on the reference register's clock path, and a quarter the result merge's slots and row copies (`runs/top_hold.rst`). The routed ECO's last step takes back hold buffers where every mode's hold slack allows (307 in run 31).
* The bench's runs take 225 s together in the lane's whole sign-off of run 15, and 233 s and 207 s in the local CI run's function checks of the lane and the top, against the 40 s that the command advises (`bench_runtime`): the workload needs two 1,024-cell pulses a beam, and the 26-bit RTL simulates more slowly than the 20-bit one did (80 to 99 s).
* Six mutant survivors (`mutant_survivors`): the reciprocal's lost `busy` reset, which no test catches and whose stray result after reset was not traced, and the packer's `in_ready`, the SRAM wrapper's `read_pending`, the sequencer's `last_flag` pop, `s3_sel` and the `settle` reset value, each argued from the RTL to change no port, without proof (`doc/verification.rst`). `diag_walk` and `small_wave` again catch the `max_first` faults at 26 bits (`model/store_fault_probe.py`).
* The solver's own error run, with covariance profiles harsher than the lane's scenes, still meets indefinite truncated matrices and pivots at or below zero at 70 dB (`solver_profiles_70db`); the worst cell of the lane model's 64 scenes at 70 dB uses 0.95 of the accuracy bound.
* The result packer drops a result that reaches it full, and its `in_ready` drives no logic. The sequencer's assertion now reports such a result in every simulation of the RTL lanes; only the sequencer's `x_hold` timing and the solver's schedule keep it from happening.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it (`reset_assertion`).

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.
Lane run 15 and top run 31 were built at the makefile's default of four threads (`NUM_CORES=4`): final DEFs MD5 `3f939fbbf34cb3498770282c8b850925` (lane) and `e13c55a06dd944292cd02fd1dd27416f` (top), GDS `6a9fde549f92e31dec46f31bef654aa8` and `3b2e30134876b1eac5c8d04854404fcf`; the local CI run of `a8a9040` rebuilt the lane to the same cell count. Each stage's content stamp holds the thread count, so a build at another count redoes every stage. The GDS of each level carries no dates (`scripts/gds_fixed_dates.py`), so a rebuild gives the same file and the lane's kept sign-off report (`signoff/reports/`) stays valid for it.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks; sign-off function checks at both levels (lock, design, bench, coverage, mutants), beside the lane flow through placement with the floorplan check and the layout-targets and flat-timing bad cases, the GDS date-fixing script's bad case, the scan trace's gate case, equivalence of the placed lane to its RTL, scan shift of the placed lane, four-state reset of both levels, the lane assertions' cases, early sign-off of both levels |
| `make check-model` | reference model tests, and the committed vectors against a fresh run |
| `make unit` | unit testbenches of the lane's units and of the top |
| `make bench` | the top-level testbench, every run |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make cts-lane`, `grt-lane`, `route-lane`, `eco-lane`, `final-lane` | the lane's clock tree, global and detailed routing, hold ECO on the routed database, and GDS; the same with `-top` for the top |
| `make layout-targets-lane`, `make layout-targets-top` | SLVT share, hold-buffer area, core clock skew and, at the top, skew within each shift phase and the phase windows, from flat timing |
| `make flat-timing` | flat timing of the top with the lanes' netlists and parasitics, in func, shift and capture at SS and FF |
| `make netlist-views` | the final netlists of both levels, beside the abstract's LEF and Liberty in `build/*/views/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at each corner, netlists, SPEF, constraints by mode, and the scan chain and phase listings |
| `make scan-shift-lane`, `make scan-shift-top` | shift a pattern through every scan chain and check every bit at every `scan_out`, on the placed netlists, or the final ones with `SCAN_STAGE=final` |
| `make xcheck` | reset each level's RTL from unknown state and check that no control output stays unknown |
| `make assertions` | force each of the lane's three assertions' conflicts before and after reset: none may fire before, each must fire once after |
| `python3 model/accuracy_run.py` | the bit-accurate lane model against double precision on the error run's scenes, within 0.1 of each result plus a noise-level echo |
| `make signoff` | every level to GDS, then the sign-off command at each level, the shift workload's power and drop, and the own checks |
| `make top-channels` | the channels between the lanes of the final top against 12 um |
| `make top-ir-spread` | the top's static drop with each lane's power spread over tiles of its outline, from the sign-off's instance power (`TOP_POWER_FILE`); it stands in for the command's drop check at the top |
| `make top-bumps` | the bump source points of the top's grid for the sign-off's static drop, written to `signoff/entiat_apc.bumps.toml` |

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, lane formats, numerics, model, top, verification, design review |
| `rtl/` | SystemVerilog of both levels, and the SRAM's simulation model in `rtl/models/` |
| `model/` | reference model, schedule, error run, vector generator |
| `tb/`, `tests/` | top-level testbench, unit testbenches, scan and reset simulations, generated vectors in `tests/cases/` |
| `constraints/`, `flow/`, `scripts/` | constraints by level and mode, flow settings and hooks, floorplan and layout-target checks |
| `signoff/` | sign-off configurations, the locked limits, the pending list, and the lane's whole sign-off report in `signoff/reports/` |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | everything that names the tools behind the flow |
