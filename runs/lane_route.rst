Lane clock tree, routing and first sign-off (run 11)
====================================================

Run 11 took the lane of run 10 (the same RTL and placement) through the clock tree, global and detailed routing, a hold-repair ECO and finishing, at commit ``0197adb``, and then ran the sign-off command on it whole (``signoff run signoff/apc_lane.toml -j 8``).

Stages
------

========================= ================ ========= ====== ======= ================== ==========
stage                     parasitics       setup WNS TNS    hold    overflow           cells
========================= ================ ========= ====== ======= ================== ==========
clock tree                placement        +24.3     0      +31.2   n/a                108,067
global route              global route     +15.1     0      +32.2   730 tracks         109,445
detailed route            extracted        +20.7     0      +30.8   0 violations       109,445
hold ECO                  extracted        +20.7     0      +14.3   0 violations       109,948
========================= ================ ========= ====== ======= ================== ==========

Times are in ps at SS with the layout constraints, hold at SS except on the ECO row, which is the worse of SS and FF.
The global router's overflow is against its adjusted capacity. It reported every such edge with free tracks, and detailed routing closed with no violation.

The clock tree was built with a skew bound of 40 ps and its wires estimated on M5. It reached 290.7 to 300.6 ps of insertion, 9.9 ps of skew by the tree builder, and 57 ps between registers by the timer with derates.

Findings
--------

The first view of the routed lane read the same slack as no parasitics at all, because extracted wires reach the timer only through a written and reread SPEF.
With the SPEF read, setup fell from +54.7 to +20.7 ps, and hold went from -39.5 to +30.8 ps at SS.
The stage views, the abstract and the own figures now write and read the SPEF.

The fast corner showed 78 hold misses of up to -26.9 ps on the extracted wires, on scan-in and configuration inputs whose budget starts at 0 ps from the mean clock arrival and whose first flip-flop sits late on the tree.
The repair at global routing had seen them met.
A hold ECO on the routed database (``flow/scripts/route_eco.tcl``: both corners from the extracted SPEF, fillers out, ``repair_timing -hold`` with 10 ps of margin, incremental routing, fillers back) added 503 buffers and left hold at +14.3 ps at both corners with no router violation.

Sign-off
--------

Report lines of the whole run (``SIGNOFF FAIL apc_lane``, 20 checks passed):

::

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       15 of 15 items passed
   OPEN  size         fail cells: 93317 cells (at most 72000)
   FAIL  rtl          3015 of 18507 registers' next states differ from the RTL: u_solver.u_store.g_copy[0].g_slot[0].g_value.value[0], ...
   FAIL  gatesim      fail final/test=workload: no verdict after 20 minutes
   ERROR power        the bench does not build: Verilator threw signal 9
   FAIL  coverage     nothing fails under the pending row apc_lane:coverage: remove the row
   ERROR record       runs/signoff.csv has no row for apc_lane

========================== ==========================
figure                     value
========================== ==========================
setup slack, func SS       +24.6 ps
hold slack, func FF        +13.7 ps
clock latency              281 ps
clock skew                 21.3 ps
port skew                  11.1 ps
clock slew                 26.0 ps
lines, branches covered    98.4%, 97.1%
router and DRC markers     0, 0
========================== ==========================

What follows from it:

* The power and IR checks stopped because the machine ran out of memory while the command compiled the final netlist's bench beside the other checks. They are run again on their own.
* The workload run on the final netlist did not finish within the command's 20 minutes, and the three runs after it were not started. The synthesized netlist passed all ten runs from every start. The workload needs two full pulses, about 490,000 cycles.
* The register check found the matrix store's registers, whose enables synthesis rebuilt, different from the RTL, while the equivalence check proved the whole lane equal. The store has been rewritten since (run 12), and the register check has not been run on it; if it still fails on registers that the equivalence check proves, they go under ``[[retimed]]``.
* The lane's coverage already passes, so its pending row was removed.
