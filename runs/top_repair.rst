Top placement repair and routing without repair on global routes (runs 19 to 23)
===================================================================================

These runs took the top from run 18 (detailed placement -917 ps with ideal clocks, a 15.12 um channel between the
rows of lanes, and sign-off func setup -46.1 ps) to a routed top that meets setup and hold after the ECO in the layout's own view,
and in every mode and corner of the sign-off's timing, func setup by 0.2 ps. Every run used lane run 13, which has the 2.7 um M5 pitch and a buffer at each scan
output pin; lane run 13 was built twice, on two machines, with the same final DEF.
Runs 19 to 22 ran on the changes of commits ``e35477d`` to ``49f71f5`` before they were committed, on top of
``1612f9b``; run 23 is the committed flow at ``49f71f5``, and repeats run 22's figures. The logs and databases of runs 19
to 22 were lost with the machine that ran them: their figures here are the ones read from their logs at the time, and
figures that were not read then are given as n/a.

Times are in ps at SS in the layout's own view (``flow/entiat_apc/flow.sdc``), with ideal clocks before the clock tree.

=== ======================================== ========= ========= ======== ========= ========= ========= ====================
run change                                   detailed  repaired  clock    global    routed    after ECO cells, cell area
                                             placement placement tree     route
=== ======================================== ========= ========= ======== ========= ========= ========= ====================
19  setup repair of the detailed placement,  n/a       n/a       +13.6    -232.6    n/a       n/a       n/a
    no margin
20  10.8 um row channel; repair 50 ps past   -297.7    +115.5    -8.3     -110.3    -66.9     -385.3    108,470, 11,161 um2
    the clock; 280 ps slew limit in the ECO
    relaxed
21  run 20 with the reset bound counted from -297.7    +115.5    -7.5     -798.1    -381.2    stopped   n/a
    the clock's arrival; ECO slew limit kept
22  run 21 without the flow's repair on      -297.7    +115.5    -7.5     -70.8     n/a       +10.6     75,580, 8,751 um2
    global routes
23  run 22's flow from commit ``49f71f5``    -297.7    +115.5    -7.5     -70.8     +23.0     +10.6     75,580, 8,751 um2
=== ======================================== ========= ========= ======== ========= ========= ========= ====================

Placement
---------

Run 19 repaired setup on the legal placement and came out of the clock tree at +13.6 ps, but global routing read the
result merge's long nets 246 ps worse than the placement parasitics had, and found -232.6 ps. From run 20 on the
repair aims 50 ps past the clock (``TOP_PLACE_SETUP_MARGIN``) and keeps every buffer. In runs 20 to 23 the detailed
placement was -297.7 ps (TNS -3.94 ns) and the repair took it to +115.5 ps with no negative endpoint, at 73,296 cells
and 7,440 um2. Global placement, before the repair, was -756.9 ps. The placement of runs 21 to 23 was the same as run
20's.

The channel between the rows is 10.8 um from run 20 on: the north row stands one lane height and the channel, rounded
down to the 2.16 um row-pair grid, above the south row. ``make top-channels`` on run 23 passes 9 of 9 channels,
10.800 um between the rows and 11.988 um between the columns.

Clock tree and the reset bound
------------------------------

In run 20 the tree's hold repair put in 11,592 hold buffers (11,589 in run 23, for 3,467 endpoints), its worst endpoints on the element bus inputs into stage 1, whose input
delay counts from a reference register's arrival (about 702 ps) while stage 1 captured at about 824 ps. The clock
tree builder reported the core clock's registers 168.4 ps apart, in a tree of 17 to 20 levels with about 1 ns of
insertion, and one output slot path lost 162 ps to skew.

Run 20's worst path from global routing on was the layout-only bound from ``rst_n`` to ``reg_ack``: -110.3 ps at
global routing and -385.3 ps after the ECO, while the worst path of the design's own registers and ports after the
ECO was -1.17 ps. After the tree this bound's input delay counts from the reference register's arrival, which left
about 9 ps inside the die for it. From run 21 on the bound adds the core clock's mean arrival at the registers, as the
crossing bound from ``rst_n`` does. The layout's timer takes that arrival when it reads the constraints, so the bound
differs by stage: run 23's written constraints after the tree give 10.82 ns against the 9.4 ns of the budgets alone.

Routing
-------

In run 21 the flow's setup and design-rule repair on the global routes put in about 35,000 buffers, left 45,901
tracks of overflow for the detailed router to clear, and took setup from -43.7 to -202.5 ps in its last round. The
detailed route read -381.2 ps, and the ECO's rerouting stalled at 5,300 router violations; the run was stopped there.
From run 22 on the flow skips that repair (``SKIP_INCREMENTAL_REPAIR``) and leaves setup and hold to the ECO on the
routed database, which times extracted wires.

Run 23, the committed flow, step by step: global routing -70.8 ps (TNS -2.15 ns) and hold -81.1 ps; detailed route
+23.0 ps and hold -33.5 ps at SS; the ECO's shift round took hold from -170.5 to +12.7 ps, its capture round from -107.3
to +10.1 ps, and its functional round setup from -3.4 to +10.6 ps and hold to +12.9 ps. The final view has setup
+10.6 ps with TNS 0 and hold +39.9 ps at SS, 75,580 cells, 8,751.1 um2 of cells, 68.20% utilization and 4.5% SLVT
cells. Run 18 had 116,212 cells and 11,796 um2. The whole flow took 21 minutes on 8 threads.

Own checks on run 23
--------------------

``make top-channels``, ``make flat-timing`` and ``make layout-targets-top`` on run 23's final layout, with lane run 13:

================================ ================================================================================
check                            result
================================ ================================================================================
channels                         9 of 9 met: 10.800 um between the rows, 11.988 um between the columns
flat timing                      12 of 12 met; func setup at SS +9.2 ps and hold at FF +12.9 ps on 268,771
                                 endpoints; shift and capture hold at FF +12.0 ps
SLVT                             4.5% of the top's 75,551 cells, 9.7% of the whole design's 763,751
hold buffers                     20,049 buffers, 1,680.7 um2, 19.21% of the top's cell area, against 8%
core clock skew                  214.1 ps across the hierarchy (insertion 626.2 to 840.2 ps), against 100 ps
shift phases                     skew 183.0 to 212.3 ps within each phase; the four windows do not overlap
================================ ================================================================================

The hold buffers come from four repairs: 11,589 in the clock tree's repair (3,467 endpoints, most of them the element
bus's first stage), and in the ECO 767 in shift (114 endpoints), 4,569 in capture (232 endpoints) and 3,124 in func
(70 endpoints). In the functional round the worst endpoint stayed at +12.9 ps, under the 15 ps margin, from the first
pass on, while the rounds went on adding buffers. The earliest and the latest clock pins across the hierarchy are both
inside lanes (a multiplier register of lane 2 and a matrix store register of lane 4), so the lanes' own trees and the
spread of the lanes' clock pins both count in the 214.1 ps.

Sign-off of run 23, partial
---------------------------

The sign-off command ran on run 23 with every check but lock, design, bench, coverage, mutants, rtl, drc, levels and
record (``--only``, 4 cores, 94 minutes), at commit ``a734903``, beside the lane's whole run.

::

   PASS  size, structure, equiv, placement, grid, crossings, macros, parasitics, corners, power, lvs, gatesim,
         routing, constrained, sdc
   PASS  slack, electrical and clocks in every item; each check then failed only on its pending row, which
         nothing failed under any more (``remove the row``)
   FAIL  exceptions   1 of 19 exceptions match no path in any mode: set_max_delay at constraints/entiat_apc/func.sdc:111
   OPEN  ir           drop/VDD: 3.0946 % (at most 1.9), 21.7 mV at u_lane6 (539.19, 131.943)
                      drop/VSS: 2.7754 % (at most 1.9), 19.4 mV at u_lane0 (119.286, 297.513)
   figures: synth_cells=21983 cell_area_um2=8751.1 wire_length_um=2.435e+06 power_mw=516.74 setup_slack_ns=0.000226
            hold_slack_ns=0.007795 timed_endpoints=55951 exceptions=19 excepted_endpoints=3696

Func setup at SS passes by 0.2 ps, 10.4 ps less than the layout's own view; hold passes by 7.8 ps. Shift and capture
setup pass by 9.04 ns and 4.55 ns at SS. The four slew misses of run 18 at the lanes' scan outputs are gone with the
lanes' pin buffers, and port skew is within 50 ps.

The exception that matched no path was the four-period bound from the scan inputs to the port clock's registers.
Run 18 had a chain that began on a port clock flip-flop; run 23's chains, stitched by location on the new
floorplan, all begin on core clock flip-flops. The bound is now set only on the scan inputs that have a timed path
into a port clock register (commit ``69ab05c``); on run 23's netlist there are none.

The drop check feeds each lane's power in at one node at the lane's centre: the worst VDD node, ``u_lane6`` at
(539.19, 131.943) um, is the centre of lane 6's outline, whose origin is (440.208, 54.0) um, and the check's voltage
table holds one node for each lane. A lane draws its current over its 30 M6 supply pin shapes on each net across the
whole outline. ``make top-ir-spread``, which spreads each lane's 59.7 mW over 8 x 8 tiles of its outline and gives the
top's cells the command's own instance power (``power/instances.tsv``, 516.7 mW in all with the lanes), reads
0.865% on VDD and 0.863% on VSS, against 1.9%; its worst node on each net is a top cell at the die's edge
(a hold buffer at (863.1, 405.3) um on VDD and a clock buffer at (21.3, 426.6) um on VSS), and the worst lane node
0.599%. The tiles share each lane's power evenly, which the lane's own power map does not (its drop peaks near the
SRAMs' top edge), so the figure is an estimate of the spread, not of the lane's own map.

A probe of the final layout at FF (``report_checks`` and every element bus input's worst hold path) found the
element bus inputs' hold slack at 10.7 to 51.8 ps, median 38.4 ps, after the hold buffers: 457 of the 512 inputs
keep more than 30 ps. The tree's repair, whose worst endpoints were these inputs, worked from the placement's
estimate of the clock. On ``elem_in[150]`` the input's reference register sits on phase group 2's tree and the
capturing register on group 0's, so the two clock paths share only the clock port, and the 71.6 ps between their
arrivals is all hold that the path must make up.

A second partial run at commit ``1eb890b``, of exceptions, rtl and DRC on run 23 (6 cores), passed exceptions (3 of 3
items, the scan inputs' bound no longer set) and rtl (6 of 6). Its DRC had not ended after 2 hours 50 minutes,
when these records were written.

A third partial run, of DRC alone on run 23 at commit ``5dbe8a6`` (7 cores, from 15:58 to 19:04, beside the lane's
whole sign-off and a CI run), passed::

   PASS  drc          3 of 3 items passed, 11037 s
         note: the deck ran on 766 of the die's 3828 windows; --seed draws others
         note: 406258 markers lie in 16 rules that stock blocks break too, and are not judged

Its items: 0 wires, vias or pins of the database missing from the GDS, 0 cells that differ, and no violation of the
deck's 258 rules outside those 16. A fourth, of the drop check
alone at ``aaf81c0``, read the same 3.09% on VDD and 2.78% on VSS as the first. With each lane at 60.0 mW (lane run
13's second whole sign-off, configuration of ``e9a64e2``), ``make top-ir-spread`` reads 0.865% on VDD and 0.863% on
VSS at 519.1 mW, the worst lane node 0.602%.

A fifth partial run, of power and the drop check on run 23 as rebuilt on a new machine (commit ``2c6ef1c``, final DEF
MD5 ``f0e3f17aa41e5ca4f1e79020cbd80322``, 3 cores, 20:48 to 21:10, beside the lane's sign-off), read the drop again,
with each lane at 60.0 mW::

   PASS  power        4 of 4 items passed, 408 s
   OPEN  ir           0 of 2 items passed, 1314 s
         fail drop/VDD: 3.1101 % (at most 1.9), 21.8 mV at u_lane6 (539.19, 131.943)
         fail drop/VSS: 2.7894 % (at most 1.9), 19.5 mV at u_lane0 (119.286, 297.513)
   figures: power_mw=519.14

The worst nodes are the same lane centres as before, so the row stays open with its ``tool:`` reason.
