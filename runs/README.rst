Runs
====

Each row is one run of the flow on the project's RTL.
Times are in ps at the SS corner with 5% derates (10% on the SRAMs) and 3% uncertainty, after the stage named, with ideal clocks before the clock tree.
The overflow of run 11 counts tracks over the global router's adjusted capacity. Top runs 11 and 12 are timed with the layout constraints, except the sign-off row, which is the command's func mode. The DRC count is the router's own until a sign-off run gives its figure.
Runs 1 and 2 brought the flow up on a stand-in netlist that is not part of the repository, and are left out.
Run 3 placed the top's own RTL with the stand-in's lane views.

=== ===== ========================================= ================== ======= ========= ===== ======== ========== =========================
run level RTL                                       stage              WNS     TNS       hold  overflow cell area  cells
=== ===== ========================================= ================== ======= ========= ===== ======== ========== =========================
3   top   top RTL, stand-in lane views              detailed placement -312    -3,666    n/a   0.099    n/a        16,362 synthesized
4   lane  first full RTL                            global placement   -525    -382,078  +14.7 0.0995   n/a        104,928 synthesized
5   lane  run 4, scan_en relaxed in layout          detailed placement -299    -142,365  +15.1 0.0994   17,054 um2 102,649 synthesized
6   lane  solver changing                           detailed placement -212    -100,666  +14.3 0.0991   n/a        104,705 synthesized
8   lane  solver being reworked                     detailed placement -252    -194,135  +13.3 n/a      n/a        n/a
8   top   lane views of run 8                       detailed placement -972    -93,645   -17.8 0.0998   5,249 um2  62,731 placed
9   lane  store read path narrowed                  detailed placement -89     -12,641   +13.0 0.0994   15,393 um2 92,907 synthesized
9   top   lane views of run 9                       detailed placement -700    -64,650   -23.5 0.0999   n/a        65,440 placed
10  lane  multiplier split, 80 chains, new outline  detailed placement -9.3    -92       +2.5  n/a      15,635 um2 93,686 synthesized
10a top   column stages, regions for link pins      detailed placement failed  n/a       n/a   n/a      n/a        DPL-0036 on 1,342 cells
10b top   regions snapped to rows                   detailed placement -2,966  -570,511  -16.8 n/a      6,203 um2  68,534 placed
10  top   regions for the element bus only          detailed placement -454.5  -46,926   +2.1  n/a      5,993 um2  65,919 placed
11  lane  run 10                                    clock tree         +24.3   0         +31.2 n/a      16,043 um2 108,067 placed
11  lane  run 10                                    global route       +15.1   0         +32.2 730      16,166 um2 109,445 placed
11  lane  run 10                                    hold ECO, routed   +20.7   0         +14.3 0 DRC    16,205 um2 109,948 placed
11  lane  sign-off of the routed lane               sign-off           +24.6   0         +13.7 0 DRC    16,205 um2 93,680 synthesized
12  lane  one register file for both cells          detailed placement -17.3   -26.5     +2.1  n/a      12,090 um2 70,873 synthesized
12  lane  run 12                                    hold ECO, routed   +18.7   0         +14.1 0 DRC    12,908 um2 85,466 placed
11a top   links of run 10, run 11 lane              global route       failed  n/a       n/a   20,031   n/a        GRT-0116, logic in channel
11b top   run 11a, soft blockages over channels     global route       failed  n/a       n/a   4,735    n/a        GRT-0116 at channel mouths
11c top   new links, overlapping strip regions      detailed placement failed  n/a       n/a   n/a      n/a        DPL-0036
11  top   links one column a cycle, run 11 lane     hold ECO, routed   -459.9  -75,708   +12.1 0        10,698 um2 103,329 placed
11  top   run 11                                    sign-off           -1,051  n/a       n/a   0 DRC    n/a        see top_route.rst
12a top   run 12 lane, 10 um channels               global route       failed  n/a       n/a   198      n/a        GRT-0116, 868 nets, 878 tracks
12  top   run 12 lane, 12 um channels               detailed placement -235.1  -8,044    +13.7 n/a      7,189 um2  70,114 placed
12  top   run 12                                    hold ECO, routed   -510.0  -212,825  +11.0 0        11,187 um2 109,290 placed
13  top   reset bypass from kit cells               sign-off, partial  -83.2   -251      met   0        n/a        see top_route.rst
12  lane  run 12                                    sign-off           +36.9   0         +13.2 0 DRC    12,908 um2 70,867 synthesized
14a top   46 chains, port region, 280 ps slew limit detailed placement -1,539  -362,703  n/a   n/a      7,659 um2  75,186 placed
14b top   14a without the slew limit                detailed placement -578.2  -7,179    n/a   n/a      n/a        n/a
14c top   14a without the port region               detailed placement -719.5  -8,626    -11.0 n/a      7,441 um2  72,314 placed
14d top   14c, reset bypass cut in layout           detailed placement -2,168  -22,908   -11.8 n/a      7,444 um2  72,366 placed
14e top   14d without the slew limit                detailed placement -939.4  -36,292   -6.6  n/a      7,192 um2  69,676 placed
14  top   14c, slew limit in the ECO only           sign-off, partial  -106.0  -2,753    -15.7 0        11,042 um2 107,407 placed
15  top   link synchronizer south, capture ECO      sign-off, partial  -103.9  n/a       met   0        11,402 um2 110,874 placed
16  top   port and scan output buffers              sign-off, partial  -561.5  -38,360   met   0        12,098 um2 117,838 placed
17  top   synchronizer over column 3, ECO order     sign-off, partial  -46.1   -100.5    met   0        11,796 um2 116,212 placed
18  top   run 17, 50 ps setup margin in the ECO     hold ECO, routed   -42.2   -182      +11.4 0        11,796 um2 116,212 placed
18  top   run 18                                    sign-off           -46.1   -59.5     met   0 DRC    11,796 um2 116,212 placed
13  lane  2.7 um M5 pitch, scan output buffers      hold ECO, routed   +21.5   0         +37.0 0        12,994 um2 86,097 placed
19  top   placement repair without margin           global route       -232.6  n/a       n/a   n/a      n/a        n/a
20  top   10.8 um row channel, 50 ps repair margin  detailed placement +115.5  0         -23.9 n/a      7,440 um2  73,296 placed
20  top   run 20                                    hold ECO, routed   -385.3  n/a       n/a   0        11,161 um2 108,470 placed
21  top   run 20, reset bound from clock arrival    global route       -798.1  -217,000  n/a   45,901   n/a        n/a
22  top   run 21 without repair on global routes    hold ECO, routed   +10.6   0         +12.9 0        8,751 um2  75,580 placed
23  top   run 22 from its commit                    hold ECO, routed   +10.6   0         +12.9 0        8,751 um2  75,580 placed
13  lane  run 13                                    sign-off           +27.1   0         +13.8 0 DRC    12,994 um2 70,867 synthesized
23  top   run 23                                    sign-off, partial  +0.2    0         +7.8  0 DRC    8,751 um2  75,580 placed
24  top   run 23, delay cells for hold repair       hold ECO, routed   -7.9    -23.5     +11.0 0        7,912 um2  67,615 placed
13  lane  run 13, second whole sign-off             sign-off           +27.1   0         +13.8 0 DRC    12,994 um2 70,867 synthesized
25  top   run 23, no hold repair at the tree        hold ECO, routed   +7.6    0         +11.4 0        8,805 um2  76,132 placed
26  top   run 23, group 0 mux one buffer nearer     hold ECO, routed   +6.2    0         +13.5 0        8,773 um2  75,452 placed
13  lane  run 13, third whole sign-off              sign-off           +27.1   0         +13.8 0 DRC    12,994 um2 70,867 synthesized
23  top   run 23, whole sign-off                    sign-off           +0.2    0         +7.8  0 DRC    8,751 um2  21,983 synthesized
14  lane  81 scan chains a lane                     hold ECO, routed   +16.0   0         +14.1 n/a      12,703 um2 83,459 placed
27  top   lane run 14, 81 chains a lane, not taken  hold ECO, routed   -229.1  -1,156.5  +11.7 n/a      8,115 um2  68,022 placed
13  lane  run 13, fourth whole sign-off             sign-off           +27.1   0         +13.8 0 DRC    12,994 um2 70,867 synthesized
23  top   run 23, second whole sign-off             sign-off           +0.2    0         +7.8  0 DRC    8,751 um2  21,983 synthesized
14  lane  run 14 rebuilt at 81 chains               hold ECO, routed   +16.0   0         +14.1 n/a      12,703 um2 83,459 placed
28  top   lane run 14, 81 chains, arbiter region    hold ECO, routed   -17.1   -894.1    +13.8 n/a      8,529 um2  71,607 placed
29  top   run 28, hold buffers taken back           hold ECO, routed   +20.7   0         +13.6 0        8,471 um2  70,914 placed
14  lane  run 14, fifth whole sign-off              sign-off           +23.6   0         +14.0 0 DRC    12,703 um2 70,488 synthesized
29  top   run 29, whole sign-off                    sign-off           +25.7   0         +12.9 0 DRC    8,471 um2  21,950 synthesized
30a top   scan output gates, not taken              hold ECO, routed   +20.1   0         +11.2 0        8,568 um2  73,754 placed
30  top   scan output gates, port nets named        hold ECO, routed   +42.9   0         +15.1 0        8,509 um2  72,129 placed
30  top   run 30, whole sign-off                    sign-off           +39.8   0         +13.9 0 DRC    8,509 um2  21,950 synthesized
15a lane  26-bit entries, 81 chains                 hold ECO, routed   +10.4   0         +13.7 n/a      15,421 um2 83,952 synthesized
15  lane  26-bit entries, 96 chains, new outline    detailed placement -61.4   -4,515    +2.5  n/a      14,435 um2 84,967 synthesized
15  lane  run 15                                    hold ECO, routed   +15.8   0         +14.1 n/a      15,356 um2 102,119 placed
31  top   lane run 15, new outline, counter clear   hold ECO, routed   +28.8   0         +11.6 0        9,086 um2  79,103 placed
15  lane  run 15, whole sign-off, not finished      sign-off, partial  +21.9   0         +13.8 n/a      15,356 um2 84,626 synthesized
31  top   run 31, timing checks alone               sign-off, partial  +57.1   0         +51.9 n/a      9,086 um2  22,180 synthesized
32a top   run 31 placed, clock trunks on M6 and M7  hold ECO, routed   +18.8   0         +11.8 0        9,125 um2  79,807 placed
32  top   run 32a, clock tree of buffers alone      hold ECO, routed   +33.7   0         +12.2 0        9,086 um2  79,389 placed
33  top   run 32, clock pins at the south middle    hold ECO, routed   +19.1   0         +10.7 0        9,154 um2  80,192 placed
16  lane  28-bit entries, clock gates               hold ECO, routed   +15.6   0         +14.5 0        15,897 um2 103,533 placed
17  lane  run 16, outline at 53% again              hold ECO, routed   +17.9   0         +13.5 0        16,228 um2 107,284 placed
34a top   lane run 16, run 31's outline             hold ECO, routed   +17.9   0         +10.2 0        9,190 um2  80,475 placed
34  top   lane run 17, new outline                  global route       n/a     n/a       n/a   0.9% die n/a        n/a
18  lane  scaled products, 100 chains, new tree     detailed placement -18.7   -286.4    +2.6  n/a      14,896 um2 97,171 placed
18  lane  run 18                                    hold ECO, routed   +12.3   0         +14.3 0        15,814 um2 102,877 placed
18  lane  sign-off of the routed lane               sign-off, partial  +19.6   0         +14.1 n/a      15,814 um2 83,606 synthesized
35a top   lane run 17, output slot in the east      hold ECO, routed   failed  n/a       n/a   GRT-0232 n/a        1,796 + 1,720 ECO buffers
35b top   run 35a, test nets repaired after tree    hold ECO, routed   failed  n/a       n/a   GRT-0232 n/a        1,533 + 1,700 ECO buffers
35c top   run 35b, 30 um side strips                hold ECO, routed   failed  n/a       n/a   3,878    n/a        1,275 + 1,236 ECO buffers
36a top   lane run 18, repair on global routes      global route       failed  n/a       n/a   21,803   n/a        8,451 buffers
36b top   run 36a without margins                   global route       failed  n/a       n/a   90,388   n/a        27,443 buffers
36c top   run 36b, crosstalk cures off              global route       failed  n/a       n/a   7,381    n/a        1,863 buffers
36d top   no repair on global routes, cures off     hold ECO, routed   -30.7   -698.2    +38.1 0        9,121 um2  78,992 placed
37  top   run 36d, core reset at the middle         hold ECO, routed   failed  n/a       n/a   268      n/a        n/a
38  top   run 37, 40 um side strips                 detailed route     -460.9  -89,217   +15.9 n/a      n/a        stopped
39  top   run 37, link reset below the channel      hold ECO, routed   +28.9   0         +16.2 0        8,947 um2  78,222 placed
40  top   run 39, column pitch rounded down         hold ECO, routed   -373.3  n/a       +11.8 n/a      n/a        stopped
=== ===== ========================================= ================== ======= ========= ===== ======== ========== =========================

Run 10 is at commit ``7bee871``. Lane run 11 is at ``0197adb``, top runs 11a and 11b at ``0945aa9`` and ``c9c67d5`` and top run 11 at ``af44c12``; lane run 12 has the RTL of ``5881068`` and the outline of ``9a286c2``; top run 12 is at ``9fd5c51`` and top run 13 at ``cb79d06``, both with lane run 12. Top runs 14 to 17 are at commits ``beb6c8d`` (14a), ``01f848a`` (14), ``01f848a`` with the
changes of ``a52aab8`` in progress (15, 16) and ``a52aab8`` (17); run 18 is at ``29c3faf``. Runs 14b to 14e were
placed in worktrees from ``beb6c8d`` with the settings named. Lane run 13 is at ``e35477d``. Top runs 19 to 22 ran on the changes of ``e35477d`` to
``49f71f5`` before they were committed, and run 23 is at ``49f71f5``, all with lane run 13. Run 24 ran in a clone of ``5dbe8a6`` with the settings that its record names. Runs 25 and 26 ran in a clone of ``f4898ea`` and ``e1395b4``, likewise. Lane run 14 and top run 27 ran on ``fb4fd49`` with the changes that their record names, not committed; lane run 14 was
built again, with the same figures, and top runs 28 and 29 placed on it, in a clone of ``efbf090`` with the changes of
their record, which run 29's commit holds. Top runs 30a and 30 were placed on lane run 14 in a clone of ``4a44c15`` with
the changes of their record, which run 30's commit holds. Lane runs 15a and 15 and top run 31 ran on this machine in the
main checkout: run 15a at ``3977de2``, stopped for its chain lengths, and lane run 15 and top run 31 at ``4b56559``,
with the top's bump points of ``aa65607``, which only the drop check reads. Lane runs 16 and 17 and top runs 34a and 34 ran in the main checkout: lane run 16 at ``c18044a``, top run 34a at ``b278a6a``, lane run 17 at ``ba57a99`` and top run 34 at ``4b53a1c``, with the trials of its record in a worktree. Top runs 32a and 32 ran in a worktree on run 31's placement and lane run 15,
at ``a71fd64`` and ``301bc40``, and top run 33 there at ``4b53a1c``, placed again. Lane run 18 ran in the main checkout at ``7b9026a``
and its whole sign-off started there. Top runs 35a to 35c ran in a worktree on lane run 17 with the changes that their
record names, top runs 36a to 36d in the main checkout on lane run 18 between ``8ebb2f3`` and ``e7e392e`` (36d at
``e7e392e``), and top runs 37 to 40 in worktrees from ``e7e392e`` with the region changes of ``dcdd144`` (run 39 with its
code, before its comments were edited, and its last ECO round of ``9c85f24`` run on its routed database) and, for run 40, a column pitch rounded down. The records below give the cause and the fix of each run
that decided something.

* ``lane_size.rst``: runs 4 to 10, the lane's size and outline.
* ``lane_timing.rst``: runs 4 to 10, the lane's placed timing.
* ``top_timing.rst``: runs 7 to 10, the top's placed timing.
* ``lane_route.rst``: run 11, the lane's clock tree, routing, hold ECO and first sign-off.
* ``lane_size.rst`` also holds run 12, the shared register file.
* ``top_route.rst``: runs 11 to 13 of the top, its clock trees, routing and first sign-off.
* ``lane_signoff.rst``: the whole sign-off of lane runs 12 and 13.
* ``signoff.csv``: the figures of each whole sign-off run, written by the sign-off command's ``--record`` (``make signoff``); it is not edited by hand.
* ``top_closure.rst``: runs 14 to 18 of the top, with 46 scan chains, and the whole sign-off of run 18.
* ``top_repair.rst``: runs 19 to 23 of the top, the placed top's setup repair, the 10.8 um row channel, routing
  without repair on global routes, and the partial sign-off runs of run 23, its DRC among them.
* ``top_hold.rst``: runs 24 to 26 of the top, hold repair with the kit's delay cells, hold repair on the routed
  layout alone and group 0's clock one buffer nearer the port, none taken, and where the top's hold buffers go.
* ``top_signoff.rst``: the whole sign-off of run 23, SIGNOFF OPEN on the drop check alone.
* ``top_clock.rst``: the clock arrivals of run 23 across the hierarchy, by partition and phase group.
* ``scan_balance.rst``: lane run 14 and top runs 27 to 29, 81 scan chains a lane: run 27 lost setup at the result
  merge's arbiter, run 28 held the arbiter in a region, and run 29 took back hold buffers from the ports' paths.
* ``scan_out_gate.rst``: top runs 30a and 30, an AND gate with ``scan_en`` in front of every scan output in place of the
  func mode's multicycle paths to them, and the whole sign-off of run 30.
* ``entries_26bit.rst``: lane runs 15a and 15 and top run 31, the 26-bit matrix entries, 96 scan chains a lane, the
  test-clock counter's asynchronous clear, the lane assertions and the test-mode reset rule, with their sign-offs.
* ``entries_28bit.rst``: lane runs 16 and 17 and top runs 34a and 34, the 28-bit matrix entries for real binary codes,
  the lane's clock gates and outline, the one-pulse workload, and the top's global-route overflow in the new outline.
* ``small_amplitude.rst``: lane run 18 and top runs 35a to 40, the covariance builder's scaled waveform products,
  the lane's clock tree and scan chains, the slow gate-level runs of the final lane, and the top's east strip.
* ``top_clock_run32.rst``: top runs 32a to 33, why run 31's clock tree came apart in routing in the larger outline,
  and the clock trunks on M6 and M7, the buffer list and the clock pins at the middle of the south edge, which took
  the skew from 226.5 to 177.3 ps and the hold buffers from 16.25% to 15.12%.
* ``numerics_study.rst``: the value model's error run at mantissas of 18 to 26 bits, where its zero pivots at 70 dB
  come from, and what removes them. It is a model run, not a run of the flow.
