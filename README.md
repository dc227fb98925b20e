# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS (run 31 in `runs/`, with the 26-bit lane of run 15): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane of the current RTL (run 17) is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** The lane's matrix entries and solver values now have 28-bit mantissas, because the 26-bit ones gave false echoes beside point echoes 67 to 70 dB above the noise under real binary phase codes; synthesis gates the clocks of the lane's registers that share an enable; and the lane was laid out again in a new outline at 53% (lane run 17, 211.572 x 169.020 um).
The lane's whole sign-off of run 17 (at `5e6e9eb`, five jobs) had not ended when the session's time ran out, and was stopped: every check that had finished passed but the size, which is open (lock, design, structure, grid, placement, equivalence, crossings, LVS, macros, bench, coverage, electrical, parasitics, slack and corners), and the gate-level runs, power, static drop, DRC, routing, RTL, mutants and the timing audits were still running, so it wrote no report. The synthesized netlist's one-pulse workload passed from all four starts in 25 to 33 minutes, where the two-pulse one of the 26-bit lane ran past the command's time-out, but the final netlist simulates five to six times slower (24 to 28 ns a second), so its workload cannot end within the command's 100-minute time-out; the trees of the lane's new clock gates are the likely cause, which was not tested. The kept lane report in `signoff/reports/` is still that of lane run 14 (20-bit RTL) and does not match run 17.
The top has no routed layout on the current lane: in the top's new outline (922.320 x 461.160 um) global routing overflows in the channels between the lanes (top run 34, `runs/entries_28bit.rst`), so its timing, flat timing, skew, hold buffers and sign-off are not measured on the current design.
The top's clock tree was mended on the 26-bit lane (top run 33, `runs/top_clock_run32.rst`): skew 177.3 ps and hold buffers 15.12%, against run 30's 177.9 ps and 15.43%.
The lane synthesizes to 83,997 cells with the covariance builder's scaled waveform products (83,716 at lane run 17, 83,382 by the sign-off's count) against the bar of 72,000, which stays open, since the plan's register file and two multiply-accumulators take most of it.
The workload run now sends one 1,024-cell pulse a beam and reports its latency, which bounds the pulse interval, so that it finishes on the synthesized netlist (the final netlist simulates too slowly, open); `make throughput` checks the interval against it.
Lane figures come from lane run 17 at `ba57a99`; the top's last routed figures from top run 33 (lane run 15, 26-bit) and top run 31.
Earlier runs are listed in `runs/README.rst`; no ECO script or patch of an earlier layout stands outside the flow that `make` runs.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: the sign-off's slack check passed in every mode and corner: setup +26.7 ps at SS and hold +13.3 ps at FF in func (unfinished whole run). Top: not routed on the current lane | lane run 17 |
| placed timing | within about 5% of the period at SS | lane -96.6 ps after detailed placement with ideal clocks, about twice the 5% aimed at; met (+24.1 ps) after the clock tree's repair | lane run 17 |
| flat timing | every mode at SS and FF across the hierarchy | not measured on the current lane (no routed top); 12 of 12 on top run 33 with lane run 15 (func setup +16.4 ps at SS, hold +10.7 ps at FF) | top run 33 |
| accuracy | every result within 0.1 of double precision plus a noise-level echo, 0 to 70 dB | no cell outside, and no zero pivot, in 64 scenes a level and kind of waveform (six kinds: polyphase, two 8-chip real codes, random binary, real and complex; 491,520 cells, `model/accuracy_run.py`) at each of the waveform amplitudes 100, 300, 1,000, 3,000, 12,000 and 32,767; the worst cell uses 0.82 of its allowance (alternate binary code, 70 dB, at 3,000 and 12,000). Before the builder scaled its waveform products, amplitudes 100 to 1,000 failed. The bench's eight accuracy cases, four of them under binary codes, pass on the RTL | model at `13ed47e`; the bench at `119e456` |
| pulse interval | at most 285,714 cycles (3.5 kHz) | latency of one 1,024-cell pulse 247,783 cycles (`FIGURE pulse_cycles`), interval of two 243,702 cycles (`make throughput`), 2 MACs, on the RTL | the bench at `ff8905e` |
| testbench | every run passes | 10 of 10 runs pass on the RTL (140.6 s together). In the lane's unfinished whole sign-off 16 runs on the synthesized netlist passed (the workload from all four starts) and none failed; on the final netlist 2 had passed, and its workload runs five to six times slower than on the synthesized one and cannot end within the command's time-out (open) | `tb/run_bench.sh` at `ff8905e`; the lane's whole sign-off |
| mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 17 of 20 (four survivors named in `doc/verification.rst`), in a run of the top's function checks; the lane's mutants had not ended in its unfinished sign-off | the top's function checks at `93f629e` |
| coverage | 90% of lines and branches | top 98.94% of lines and 98.57% of branches; the lane's coverage check passed in its unfinished whole sign-off | the top's function checks at `93f629e`; the lane's whole sign-off |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 83,716 cells synthesized (83,382 by the sign-off's count), open; 107,284 placed, 16,228 um2 of cells and 4,213 um2 of SRAM | lane run 17 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 22,132 cells synthesized with the lanes as blocks | top run 34 |
| lane utilization | 53% | the outline set at 53.01% from the 28-bit synthesis; 52.95% after floorplan, scan swap and taps (the floorplan check), 58.50% routed | lane run 17 |
| outlines | lane from its first synthesis with scan; top 2:1, channels at most 12 um | lane 211.572 x 169.020 um; top 922.320 x 461.160 um with 12 um channels, not routed | lane run 17, top run 34 |
| SLVT cells | at most 35% | lane 14.3%; top not routed on the current lane (2.5% on run 31) | lane run 17 |
| hold buffers | under 8% of cell area | lane 6.29% (12,801 buffers); top 15.12% on run 33 (lane run 15), open, not measured on the current lane | lane run 17, top run 33 |
| core clock skew | within 100 ps at each level, across the hierarchy and within each shift phase; phase windows apart | lane 118.0 ps (insertion 301.1 to 419.1 ps), open; across the hierarchy 177.3 ps and 154.2 to 171.1 ps within each phase on top run 33 (lane run 15), open, each the latest late against the earliest early arrival; the phase windows do not overlap | lane run 17, top run 33 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 96 chains of 191 to 192 (the floorplan check); the top's 46 chains held 182 to 185 on run 31, so the lane's longest chain is 5.5% above the top's shortest against 5%, open until the top is laid out again | lane run 17 |
| routing | lane M6, top M7, power on M8 and M9 | lane routed with no router violation; the top's global route overflows in the new outline (open) | lane run 17, top run 34 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power; shift workload with the SRAMs at 0.1 mW too | Not measured on lane run 17: its power run had not ended when the sign-off was stopped (lane run 14 read 0.175% and 0.273%). The top's was not measured on the current lane (0.924% and 0.779% spread over the lanes' outlines on run 30, and 3.11% in the command's own analysis, a `tool:` row) | lane run 17 |

## RTL freeze

The RTL was frozen at commit `fcebfdd`. Since then it has changed for six reasons, each from a failing test:
the 26-bit and then 28-bit mantissas of the matrix entries and solver values (`03b5f2b` and `b2417ff`, from the accuracy cases and the accuracy run under real binary codes), the test-clock counter's asynchronous clear (`8c91b11`, from the bench's and the unit test's second entry into shift), the three lane assertions, which are simulation-only (`9ea4d7b`), the scan port widths of 81 and then 96 chains a lane (`SCAN_CHAINS`, `LANE_SCAN_CHAINS`), for the chain balance, and the covariance builder's waveform products scaled to full scale (`ff429ab` and `119e456`, from false echoes beside strong echoes under waveforms of small amplitude).
The lane now synthesizes to 83,997 cells with 18,466 registers, 1,287 clock gates and six 256 x 64 SRAMs (83,716 and 18,427 before the scaling, as lane run 17 was laid out).
A further change of the RTL needs a reason from a report, a review or a failing test, stated in its commit.

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`), with the accuracy that the lane meets over 0 to 70 dB under six kinds of waveform; the bit-accurate reference model with its error run, accuracy run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`) with 28-bit matrix entries; unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run, with its accuracy cases against double precision (among them the external binary-code scenes of `tests/fixtures/`), its one-pulse workload and two-pulse throughput check, and its test-clock counter checks (`tb/`);
the lane's three assertions, enabled once the lane has been reset, with their forced cases in CI (`make assertions`);
constraints by mode (`constraints/`); synthesis with the lane's clock gates, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold and setup ECOs and GDS of the lane, and of the top up to global routing (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session;
the floorplan check, the layout-targets check, the flat timing judge, the channel check and the spread drop judge (`scripts/`), each of which fails as it should on its bad case;
the equivalence check of the placed lane against its RTL, with the clock gates (`make equiv-lane`, in CI);
the scan shift simulation of the placed lane in CI, and the four-state reset simulation of both levels, each with its bad case;
the scan output gates, which hold every top `scan_out` low outside shift, now seeded at their chain ends before pin placement.

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The top's layout on the current lane: global routing overflows in the channels between the lanes in the new outline (top run 34). Seeding the scan output gates at their chain ends cut the congestion from 15,177 to 3,694 tracks; a region for the result merge's output slot let global routing finish but the hold ECO's rerouting overflowed, and it was not taken. Until the top routes, its timing, skew, hold buffers, scan balance, drop and whole sign-off are not measured on the 28-bit lane (`entiat_apc:levels`).
* The lane's size: 83,382 cells by the sign-off's count against the bar of 72,000 (`apc_lane:size:cells`).
* The lane's whole sign-off of run 17 did not end within the session (`apc_lane:gatesim`, `apc_lane:power`, `apc_lane:ir`): its gate-level runs, power, drop, DRC, routing, RTL, mutants and timing audits were still running. The final netlist's gate-level workload runs at 24 to 28 ns of simulated time a second against 128 to 163 on the synthesized netlist, so it cannot end within the command's time-out; the lane's new clock gates are the likely cause, not yet tested.
* The lane's core clock skew is 118.0 ps against 100 ps in run 17 (90.2 ps in run 16, the same netlist in the old outline).
* The top's core clock skew, 177.3 ps across the hierarchy on run 33, and its hold buffers, 15.12%, are at run 30's figures but over 100 ps and 8% (`top_clock_skew`, `top_hold_buffers`).
* The bench's runs take 143 s together in the lane's whole sign-off, against the 40 s that the command advises (`bench_runtime`).
* Mutant survivors (`mutant_survivors`): the reciprocal's lost `busy` reset, which no test catches, and the packer's `in_ready`, the SRAM wrapper's `read_pending`, the sequencer's `last_flag` pop, `s3_sel` and the `settle` reset value, each argued from the RTL to change no port, without proof (`doc/verification.rst`).
* The result packer drops a result that reaches it full, and its `in_ready` drives no logic. The sequencer's assertion reports such a result in every simulation of the RTL lanes; only the sequencer's `x_hold` timing and the solver's schedule keep it from happening.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it (`reset_assertion`).

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.
Lane run 17 was built at the makefile's default of four threads (`NUM_CORES=4`): final DEF MD5 `df4920c7bdb710396248bbf1680958be`, GDS `e907c92b04edff328190aabe0199c771`. Each stage's content stamp holds the thread count, so a build at another count redoes every stage. The GDS of each level carries no dates (`scripts/gds_fixed_dates.py`), so a rebuild gives the same file and a kept sign-off report (`signoff/reports/`) stays valid for it. `make all` stops at the top's global routing until the top routes in its new outline.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks; sign-off function checks at both levels (lock, design, bench, coverage, mutants), beside the lane flow through placement with the floorplan check and the layout-targets and flat-timing bad cases, the GDS date-fixing script's bad case, the scan trace's gate case, equivalence of the placed lane to its RTL, scan shift of the placed lane, four-state reset of both levels, the lane assertions' cases, the two-pulse throughput check, early sign-off of both levels |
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
| `python3 model/accuracy_run.py --jobs N` | the bit-accurate lane model against double precision on the error run's scenes under six kinds of waveform, within 0.1 of each result plus a noise-level echo |
| `make throughput` | the workload with two pulses a beam: the interval between beam 0's last result beats must not exceed the latency of its first pulse |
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
