Top hold repair with the kit's delay cells (run 24)
====================================================

Run 24 asked whether the top's hold buffers, 19.21% of its cell area in run 23 against the 8% target, come down
when hold repair may take the kit's delay cells. It ran in a separate clone of commit ``5dbe8a6`` with its own
build folder, copied from runs 13 (lane) and 23 (top), with the changes below; they were not committed, because the
run lost setup. Lane run 13 was rebuilt there from its clock tree on (the ECO script's text changed) and came out
with the same final DEF (MD5 ``7150650de1043c3435e560535ac24457``) and the same abstract views; the top's placement
was run 23's.

Changes tried
-------------

* ``HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R`` in the
  top's route settings. The platform's list of cells that no step may pick bars them with the other fractional
  drives (``*xp*``). The top's step after the clock tree repaired setup first, then freed these cells
  (``unset_dont_use``) for hold repair alone and barred them again; the routed ECO's three rounds did the same around
  their hold repair.
* The hold margin after the clock tree came down from 15 to 10 ps, the routed ECO's margin, since the sign-off of run
  23 read the element bus inputs' hold at FF 38.4 ps above zero at the median.

At the fast corner, at the smallest slew and second-smallest load of the Liberty tables, HB4xp67 gives 36.4 ps for
0.102 um2 and BUFx2 15.1 ps for 0.073 um2; at SS both take about twice their FF delay (ratios 2.01 and 1.96), so the
cells give more hold delay for their area, not for their setup cost.

Results
-------

Times are in ps at SS in the layout's own view, as in ``top_repair.rst``.

=== ========================================= ======== ========= ======== ========= ======================
run stage                                     setup    TNS       hold     cells     cell area
=== ========================================= ======== ========= ======== ========= ======================
23  clock tree                                -7.5     n/a       n/a      n/a       n/a
24  clock tree                                -70.0    -921.6    +7.0     60,352    7,472.4 um2
24  global route                              -147.8   -19,169.9 -76.4    60,352    7,472.4 um2
24  detailed route                            -48.4    -987.9    -38.5    60,352    7,472.4 um2
23  after the ECO                             +10.6    0         +12.9    75,580    8,751 um2
24  after the ECO                             -7.9     -23.5     +11.0    67,615    7,912.2 um2
=== ========================================= ======== ========= ======== ========= ======================

Hold buffers, counted in each final DEF by the repair's instance names, with each cell's area from the kit's LEF:

* Run 23: 20,049 buffers, 1,680.7 um2, 19.21% of 8,751 um2 (12,529 BUFx2, 7,513 BUFx4, 7 BUFx2 SLVT).
* Run 24: 11,688 buffers, 848.6 um2, 10.73% of 7,912.2 um2 (5,587 HB1xp67, 1,928 HB2xp67, 2,163 HB3xp67,
  1,534 HB4xp67, 475 BUFx2 and BUFx4 from the repair's sizing and first step).

The repair after the clock tree found 3,113 ends that missed hold (worst -109.4 ps at
``u_elem_pipe.stage4_south[19]``'s scan input) and put in 5,021 buffers, against run 23's 3,467 ends and 11,589
buffers. The ECO's rounds put in 918 (shift), 4,934 (capture, on 535 ends, worst -83.6 ps at
``u_regs.hold_wdata[26]``) and 1 (func), against run 23's 767, 4,569 and 3,124.

Why it was not taken
--------------------

The setup repair after the clock tree ended its table at +39.7 ps; the hold repair after it and legalization left
-70.0 ps, where run 23's joint repair left -7.5 ps. Routing and the ECO ended at -7.9 ps (TNS -23.5 ps), which the ECO's
setup repair, keeping every buffer, could not take back, and the sign-off's timer read run 23 10.4 ps worse than the
layout's view. The worst paths were ports into the first registers, each through a chain of delay cells: ``result_ready``
to ``u_result_merge.link_valid`` (-7.9 ps, six delay cells, the port buffer sized to HB2xp67) and ``beam_data[188]``,
``[181]`` and ``[174]`` to ``u_beam_dist.pin_data`` (-5.6 ps and less, six delay cells each). Which part of the loss
comes from splitting the repair into a setup and a hold call, and which from the weak drive of the delay cells on the
port nets, was not isolated. The top stays at run 23, and the hold-buffer share stays open at 19.21%
(``top_hold_buffers`` in ``signoff/pending``).

What run 24 shows for a next attempt: about half of run 23's hold-buffer area goes with the delay cells, and the
capture round's port ends now hold the largest share. Their registers are on the phase whose mean arrival the port
delays count from (``u_beam_dist.pin_data[170]`` on phase 0 with the beam ports, ``u_regs.hold_wdata[26]`` on phase 1
with the register port, by the scan chain listing), so what they pay for is the spread of arrivals within a phase,
183.0 to 212.3 ps in run 23, which a repair setting alone does not remove.

Where the hold buffers go (run 25)
----------------------------------

Run 25 asked whether the repair after the clock tree, which times wires from the placement's estimate, puts in
more hold buffers than the routed layout needs. It ran in a separate clone of commit ``f4898ea`` with its own build
folder, with one change, not committed: the top's repair after the clock tree repaired setup alone
(``repair_timing`` with ``-setup``), so that the routed ECO's three rounds, which time extracted wires, did all the
hold repair. The lane was rebuilt there at 3 threads and gave lane run 13's final DEF and GDS byte for byte.

=========================== ========== =========== =========== ==================== ===========
run                         setup, ECO hold, ECO   cells       hold buffers         cell area
=========================== ========== =========== =========== ==================== ===========
23                          +10.6 ps   +12.9 ps    75,580      20,049               8,751 um2
25, no hold repair at CTS   +7.6 ps    +11.4 ps    76,132      20,339               8,805 um2
=========================== ========== =========== =========== ==================== ===========

Run 25's rounds put in 2,360 hold buffers in shift, 12,194 in capture (1,212 ends) and 5,456 in func (643 ends).
The count is the same as run 23's within 1.5%, so the buffers answer a need that the extracted wires show too, not
the placement's estimate; the top stays at run 23.

A probe session read run 25's routed layout before the ECO (extracted wires, the ECO's own constraints, the fast
corner) and listed every end that misses hold, with its start, both clocks and its slack:

* func: 2,204 ends, -112.1 ns in all. The 512 inputs ``elem_in`` into the element bus's first stage take
  -67.0 ns of it (-131 ps each on average, worst -145.0 ps), ``beam_data`` into the beam distributor -14.8 ns
  (255 ends), and the result merger's own paths -6.1 ns (292 ends).
* capture: 1,269 ends, -77.3 ns in all, of which ``elem_in`` -48.1 ns (512 ends) and ``beam_data`` -7.0 ns.

On ``elem_in[150]`` at FF, the port's delay counts from the clock at its reference pin (``at_mean_arrival``), a
register of the element bus's third stage on phase group 2's tree, 390.1 ps after the clock port. The capturing
first-stage register is on group 0's tree, which starts behind the two buffers that the tree builder put ahead of
``u_test_clocks.u_mux0`` (``top_clock.rst`` has the arrivals), and its clock arrives at 474.1 ps, 84.0 ps later; the bit misses hold by 85.4 ps before repair. The two clock
paths share only the clock port, so the hold check also bears the whole difference between the early and the late
derate on both trees. With the specification's minimum input delay of 0 for the element bus in func, the first
stage needs that much delay on every bit. Run 26 tried the first remedy that this suggests.

Group 0 one buffer nearer the clock port (run 26)
-------------------------------------------------

Run 26 ran in the same clone at commit ``e1395b4``, at 2 threads, with run 23's hold repair after the clock tree
and one change after the tree: ``u_test_clocks.u_mux0``'s clock input moved from the second of the two buffers
ahead of it to the first (``clknet_leaf_0_clk`` to ``clknet_0_clk``), one BUFx2 nearer the port.

=========================== ========== =========== =========== ==================== ===================
run                         setup, ECO hold, ECO   cells       hold buffers         judged skew, spread
=========================== ========== =========== =========== ==================== ===================
23                          +10.6 ps   +12.9 ps    75,580      20,049, 19.21%       214.1, 84.8/100.5
26, group 0 one buffer less +6.2 ps    +13.5 ps    75,452      19,961, 19.21%       194.3, 68.0/80.2
=========================== ========== =========== =========== ==================== ===================

The skew figures are for ``clk`` in func at SS, in ps: the judged skew, then the spread of the early and of the
late arrivals. On ``elem_in[150]`` the capturing register's clock at FF came 24.4 ps earlier (449.7 ps, against
the reference pin's 391.0 ps), yet the hold buffers stayed within 0.5% of run 23's count and area share, and
where the repair put them instead was not traced. The change cut the judged skew by 19.8 ps and the late spread by
20.3 ps, cost 4.4 ps of the layout's setup, and left the hold share as it was; it was not taken. Two remedies stay
untried: taking the element bus's first stage's clock from higher in its tree, and, in capture only, a minimum
input delay from the tester's own timing, which the interface would then have to state.

What the hold buffers serve (run 23)
------------------------------------

A probe script, not kept, read run 23's final DEF (MD5 ``f0e3f17aa41e5ca4f1e79020cbd80322``) and followed each of
the 20,049 hold buffers forward through buffers to the pins it feeds, sharing a buffer evenly among them where it
feeds several. By what those pins are:

======================================== ======== =======
pins the buffers feed                    buffers  share
======================================== ======== =======
element bus, first stage (``elem_in``)   4,270    21.3%
element bus output pins (``elem_out``)   2,172    10.8%
element bus, middle and last stages      333      1.7%
beam distributor's pin registers         1,316    6.6%
beam distributor, other registers        1,633    8.1%
result pins                              1,194    6.0%
result merge, row slots                  3,119    15.6%
result merge, row copies                 1,928    9.6%
result merge, other registers            700      3.5%
column stages                            688      3.4%
register port, registers and pins        1,617    8.1%
scan outputs                             296      1.5%
other                                    782      3.9%
======================================== ======== =======

About 46% serve the links' and the element bus's first registers and output pins, and a quarter the result merge's
slots and row copies, which take beats from a slot or a lane on another phase group's tree. A probe session on the
same final layout (func constraints, extracted wires, FF) printed two of the port paths in full:

* ``elem_in[406]`` into ``u_elem_pipe.stage1_south[150]``: the reference pin's early clock arrives at 390.1 ps, the
  first-stage register's late clock at 466.4 ps, and the data take 126.9 ps from the reference edge through the
  port buffer and nine hold buffers, for a slack of +35.3 ps.
* ``u_elem_pipe.stage4_north[25]`` to ``elem_out[25]``: the last-stage register's early clock arrives at 390.7 ps and
  the reference pin's late clock at 458.7 ps, so the path carries an output buffer and six hold buffers for +59.0 ps.

The same reference register's clock arrives 68.6 ps later on its late path than on its early one, so each port's
hold check bears about that much before any skew between the register and the reference, since the port delay's
reference path and the register's clock path earn no common-path credit. With the specification's minimum port
delays of 0, that is why the port registers need hold delay in every mode.

The same session read the hold slack between the element bus's stages at FF, which bounds how far the first stage's
clock could be moved earlier and the last stage's later without new hold buffers: at least 68.6 ps from the first
stage to the second (median 109.0 ps), 82.5 ps from the second to the third and 52.9 ps from the third to the last;
from the beam distributor's pin registers onward only 15.7 ps. Such a skew of the first and last stages' clocks
was not tried.
