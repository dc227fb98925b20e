# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS (run 18 in `runs/`): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** Both levels are routed to GDS and have been through the whole sign-off command in every mode.
The lane (run 12) passed 23 checks in its whole run, slack in every mode and corner among them. A later run of power and drop, on the one-pulse workload that the bench first refused, gives 59.7 mW and a drop of 0.658% against the lane's 0.5% share, and the register check on its re-encoded matrix store is still open (`runs/lane_signoff.rst`).
The top (run 18) passed 22 checks, DRC, LVS and routing among them, and misses func setup by 46.1 ps on 9 endpoints, the slew limit on 4 pins, port skew by 11.6 ps, and its static drop once the lanes' own power is counted (`runs/top_closure.rst`). Its gate-level runs pass since two lane assertions were dropped, and one constraint found unbounded has a bound since.
RTL freeze is declared below. CI passed on commit `d2f1dc9` in 29.5 minutes; the commits after it change only the README, the records in `runs/`, the pictures and the pending list.
Each figure below names its run; `runs/README.rst` gives the commit of every run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: sign-off setup +36.9 ps, hold +13.2 ps in every mode and corner. Top: sign-off func setup -46.1 ps at SS on 9 endpoints (TNS -59.5 ps), the result output slot's data select; hold, recovery and removal met in every mode and corner; shift and capture setup met | lane run 12, top run 18 |
| flat timing | every mode at SS and FF across the hierarchy | func setup -11.4 ps at SS on 98 of 268,780 endpoints; hold and both test modes met at SS and FF (`make flat-timing`) | top run 18 with lane run 12 |
| pulse interval | at most 285,714 cycles (3.5 kHz) | 243,702 cycles (`FIGURE pulse_cycles`, 2 MACs) | lane sign-off of run 12 |
| testbench | every run passes | 10 of 10 runs pass at both levels on the RTL, and on the synthesized and final netlists from three random starts and all ones (the top's in a partial run after the two lane assertions were dropped) | lane run 12, top run 18 |
| mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 19 of 20; top 26 of 30 and 17 of 20; both in CI | lane run 12, top run 18, and CI of `d2f1dc9` |
| coverage | 90% of lines and branches | lane 99.42% of lines, 99.29% of branches; top 98.85% of lines, 98.75% of branches; both in CI | lane run 12, top run 18 |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 70,867 cells, 15,325 registers, 12,908 um2 of cells and 4,213 um2 of SRAM | run 12 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 21,954 cells, 8,479 registers (lanes as blocks); 117,031 placed, 11,904 um2 of cells (sign-off's counts) | run 18 |
| lane utilization | 53% | 52.99% at the outline, 54.29% placed, 57.45% routed | run 12 |
| outlines | lane from its first synthesis with scan; top 2:1, channels at most 12 um | lane 197.964 x 155.520 um; top 867.888 x 434.160 um, 11.988 um channels between columns and 15.12 um between the rows, open (`make top-channels`) | runs 12 and 18 |
| SLVT cells | at most 35% | lane 9.2%, top 17.2% of its own cells (10.4% of the whole design) | runs 12 and 18 |
| hold buffers | under 8% of cell area | lane 4.76%; top 22.97%, open | runs 12 and 18 |
| core clock skew | within 100 ps at each level, across the hierarchy and within each shift phase; phase windows apart | lane 88.7 ps (sign-off 36.6 ps); top 113.5 ps in the sign-off's own figure; across the hierarchy 239.7 ps and 191 to 212 ps within each phase, open; the four phase windows do not overlap | runs 12 and 18 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 80 chains of 191 to 192, top 46 of 182 to 185: 5.5% spread, open; every chain shifts on the final netlists | runs 12 and 18 |
| routing | lane M6, top M7, power on M8 and M9 | both routed with no router violation; the sign-off's DRC, LVS and routing checks pass at both levels (DRC on 64 of the lane's 320 windows and 766 of the top's 3,828) | runs 12 and 18 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power; shift workload with the SRAMs at 0.1 mW too | top 3.09% at the workload's 523.6 mW with each lane at its own 59.7 mW, open; lane 0.658%, open. Shift workload: top 0.885% at 88.9 mW, lane 0.062% at 5.96 mW | partial power and drop runs on lane run 12 and top run 18 |

## RTL freeze

The RTL is frozen at commit `fcebfdd`, the last change of the RTL, which dropped two lane assertions that the top's gate-level runs fired from random start states (before it, `c9ae673` gave the top 46 scan chains).
At freeze the lane synthesizes to 70,867 cells with 15,325 registers and six 256 x 64 SRAMs (12,908 um2 of cells and 4,213 um2 of SRAM routed, run 12),
the top to 21,954 cells with 8,479 registers with the lanes as blocks, on the lane outline of 197.964 x 155.520 um and the top outline of 867.888 x 434.160 um.
From here on a change of the RTL needs a reason from a report, a review or a failing test, stated in its commit.
The known reason that may call for one is the word length of the matrix entries at 60 and 70 dB (`numerics_60db` in `signoff/pending`).

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`); the bit-accurate reference model with its error run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`), frozen; unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run, with coverage and mutants of both levels in CI (`tb/`);
constraints by mode (`constraints/`); synthesis, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold and setup ECOs and GDS of both levels (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session, and the netlist views of both levels;
the whole sign-off of both levels in every mode, with records in `runs/` and figures in `runs/signoff.csv`;
the floorplan check (`scripts/check_floorplan.py`), the layout-targets check (`scripts/layout_targets.py`) and the flat timing judge (`scripts/flat_timing.py`), each of which fails as it should on its bad case;
flat timing across the hierarchy in every mode at SS and FF, and the top's own clock, cell and phase-window measurements from it (`make flat-timing`, `make layout-targets-top`);
the equivalence check of the placed lane against its RTL (`make equiv-lane`, in CI);
the scan shift simulation of the placed netlists in CI and of the final netlists at sign-off, and the four-state reset simulation of both levels, each with its bad case.

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The top misses func setup by 46.1 ps at SS on 9 endpoints of the result output slot (run 18), 4 pins exceed the slew limit at chain 0's scan outputs of lanes 2 and 6 (0.358 ns against 0.32), and port skew is 61.6 ps against 50 on 2 element-bus registers.
* The top's static drop is 3.09% against its 1.9% share once each lane draws its own workload's 59.7 mW. Run 18's whole sign-off passed the drop at 1.01% only because the command then counted no power for the lanes.
* The top's crossing from the scan inputs into the register port's first chain flip-flop had no bound in run 18; it has one since, not yet checked by the command.
* The channel between the two rows of lanes is 15.12 um against 12 um, because both rows snap to the 2.16 um row-pair grid (`make top-channels`).
* The lane's static drop at its workload's 59.7 mW is 0.658% on VDD and 0.570% on VSS, against its 0.5% share (power and drop of lane run 12, run again with the one-pulse workload); its shift workload's drop is 0.062% at 5.96 mW.
* The lane's register check: 1,686 registers of the matrix store, which synthesis re-encodes, could not be paired while the equivalence check proves the lane; the store is listed under `[[retimed]]` since, and the check has not run again.
* Scan chains spread 5.5% against 5%, since phase 3's 2,191 top registers fit no whole number of chains within 5% of the lanes' 191 and 192.
* Core clock skew across the hierarchy is 239.7 ps and within each shift phase 191 to 212 ps, against 100 ps: the top's tree does not allow for the lanes' own insertion of about 290 ps.
* Hold buffers take 22.97% of the top's cell area against 8%; where they come from has not been broken down by stage.
* Flat timing misses func setup by 11.4 ps at SS on 98 endpoints.
* Placed timing of the top, with ideal clocks in the layout constraints' view, misses by 917 ps (run 18), against the 50 ps that the plan asks at placement; it swung by over a nanosecond between runs that changed one setting (`runs/top_closure.rst`).
* At 60 and 70 dB above the noise, 20-bit matrix entries leave some covariance matrices indefinite (45 and 60 failed pivots in 512 cells of the error run).
* The bench's runs take 96 s together in CI, above the 40 s that the command advises, because the workload needs two 1,024-cell pulses a beam.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it.
* The multicycle paths to the scan outputs in func mode rest on the interface's rule that the tester reads `scan_out` only in shift; no bench assertion can check that, since the bench never reads `scan_out`.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks; sign-off function checks at both levels (lock, design, bench, coverage, mutants), beside the lane flow through placement with the floorplan check and the layout-targets and flat-timing bad cases, equivalence of the placed lane to its RTL, scan shift of the placed lane, four-state reset of both levels, early sign-off of both levels |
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
| `make signoff` | every level to GDS, then the sign-off command at each level, the shift workload's power and drop, and the own checks |
| `make top-bumps` | the bump source points of the top's grid for the sign-off's static drop, written to `signoff/entiat_apc.bumps.toml` |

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
