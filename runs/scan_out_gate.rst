Scan output gates (top runs 30a and 30)
=======================================

The func mode held a multicycle path of four core clock periods to every ``scan_out``, since outside shift the
chains' last flip-flops carry functional values that no tester reads. Nothing in the design or the bench showed
that the path was really multicycle, so the exception stood in ``signoff/pending`` as ``scan_out_multicycle``.
Runs 30a and 30 put an AND gate with ``scan_en`` in front of each of the top's 694 scan outputs instead, in the
top's stitching step (``flow/scripts/top_scan_stitch.tcl``). In func and capture, where ``scan_en`` is held at 0,
every ``scan_out`` is then constant and carries no timing path, and the exception was removed from
``constraints/entiat_apc/func.sdc``. The lane, its views and its kept sign-off report are those of lane run 14;
the top was placed again from its synthesized netlist of run 29, at 4 threads, in a clone of commit ``4a44c15``
with the changes that are now commits ``b10c150``, ``5382bf9`` and ``9f7006c``.

The chain trace (``scripts/scan_chains.py``) follows a chain through such a gate only when the gate's other input
lies on the buffer tree of ``scan_en``. ``make scan-gate-case`` in CI runs it on a small netlist where it must pass,
and on a copy with one gate enabled from ``test_mode``, where it must refuse that chain alone. It did both.

Run 30a
-------

Run 30a gated the ports as planned but left the lane's chain end on its net, which synthesis had named after the
port, and put the port on a new net. The layout's own view met setup at +20.1 ps, and the scan shift of the final
netlists passed every chain, but the sign-off's structure check failed::

   fail loop: 648 combinational loops not listed under [[allow]] what = "loop"
   fail drivers: 648 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

In the final DEF the pin ``scan_out[0]`` stood on ``net2412``, and a second net named ``scan_out[0]`` joined the
lane's scan output buffer to a repair buffer. A netlist read by name joins the two, which gives each of the 648
lane-driven outputs a second driver and a loop through the gate. The top's own 46 chains end on nets named after
their flip-flops and were not affected. The run was stopped once that check had failed.

Run 30
------

Run 30 renames a chain end that carries the port's name and gives the port's own net the port's name. The final
DEF then holds one net ``scan_out[0]``, from a repair buffer to the pin.

.. list-table::
   :header-rows: 1

   * - run
     - placement, repaired
     - clock tree
     - global route
     - after the ECO
     - hold at FF
     - cell area
     - cells placed
   * - top 28 and 29 (no gates)
     - +134.7
     - -3.4
     - -79.2
     - +20.7
     - +13.6
     - 8,471
     - 70,914
   * - top 30a
     - +115.1
     - +28.6
     - -72.3
     - +20.1
     - +11.2
     - 8,568
     - 73,754
   * - top 30
     - +32.3
     - +20.4
     - -98.7
     - +42.9
     - +15.1
     - 8,509
     - 72,129

Times are in ps at SS in the layout's own view; hold is the trim step's func figure at FF. The last ECO step of run 30
took back 186 hold buffers on 193 endpoints under 50 ps of setup slack (run 29: 693 on 585).

The own checks on run 30's final layout, at 4 threads:

========================= ==================================== ====================================
check                     run 29                               run 30
========================= ==================================== ====================================
scan shift, final         694 chains of 182 to 190, pass       694 chains of 182 to 190, pass
channels                  9 of 9                               9 of 9
flat timing               12 of 12, setup +16.0, hold +13.9    12 of 12, setup +16.0, hold +14.1
hold buffers              16.33% (16,405, 1,382.8 um2)         15.43% (15,639, 1,312.5 um2)
skew across the hierarchy 178.9 ps                             177.9 ps
skew within the phases    154.3 to 191.2 ps                    157.2 to 177.2 ps
SLVT share                4.2%                                 2.2%
========================= ==================================== ====================================

The whole sign-off of run 30, with lane run 14's kept report, ran with ``--record`` and 8 cores from 16:13::

   figures: bench_pulse_cycles=2.437e+05 synth_cells=21950 cell_area_um2=8509.1 power_mw=518.47
            setup_slack_ns=0.039773 hold_slack_ns=0.013943 timed_endpoints=54611 exceptions=16 multicycles=7
   SIGNOFF OPEN entiat_apc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The structure and equivalence checks pass, and the exceptions check now lists only the scan inputs' multicycle
paths in func and the resets' in shift as in need of the project's proof or assertion; ``constraints/entiat_apc``
gives each of them its own. The static drop stays open on its ``tool:`` row at 3.11% on VDD and 2.789% on VSS,
as on runs 23 and 29, and a run of the power and drop checks alone on run 29 with the command's version 1.6d read
the same. ``make top-ir-spread`` on run 30 read 0.924% on VDD and 0.779% on VSS at 518.5 mW. The bench's runs took
99 s, and the mutant check caught 28 of 30 and 17 of 20, with the survivors of run 29. The shift workload
(``signoff/entiat_apc_shift.toml``, power and drop alone) read 81.99 mW and 0.664% on VDD and 0.589% on VSS
(run 29: 82.11 mW, 0.656% and 0.600%).

New cases against the mutant survivors
---------------------------------------

Two cases that the model generates, ``far_entry`` and ``small_wave`` (``doc/verification.rst``), were added to the
bench's ``cases`` run at commit ``3fbf53a`` for the two mutant survivors that had no test. The command's lock,
design, bench, coverage, mutant and gate-level checks then ran alone at both levels (``--only``, 4 cores each, own
output folders) on the netlists of lane run 14 and top run 30::

   apc_lane:   PASS mutants 30 of 30 caught (1 others proved equivalent, 1 set aside); 19 of 20 caught
               PASS gatesim 20 of 20; the runs took 87 s in all
   entiat_apc: PASS mutants 29 of 30 caught; 17 of 20 caught; PASS gatesim 20 of 20; the runs took 84 s in all

``small_wave`` caught the lane's ``max_first`` survivor (``sample 0 I -1 Q 10304, expected I 2547 Q 7684``) and
``far_entry`` the top's ``normal_keep[24]``. The survivors left are the five argued in ``doc/verification.rst``.
No other check was run on the new bench.

What was not done: the lane was not built again, and the lane's pictures and the top's are redrawn from lane run 14
and top run 30. The gates' effect on the hold buffers and the skew is not separated from the new placement's.
