Top placed timing
=================

The top is 929.7 um wide, about 40% wider than the plan's 662 um, because the lane came out at 214.9 x 172.5 um.
Paths that the plan let cross the die in one cycle no longer fit.

Run 8 (-972 ps) ran from the core reset synchronizer through the lanes' combinational reset arcs.
Once the lanes' outputs came from registers, run 9 (-700 ps) showed the reset and the configuration writes reaching the far lanes from one control stage per strip,
for example ``u_control_north.cfg_data[10]`` to ``u_lane3/cfg_data[10]`` in 1,391 ps against 773 ps.
Fix: a stage in each column registers the reset, the configuration writes and the lanes' status, so each travels one column a cycle,
and the commit's broadcast stays busy four cycles after its last word so that the far column's words arrive before any marked beat.

Run 10 then showed ``elem_out`` missing by up to 254 ps, because the placer spread the four element stages evenly across the width and left stage 4 about 190 um from the east pins.
Inclusive regions now hold stages 1 and 4 in the west and east strips and stages 2 and 3 at one and two thirds of the width, as the plan places them; ``elem_out`` meets.
Regions that also held the beam pin registers and the result output registers in the side strips made the link paths far worse (run 10b, -2,966 ps on ``u_beam_dist.pin_data``),
because the link pins spread over the whole edge, and the first try (10a) failed detailed placement on overlapping regions. Both were taken out.

The scan ports carry data only in shift, at 10 ns, so the layout constraints give them ten core periods; before, they showed -503 ps at the core clock.

.. code-block:: text

   stage 3_place   setup WNS -454.5 ps   TNS -46,926 ps   hold WNS 2.1 ps
   -454.48  u_result_merge.g_row[0].u_west.source_grant[1]
   -367.02  u_result_merge.g_row[0].u_east.last_served[1]
   -365.43  u_result_merge.u_out.g_cleared.cleared_bits[2]
   -345.38  u_beam_dist.cross_data[1][233]
   -279.99  u_beam_dist.ready_q
   -258.44  result_valid
   -244.35  u_beam_dist.row_data[0][19]

What is left is the links: the result merge's round-robin slots decide on valid signals from lanes up to two columns away in one cycle,
and the beam distributor's row buses span two columns. Both need a register slice in each column, which is open.
