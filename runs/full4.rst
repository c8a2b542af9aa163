=====================================================
Run record: full4, the frozen database signed off
=====================================================

The whole sign-off run ``signoff run signoff/dawson_acq.toml --record --out
build/signoff/full4`` judged the layout that ``make finish`` built with the
flow of commit ddb3b0e (scan-enable leaves, dump bus on M4 to M7, routed
repair stage, the grid of run c1) and ended **SIGNOFF PASS**: 28 checks
pass, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge (no start database, no antenna rules in the kit, no committed
views yet, no hardened block, no listed fault, figures written). Its
summary is ``full4/summary.txt``, the worst path of each mode and corner
``full4/paths.rpt``, the drop ``full4/ir.txt`` and ``full4/ir.png``, and the
routed layout ``full4/layout_small.png``.

Failing items of full3 and their fixes
======================================

* ``ir drop/VDD`` and ``drop/VSS`` (5.11% and 5.13%): the grid of run c1,
  recorded in ``c1.rst``.
* ``electrical slew/func/SS`` and ``slew/shift/SS``: 15 scan-enable pins up
  to 9 ps over 320 ps. Cause: the scan stage handed the enable's loads to
  repair, which left the constant net alone in both modes (each holds
  ``scan_en`` by case analysis) and had no margin for routed wires. Fix: the
  scan stage puts the loads behind 343 leaf buffers, one for each 7 um tile
  at the centre of its flops (at most 83 loads), builds the levels above
  with the case analysis lifted in shift mode, and builds every net 20%
  below its slew and load limits; the routed repair stage
  (``flow/dawson_acq/eco.tcl``, ``ECO_ROUND=repair``) repairs what is left on
  extracted wires with a 10% margin, with unchanged cells locked. Here it
  added 12 buffers and resized 10 cells (0.04%).

Before and after
================

===============================  ==============  ==============
Figure                           full3           full4
===============================  ==============  ==============
Verdict                          FAIL            PASS
Setup slack, func SS (ps)        +37.7           +41.0
Hold slack, func FF (ps)         +6.7            +3.3
Setup slack, shift SS (ps)       +761.4          +765.0
IR drop VDD / VSS (%)            5.11 / 5.13     1.27 / 1.58
Data pins over the slew limit    15              0
Worst data slew at SS (ps)       329.2           287.9 (90%)
Worst capacitance, share         not recorded    67.5%
Power, workload (mW)             73.4            73.5
Wire length (um)                 not recorded    656,974
Global route overflow            0               0
Router violations, DRC           0, 0            0, 0
Cell area (um2)                  9,179           9,203
Routed utilization               62.85%          63.01%
SLVT share                       8.8%            7.04%
clk_core skew at SS (ps)         38.6            49.9 (33.2 for 98%)
clk_core less clk_cfg, SS / FF   7.0 / 4.9 ps    -0.6 / -1.2 ps
Banned cells, routed             6.4%            6.39%
===============================  ==============  ==============

The worst slews and loads at SS come from the routed repair stage's report
(``build/dawson_acq/repair/limits.rpt``, extracted wires, scan enable free
of its case analysis). The five worst slews, against 320 ps: 287.9 ps at
``g_lane[5].u_lane.g_sum[12].value[4]$_DFF_P_/SI``, 285.2 ps at
``u_combiner.u_stage1_gate.u_cell/SE``, 285.1 ps at
``u_dump.u_comb_gate.u_cell/SE``, 284.4 ps at
``u_combiner.u_stage2_gate.u_cell/SE`` and 283.9 ps at ``_054344_/C1``. The
five worst loads, against their pins' limits: 62.2 of 92.2 fF at
``scan_enable_leaf2618015/Y``, 14.3 of 23.0 fF at ``remap10737/Y``, 47.9 of
92.2 fF at ``load_slew20560/Y``, 11.9 of 23.0 fF at ``_039515_/Y`` and
22.8 of 46.1 fF at ``_039147_/Y``. Every slew is at most 90% and every
load at most 68% of its limit.

Hold at FF lost 3.4 ps against full3, more than the 3 ps that a change may
cost without a reason. The worst hold path is from a sample FIFO entry,
``u_capture.u_fifo.entries[5][0]``, to ``u_capture.u_fifo.sample[3]`` in
``clk_core``. The layout was placed, routed and repaired anew by laypnr
0.25.0, and the routed repair aims 5 ps of hold on the flow's own
extraction; sign-off's extraction reads 3.3 ps on this path. The cause of
the 1.7 ps between the two extractions on this path was not traced; the
hold is met at every corner in both modes.

The worst setup path at SS is from the dump unit's ``comb_sums[96]`` to the
combiner's ``prn1_part_i[1][10]``, a dump-bus path. The banned share is
3,425 of 53,632 standard cells (``count_banned.py --report``); it is the
kit update's starting point and no limit of the frozen database.

The dump bus on M4 to M7
========================

The route stage gives the 5,922 dump-bus nets (lanes into the dump and
combiner units, found by unit in ``flow/dawson_acq/route.tcl``) the layers
M4 to M7 before global routing, since the kit update raises their
capacitance by 6% there and by 10% on M2 and M3. ``flow/scripts/net_layers.py``
on the routed DEF of each run gives the effect, in the following table.

===============================  ================  ================
Figure                           c1, no rule       full4, M4 to M7
===============================  ================  ================
Dump-bus wire on M2 and M3       38.8%             0.8%
Dump-bus wire                    81,145 um         86,767 um
Global-route wire, all nets      784,091 um        791,982 um
Global route overflow            0                 0
Worst setup slack at SS          +25.0 ps          +41.0 ps
===============================  ================  ================

The worst setup path at SS is a dump-bus path in both runs, from the dump
unit's ``comb_sums`` to the combiner's partial sums, 16 ps better in full4;
the two layouts also differ by the scan-enable tree, so not all of it is the
layer rule's. The lane-loop nets were left on all layers. The 1,021 nets whose
driver and loads all belong to the lanes (by ``report::cell_units`` on the
routed database of full4's layout) carry 7,126 um of wire, 7.0 um a net on
average, 60.5% of it on M2 and M3: they are short, and lifting them would
add via stacks and M4 demand inside the lanes for little capacitance.
