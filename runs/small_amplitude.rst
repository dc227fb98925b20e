Small waveform amplitudes, lane skew, scan order and the top's east strip (lane run 18, top runs 35a to 36)
==========================================================================================================

Lane run 18 lays out the lane with the covariance builder's scaled waveform products, 100 scan chains, the clock
tree settings below and chains stitched one clock gate at a time. Top runs 35a to 35c placed the top on lane run 17's
abstract in a worktree to find why its routed ECO overflowed; top runs 36a onward place it on lane run 18. All runs
were made at four threads.

Results beside strong echoes under waveforms of small amplitude
---------------------------------------------------------------

Every term of a covariance entry is aligned to the largest exponent among its terms and only whole units of it are
kept, so an entry kept only as many significant bits as the integer product of its leading term: about 37 at an
amplitude of 12,000, but 27 at 300 and 24 at 100. Beside a point echo 60 to 70 dB above the noise, C(l) was then
indefinite or barely positive definite. The external scenes of ``tests/fixtures/barker70_e`` (the code + + + - - - + -
at amplitude 300, silent) and ``polyphase65_f`` (a polyphase code at amplitude 100, four zero pivots) show it.

The builder now finds the bit length ``b`` of the waveform's largest sample part once a pulse and shifts every sample
part left by ``15 - b``, so each product lies between 2^28 and 2^31 and the entry's exponent is lowered by twice the
shift at the end (``ff429ab``, ``119e456``; *Covariance columns*). The model does the same bit for bit. The accuracy
run at ``13ed47e`` (``--seeds 64 --jobs 4``, six kinds of waveform, 0 to 70 dB, 491,520 cells an amplitude):

========= ============================ ==================================
amplitude old builder (16 seeds)       new builder (64 seeds)
========= ============================ ==================================
100       3,127 cells out, 258 scenes  none out, no zero pivot, worst 0.70
300       259 cells out, 28 scenes     none out, worst 0.75
1,000     1 cell out (1.13)            none out, worst 0.73
3,000     none out                     none out, worst 0.82
12,000    none out                     none out, worst 0.82
32,767    not run                      none out, worst 0.75
========= ============================ ==================================

The bench judges seven new accuracy cases against double precision, the two fixtures and five scenes at
amplitudes 100 to 500 at 60 to 70 dB. On the RTL before the mend its ``cases`` run failed each of them (1, 9, 13,
6, 1, 1 and 8 cells); on the mended RTL every cell of the fifteen accuracy cases passes. The covariance unit test
``small_amplitude`` failed on the old RTL with 20 column errors and passes. ``far_entry`` and ``small_wave`` no
longer reach the store faults that they were written for (``doc/verification.rst``).

Lane size
---------

Lane run 18 synthesizes to 83,962 cells (18,466 registers) against the sign-off's bar of 72,000. A trial in a
worktree formed each MAC's complex product from three real products (exact, so every result stays the same) and
refined the schedule's register allocation by a local search: 78,341 cells (78,125 by the sign-off's count), with
every unit test, the bench and the throughput check passing. It was not taken: it still misses the bar by 6,125 cells,
and synthesis's worst slack before repair fell from -123.8 to -202.8 ps, its latest path a 29-bit by 15-bit product
in the MAC's first stage. The bar needs a further change of the solver's architecture.

Lane clock skew
---------------

Lane run 17 read 118.0 ps: 61 ps between the earliest and latest early arrivals and about 57 ps of derate spread at
358 ps of mean insertion delay, with nine levels and 2,738 buffers built at a skew bound of 40 ps and the
libraries' slew aim of 37.5 ps. On run 17's placement, at the tree builder's own estimate and at global routing
(latest late less earliest early arrival at SS):

=========================================== ======== =========== ==============
settings                                    buffers  tree build  global route
=========================================== ======== =========== ==============
``-max_skew 40`` (run 17)                   2,738    97.6 ps     134.4 ps
``-max_skew 40 -apply_ndr full``            2,738    97.6 ps     155.5 ps
``-max_skew 20``                            3,807    84.7 ps     111.2 ps
``-max_skew 20``, load ratio 1.0            2,344    85.9 ps     105.7 ps
=========================================== ======== =========== ==============

The last, with a sink slew limit of 90 ps, was taken (``6c8dfa8``). Lane run 18 reads 103.9 ps (insertion 331.1 to 435.0 ps, early arrivals over
44.1 ps), against 118.0 ps, and stays open. A repair of the routed tree evened nothing: its one round read 74.2 ps of
tree skew against 65.7 ps and was undone.

Scan chains
-----------

100 chains a lane give chains of 184 to 185 flip-flops (the floorplan check of lane run 18), beside the top's 182 to
185.

Gate-level simulation speed
---------------------------

The final netlist of lane run 17 simulated at 24 to 28 ns a second in the sign-off's gate-level runs, against 128 to
163 on the synthesized netlist, so the one-pulse workload (about 249 us) cannot end within the command's 100-minute
time-out. The cause is the scan chains. The synthesized netlist has plain flip-flops; in the final one each scan
flip-flop's SI reads the QN of the one before it, directly or through inverter pairs that the sign-off's flattening
removes. The simulator splits every flip-flop into a capture of its old value and its update, and orders each capture
after the updates that read the flip-flop directly, so the 100 chains become an order about 185 steps deep, with one
flip-flop on its own clock gate at each step. Its model of the final lane then holds 222,014 trigger tests in the
clock region against 24,698 (run 18), and a profile gave 60% of the time to that region against 11%.

Trials on run 18's flattened final netlist, with the sign-off's own simulator command, each on the ``regs`` run
(27 us, one run each on a loaded machine):

=================================================== ============= ================
netlist                                             trigger tests ``regs`` run
=================================================== ============= ================
synthesized                                         24,698        250 s
final (run 18)                                      222,014       893 s
final, scan enable tied low (run 17)                202,822       810 s
final, scan multiplexer removed                     24,698        229 s
final, chains restitched by logic level, then gate  46,073        385 s
=================================================== ============= ================

Tying the scan enable low does not help, because the flattened multiplexer keeps a consensus term that still reads
SI, and neither did tying the clock gates' test pins low. Stitching the chains one clock gate at a time (``7b9026a``,
lane run 18) kept 17,065 of 18,366 links on one clock net but left the order as deep. A stitch order by logic level
recovers about half of the speed in the trial above, but it ignores placement and was not laid out; it is the next
step. The whole sign-off of lane run 18 ran with the chains of ``7b9026a``.

The top on the 28-bit lane
--------------------------

Top run 34 overflowed global routing in the channels between the lanes (``entries_28bit.rst``). A region for the result
merge's output slot in the east strip let global routing finish, and the runs below went on from there.

* Top run 35a (lane run 17, 20 um side strips). The routed top's first ECO round, in shift, found 1,287 slew violations
  and put in 1,796 buffers, 768 of them on nets into or over the lanes that the router's repair cures against
  crosstalk, which no limit of the design asks for. It then repaired hold with 1,720 buffers, although its 10 ps margin
  was met after 533: at a margin of zero or more the repair goes on padding ends that already meet it. Its rerouting
  overflowed (GRT-0232, 132% at 903, 402 um in the east strip).
* Top run 35b repaired the test-mode nets after the clock tree: 1,066 slew violations, and it overflowed again.
* Top run 35c widened the side strips to 30 um. The ECO's overflow fell from 9,084 to 2,807 tracks, but detailed
  routing left 3,878 violations at the east end of the middle channel (900 to 920, 220 to 260 um).
* Top runs 36a to 36c repaired design rules on the global routes: at margins of 20% that put in 8,451 buffers, without
  margins 27,443 (16,800 nets into or over the lanes), and with the crosstalk cures off 1,863, whose incremental route
  still overflowed between lanes 0 and 1. The hook after global routing now only turns the cures off
  (``tools/top_post_grt.tcl``), design rules are left to the routed ECO, and the test modes' hold rounds stop at zero.
* Top run 36d routed with every ECO round: setup -30.7 ps on the result link synchronizer's recovery from the core
  reset synchronizer, 475 um to its west over 30 buffers. Flat timing met 8 of 12 checks, hold buffers 16.42%, skew
  198.1 ps.
* Top run 37 held the core reset synchronizer at the middle of the south strip, and the reset paths met, but the func
  round's buffers beside the link reset register, at the east end of the middle channel, left 268 router violations.
* Top run 38 tried 40 um side strips: the beam distributor's paths missed by 718 ps after placement and the run was
  stopped.
* Top run 39 kept the 30 um strips and put the link reset register just below the middle channel's east end. Every ECO
  round routed.
* Top run 39's layout then failed the sign-off's electrical check on 23 pins over the 0.32 ns slew limit at SS
  (worst 0.406 ns): the ECO's last step takes hold buffers back from setup paths and repaired no design rules after
  it. A last ECO round with the func constraints and no hold padding (``9c85f24``), run as a scripted stage on the
  routed database, found 92 slew violations, resized 92 cells, added 69 buffers and routed with no violation. The
  sign-off's electrical check then read 6 pins over the limit at SS (worst 0.335 ns) and none at TT, and its slack
  check passed (setup +22.2 ps, hold +2.9 ps, with the lane's timing views). The figures below are from after it.
* Top run 40 rounded the lane column pitch down, so that every channel is 11.772 um, and the beam distributor's paths
  missed by 633 ps after placement; it was stopped, and the pitch stays as in run 39.

Top run 39 (``make flat-timing``, ``make layout-targets-top``, ``make top-channels`` on its final layout):

============================== =============================== =====================================
figure                         top run 33 (lane run 15)        top run 39 (lane run 18)
============================== =============================== =====================================
outline                        912.816 x 456.570 um            942.300 x 471.150 um
layout setup at SS             +19.1 ps                        +28.9 ps
flat timing                    12 of 12                        10 of 12: func setup -6.7 ps at SS (1
                                                               endpoint), func hold -0.3 ps at FF (3)
hold buffers                   15.12%                          14.94% (15,871)
core clock skew, hierarchy     177.3 ps                        201.3 ps (insertion 726.5 to 927.8 ps)
skew within the shift phases   154.2 to 171.1 ps               176.1 to 206.7 ps
channels                       at most 12 um                   11.772 um and 12.204 um, against 12.0
============================== =============================== =====================================

The skew is the latest late arrival less the earliest early arrival across the hierarchy; the earliest are the lanes'
builder registers and the latest the lanes' register file or the top's result merge, whose early arrivals spread over
82.4 ps. The lanes' columns are placed on a grid of 0.432 um, rounded up one by one, which leaves two channels of each
row at 12.204 um with the 30 um strips. Top runs 36d to 40 did not reach a whole sign-off.

The sign-off's slack and electrical checks of top run 39 after the design-rule round
(``signoff run signoff/entiat_apc.toml --only slack,electrical``)::

   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 6 pins over; worst rebuffer31124/A 0.3354 ns (at most 0.32)
   PASS  slack        72 of 72 items passed
         note: timed by the project's Liberty views as given, not flat: apc_lane
   figures: period_ns=1 setup_slack_ns=0.022164 hold_slack_ns=0.002907

Sign-off of lane run 18
-----------------------

The lane's whole sign-off of run 18 (``signoff run signoff/apc_lane.toml -j 4 --record``) started at ``7b9026a`` and had
not ended when it was stopped; it wrote no report. The checks that had ended::

   OPEN  size         1 of 2 items passed
         fail cells: 83606 cells (at most 72000), buffers and ties aside; 48000 planned
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  bench        13 of 13 items passed
         note: the runs took 118 s in all; over 40 s makes gatesim and mutants slow
   PASS  macros       7 of 7 items passed

Its func setup slack is +19.6 ps at SS and its hold slack +14.1 ps at FF. The gate-level runs, power, drop, DRC,
routing, RTL, mutants and coverage had not ended.
