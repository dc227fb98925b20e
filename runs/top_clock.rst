Clock arrivals across the hierarchy on run 23
=============================================

This record reads the clock arrivals of top run 23 with lane run 13, as rebuilt at commit ``e130b52`` (final DEFs
with the same MD5 as the runs' own: lane ``7150650de1043c3435e560535ac24457``, top
``f0e3f17aa41e5ca4f1e79020cbd80322``). No layout was changed. The figures come from the flat session of func at SS
(``make layout-targets-top``, which writes ``build/entiat_apc/flat/func_slow.arrivals.tsv``) and from a probe
session of the same netlists and parasitics that printed the full clock path to one solver register in lanes 0, 2
and 4.

Arrivals by partition
---------------------

Clock ``clk`` in func at SS, in ps, early and late arrivals (5% derates) at every register and SRAM clock pin:

============================= ======= ================ ================
pins                          count   early, min..max  late, min..max
============================= ======= ================ ================
top registers, all units      8,390   643.5..690.5     755.8..809.7
lane 0                        15,331  660.0..697.2     781.9..825.7
lane 1                        15,331  631.9..669.2     747.8..791.7
lane 2                        15,331  626.2..663.4     739.7..783.6
lane 3                        15,331  628.9..666.1     743.7..787.5
lane 4                        15,331  673.8..711.0     796.4..840.2
lane 5                        15,331  635.8..673.0     753.6..797.5
lane 6                        15,331  638.5..675.7     757.3..801.2
lane 7                        15,331  641.8..679.0     758.2..802.1
============================= ======= ================ ================

Within one lane the arrivals spread by 37 ps (early) and 44 ps (late). The judged skew of ``layout_targets.py``,
214.1 ps, is the latest late arrival (lane 4) less the earliest early one (lane 2); a pin's late arrival lies 107
to 133 ps after its own early one, from the 5% derates on a path of about 700 ps. Lane 2 hangs on ``u_mux2`` and lane 4
on ``u_mux0``, so these two paths share only the clock port, and for pairs across groups that difference is not
shared path. Within one group, which is one shift phase, the paths share the mux and the trunk of the group's tree,
so the judged figure there counts derate on a shared path. The spread of one kind of arrival alone is 84.8 ps
(early) and 100.5 ps (late) for ``clk``, and 50.7 to 93.3 ps within the shift phases; the script prints these since
commit ``f4898ea`` and still judges by the first figure.

Lanes 0 and 4 are late
----------------------

Lanes 0 and 4 form phase group 0 and arrive 18 to 48 ps after the other lanes by
their mean early arrivals. The probe's clock paths show where:

* The clock port drives the four group muxes (``u_test_clocks.u_mux0`` to ``u_mux3``), all placed within 5 um of
  it. The tree builder put two BUFx2 cells between the port and ``u_mux0`` (its output at 92.6 ps against 35.9 ps at
  ``u_mux2``), and four between the port and ``u_mux1``, while ``u_mux2`` and ``u_mux3`` hang on the port's net.
* Below each mux the group's tree takes about 375 ps to a lane's clock pin (lane 0: 92.6 to 467.7 ps), and the
  lane's own tree about 325 ps more to its registers.

The tree builder set those delays ahead of the muxes to balance the groups on its estimate of their trees; on the
routed layout, group 0 came out late. Run 26 (``top_hold.rst``) moved ``u_mux0``'s input one buffer
nearer the port after the tree: the late spread fell from 100.5 to 80.2 ps and the judged skew from 214.1 to
194.3 ps, at 4.4 ps of the layout's setup and no change in the hold buffers, and was not taken. The judged figure
stays over 100 ps, since its derate difference grows with the insertion delay itself.
