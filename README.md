# Entiat-APC

Entiat-APC is the eight-lane adaptive pulse-compression engine of a phased-array weather radar processor.
Each lane compresses one receive beam's pulse of up to 1,024 range cells by reiterative minimum-mean-square-error estimation:
a unit-gain matched filter, then two adaptive passes in which every cell builds, factors (LDL^H) and applies its own 8 x 8 covariance.
The top distributes beams and merges results over 256-bit valid/ready links, holds the configuration registers behind a four-phase register port,
makes the four staggered scan phases, and carries the recorder's 512-bit element bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): eight hardened lanes with six 256 x 64 SRAMs each, under one top.

![Entiat-APC after detailed placement](doc/images/entiat_apc_placed.png)

*The top after detailed placement (run 10 in `runs/`): lanes 0 to 3 in the north row, 4 to 7 mirrored in the south row, the element bus's stage regions in the strips.*

**State: not signed off.** Both levels are synthesized at full size and placed on their floorplans at 1.0 GHz.
No clock tree, routing or GDS exists yet, so the sign-off command has run only its function checks (lock, design, bench) and its early checks.
The figures below come from the runs of commit `7bee871` unless a row says otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 3% setup uncertainty, 5% derates | lane: WNS -9.3 ps, TNS -92 ps; top: WNS -454.5 ps, TNS -46,926 ps (detailed placement, ideal clocks) | run 10 |
| pulse interval | at most 285,714 cycles (3.5 kHz) | 243,702 cycles (`FIGURE pulse_cycles`, 2 MACs) | bench `test=workload` under the sign-off command |
| testbench | every run passes | 10 of 10 runs pass at both levels; 84 to 94 s in all, above the 40 s that the command advises | sign-off `bench` |
| mutants | 26 of 30, and 14 of 20 in control | not judged: the workload run fails on the RTL as Yosys reads it | sign-off `mutants`, open |
| lane size | 24,000 cells planned; limit 48,000, synthesized at most 72,000 | 93,686 cells, 18,510 registers (matrix store 41,638, solver 32,128) | run 10, open |
| top size | 12,000 cells planned; limit 24,000 | 17,040 cells, 6,041 registers (lanes as blocks) | run 10 |
| lane utilization | 53% | 52.87% after floorplan, scan swap and taps; 54.76% after placement and repair | run 10 |
| lane outline | set from the first synthesis with scan flip-flops | 214.920 x 172.530 um die | run 10 |
| top outline | 2:1, channels at most 12 um | 929.718 x 464.940 um, 10 um channels | run 10 |
| SLVT cells | at most 35% | lane 12.6%, top 3.9% after placement | run 10 |
| scan chains | at most 250 flops, within 5%, one partition and one phase | lane 80 chains of 231 to 232; top 25 chains of 234 to 251 | run 10, open |
| routing layers | lane M6, top M7, power on M8 and M9 | set in the flows; the lane's check passes | run 10 |
| skew, hold buffers, IR drop, DRC, LVS | see *Specification* | not measured: no clock tree or routing yet | open |

## What is closed and what is open

Closed:
the specification, interface and review table (`doc/`); the bit-accurate reference model with its error run and the cycle-accurate solver schedule (`model/`);
the full RTL of both levels (`rtl/`); unit testbenches of every unit (`tests/unit/`); the top-level testbench, which passes every run under the sign-off command (`tb/`);
constraints by mode (`constraints/`); synthesis, floorplans, power grids, scan swap and stitching, and placement of both levels (`flow/`, `Makefile.flow`);
the floorplan check (`scripts/check_floorplan.py`), which passes on the lane and fails as it should on its bad case;
the equivalence check of the placed lane against its RTL (`make equiv-lane`, in CI), which proves the lane of commit `afb9f79` equal in 33 s and finds the difference in its bad case (`make equiv-lane-bad`).

Open, each with its cause in `signoff/pending` or `runs/`:

* The lane is 3.9 times its planned size and over the size limit. The matrix store holds three copies of up to 67 entries as flip-flops with hold multiplexers.
  A version with 137 clock gates over the store's slots, which removes about 7,900 cells, passes the solver's unit test but is not integrated yet.
* The top misses 1.0 GHz by 454 ps after placement, on the result merge's arbitration and the beam distributor's row buses, which span two columns in one cycle.
  The configuration writes and the lanes' resets already travel one column a cycle.
* The top's scan chains are not within 5% of the lane's (phase 1 holds 1,506 flip-flops, which six chains split into 251), and one phase is over 250.
* At 60 and 70 dB above the noise, 20-bit matrix entries leave some covariance matrices indefinite: the error run shows 45 and 60 failed pivots in 512 cells.
  Up to 50 dB the second pass is within -47 to -89 dB of double precision. Wider mantissas or diagonal loading would be the fix.
* The bench's runs take 84 s together, above the 40 s that the sign-off command advises for gate-level runs and mutants, because the workload needs two 1,024-cell pulses a beam at about 10,000 cycles a second.
* The sign-off command's mutant check stops before drawing a mutant: with no mutant on, the workload run differs on the RTL as Yosys reads it (16 result beats), though it passes on the RTL as Verilator reads it. The cause is not found yet.
* Not built yet: clock trees, routing, GDS, the lane's timing views from a routed lane, IR maps, the scan shift simulation of the final netlist, the four-state reset simulation, coverage and RTL freeze.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit that the flow's platform holds, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.
`build/` holds every result. It may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, sign-off function checks at both levels (mutants at the top), lane flow through placement with the floorplan check, equivalence of the placed lane to its RTL, scan shift of the placed lane, four-state reset of both levels, early sign-off of both levels |
| `make check-model` | reference model tests, and the committed vectors against a fresh run |
| `make unit` | unit testbenches of the lane's units and of the top |
| `make bench` | the top-level testbench, every run |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make scan-shift-lane`, `make scan-shift-top` | shift a pattern through every scan chain of the placed netlist and check every bit at every `scan_out` |
| `make xcheck` | reset each level's RTL from unknown state and check that no control output stays unknown |
| `make signoff` | every level, then the sign-off command on each |

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, lane formats, numerics, model, top, verification, design review |
| `rtl/` | SystemVerilog of both levels, and the SRAM's simulation model in `rtl/models/` |
| `model/` | reference model, schedule, error run, vector generator |
| `tb/`, `tests/` | top-level testbench, unit testbenches, generated vectors in `tests/cases/` |
| `constraints/`, `flow/`, `scripts/` | constraints by level and mode, flow settings and hooks, floorplan check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | everything that names the tools behind the flow |
