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
