Lane sign-off of run 12
=======================

Run 12's lane (one shared register file for both solver cells, RTL of ``5881068``, outline of ``9a286c2``) went
through the whole sign-off command at commit ``87594ab`` with ``--record``, which wrote its figures to
``runs/signoff.csv``. It took 106 minutes on 6 cores. The lane was laid out again from its clock tree at commit
``a52aab8`` and gave the same DEF, LEF and Liberty views, byte for byte.

::

   PASS  lock, placement, size, grid, structure, design, macros, equiv, lvs, crossings, bench, coverage, parasitics,
         electrical, slack, corners, routing, exceptions, constrained, clocks, sdc, drc, mutants
   FAIL  gatesim      nothing fails under the pending row apc_lane:gatesim: remove the row
   OPEN  rtl          1686 of 15316 registers' next states differ from the RTL: u_solver.u_store.g_register[10]...
   OPEN  power        the workload test=workload +pulses=1 fails on the final netlist: BENCH FAIL ...
                      FAIL workload: beam 0 finished fewer than two pulses
   OPEN  ir           (follows power)
   FAIL  record       nothing fails under the pending row apc_lane:record: remove the row
   figures: setup_slack_ns=0.036946 hold_slack_ns=0.013213 synth_cells=70867 cell_area_um2=12908

============================== =============================================================
item                           figure
============================== =============================================================
func setup, SS / TT / FF       +36.9 / +147.9 / +208.0 ps
func hold, SS / TT / FF        +29.9 / +23.3 / +13.2 ps
shift and capture setup, SS    +5,290 ps (10 ns phase clock), hold as func
core clock                     mean arrival 290.6 ps at SS, skew 36.6 ps, port skew 19.8 ps, clock slew 29.6 ps
coverage                       99.42% of lines, 99.29% of branches
mutants                        28 of 30 caught, 19 of 20 in control
DRC, LVS, routing              0 violations; 35,195 markers of the 12 rules that stock blocks break too
size                           70,867 synthesized cells, 85,466 placed, 12,908 um2 of cells, 57.45% of the core
============================== =============================================================

What followed:

* Gate-level simulation of every run, from three random starts and from all ones, now passes on the synthesized and
  the final netlists, so its pending row was removed, as was the record's.
* The register check pairs every register but 1,686 of the matrix store, whose mantissa and exponent fields synthesis
  re-encodes; the equivalence check proves the same netlist equal to the RTL. The store is now listed under
  ``[[retimed]]``. The register check has not been run again since.
* The power workload, one pulse a beam, failed because the bench asked for two pulses before it printed the interval.
  The bench now takes one pulse and only skips the interval figure. A partial run of ``power`` and ``ir`` then gave
  59.7 mW and a static drop of 0.658% on VDD and 0.570% on VSS, against the lane's 0.5% share, worst near
  (62, 42) um, with the supply fed over the lane's 29 M6 pin shapes.
* The shift workload, from its own configuration (``signoff/apc_lane_shift.toml``, bench core clock at 10 ns, SRAMs at
  0.1 mW), gave 5.96 mW and a drop of 0.062%, which passes.

Lane sign-off of run 13
=======================

Lane run 13 has run 12's RTL and outline, M5 straps at a 2.7 um pitch instead of 5.4 um, and a BUFx4f just
inside the edge at each scan output pin, put in after the clock tree and kept from repair (commit ``e35477d``). It
was built twice, on two machines, with the same final DEF (md5 ``7150650de1043c3435e560535ac24457``). The whole
sign-off command ran on it with ``--record`` at commit ``a734903``, on 4 cores, in 4 hours 42 minutes, beside the
top's partial runs, its DRC among them, and a CI run; it wrote its figures to ``runs/signoff.csv``.

::

   PASS  lock, placement, size, grid, structure, design, lvs, equiv, crossings, macros, coverage, parasitics,
         electrical, slack, corners, bench, routing, exceptions, constrained, clocks, sdc, drc, mutants
   FAIL  rtl          nothing fails under the pending row apc_lane:rtl: remove the row
   FAIL  gatesim      10 of 20 items passed; final/test=workload: fails from seed1, seed2, seed3: no verdict after
                      20 minutes; the other final runs not run, since test=workload.seed3 had timed out
   ERROR power        the workload test=workload +pulses=1 fails on the final netlist: no verdict after 40 minutes
   OPEN  ir           (follows power)
   figures: setup_slack_ns=0.027124 hold_slack_ns=0.013774 synth_cells=70867 cell_area_um2=12994
            wire_length_um=6.5966e+05 bench_pulse_cycles=2.437e+05

The register check now pairs every register, with the matrix store listed under ``[[retimed]]``, so its pending row
is removed. Slack passes in every mode and corner (setup +27.1 ps, hold +13.8 ps), and the scan output buffers
did not disturb electrical or clocks.

The gate-level workload and the power workload both ran out of the command's time on the final netlist, which has
86,097 cells against run 12's 85,466, while the machine ran the top's DRC and a CI run beside them; run 12's final
netlist passed both. Whether the runs are slower by the load or by the netlist has not been measured, and the
lane's power and drop on run 13 are not known; both stay open in the pending list.

Second whole sign-off of run 13
===============================

The same layout of run 13 (final DEF md5 ``7150650de1043c3435e560535ac24457``) went through the whole sign-off command
again with ``--record`` at commit ``5dbe8a6``, on 9 cores, from 15:00 to 18:31, beside the top's DRC (7 cores), a
partial run of the top's drop check, a layout run of the top in a separate clone (run 24) and, at the end, a CI run.

Before it, a probe timed the two simulations that had run out of time, alone on the machine, with the binaries of the
first run on a short run of the bench (``test=elem``, 5 us): the gate-level bench with the final netlist in all eight lanes ran at 159 ns of simulated time a second,
and the toggle-counting build of the power workload at 57 ns a second. The two-pulse workload (493 us) then takes
about 52 minutes and the one-pulse power workload (249 us) about 73, against time-outs of 60 and 120 minutes at
``patience = 3``. The command's message names the time-out before patience multiplies it (20 and 40 minutes). The
lane's configuration now has ``patience = 5``.

::

   PASS  lock, placement, size, grid, structure, design, lvs, macros, equiv, crossings, parasitics, electrical, slack,
         corners, bench, coverage, exceptions, constrained, clocks, sdc, routing, drc, mutants, rtl
   FAIL  gatesim      20 of 21 items passed: every run passes on the synthesized and the final netlist from seed1,
                      seed2, seed3 and ones; nothing fails under the pending row apc_lane:gatesim: remove the row
   FAIL  power        3 of 4 items passed: 60 mW on the run test=workload +pulses=1, mode func, corner TT;
                      nothing fails under the pending row apc_lane:power: remove the row
   FAIL  ir           2 of 3 items passed: drop/VDD 0.17529 % (at most 0.5), 1.23 mV at clkbuf_7_11__f_clk
                      (95.31, 6.75); drop/VSS 0.16329 % (at most 0.5), 1.14 mV at u_sram2.u_ram (145.304, 21.888);
                      nothing fails under the pending row apc_lane:ir: remove the row
   figures: power_mw=59.997 setup_slack_ns=0.027124 hold_slack_ns=0.013774 synth_cells=70867 cell_area_um2=12994
   SIGNOFF FAIL apc_lane (not signed off): 24 passed; failed: gatesim, power, ir

Every item of every check passed. The final netlist's two-pulse workload took 3,298 to 3,358 s from each start and
printed ``FIGURE pulse_cycles 243702``. The power is 60.0 mW at TT (the report puts 28.9 mW under macros; the configuration
gives each of the six SRAMs 2.0 mW, and how the report reaches 28.9 mW was not examined), and the static drop 0.175% on VDD and 0.163% on VSS against the lane's 0.5% share, over 29 M6
pin shapes on each net; run 12, with M5 straps at twice the pitch, read 0.658% and 0.570% at 59.7 mW. DRC ran on 64 of
the lane's 320 windows, as the command draws them, with no violation outside the 13 rules that stock blocks break too.

The verdict is FAIL only because the pending rows of gatesim, power and ir stood when the run started and the command
fails a row under which nothing fails. The rows are removed, and the top's configuration now counts each lane at
60.0 mW. A whole run of the lane without them has not been made; until one says PASS, the top's levels check fails
(``entiat_apc:levels``).

Third whole sign-off of run 13: SIGNOFF PASS
============================================

On a new machine, lane run 13 and top run 23 were rebuilt from the committed files at four threads and gave the
same final DEFs (lane MD5 ``7150650de1043c3435e560535ac24457``, top ``f0e3f17aa41e5ca4f1e79020cbd80322``). A
first whole run of the lane was stopped after 35 minutes, because a make call at two threads had rewritten the
lane's GDS under it: the stream writer dates each GDS, so the rebuilt file differed in those bytes alone. Since
commit ``e130b52`` every date in both levels' GDS is zero (``scripts/gds_fixed_dates.py``), and a rebuild of the
lane in a separate clone at three threads gave its final DEF and GDS byte for byte.

The whole sign-off command then ran on the lane with ``--record``, on the files of ``e130b52``, with 12 cores,
from 21:43 to 23:18 (96 minutes), with a CI run and two layout runs of the top in a separate clone beside it::

   PASS  lock, placement, size, grid, structure, design, equiv, macros, crossings, coverage, bench, lvs, parasitics,
         electrical, slack, corners, exceptions, constrained, clocks, sdc, routing, drc, mutants, gatesim, rtl,
         power, ir
   figures: bench_pulse_cycles=2.437e+05 synth_cells=70867 cell_area_um2=12994 wire_length_um=6.5966e+05
            power_mw=59.997 setup_slack_ns=0.027124 hold_slack_ns=0.013774 timed_endpoints=93862 exceptions=6
   SIGNOFF PASS apc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate-level simulation passed 20 of 20 runs in 56 minutes from the start, against over two hours in the second whole
run on the earlier machine. DRC ran on 64 of the lane's 320 windows. The bench's ten runs took 85 s in all (the
workload 52.4 s). The mutant check kept three survivors it names (``u_sequencer.hold_q`` stuck at 0, a constant
bit of the matrix store's write address, and ``u_pack.in_ready`` stuck at 1 in control) and passed at 28 of 30
and 19 of 20. The figures equal those of the second run, so ``runs/signoff.csv`` did not change.

The run's ``report.json`` is kept as ``signoff/reports/apc_lane.report.json``; the top's configuration names it as
the lane's report, and a partial run of the top's levels check passes with it and fails on a copy whose GDS hash
was altered.

Fourth whole sign-off of run 13: SIGNOFF PASS
=============================================

The bench gained its final-pass stall, ``tap7`` on every lane and the ``NOISE`` length cases on every lane after the
third run (``9c370fd``, ``fb4fd49``), so the lane was signed off again on them. Lane run 13 and top run 23 were rebuilt
from the committed files at four threads after runs 14 and 27 and gave the same final DEFs and the same lane GDS
(MD5 ``affca6d8330735343d6d461b90f03055``). The whole command then ran with ``--record`` on the files of
``6a0790d``, with 12 cores, from 02:51 to 04:42 (111 minutes), with two model and bench studies on up to five
cores beside it for the first hour::

   PASS  lock, placement, size, design, structure, grid, equiv, parasitics, electrical, slack, corners, lvs,
         crossings, macros, bench, coverage, routing, exceptions, constrained, clocks, sdc, drc, mutants, rtl,
         gatesim, power, ir
   figures: bench_pulse_cycles=2.437e+05 synth_cells=70867 cell_area_um2=12994 wire_length_um=6.5966e+05
            power_mw=59.997 setup_slack_ns=0.027124 hold_slack_ns=0.013774 timed_endpoints=93862 exceptions=6
   SIGNOFF PASS apc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench's ten runs took 116 s in all. The mutant check caught 29 of 30 and passed, with two survivors named: the
constant address bit of ``max_first``'s write and ``u_pack.in_ready`` stuck at 1 in control. Gate-level simulation
passed 20 of 20 runs by 69 minutes from the start, and the toggle-counting power workload ended at 109 minutes.
The figures equal those of the earlier runs. The ``diag_walk`` case joined the bench after this run (``0aeb38e``),
so this report does not include it; the top's whole run does.

The run's ``report.json`` replaces the kept ``signoff/reports/apc_lane.report.json``.

Whole sign-off of lane run 14 (81 chains)
-----------------------------------------

Lane run 14 has 81 scan chains (``runs/scan_balance.rst``). It was built from synthesis at four threads in a clone of
``efbf090`` with the changes of that record, and built again after a make call at two threads had rewritten it; the
second build gave the first's final DEF and GDS byte for byte (MD5 ``7e0aa5476107ae25c14633a8457218fa`` and
``fddd77943f643acb37230f626b654a30``). The whole command ran with ``--record`` with 8 cores from 08:47 to 10:30 (about
100 minutes), beside layout runs of the top at four threads::

   PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings, parasitics, electrical, slack,
         corners, coverage, bench, exceptions, clocks, constrained, sdc, macros, routing, drc, gatesim, mutants,
         rtl, power, ir
   figures: bench_pulse_cycles=2.437e+05 synth_cells=70488 cell_area_um2=12703 wire_length_um=6.3301e+05
            power_mw=59.33 setup_slack_ns=0.02358 hold_slack_ns=0.014005 timed_endpoints=93865 exceptions=6
   SIGNOFF PASS apc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench's ten runs took 80 s in all, with ``diag_walk``. Coverage read 99.53% of lines and 99.39% of branches. The
mutant check caught 29 of 30 and 19 of 20 and passed, with the same two survivors as the fourth run: the constant
address bit of ``max_first``'s write and ``u_pack.in_ready`` stuck at 1. The static drop read 0.175% on VDD and
0.273% on VSS at 59.33 mW, against 0.5%. Synthesis counted 70,488 cells, 379 fewer than with 80 chains.

The run's ``report.json`` replaces the kept ``signoff/reports/apc_lane.report.json``.

Shift workload of run 13
------------------------

The shift workload's power and drop of lane run 13 ran with ``signoff run signoff/apc_lane_shift.toml --only
power,ir`` on the files of ``db91116``, with 2 cores, beside the top's whole run (44 minutes)::

   PASS  power        3 of 3 items passed: 5.999 mW on the run test=shift +period_ns=10, mode shift, corner TT
   PASS  ir           drop/VDD: 0.017714 % (at most 0.5), 0.124 mV at clkbuf_7_11__f_clk (95.31, 6.75)
                      drop/VSS: 0.016857 % (at most 0.5), 0.118 mV at u_sram2.u_ram (145.304, 21.888)
   SIGNOFF PARTIAL apc_lane_shift (not signed off): 2 passed

Run 12, with M5 straps at twice the pitch, read 0.062% at 5.96 mW. The report puts 2.99 mW under macros, where the
configuration gives the six SRAMs 0.1 mW each; how it reaches that figure was not examined.
