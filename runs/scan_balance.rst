Scan chains of 81 a lane (lane run 14, top run 27)
==================================================

Runs 14 and 27 asked whether 81 scan chains a lane bring the design's chains within 5% of one another. With 80 chains
a lane of 191 to 192 flip-flops, phase 3's 2,191 top registers fit no whole number of chains within 5% of the lanes'
(12 chains give 182 or 183), and the longest chain is 5.5% longer than the shortest (``scan_balance`` in
``signoff/pending``). Both runs were built in the project's build folder from commit ``fb4fd49`` with four changes, not
committed: ``SCAN_CHAINS`` of ``apc_lane`` and ``LANE_SCAN_CHAINS`` of ``entiat_apc`` at 81, the bench's scan width to
match, and ``lane_scan_chains`` at 81 in ``constraints/entiat_apc/scan_phases.tcl``. Each level was rebuilt from
synthesis at 4 threads.

The stitching met the target:

.. code-block:: text

   lane: stitched 15325 flops into 81 chains of 189 to 190
   top:  stitched 8464 flops into 46 chains of 182 to 185

The chains then spread 4.4% (190 against 182). The lane closed as run 13 did, but the top lost setup.

Results
-------

Times are in ps at SS in the layout's own view, as in ``top_repair.rst``.

========================= ============== ============== ======== ========== =========
run                       placement,     placement,     clock    after the  cell area
                          detailed       repaired       tree     ECO
========================= ============== ============== ======== ========== =========
lane 13 (80 chains)       n/a            n/a            n/a      +21.5      12,994
lane 14 (81 chains)       -76.6          n/a            +18.6    +16.0      12,703
top 23 (80 chains a lane) -297.7         +115.5         -7.5     +10.6      8,751
top 27 (81 chains a lane) -1,071.9       -378.6         -410.9   -229.1     8,115
========================= ============== ============== ======== ========== =========

The lane's hold after its ECO was +14.1 ps (run 13: +37.0 ps). The top's hold after the ECO was +11.7 ps.

Cause
-----

The top's worst paths, before and after routing, run from ``u_result_merge.g_row[0].g_column[2].u_slot.slot_full``
to the result merge's output arbiter (``u_result_merge.u_out.source_grant[2]``, ``last_served[0]`` to ``[2]``). At
detailed placement that path crossed 70 buffers and about ten gates in 2,020 ps. In the routed top the slot's flip-flop
stood at (638.5, 416.1) um in the north strip, the arbiter's ``last_served`` registers at about (756, 218) um in the
row channel and its ``source_grant`` registers at (851, 296) um, beside the result pins.

The only changes were the two more scan pins of the lane and the sixteen more of the top, so the likely cause is
that the pin placer then put the lanes' and the top's pins in other places, and the top's global placement with
them. This was not checked: run 23's placement had been overwritten by run 27 in the same build folder, and no pin
or cell positions of the two runs were compared. No further run was made.

Decision
--------

The design keeps 80 chains a lane, and the chain spread stays open at 5.5%. A next attempt with 81 chains could first hold the
result merge's arbiter near the result pins, for instance by a region for ``u_result_merge.u_out`` like the element
bus's, which was not tried. Run 27's top was not routed through the sign-off command, and its hold-buffer share and clock
skew were not measured.

The arbiter held in the east strip (top run 28)
-----------------------------------------------

Run 28 tried the remedy named above. It ran in a clone of commit ``efbf090`` with its own build folder, at 4 threads,
with the four changes of run 14 (and the lane's unit testbench's and the scan shift bench's chain count to match) and
one more: a region ``out_arbiter`` in ``flow/scripts/top_regions.tcl`` that holds the output slot's control
registers (``u_result_merge.u_out``'s ``source_grant``, ``last_served``, ``slot_full`` and ``slot_lane``) and their
combinational fan-in back to registers, 72 cells in all, in the east strip from 24 to 72 um above the die's middle,
just above the link reset's region. That is where run 23's placement had put them: a probe of run 23's final DEF
found the 60 gates of that fan-in within (850 to 855, 259 to 264) um, but for one inverter beside the slot. None of
these changes was committed.

The lane was built again from synthesis and gave run 14's figures (81 chains of 189 to 190, setup +16.0 ps and hold
+14.1 ps after its ECO). Its whole sign-off was started, stopped when the top's layout view first read -17.1 ps,
and started again once the sign-off's own timing of run 28 had read the top nearly met.

========================= ============== ============== ======== ========== ========== =========
run                       placement,     placement,     clock    global     after the  cell area
                          detailed       repaired       tree     route      ECO
========================= ============== ============== ======== ========== ========== =========
top 23 (80 chains a lane) -297.7         +115.5         -7.5     n/a        +10.6      8,751
top 27 (81 chains a lane) -1,071.9       -378.6         -410.9   n/a        -229.1     8,115
top 28 (27, with region)  -91.9          +134.7         -3.4     -79.2      -17.1      8,529
========================= ============== ============== ======== ========== ========== =========

The region cured the arbiter: on run 28's final layout a probe session (func constraints, SS, the flow's SPEF) read
the worst setup into its registers at +85.1 ps. The ECO's own session ended
its func round at +1.6 ps, but the stage view after it, which reads the constraints afresh on the finished tree, gave
-17.1 ps (TNS -894.1 ps) on the ports into the first registers: ``elem_in[241]`` into
``u_elem_pipe.stage1_north[241]`` at -17.1 ps and ``beam_data`` bits into ``u_beam_dist.pin_data`` at -16.7 ps and
less. On the worst path the port delay counts from the late clock of ``u_beam_dist.beat_count[5][1]`` at 771.1 ps,
the capturing register's early clock arrives at 644.0 ps, and six BUFx4 hold buffers from the repair after the clock
tree and one BUFx2 from the ECO take 285.4 ps of the path's 339.2 ps from the pin. The tree builder put five buffers ahead of
``u_test_clocks.u_mux0`` this time, against two in run 23. The top's final DEF held 17,098 hold buffers of 1,440.7 um2,
16.89% of its cell area, against run 23's 19.21%.

The layout's own view times the layout constraints, which leave ``test_mode`` free. A partial run of the sign-off
command on run 28 (``--only timing``, its own output folder) read the func setup at -10.3 ps on two endpoints,
``elem_in[292]`` into ``u_elem_pipe.stage1_south[36]`` and ``elem_in[496]`` into ``stage1_south[240]`` (-16.2 ps in
all), with hold met everywhere at +12.9 ps. The first of them carried seven hold buffers, yet its hold slack at FF
was 76.7 ps in func and 82.0 ps in capture, and the data input is not timed in shift: the repair after the clock
tree had put in hold delay against the mean arrival that it found then, which the finished tree no longer needs.

Hold buffers taken back (top run 29), and the whole sign-offs
-------------------------------------------------------------

Run 29 is run 28 with one more step at the end of the routed ECO, ``flow/scripts/top_trim.tcl``. In sessions of one
mode and one corner it lists the func endpoints under 50 ps of setup slack at SS, reads the least hold slack at FF
through each hold buffer on their paths in func, capture and shift, takes out the buffers, nearest the port first,
that leave at least 20 ps of hold slack, repairs setup against the func constraints to a 20 ps margin keeping every
buffer, and routes again. On run 28's layout it listed 585 endpoints and took back 693 hold buffers; 1,129 more
would have left too little hold slack. The layout's own view then read setup +20.7 ps (TNS 0) and the trim's func
view +21.6 ps, with hold at FF +13.6 ps in func and +1.7 ps in capture and shift in single-corner sessions (the ECO's
own two-corner sessions read +12.2 ps there). A first version without the setup repair left one beam input at
-3.3 ps on wire buffers alone, and a version that ran the shift and capture hold rounds again after the trim moved
the routes and read -14.2 ps; neither was kept.

Lane run 14's whole sign-off passed (``lane_signoff.rst``). The top's whole sign-off on run 29, with lane run 14's
kept report, ran with ``--record`` and 8 cores from 10:52::

   figures: bench_pulse_cycles=2.437e+05 synth_cells=21950 cell_area_um2=8471.4 power_mw=518.59
            setup_slack_ns=0.025678 hold_slack_ns=0.012863 timed_endpoints=55999
   SIGNOFF OPEN entiat_apc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Only the static drop is open, on its ``tool:`` row (3.11% on VDD and 2.789% on VSS, as on run 23). The bench's
runs took 118 s; the mutant check caught 28 of 30 and 17 of 20. On the same files ``make layout-targets-top`` read
the hold buffers at 16.33% of the top's cell area (16,405, 1,382.8 um2; run 23 19.21%), the core clock skew across
the hierarchy at 178.9 ps (run 23 214.1 ps; late arrivals alone 76.4 ps) and 154.3 to 191.2 ps within the phases;
``make flat-timing`` met 12 of 12 checks (func setup +16.0 ps at SS, hold +13.9 ps at FF, 268,484 endpoints),
``make top-channels`` 9 of 9, and the scan shift of the final netlists passed 694 chains of 182 to 190 flip-flops,
4.4% apart, which ``scripts/scan_chains.py`` now judges against 5%. The design takes 81 chains a lane.
