# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS (run 23 in `runs/`): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane (run 13) is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** The lane is signed off, the top is open on one check of the command.
The lane (run 13) passed its fourth whole sign-off on the files of `6a0790d`, with the bench of `fb4fd49`: SIGNOFF PASS, all 27 checks, mutants 29 of 30, power 60.0 mW and static drop 0.175% against its 0.5% share (`runs/lane_signoff.rst`). Its `report.json` is kept in `signoff/reports/`, where the top's levels check reads it.
The top (run 23, with lane run 13) passed its second whole sign-off on the files of `31741e7` in every check but the static drop: SIGNOFF OPEN, 28 passed, with func setup +0.2 ps and hold +7.8 ps, DRC clean on 766 of 3,828 windows, LVS, gate-level simulation and the levels check, which reads the lane's kept report (`runs/top_signoff.rst`). The drop check, tried again, reads 3.11% against 1.9% because it feeds each lane's whole current in at one node at the lane's centre; that row stays open with a reason that starts with `tool:`, and the own spread check (`make top-ir-spread`) stands in and passes at 0.865%.
After the lane's run the bench gained the `diag_walk` case on every lane (`0aeb38e`), which catches the matrix store mutant that had survived in lane 7, both made by hand and in the top's second whole run; the lane's kept report predates that case.
Lane run 14 and top run 27 tried 81 scan chains a lane, which balance the chains at 4.4%, but the top's result merge arbiter then missed setup by 229.1 ps after the ECO, so the design keeps 80 chains (`runs/scan_balance.rst`).
A model study (`runs/numerics_study.rst`) found that 24-bit matrix entries, the longest the specification allows, clear every failed pivot at 60 dB, but not at 70 dB, where the entries' truncation leaves indefinite matrices; the RTL keeps 20 bits.
The own targets still missed are the scan chain balance (5.5% against 5%), the core clock skew across the hierarchy (214.1 ps) and the top's hold-buffer share (19.21%); runs 25 and 26 traced the last two and were not taken (`runs/top_hold.rst`, `runs/top_clock.rst`).
A local run of `.ci/run` passed on `7af3297` on a clean clone in 22.5 minutes, with the top's shift workload run beside it; an earlier one passed on `db91116`. The commits after it change only this README, two records and the text of the pending list.
Each figure below names its run; `runs/README.rst` gives the commit of every run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: sign-off setup +27.1 ps, hold +13.8 ps in every mode and corner. Top: sign-off func setup +0.2 ps and hold +7.8 ps, every mode and corner met; shift and capture setup +9.04 and +4.55 ns at SS | lane run 13, top run 23 |
| placed timing | within about 5% of the period at SS | top: -297.7 ps after detailed placement, +115.5 ps after the placed setup repair, ideal clocks | top run 23 (runs 20 to 23 alike) |
| flat timing | every mode at SS and FF across the hierarchy | 12 of 12 met: func setup +9.2 ps at SS, hold +12.9 ps at FF, on 268,771 endpoints (`make flat-timing`) | top run 23 with lane run 13 |
| pulse interval | at most 285,714 cycles (3.5 kHz) | 243,702 cycles (`FIGURE pulse_cycles`, 2 MACs), on the RTL and on the lane's final netlist | lane run 13, second whole sign-off |
| testbench | every run passes | 10 of 10 runs pass at both levels on the RTL; on the synthesized and final netlists of each level from three random starts and all ones (20 of 20 at each level) | lane: fourth whole run of lane run 13 (bench of `fb4fd49`); top: second whole run of top run 23 (`31741e7`) |
| mutants | 26 of 30, and 14 of 20 in control | lane 29 of 30 and 19 of 20 (fourth whole run, before `diag_walk`, and CI of `7af3297`); top 28 of 30 and 17 of 20 (second whole run, and CI of `7af3297`). Of the 7 survivors, 5 are argued to change no port and 2 have no test (open) | lane run 13, top run 23 |
| coverage | 90% of lines and branches | lane 99.42% of lines, 99.29% of branches; top 98.94% of lines, 98.84% of branches; both in CI | lane run 13 (fourth whole run), top run 23 (second whole run) |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 70,867 cells, 15,325 registers; 86,097 placed, 12,994 um2 of cells and 4,213 um2 of SRAM | run 13 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 21,983 cells (lanes as blocks, sign-off's count); 75,580 placed, 8,751 um2 of cells | run 23 |
| lane utilization | 53% | 52.99% at the outline, 54.29% placed, 57.30% routed | run 13 |
| outlines | lane from its first synthesis with scan; top 2:1, channels at most 12 um | lane 197.964 x 155.520 um; top 867.888 x 434.160 um, 11.988 um channels between columns and 10.8 um between the rows (`make top-channels`, 9 of 9) | runs 13 and 23 |
| SLVT cells | at most 35% | lane 10.2%, top 4.5% of its own cells (9.7% of the whole design) | runs 13 and 23 |
| hold buffers | under 8% of cell area | lane 4.76% (run 12); top 19.21% (20,049 buffers), open; the kit's delay cells gave 10.73% but setup -7.9 ps (run 24), hold repair on the routed layout alone 20,339 buffers (run 25), none taken (`runs/top_hold.rst`) | runs 12, 23, 24 and 25 |
| core clock skew | within 100 ps at each level, across the hierarchy and within each shift phase; phase windows apart | lane 88.7 ps (run 12); across the hierarchy 214.1 ps and 183.0 to 212.3 ps within each phase, open, each the latest late against the earliest early arrival; the spread of the late arrivals alone is 100.5 ps for the core clock and 60.5 to 76.8 ps within the phases; port skew within 50 ps in the sign-off; the four phase windows do not overlap (`runs/top_clock.rst`) | runs 12 and 23 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 80 chains of 191 to 192, top 46 of 182 to 185: 5.5% spread, open; 81 chains a lane gave 4.4% but cost the top 229.1 ps of setup (`runs/scan_balance.rst`) | runs 13 and 23; runs 14 and 27 |
| routing | lane M6, top M7, power on M8 and M9 | both routed with no router violation; the top's routing and LVS checks pass; the top's DRC passes on run 23 (766 of 3,828 windows) | runs 13 and 23 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power; shift workload with the SRAMs at 0.1 mW too | lane: 0.175% on VDD and 0.163% on VSS at 60.0 mW (run 13). Top: the command reads 3.11% with each lane's current at one node (tool row, read again on run 23 from `2c6ef1c`); spread over each lane's outline 0.865% on VDD and 0.863% on VSS at 519.1 mW (`make top-ir-spread` at `e9a64e2`). Shift workload: lane 0.018% at 6.00 mW (run 13, `db91116`); top 0.627% at 82.64 mW (run 23, `7af3297`) | lane run 13, top run 23 |

## RTL freeze

The RTL is frozen at commit `fcebfdd`, the last change of the RTL, which dropped two lane assertions that the top's gate-level runs fired from random start states (before it, `c9ae673` gave the top 46 scan chains).
At freeze the lane synthesizes to 70,867 cells with 15,325 registers and six 256 x 64 SRAMs (12,908 um2 of cells and 4,213 um2 of SRAM routed, run 12),
the top to 21,954 cells with 8,479 registers with the lanes as blocks, on the lane outline of 197.964 x 155.520 um and the top outline of 867.888 x 434.160 um.
From here on a change of the RTL needs a reason from a report, a review or a failing test, stated in its commit.
The known reason that may call for one is the word length of the matrix entries at 60 and 70 dB (`numerics_60db` in `signoff/pending`), for which `runs/numerics_study.rst` gives the model's figures at 18 to 26 bits.

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`); the bit-accurate reference model with its error run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`), frozen; unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run, with coverage and mutants of both levels in CI (`tb/`);
constraints by mode (`constraints/`); synthesis, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold and setup ECOs and GDS of both levels (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session, and the netlist views of both levels;
the whole sign-off of both levels in every mode, with records in `runs/` and figures in `runs/signoff.csv`;
the top's placed timing (+115.5 ps after the placed setup repair, runs 20 to 23), its row channel (10.8 um), and its func setup, slew limit and port skew in the sign-off (run 23);
the floorplan check (`scripts/check_floorplan.py`), the layout-targets check (`scripts/layout_targets.py`), the flat timing judge (`scripts/flat_timing.py`), the channel check (`scripts/top_channels.py`) and the spread drop judge (`scripts/ir_spread.py`), each of which fails as it should on its bad case;
flat timing across the hierarchy in every mode at SS and FF, and the top's own clock, cell and phase-window measurements from it (`make flat-timing`, `make layout-targets-top`);
the equivalence check of the placed lane against its RTL (`make equiv-lane`, in CI);
the scan shift simulation of the placed netlists in CI and of the final netlists at sign-off, and the four-state reset simulation of both levels, each with its bad case;
the lane's whole sign-off: SIGNOFF PASS on run 13, kept as `signoff/reports/apc_lane.report.json`;
the top's whole sign-off on run 23, in which every check passes but the static drop (SIGNOFF OPEN on the `tool:` row).

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The top's static drop as the command reads it, 3.11% on VDD and 2.79% on VSS against 1.9% (second whole run): it feeds each lane's whole current in at one node at the lane's centre. This stays open as a row whose reason starts with `tool:`; the own check `make top-ir-spread`, which spreads each lane's power over 8 x 8 tiles of its outline, stands in and reads 0.865% (run 23). Its tiles share a lane's power evenly, not by the lane's own power map.
* Scan chains spread 5.5% against 5%, since phase 3's 2,191 top registers fit no whole number of chains within 5% of the lanes' 191 and 192; 81 chains a lane (lane run 14, top run 27) gave 189 to 190 and 4.4%, but the top's placement changed with the new pins (not compared cell by cell), and its result merge arbiter missed setup by 229.1 ps after the ECO, so 80 chains stay (`runs/scan_balance.rst`).
* Core clock skew across the hierarchy is 214.1 ps and within each shift phase 183.0 to 212.3 ps, against 100 ps (run 23), each taken as the latest late against the earliest early arrival, with no credit for the clock path that two pins share. A pin's late arrival lies 107 to 133 ps after its own early one, from the 5% derates on a path of about 700 ps; the spread of the late arrivals alone is 100.5 ps. Lanes 0 and 4 (phase group 0) come 18 to 48 ps after the other lanes by their mean early arrivals, from two buffers that the tree builder put ahead of their group mux; run 26 moved that mux one buffer nearer the port and cut the skew to 194.3 ps and the late spread to 80.2 ps, at 4.4 ps of setup, and was not taken (`runs/top_clock.rst`).
* Hold buffers take 19.21% of the top's cell area against 8% (run 23): 11,589 from the clock tree's repair, whose worst endpoints were the element bus's first stage, and 8,460 from the ECO's three rounds. Run 24 let hold repair take the kit's delay cells: 10.73%, but setup -7.9 ps after the ECO. Run 25 left all hold repair to the routed layout and needed 20,339 buffers, the same count, so the need is real and not the placement's estimate. Before repair, the element bus inputs carry 60% of the missing hold in func (-131 ps a bit on average): the port delay counts from a reference register on another phase group's tree, so the two clock paths share only the port. Neither run was taken (`runs/top_hold.rst`).
* At 60 and 70 dB above the noise, 20-bit matrix entries leave some covariance matrices indefinite (45 and 60 failed pivots in 512 cells of the error run). In the model, 24-bit entries meet no failed pivot at 60 dB in 4,096 cells but still fail 84 of 4,096 cells at 70 dB, where truncating the entries leaves indefinite matrices; 26 bits, or 24 bits rounded to nearest (3 of 16,384 cells), would remove nearly all of them (`runs/numerics_study.rst`). No RTL was built at another width.
* The bench's runs take 116 s together in the lane's fourth whole sign-off and 141 s in the top's, above the 40 s that the command advises, because the workload needs two 1,024-cell pulses a beam.
* Two mutant survivors have no test that kills them: a write address bit of the matrix store's `max_first` (caught only from some power-up states, by the reference model) and `normal_keep[24]` stuck at 1 (changed nothing in 2,000 random pulses of the model). Five more (the packer's slot write, the sequencer's `last_flag`, the SRAM wrapper's `read_pending`, `s3_sel` and the `settle` reset) are argued from the RTL to change no port, without a proof (`doc/verification.rst`). Lane 7's `max_first` survivor is killed by `diag_walk`.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it.
* The multicycle paths to the scan outputs in func mode rest on the interface's rule that the tester reads `scan_out` only in shift; no bench assertion can check that, since the bench never reads `scan_out`.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.
Lane run 13 and top run 23 were built at the makefile's default of four threads (`NUM_CORES=4`). Each stage's content stamp holds the thread count, so a build at another count redoes every stage; on the machine of the lane's third whole sign-off, builds at 2, 3 and 4 threads gave the same final DEFs, and the lane's GDS at 3 and 4 threads byte for byte. The GDS of each level carries no dates (`scripts/gds_fixed_dates.py`), so a rebuild gives the same file and the lane's kept sign-off report (`signoff/reports/`) stays valid for it.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks; sign-off function checks at both levels (lock, design, bench, coverage, mutants), beside the lane flow through placement with the floorplan check and the layout-targets and flat-timing bad cases, the GDS date-fixing script's bad case, equivalence of the placed lane to its RTL, scan shift of the placed lane, four-state reset of both levels, early sign-off of both levels |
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
