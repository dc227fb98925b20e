Whole sign-off of top run 23
============================

Top run 23, with lane run 13, rebuilt on a new machine at four threads with its final DEF unchanged (MD5
``f0e3f17aa41e5ca4f1e79020cbd80322``), went through the whole sign-off command with ``--record`` at commit
``5cf99b4``, with 10 cores, from 23:31 to 00:48 (77 minutes), beside a testbench session in a separate clone. The
lane's levels were judged from the lane's kept report (``signoff/reports/apc_lane.report.json``), whose run said
``SIGNOFF PASS``. It is the first whole run of run 23; run 18 was the last whole run of the top::

   PASS  lock, size, structure, design, crossings, placement, equiv, rtl, bench, grid, parasitics, electrical,
         slack, corners, coverage, macros, power, gatesim, exceptions, clocks, constrained, sdc, lvs, mutants,
         routing, drc, levels, goals
   OPEN  ir           0 of 2 items passed, 1573 s
         fail drop/VDD: 3.1101 % (at most 1.9), 21.8 mV at u_lane6 (539.19, 131.943) [open: tool: ...]
         fail drop/VSS: 2.7894 % (at most 1.9), 19.5 mV at u_lane0 (119.286, 297.513) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4605 s
         note: the deck ran on 766 of the die's 3828 windows; --seed draws others
         note: 406258 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: synth_cells=21983 cell_area_um2=8751.1 wire_length_um=2.435e+06 power_mw=519.14
            setup_slack_ns=0.000226 hold_slack_ns=0.007795 timed_endpoints=55951 exceptions=18
   SIGNOFF OPEN entiat_apc (not signed off): 28 passed; open: ir

The verdict is OPEN: every check passes but the static drop, whose pending row has a reason that starts with
``tool:``. The figures are those of the partial runs of run 23, now written to ``runs/signoff.csv`` in place of
run 18's. Setup in func at SS passes by 0.2 ps, on ``elem_in[408]`` into the element bus's first stage, and hold by
7.8 ps. Coverage reads 98.84% of lines and 98.75% of branches, and the mutants 26 of 30 and 17 of 20 in control,
with seven survivors. The bench's runs took 118 s in all, against the lane run's 85 s, on a machine that also ran
a testbench session. The shift workload's power and drop (``signoff/entiat_apc_shift.toml``) were not run again
on run 23.

Second whole sign-off of top run 23
===================================

After the lane's fourth whole run, top run 23 went through the whole command again with ``--record`` on the files of
``31741e7``, which add the ``diag_walk`` case to the bench, with 10 cores, from 04:42 to 06:13 (91 minutes), beside
the lane's shift workload run and a local CI run at low priority. Top run 23 had been rebuilt at four threads after
run 27 with its final DEF unchanged (MD5 ``f0e3f17aa41e5ca4f1e79020cbd80322``)::

   PASS  lock, size, structure, equiv, design, crossings, placement, bench, rtl, coverage, gatesim, parasitics,
         electrical, slack, corners, power, grid, macros, mutants, lvs, exceptions, clocks, constrained, sdc,
         routing, drc, levels, goals
   OPEN  ir           0 of 2 items passed, 2326 s
         fail drop/VDD: 3.1101 % (at most 1.9), 21.8 mV at u_lane6 (539.19, 131.943) [open: tool: ...]
         fail drop/VSS: 2.7894 % (at most 1.9), 19.5 mV at u_lane0 (119.286, 297.513) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5474 s
         note: the deck ran on 766 of the die's 3828 windows; --seed draws others
   figures: bench_pulse_cycles=2.437e+05 synth_cells=21983 cell_area_um2=8751.1 wire_length_um=2.435e+06
            power_mw=519.14 setup_slack_ns=0.000226 hold_slack_ns=0.007795 timed_endpoints=55951
   SIGNOFF OPEN entiat_apc (not signed off): 28 passed; open: ir

The drop check's ``tool:`` row was tried again and reads as before. The levels check passed on the lane's report of
its fourth whole run. The mutant check caught 28 of 30 and 17 of 20 in control: lane 7's ``max_first`` survivor of
the first run is caught by ``diag_walk``, and the five survivors named are the ones that ``doc/verification.rst``
discusses. Coverage reads 98.94% of lines and 98.84% of branches. The bench's runs took 141 s in all, on a machine
that also ran the other two jobs. The figures equal the first run's, so ``runs/signoff.csv`` did not change.

Shift workload of run 23
------------------------

The shift workload's power and drop of top run 23 ran with ``signoff run signoff/entiat_apc_shift.toml --only
power,ir`` on the files of ``7af3297``, with 2 cores, beside a local CI run (21 minutes)::

   PASS  power        total 82.64 mW on the run test=shift, mode shift, corner TT
   PASS  ir           drop/VDD: 0.615 % (at most 1.9), 4.31 mV at hold49031 (863.055, 405.27)
                      drop/VSS: 0.62743 % (at most 1.9), 4.39 mV at clkbuf_leaf_133__2484_ (21.384, 426.6)
   SIGNOFF PARTIAL entiat_apc_shift (not signed off): 2 passed

Run 18 read 0.885% at 88.9 mW. The drop check feeds each lane's current in at one node here too, as in the
functional workload, but at about 6 mW a lane the figure stays under the top's share; the spread check was not run
on the shift workload.
