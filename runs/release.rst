==========================================================
Run record: release1, both databases from a clean checkout
==========================================================

``make signoff`` ran on a clean clone of commit 6af3698, with ``build/`` a
link to an empty folder and the locked limits beside the clone. It built the
frozen database (``make finish``), its pictures and views, the updated kit
(``make kit``), the ECO database (``make eco``) and its views, and then ran,
for each database, the whole sign-off with ``--record`` and the project's
own checks. It ended with exit status 0. The two sign-off runs are named
release1-frozen (``signoff run signoff/dawson_acq.toml --record``) and
release1-eco (``signoff run signoff/dawson_acq_eco.toml --record``).

Both final DEF files of the clean build are byte for byte those of the
builds that runs full4 and eco1 judged, and the committed views equal the
rebuilt ones (check ``rebuilt``), so every figure of full4 and eco1 holds
for release1 too.

Verdicts and own checks
=======================

=================================  ============================  ============================
Check                              Frozen database               ECO database
=================================  ============================  ============================
Sign-off                           SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
                                   pass; frozen, antenna,        pass; antenna, levels,
                                   levels, faults and record     faults and record not
                                   not applicable                applicable
Scan shift, ``scan_shift.sh``      39 of 39 chains pass          39 of 39 chains pass
Equivalence, ``eqcheck_layout``    proved, routed to             proved, ECO to frozen
                                   synthesized netlist (8 s)     routed netlist (3 s)
Four-state reset                   3 of 3 scenarios pass         3 of 3 scenarios pass
Banned cells, ``count_banned``     3,425 of 53,632, 6.39%,       0 (budget 0)
                                   reported
Changed cells, ``eco_changes``     none                          3,697 of 53,632, 6.89%
                                                                 (at most 8%), none banned
Utilization, routed                63.01%                        63.19%
SLVT share                         7.04%                         7.08%
Region density at start            at most 64.1% of free area    as frozen
clk_core less clk_cfg, SS / FF     -0.6 / -1.2 ps                -1.0 / -1.7 ps
=================================  ============================  ============================

Figures
=======

==============================  ==================  ==================
Figure                          release1-frozen     release1-eco
==============================  ==================  ==================
Setup slack, func SS (ps)       +41.0               +34.5
Setup slack, shift SS (ps)      +765.0              +766.3
Hold slack, func FF (ps)        +3.3                +0.9
IR drop VDD / VSS (%)           1.27 / 1.58         1.27 / 1.59
Power, workload (mW)            73.5                73.6
Cell area (um2)                 9,203               9,229
Wire length (um)                656,974             657,250
Coverage, lines / branches      99.8% / 99.6%       99.8% / 99.6%
Mutants caught                  29 of 30, 20 of 20  29 of 30, 20 of 20
DRC and LVS                     clean               clean
==============================  ==================  ==================

The excerpts are ``release/frozen_summary.txt`` and
``release/eco_summary.txt`` (each check's line and notes),
``release/frozen_paths.rpt`` and ``release/eco_paths.rpt`` (worst setup and
hold path of each mode and corner), ``release/frozen_ir.txt`` and
``release/eco_ir.txt`` with the pictures ``frozen_ir.png`` and
``eco_ir.png``, and the ECO database's layout ``eco_layout_small.png``; the
frozen database's pictures are in ``layout/``. ``signoff.csv`` holds the
figures that both runs recorded.

Mutant 21 of the draw, lane 19's code group bit 1 inverted, survives in
both runs. It negates lane 19's correlation of PRN 1 in every segment, and
each output is built from a magnitude of that value, so no port can show
it: a simulation of the seven dwell runs with and without it gave the same
noncoherent writes and result records. The sign-off's own proof of it ran
out of time. The bar is met with it (29 of 30).
