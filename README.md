# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS (run 30 in `runs/`): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane (run 14) is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** The lane is signed off, the top is open on one check of the command.
Lane run 14 passed its whole sign-off on the files of the commit that adds it: SIGNOFF PASS, all 27 checks, setup +23.6 ps, hold +14.0 ps, mutants 29 of 30 and 19 of 20, power 59.33 mW and static drop 0.273% against its 0.5% share (`runs/lane_signoff.rst`). Its `report.json` is kept in `signoff/reports/`, where the top's levels check reads it.
The top (run 30, with lane run 14) passed its whole sign-off in every check but the static drop: SIGNOFF OPEN, 28 passed, with func setup +39.8 ps and hold +13.9 ps, mutants 28 of 30 and 17 of 20 (`runs/scan_out_gate.rst`). The drop check reads 3.11% against 1.9% because it feeds each lane's whole current in at one node at the lane's centre, as it did on runs 23 and 29 and again with the command's version 1.6d; that row stays open with a reason that starts with `tool:`, and the own spread check (`make top-ir-spread`, 0.924% on run 30) stands in.
Run 30 puts an AND gate with `scan_en` in front of each of the top's 694 scan outputs, so that every `scan_out` is low outside shift, and the func mode's multicycle paths to the scan outputs, which had no proof, are gone.
Each lane has 81 scan chains (lane run 14), which brings every chain within 5% of the others (4.4%); the RTL change that this took is the scan port width alone.
A model study (`runs/numerics_study.rst`) found that 24-bit matrix entries, the longest the specification allows, clear every failed pivot at 60 dB, but not at 70 dB, where the entries' truncation leaves indefinite matrices; the RTL keeps 20 bits.
The own targets still missed are the core clock skew across the hierarchy (177.9 ps) and the top's hold-buffer share (15.43%).
The shift workload reads 0.027% of drop in the lane at 5.95 mW (run 14) and 0.664% at the top at 81.99 mW (run 30).
Two generated cases, `far_entry` and `small_wave`, now catch the two mutant survivors that had no test: the command's lock, design, bench, coverage, mutant and gate-level checks, run alone at both levels on the bench of `3fbf53a` with the netlists of lane run 14 and top run 30, all pass, with mutants 30 of 30 and 19 of 20 at the lane and 29 of 30 and 17 of 20 at the top. The whole sign-offs above ran on the bench before these cases.
A local run of `.ci/run` passed on `28debab` on a clean clone in 18.8 minutes.
The figures of lane run 14 and top run 30 come from the files of commit `424d66b`, those of the two new cases from `3fbf53a`, and the RTL, constraints and flow have not changed since. Each figure below names its run; `runs/README.rst` gives the commit of every run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: sign-off setup +23.6 ps, hold +14.0 ps in every mode and corner. Top: sign-off setup +39.8 ps and hold +13.9 ps, every mode and corner met | lane run 14, top run 30 |
| placed timing | within about 5% of the period at SS | top: -436.2 ps after detailed placement, +32.3 ps after the placed setup repair, ideal clocks | top run 30 |
| flat timing | every mode at SS and FF across the hierarchy | 12 of 12 met: func setup +16.0 ps at SS, hold +14.1 ps at FF, on 268,484 endpoints (`make flat-timing`) | top run 30 with lane run 14 |
| pulse interval | at most 285,714 cycles (3.5 kHz) | 243,702 cycles (`FIGURE pulse_cycles`, 2 MACs), on the RTL and on the final netlists | whole sign-offs of lane run 14 and top run 30 |
| testbench | every run passes | 10 of 10 runs pass at both levels on the RTL, and on the synthesized and final netlists of each level from three random starts and all ones (20 of 20 at each level) | whole sign-offs of lane run 14 and top run 30 |
| mutants | 26 of 30, and 14 of 20 in control | lane 30 of 30 and 19 of 20; top 29 of 30 and 17 of 20, with the cases `far_entry` and `small_wave`. The 5 survivors left are argued to change no port, without proof (open) | the command's function checks and gate-level runs on `3fbf53a`, against the netlists of lane run 14 and top run 30 |
| coverage | 90% of lines and branches | lane 99.53% of lines, 99.39% of branches; top 98.94% of lines, 98.84% of branches; both in CI | whole sign-offs of lane run 14 and top run 30 |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 70,488 cells synthesized; 83,459 placed, 12,703 um2 of cells and 4,213 um2 of SRAM | run 14 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 21,950 cells (lanes as blocks, sign-off's count); 72,129 placed, 8,509 um2 of cells | runs 29 and 30 |
| lane utilization | 53% | the outline of run 13, set at 52.99%; run 14 54.38% placed, 56.33% routed | runs 13 and 14 |
| outlines | lane from its first synthesis with scan; top 2:1, channels at most 12 um | lane 197.964 x 155.520 um; top 867.888 x 434.160 um, 11.988 um channels between columns and 10.8 um between the rows (`make top-channels`, 9 of 9) | runs 13, 23 and 30 |
| SLVT cells | at most 35% | lane 10.8%, top 2.2% of its own cells | runs 14 and 30 |
| hold buffers | under 8% of cell area | lane 3.55% (5,650 buffers); top 15.43% (15,639 buffers, 1,312.5 um2), open; run 23 had 19.21%, and 46% of its hold buffers served the ports' first registers and output pins (`runs/top_hold.rst`) | runs 14 and 30 |
| core clock skew | within 100 ps at each level, across the hierarchy and within each shift phase; phase windows apart | lane 69.6 ps; across the hierarchy 177.9 ps and 157.2 to 177.2 ps within each phase, open, each the latest late against the earliest early arrival; the late arrivals alone spread 70.6 ps; the four phase windows do not overlap (`make layout-targets-top`) | runs 14 and 30 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 81 chains of 189 to 190, top 46 of 182 to 185: 4.4% apart, judged by the scan trace of the final netlists (`runs/scan_balance.rst`); every top `scan_out` leaves through a gate with `scan_en` | runs 14 and 30 |
| routing | lane M6, top M7, power on M8 and M9 | both routed with no router violation; routing, DRC and LVS checks of the command pass at both levels | runs 14 and 30 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power; shift workload with the SRAMs at 0.1 mW too | lane: 0.175% on VDD and 0.273% on VSS at 59.33 mW (run 14). Top: the command reads 3.11% with each lane's current at one node (tool row, run 30); spread over each lane's outline 0.924% on VDD and 0.779% on VSS at 518.5 mW (`make top-ir-spread`). Shift workload: lane 0.027% at 5.95 mW (run 14); top 0.664% on VDD and 0.589% on VSS at 81.99 mW | lane run 14, top run 30 |

## RTL freeze

The RTL is frozen at commit `fcebfdd`, the last change of the RTL, which dropped two lane assertions that the top's gate-level runs fired from random start states (before it, `c9ae673` gave the top 46 scan chains).
At freeze the lane synthesizes to 70,867 cells with 15,325 registers and six 256 x 64 SRAMs (12,908 um2 of cells and 4,213 um2 of SRAM routed, run 12),
the top to 21,954 cells with 8,479 registers with the lanes as blocks, on the lane outline of 197.964 x 155.520 um and the top outline of 867.888 x 434.160 um.
From here on a change of the RTL needs a reason from a report, a review or a failing test, stated in its commit.
The one change since freeze gives each lane 81 scan chains instead of 80 (`SCAN_CHAINS`, `LANE_SCAN_CHAINS`), for the chain spread of 5.5% against 5% that `signoff/pending` held (`runs/scan_balance.rst`); it widens the scan ports and changes no function.
The known reason that may call for one is the word length of the matrix entries at 60 and 70 dB (`numerics_60db` in `signoff/pending`), for which `runs/numerics_study.rst` gives the model's figures at 18 to 26 bits.

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`); the bit-accurate reference model with its error run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`), frozen; unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run, with coverage and mutants of both levels in CI (`tb/`);
constraints by mode (`constraints/`); synthesis, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold and setup ECOs and GDS of both levels (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session, and the netlist views of both levels;
the whole sign-off of both levels in every mode, with records in `runs/` and figures in `runs/signoff.csv`;
the top's placed timing (+32.3 ps after the placed setup repair, run 30), its row channel (10.8 um), and its func setup, slew limit and port skew in the sign-off (run 30);
the floorplan check (`scripts/check_floorplan.py`), the layout-targets check (`scripts/layout_targets.py`), the flat timing judge (`scripts/flat_timing.py`), the channel check (`scripts/top_channels.py`) and the spread drop judge (`scripts/ir_spread.py`), each of which fails as it should on its bad case;
flat timing across the hierarchy in every mode at SS and FF, and the top's own clock, cell and phase-window measurements from it (`make flat-timing`, `make layout-targets-top`);
the equivalence check of the placed lane against its RTL (`make equiv-lane`, in CI);
the scan shift simulation of the placed netlists in CI and of the final netlists at sign-off, and the four-state reset simulation of both levels, each with its bad case;
the lane's whole sign-off: SIGNOFF PASS on run 14, kept as `signoff/reports/apc_lane.report.json`;
the top's whole sign-off on run 30, in which every check passes but the static drop (SIGNOFF OPEN on the `tool:` row);
the scan output gates, which hold every top `scan_out` low outside shift in place of the func mode's multicycle paths to them, with the chain trace's bad case `make scan-gate-case` in CI;
the scan chain balance: 81 chains a lane bring the design's chains within 4.4% of one another, which the scan trace judges against 5% (`scripts/scan_chains.py`, with a bad case).

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The top's static drop as the command reads it, 3.11% on VDD and 2.79% on VSS against 1.9% (whole sign-off of run 30, as of runs 23 and 29, and again with the command's version 1.6d): it feeds each lane's whole current in at one node at the lane's centre. This stays open as a row whose reason starts with `tool:`; the own check `make top-ir-spread`, which spreads each lane's power over 8 x 8 tiles of its outline, stands in and reads 0.924% (run 30). Its tiles share a lane's power evenly, not by the lane's own power map.
* Core clock skew across the hierarchy is 177.9 ps and within each shift phase 157.2 to 177.2 ps, against 100 ps (run 30; run 29 read 178.9 ps and run 23 214.1 ps), each taken as the latest late against the earliest early arrival, with no credit for the clock path that two pins share; the late arrivals alone spread 70.6 ps. A pin's late arrival lies about 110 to 130 ps after its own early one, from the 5% derates on a path of about 700 ps (`runs/top_clock.rst`, on run 23).
* Hold buffers take 15.43% of the top's cell area against 8% (run 30, 15,639 buffers; run 29 16.33%, run 23 19.21%). In run 23, 46% of them served the ports' first registers and output pins, whose hold checks bear about 70 ps of derate on the reference register's clock path, since the port delay's reference and the register share no clock path that earns credit, and a quarter the result merge's slots and row copies, which take beats across phase groups (`runs/top_hold.rst`). The routed ECO's last step takes back hold buffers where every mode's hold slack allows (186 in run 30, 693 in run 29); the rest have no such slack. Runs 24 to 26 tried delay cells, hold repair on the routed layout alone and group 0's clock nearer the port, none taken.
* At 60 and 70 dB above the noise, 20-bit matrix entries leave some covariance matrices indefinite (45 and 60 failed pivots in 512 cells of the error run). In the model, 24-bit entries meet no failed pivot at 60 dB in 4,096 cells but still fail 84 of 4,096 cells at 70 dB, where truncating the entries leaves indefinite matrices; 26 bits, or 24 bits rounded to nearest (3 of 16,384 cells), would remove nearly all of them (`runs/numerics_study.rst`). No RTL was built at another width.
* The bench's runs take 80 s together in the lane's whole sign-off of run 14 and 99 s in the top's of run 30, and 87 s and 84 s with the cases of `3fbf53a`, above the 40 s that the command advises, because the workload needs two 1,024-cell pulses a beam.
* Five mutant survivors (the packer's slot write, the sequencer's `last_flag`, the SRAM wrapper's `read_pending`, `s3_sel` and the `settle` reset) were each made by hand, passed every run, and are argued from the RTL to change no port, without a proof (`doc/verification.rst`). The two that had no test, `max_first`'s write address bit and builder entry 11's keep bit (`normal_keep[24]`), are caught by `small_wave` and `far_entry`; `small_wave` shows a never-written `max_first[6]` only at power-up values of -2 and above (the mutant check starts it at -1).
* The result packer drops a result that reaches it full, and its `in_ready` drives nothing. Only the sequencer's `x_hold` timing and the solver's schedule keep that from happening (pass-2 results came at least 116 cycles apart in every run), and no assertion in the bench checks it.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.
Lane run 14 and top run 30 were built at the makefile's default of four threads (`NUM_CORES=4`): final DEFs MD5 `7e0aa5476107ae25c14633a8457218fa` (lane) and `bd0a3e3a26d84ba9dcbbc1635a82c997` (top). Lane run 13 and top runs 23 and 29 were too. Each stage's content stamp holds the thread count, so a build at another count redoes every stage; on the machine of the lane's third whole sign-off, builds at 2, 3 and 4 threads gave the same final DEFs, and the lane's GDS at 3 and 4 threads byte for byte. The GDS of each level carries no dates (`scripts/gds_fixed_dates.py`), so a rebuild gives the same file and the lane's kept sign-off report (`signoff/reports/`) stays valid for it.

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
