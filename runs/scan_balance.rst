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
