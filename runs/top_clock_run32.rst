Top clock tree in the larger outline (runs 32a to 33)
=====================================================

The core clock enters the top at ``clk`` on the south edge and passes the four group muxes
(``u_test_clocks.u_mux0`` to ``u_mux3``), which the placer puts beside the port. Each group's tree reaches its lane
column (lanes k and k + 4), whose clock pins face the north and south strips, and the top registers of its shift
phase. The tree builder balances the groups by a chain of buffers ahead of the nearer groups' muxes, and allows for
the lanes' own clock latency from their timing views.

Top run 31, the first in the 912.816 x 456.570 um outline, read a core clock skew of 226.5 ps across the hierarchy
against 177.9 ps on run 30, with the late arrivals spread over 129.1 ps against 70.6 ps, and hold buffers at 16.25%
of the cell area against 15.43%. Runs 32a and 32 were built from run 31's placement (the same ``3_place.odb``) and lane
run 15, at 4 threads, in a worktree at ``415aab4`` with the changes of commits ``a71fd64`` (32a) and ``301bc40`` (32).
Run 32 was built twice, the second time at ``301bc40`` itself, and gave the same targets, flat
timing and cell figures. Run 33 placed the top again from its synthesis at ``4b53a1c``, with the clock ports moved. The figures come from ``make flat-timing`` and ``make layout-targets-top`` on the final layouts, and the arrivals at
the lanes' clock pins from a probe session of the stage databases (func at SS, early arrivals).

Cause
-----

Run 31's tree was balanced at its own estimate and came apart in routing. At the estimate after the clock tree the
eight lane clock pins lay within 17 ps of one another; on the routed layout they spread over 68 ps, with phase
group 0 (lanes 0 and 4) latest and group 3 (lanes 3 and 7) earliest:

==================== ======= ======= ======= ======= ======= ======= ======= =======
lane clock pin, ps   0       1       2       3       4       5       6       7
==================== ======= ======= ======= ======= ======= ======= ======= =======
run 31, estimate     534.2   539.7   537.3   540.0   548.1   539.9   550.7   551.3
run 31, routed       563.9   523.2   503.9   498.5   565.5   520.9   519.6   497.7
run 32a, estimate    475.1   464.2   470.1   498.2   488.8   473.5   488.5   505.9
run 32a, routed      482.1   456.2   466.9   479.1   492.9   458.8   492.1   486.9
run 32, estimate     482.7   495.9   500.9   493.6   499.3   505.7   515.1   511.1
run 32, routed       486.5   494.1   478.5   475.6   492.8   500.7   490.6   477.4
run 33, estimate     466.7   469.2   456.6   457.9   478.5   472.8   471.6   473.8
run 33, routed       463.2   471.8   459.4   450.4   468.3   470.4   465.1   456.7
==================== ======= ======= ======= ======= ======= ======= ======= =======

The routed rows of runs 32a to 33 are read before the hold ECO, and run 31's on the final layout; the ECO leaves
the clock nets as they are.

The port sits at x = 269.7 um, so group 3's trunk runs about 400 um along the south strip before it climbs beside
lane 3, while group 0's turns north after 45 um. To even them out the tree builder put six buffers ahead of ``u_mux0``
and seven ahead of ``u_mux1`` (their inputs at 169.3 and 190.6 ps), one ahead of ``u_mux2`` and none ahead of
``u_mux3`` (7.6 ps). Two errors of its estimate then went the same way:

* The clock layer range was M4 to M7, and the builder priced the trunks by that range, while the router put the
  long trunks on M6 and M7. Each stage of group 3's south trunk came out 4.5 to 7 ps faster than estimated. Priced on
  M6 and M7 alone, the same tree put lanes 3 and 7 25 to 27 ps earlier than on M4 to M7 at the estimate.
* In the channel between lanes 0 and 1, the net of group 0's trunk buffer ``clkbuf_3_0_0`` (at y = 168 um, driving
  branches to y = 53 and y = 263 um) left its driver 51 um north on M5 before it joined the M7 trunk, so the
  southern branch doubled back. Its wire delay was 47.2 ps extracted against 17.6 ps estimated.

Group 3 thus arrived 42 to 54 ps before its estimate and group 0 17 to 30 ps after it. The top's own registers
follow their group's tree, which is why they spread from 678 to 792 ps (early) on run 31.

Fix
---

Run 32a limits clock nets that reach no register or lane clock pin to M6 and M7 (``set_routing_layers -clock M6-M7``
in ``flow/scripts/top_pre_cts.tcl``, the top's own hook before the tree), so that the builder prices the trunks on
the layers they are routed on. The estimate then foretold the routed pins within 20 ps, but the builder itself left
them 42 ps apart: it had taken inverters into the trunks (none in run 31) and left the groups 34 ps apart.
Run 32 also gives the builder a list of buffers alone (BUFx2 to BUFx24 RVT, ``CTS_ARGS`` in
``flow/entiat_apc/route.mk``). Its tree's own skew fell from 45.3 to 34.9 ps, the clock tree stage ended at setup
-19.3 ps against run 31's -43.3 ps, and the routed lane pins lie within 25 ps.

That left the trunks' length. The pin placer had put ``clk`` and ``test_clk`` at x = 270 um, and every group waited
for group 3's 400 um along the south strip. Run 33 holds both ports within 5 um of the middle of the south edge
(``flow/scripts/top_pins.tcl``). The group muxes followed them to x = 443 to 449 um, the chains ahead of the muxes
now serve groups 1 and 2 (156.0 ps at ``u_mux2``), and the lane pins came about 25 ps earlier. The new placement
repaired to +85.2 ps and the clock tree stage ended at +16.5 ps.

Results
-------

Skew is the latest late arrival less the earliest early arrival (5% derates) at SS, of ``clk`` in func across the
hierarchy and of each shift phase. The layout's setup and hold are its own view after the ECO at SS; flat timing is
func setup at SS and hold at FF.

=========================== =============== =============== =============== =============== ===============
figure                      run 30          run 31          run 32a         run 32          run 33
=========================== =============== =============== =============== =============== ===============
skew across the hierarchy   177.9 ps        226.5 ps        199.7 ps        186.5 ps        177.3 ps
skew, phases 0 to 3         157.2 to 177.2  174.0, 184.3,   182.9, 188.5,   179.9, 180.9,   154.2, 170.0,
                                            181.3, 158.2    188.2, 172.7    169.9, 170.6    162.5, 171.1
early and late spread       n/a, 70.6 ps    113.9, 129.1 ps 80.0, 88.3 ps   81.2, 88.7 ps   73.7, 82.2 ps
hold buffers                15,639          17,600          18,394          17,954          16,772
hold buffer area            15.43%          16.25%          16.71%          16.39%          15.12%
layout setup, hold          +42.9, +15.1    +28.8, +23.4    +18.8, +26.9    +33.7, +40.8    +19.1, +42.0
flat setup, flat hold       +16.0, +14.1    +2.1, +11.6     +16.4, +11.8    +3.9, +12.2     +16.4, +10.7
cells, cell area            72,129, 8,509   79,103, 9,084   79,807, 9,125   79,389, 9,086   80,192, 9,154
=========================== =============== =============== =============== =============== ===============

Run 30's hold is the trim step's func figure at FF, as its record gives it; the layout's hold of runs 31 to 33
is at SS. Flat timing met 12 of 12 checks on runs 31 to 33, every phase window passed, and the router and the
ECO's rerouting ended with no violations. From ``make layout-targets-top`` on run 33::

   FAIL hold_buffer_area: 16,772 hold buffers, 1384.1 um2, 15.12% of 9153.8 um2 of cells (limit 8%)
   FAIL skew func clk: 149,806 clock pins, insertion 629.8 to 807.1 ps (mean 706.7), skew 177.3 ps (limit 100)
   INFO spread func clk: early arrivals 73.7 ps, late arrivals 82.2 ps

The earliest pin is in lane 3 and the latest is a slot register of the result merge, on phase group 1. Run 33 brings
both figures back under run 30's, by 0.6 ps and 0.31 points, and both stay far over the targets of 100 ps and 8%.

What is still open
------------------

The lanes enter the tree by their views' clock latency, and in the flat session of run 32 their registers came out
20 to 30 ps earlier than the top's in every group, which widens the spread by about that much. The groups with the
longest trunks still came out up to 34 ps before their estimate.

Runs 32a and 32 showed that the hold buffers do not follow the balance of the tree: run 32a took 2,941 of them in
the shift round against run 31's 745, and run 32 5,431 in the capture round against 2,093, while the totals stayed
within 5% of one another, as in run 25 (``top_hold.rst``). Counted by the pins they feed on run 32, 4,210 serve the
result merge's rows, 3,349 the element bus's first stage, 2,814 the beam distributor and 1,032 the element bus output
pins. Most of them sit on paths from a port or from another phase group's tree, whose hold checks bear the derate on
a clock path of about 700 ps that no common path cancels. Run 33's shorter clock path (mean insertion 706.7 ps
against 731.9 ps) took 1,182 of them away. The 8% target needs far more than that.

Not run on run 33: the sign-off command, the scan shift of the final netlists, the pictures, ``make top-channels``
and ``make top-ir-spread``. The new pin places were not checked against the sign-off's placement and routing checks.
