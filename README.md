# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC routed](doc/images/entiat_apc_routed.png)

*The top routed to GDS on the current lane (top run 39 in `runs/`, with lane run 18): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the M8 and M9 power straps over everything.
The routed lane is in `doc/images/apc_lane_routed.png`.*

**State: not signed off.** The covariance builder now scales the waveform products to full scale before it sums them, because under waveforms of small amplitude its entries kept too few bits and gave false echoes beside strong echoes; the model and the RTL agree bit for bit, and the accuracy run finds no cell outside the bound at waveform amplitudes 100 to 32,767.
Both levels were laid out again: lane run 18 (100 scan chains of 184 to 185 flip-flops, a shallower clock tree) and top run 39, the first routed top on the 28-bit lane, in an outline of 942.300 x 471.150 um with 30 um side strips.
The lane's whole sign-off of run 18 was stopped before it ended: every check that ended passed but the size (lock, design, structure, grid, placement, equivalence, crossings, LVS, parasitics, electrical, slack, corners, bench, macros), and the gate-level runs, power, drop, DRC, routing, RTL, mutants and coverage had not ended. Its final netlist simulates five to six times slower than the synthesized one, because each scan flip-flop reads the one before it, so its one-pulse workload cannot end within the command's time-out (open; the cause, and a stitch order that recovered about half of the speed in a trial, are in `runs/small_amplitude.rst`).
The top's whole sign-off was not run; in a run of its slack and electrical checks alone the slack check passed and the electrical check is open on 6 pins over the slew limit. Top run 39 meets 10 of 12 flat timing checks (func setup -6.7 ps at SS on one endpoint, func hold -0.3 ps at FF on three), and two channels a row are 12.204 um against 12 um.
The lane synthesizes to 83,962 cells (83,606 by the sign-off's count) against the bar of 72,000, which stays open.
Lane figures come from lane run 18 (built at `7b9026a`) and the top's from top run 39 (the flow of `9c85f24`); the kept lane report in `signoff/reports/` is still that of lane run 14 (20-bit RTL) and does not match run 18.
Earlier runs are listed in `runs/README.rst`; no ECO script or patch of an earlier layout stands outside the flow that `make` runs.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: the sign-off's slack check passed in every mode and corner, func setup +19.6 ps at SS and hold +14.1 ps at FF. Top: the sign-off's slack check passed (setup +22.2 ps, hold +2.9 ps, with the lane's timing views), but its electrical check is open on 6 pins whose slew reaches 0.335 ns against 0.32 ns at SS | lane run 18, top run 39 (`--only slack,electrical`) |
| placed timing | within about 5% of the period at SS | lane -18.7 ps after detailed placement with ideal clocks, within 5%; top +50.2 ps after detailed placement, -144.7 ps at global routing with the built trees and +28.9 ps after the routed ECO | lane run 18, top run 39 |
| flat timing | every mode at SS and FF across the hierarchy | 10 of 12: func setup -6.7 ps at SS (one endpoint) and func hold -0.3 ps at FF (three endpoints) miss; shift and capture meet | top run 39 |
| accuracy | every result within 0.1 of double precision plus a noise-level echo, 0 to 70 dB | no cell outside, and no zero pivot, in 64 scenes a level and kind of waveform (six kinds, 491,520 cells) at each of the waveform amplitudes 100, 300, 1,000, 3,000, 12,000 and 32,767; the worst cell uses 0.82 of its allowance. Before the builder scaled its products, amplitudes 100 to 1,000 failed. The bench's fifteen accuracy cases, seven of them at amplitudes 100 to 500, pass on the RTL | model at `13ed47e`; the bench in the lane's sign-off at `7b9026a` |
| pulse interval | at most 285,714 cycles (3.5 kHz) | latency of one 1,024-cell pulse 247,783 cycles (`FIGURE pulse_cycles`), interval of two 243,702 cycles (`make throughput`), 2 MACs, on the RTL | `make throughput` at `7b9026a` |
| testbench | every run passes | 10 of 10 runs pass on the RTL, 118 s together in the lane's sign-off, against 80 to 99 s before the 28-bit widening (open). The gate-level runs of lane run 18 had not ended | the lane's sign-off of run 18 |
| mutants | 26 of 30, and 14 of 20 in control | lane 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20, in the function checks of both levels on the current RTL; the survivors are named in `signoff/pending` | the function checks at `7d0132d` |
| coverage | 90% of lines and branches | lane 99.42% of lines and 98.98% of branches, top 98.95% and 98.58% | the function checks at `7d0132d` |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 83,962 cells synthesized (83,606 by the sign-off's count), open; 102,877 placed, 15,814 um2 of cells and 4,213 um2 of SRAM | lane run 18 |
| top size | 12,000 cells planned; limit 24,000, synthesized at most 36,000 | 22,260 cells synthesized with the lanes as blocks; 78,222 placed | top run 39 |
| lane utilization | 53% | 53.05% after floorplan, scan swap and taps (the floorplan check), 57.31% routed | lane run 18 |
| outlines | lane from its first synthesis with scan; top 2:1, channels at most 12 um | lane 211.572 x 169.020 um; top 942.300 x 471.150 um with 30 um side strips (the plan's 20 um overflowed, `doc/design_review.rst` L1); channels 11.772 um and, two a row, 12.204 um (open) | lane run 18, top run 39 |
| SLVT cells | at most 35% | lane 15.5%, top 2.4%, whole design 14.3% | lane run 18, top run 39 |
| hold buffers | under 8% of cell area | lane 3.16% (6,249 buffers); top 14.94% (15,871), open | lane run 18, top run 39 |
| core clock skew | within 100 ps at each level, across the hierarchy and within each shift phase; phase windows apart | lane 103.9 ps (insertion 331.1 to 435.0 ps), open; across the hierarchy 201.3 ps and 176.1 to 206.7 ps within each phase, open, each the latest late against the earliest early arrival; the phase windows do not overlap | lane run 18, top run 39 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 100 chains of 184 to 185 (the floorplan check), top 46 chains of 182 to 185, within 1.6% | lane run 18, top run 39 |
| routing | lane M6, top M7, power on M8 and M9 | both levels routed with no router violation | lane run 18, top run 39 |
| static IR drop | 0.5% lane, 1.9% top, at the workload's power; shift workload with the SRAMs at 0.1 mW too | not measured on the current design: the lane's power run had not ended, and the top's sign-off was not run (lane run 14 read 0.175% and 0.273%) | lane run 14 |

## RTL freeze

The RTL was frozen at commit `fcebfdd`. Since then it has changed for six reasons, each from a failing test:
the 26-bit and then 28-bit mantissas of the matrix entries and solver values (`03b5f2b` and `b2417ff`, from the accuracy cases and the accuracy run under real binary codes), the test-clock counter's asynchronous clear (`8c91b11`, from the bench's and the unit test's second entry into shift), the three lane assertions, which are simulation-only (`9ea4d7b`), the scan port widths of 81, 96 and then 100 chains a lane (`SCAN_CHAINS`, `LANE_SCAN_CHAINS`, the last in `d27a50a`), for the chain balance, and the covariance builder's waveform products scaled to full scale (`ff429ab` and `119e456`, from false echoes beside strong echoes under waveforms of small amplitude).
The lane now synthesizes to 83,962 cells with 18,466 registers, 1,287 clock gates and six 256 x 64 SRAMs.
A further change of the RTL needs a reason from a report, a review or a failing test, stated in its commit.

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`), with the accuracy that the lane meets over 0 to 70 dB under six kinds of waveform at waveform amplitudes 100 to 32,767; the bit-accurate reference model with its error run, accuracy run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`) with 28-bit matrix entries and scaled waveform products; unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run, with its accuracy cases against double precision (among them the external scenes of `tests/fixtures/`), its one-pulse workload and two-pulse throughput check, and its test-clock counter checks (`tb/`);
the lane's three assertions, enabled once the lane has been reset, with their forced cases in CI (`make assertions`);
constraints by mode (`constraints/`); synthesis with the lane's clock gates, floorplans, power grids, scan swap and stitching, placement, clock trees, routing, hold and setup ECOs and GDS of both levels (`flow/`, `Makefile.flow`);
the lane abstract written from the routed lane, a corner a session;
the floorplan check, the layout-targets check, the flat timing judge, the channel check and the spread drop judge (`scripts/`), each of which fails as it should on its bad case;
the equivalence check of the placed lane against its RTL, with the clock gates (`make equiv-lane`, in CI);
the scan shift simulation of the placed lane in CI, and the four-state reset simulation of both levels, each with its bad case;
the scan chain balance: every chain of the design holds 182 to 185 flip-flops.

Open, each with its figure in `signoff/pending` and its cause in `runs/`:

* The whole sign-off of both levels (`entiat_apc:levels`). The lane's of run 18 was stopped before it ended; the top's was run for its slack and electrical checks alone.
* The lane's final netlist simulates five to six times slower than the synthesized one in the gate-level runs, so its one-pulse workload and the toggle-counting run for power cannot end within the command's time-outs (`apc_lane:gatesim`, `apc_lane:power`, `apc_lane:ir`). Each scan flip-flop's SI reads the one before it, and the simulator then orders the chains 185 steps deep; a stitch order by logic level recovered about half of the speed in a trial and was not laid out (`runs/small_amplitude.rst`).
* The lane's size: 83,606 cells by the sign-off's count against the bar of 72,000 (`apc_lane:size:cells`). A trial with three-product MACs and a refined register allocation reached 78,125 and was not taken; the bar needs a further change of the solver's architecture.
* The lane's core clock skew, 103.9 ps against 100 ps (`lane_clock_skew`).
* The top's flat timing (func setup -6.7 ps, func hold -0.3 ps), its core clock skew, 201.3 ps across the hierarchy, and its hold buffers, 14.94% (`top_clock_skew`, `top_hold_buffers`).
* Two channels a row of the top are 12.204 um against 12 um, from the lanes' column grid (`top_channels`).
* The top's sign-off electrical check is open on 6 pins over the 0.32 ns slew limit at SS (worst 0.335 ns), after the routed ECO's design-rule round cleared what the layout's own extraction saw (`entiat_apc:electrical`).
* The bench's runs take 118 s together in the lane's sign-off, against the 80 to 99 s before the widening and the 40 s that the command advises (`bench_runtime`).
* Mutant survivors (`mutant_survivors`): in the lane, the reciprocal's lost `busy` reset, `bank_addr[6]` stuck at 0 and an address bit of the store's `max_first` write, which no test catches yet, and the packer's `in_ready`; in the top, the SRAM wrapper's `read_pending`, the sequencer's `last_flag` pop, `s3_sel` and the `settle` reset value, each argued from the RTL to change no port, without proof (`doc/verification.rst`).
* The store-fault cases `far_entry` and `small_wave` no longer reach the faults that they were written for, since the scaled products keep more bits (`doc/verification.rst`).
* The result packer drops a result that reaches it full, and its `in_ready` drives no logic. The sequencer's assertion reports such a result in every simulation of the RTL lanes; only the sequencer's `x_hold` timing and the solver's schedule keep it from happening.
* The reset assertion at `beam_ready`, `result_valid` and `reg_ack` passes the synchronizers' asynchronous set pins, where the sign-off's timer finds no path from the reset ports, so func mode does not bound it (`reset_assertion`).

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.
Lane run 18 was built at the makefile's default of four threads (`NUM_CORES=4`): final DEF MD5 `a00cd05a46df8d1ff66cd7fa36cee45f`, GDS `a6f2b37e9f010420b4c61693bf3a927a`; top run 39 gave final DEF MD5 `1883fc4ba2b7c9e7e0ba19feb471f4a9` and GDS `49995f5d641b75e02f87fd9338ef1b77`. Each stage's content stamp holds the thread count, so a build at another count redoes every stage. The GDS of each level carries no dates (`scripts/gds_fixed_dates.py`), so a rebuild gives the same file and a kept sign-off report (`signoff/reports/`) stays valid for it.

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
