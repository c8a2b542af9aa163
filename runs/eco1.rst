=================================================
Run record: eco1, the kit update's ECO signed off
=================================================

The kit update was applied by ``make kit`` (``flow/scripts/kit_update.py``)
and taken by ECO on the frozen database of run full4: ``make eco``
(``flow/dawson_acq/eco.tcl`` with ``ECO_ROUND=kit``, flow of commit
6af3698), then the ECO's views. The whole sign-off ``signoff run
signoff/dawson_acq_eco.toml --record --out build/signoff/eco1`` ended
**SIGNOFF PASS**: 30 checks pass, and antenna, levels, faults and record had
nothing to judge. The summary is ``eco1/summary.txt``, the worst paths
``eco1/paths.rpt``, what the update changed in the kit
``eco1/kit_changes.txt``, the swaps ``eco1/swaps.rpt`` and the changed-cell
count ``eco1/eco_changes.rpt``.

The kit update
==============

``eco1/kit_changes.txt`` lists every change. The 18 banned cells are
AOI22xp33, AOI31xp33, OAI22xp33, OAI31xp33, A2O1A1Ixp33 and O2A1O1Ixp33 in
the L, R and SL flavours; each leaves the AO or OA Liberty file of its
flavour at SS, TT and FF (54 cell groups from 18 files). The capacitance of
each layer, before and after, is given in the following table.

======  ========================  ========================  ======
Layer   setRC.tcl (fF/um)         Extraction rules, first   Factor
                                  row over the substrate
======  ========================  ========================  ======
M1      1e-10 (placeholder)       1.10101e-4 to 1.21110e-4  1.10
M2      0.184542 to 0.202996      1.05045e-4 to 1.15550e-4  1.10
M3      0.153955 to 0.169351      1.08043e-4 to 1.18847e-4  1.10
M4      0.189434 to 0.200800      1.22721e-4 to 1.30084e-4  1.06
M5      0.171593 to 0.181889      1.24767e-4 to 1.32253e-4  1.06
M6      0.176146 to 0.186715      1.53508e-4 to 1.62718e-4  1.06
M7      0.147030 to 0.155852      1.53349e-4 to 1.62550e-4  1.06
======  ========================  ========================  ======

The default wire capacitance of ``setRC.tcl`` rises by 1.08 for signals and
1.07 for clocks, the layer factors weighted by routed wire length.

Failing items before the ECO
============================

On the frozen database, the updated kit leaves 3,425 instances of banned
masters, which its Liberty cannot time. Extracted with the updated rules
(``build/dawson_acq_eco/eco/timing_start.rpt``), the frozen database keeps
setup at +1.6 ps at SS and hold at +5.9 ps at FF on the flow's extraction,
against +33.7 ps and +5.8 ps with the installed kit's rules; 21 data pins
stand over 90% of the 320 ps slew limit, the worst 303.1 ps at
``g_lane[5].u_lane.g_sum[12].value[4]$_DFF_P_/SI``.

Fix
===

The ECO swapped 3,295 instances in place for the nearest legal strength of
their function and flavour and rebuilt the 130 A2O1A1Ixp33 instances from
AO21x1 and NAND2xp5 (``eco1/swaps.rpt``), routed the changed nets, repaired
slew and capacitance with a 10% margin in both modes with the scan enable
free of its case analysis, and routed the changes with every other cell
locked. No dump-bus or lane-loop net missed setup after the swaps, so none
moved layer; the dump bus was already on M4 to M7. Setup and hold met, so
the ECO repaired neither, which keeps its changes fewest.

Before and after
================

==============================  ======================  ========================
Figure                          Before (full4)          After (eco1)
==============================  ======================  ========================
Verdict                         PASS, installed kit     PASS, updated kit
Banned instances                3,425 (6.39%)           0
Changed standard cells          none                    3,697 of 53,632, 6.89%
Added, removed, resized         none                    267, 130, 3,300
Setup slack, func SS (ps)       +41.0                   +34.5
Setup TNS, func SS (ps)         0                       0
Hold slack, func FF (ps)        +3.3                    +0.9
IR drop VDD / VSS (%)           1.27 / 1.58             1.27 / 1.59
Power, workload (mW)            73.5                    73.6
Worst data slew at SS (ps)      287.9                   287.2 (89.7%)
Data pins over 90% of slew      0                       0
Wire length (um)                656,974                 657,250
Router violations, DRC          0, 0                    0, 0
==============================  ======================  ========================

The changed share's limit is 8%.

The slews are those of the ECO's own reports (``limits_start.rpt`` before
the repair, ``limits.rpt`` after; extracted wires with the updated rules, the
scan enable free). The five worst slews at SS after the ECO, against
320 ps: 287.2 ps at ``u_code.window[15][0]$_DFFE_PP_/SI``, 287.1 ps at
``g_lane[14].u_lane.g_sum[0].value[0]$_DFF_P_/SI``, 286.5 ps at
``_057661_/C2``, 285.6 ps at ``u_dump.g_group[4].u_gate.u_cell/SE`` and
283.0 ps at ``g_lane[12].u_lane.g_sum[1].value[1]$_DFF_P_/SI``. The five worst
loads: 64.1 of 92.2 fF at ``scan_enable_leaf2618015/Y``, 15.1 of 23.0 fF at
``remap10737/Y``, 12.3 of 23.0 fF at ``_039515_/Y``, 48.4 of 92.2 fF at
``load_slew20560/Y`` and 23.5 of 46.1 fF at ``_039147_/Y``. The sign-off
command, which holds the scan enable constant, reads 280 ps at worst.

The sign-off command's frozen figures count 267 cells added, 130 removed,
3,300 resized and 238 moved: the 238 are resized cells that also moved,
which ``flow/scripts/eco_changes.py`` counts once, as resized. Its frozen
check keeps logic, ports, pins, outline and clock tree; the logic of the
1,149 registers that the rebuilt A2O1A1I cells feed is listed under
``except`` (``signoff/dawson_acq_eco.frozen.toml``), and equivalence to the
frozen netlist passes, as does ``tools/eqcheck_layout.sh`` with the frozen
netlist as golden (proved in 5 s).

Hold at FF is +0.9 ps, 2.4 ps less than the frozen database's, on the path
from the input port ``s_axi_araddr[3]`` to ``u_regs.access_address[3]``. A
trial that repaired hold to the routed margin of 5 ps took 298 more
buffers and 7.49% of changed cells; it was not kept, since hold is met and
the ECO is to change the fewest cells.
