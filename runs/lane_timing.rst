Lane placed timing
==================

Run 4 missed by 525 ps after global placement. The worst paths went from ``scan_en`` into the builder's operand holds, timed at the core clock.
``scan_en`` and ``test_mode`` are static in every sign-off mode, so the layout constraints give them four core periods, with that reason written beside them (run 5: -299 ps).

Runs 5 to 8 then showed ``rst_n`` through the lane to ``beam_ready`` and ``result_valid``: the lane gated both outputs with its reset, a path from a 550 ps budget outside to a 550 ps budget outside.
The lane uses its reset synchronously, so both outputs now come straight from registers, and the top gates its own ports with its synchronizers.

Run 9 left the solver's first multiplier stage (``operand_b`` to ``m1_ii``, -63 ps), the power unit's squares (-101 ps) and the reciprocal's steps (-75 ps).
The first multiplier stage was split into two (eight 20 x 10 products, then their sum), which costs one cycle of MAC latency: the schedule went from 110 to 116 cycles a cell, 243,829 cycles a pulse.

Run 10 also has 80 scan chains (231 to 232 flops, where 40 chains gave 449) and the outline frozen from its own synthesis.

.. code-block:: text

   stage 3_3_place_gp   setup WNS -16.7 ps   TNS -190.1 ps   hold WNS 2.8 ps
   stage 3_place        setup WNS  -9.3 ps   TNS  -91.7 ps   hold WNS 2.5 ps
   utilization 54.76%, 108,234 cells, 12.6% SLVT
   floorplan check passed

========= ======= ========
run       WNS     TNS
========= ======= ========
4 (GP)    -525    -382,078
5         -299    -142,365
9         -89     -12,641
10        -9.3    -92
========= ======= ========

Nothing after placement has run: no clock tree, hold repair or routing.
