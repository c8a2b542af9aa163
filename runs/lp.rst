=====================================================
Run record: the low-power revision, trial to sign-off
=====================================================

The low-power revision ``dawson_acq_lp`` is release 1.0's block at 20 lanes
with each of the 14 memory clock pins behind a clock gate of its own, built
from synthesis on the updated kit at release 1.0's clocks in release 1.0's
outline. The power analysis of release 1.0's ECO database put 37.66 mW of its
73.58 mW on the memories' clock pins, and the access count of the workload
run put what gating leaves at 1.354 mW. The placed trial met every class with
43.6 ps or more at SS. The clock-tree script's memory step, which finds the
memory pins behind their gates, was taken through three clock-tree runs: the
gate on the input net of the register leaf nearest its pin clocked the
memories 26 to 75 ps after their registers, one level higher it clocked them
-4 to +33 ps from them, and with the gate's output marked as a clock net, so
that no repair buffer stands between gate and leaf, -4 to +22 ps. The first
whole sign-off of that layout (lp-pass1) passed every check but the record,
with 36.97 mW on the workload, and every own check passed. It kept +4.5 ps
of hold at FF, at a coherent memory's write data; the revision's routed
repair now pads hold up to 15 ps (lp-hold15, +11.1 ps at sign-off). The
record run ``lp-rec`` (``make signoff-lp`` from a clean checkout of commit
71b6ad8) ended SIGNOFF PASS with nothing pending: 36.98 mW against the
42.0 mW goal, setup +114.3 ps at SS, hold +11.1 ps at FF, and every own
check passing. Excerpts are under ``runs/lp/pass1/`` (lp-pass1) and
``runs/lp/rec/`` (lp-rec).

Runs
====

The runs are given in the following table. Placed slacks are at SS with
ideal clocks, from ``flow/scripts/class_paths.tcl``; clock-tree and routed
slacks are the flow's own (estimated or flow-extracted wires); sign-off
slacks are the sign-off's.

=============  ================================================  ============  ========================================
Run            What changed                                      Setup (ps)    Result
=============  ================================================  ============  ========================================
lp-trial       Release 1.0's RTL with ``ACQ_LP``, synthesis on   +43.6         Every class met; the gate enables
               the updated kit, release 1.0's outline, placed    placed        +264.1. Taken.
               (``make lp-place``, commit 4dd0fb7)
lp-cts1        Clock tree: each memory gate on the input net of  +102.6 cts,   Memory pins 26 to 75 ps after their
               the register leaf nearest its pin, with a         +51.9 routed  registers at SS; two router violations
               BUFx16f leaf behind it (commit 89732d2)                         in lane 15 (M2 end-of-line). Not taken.
lp-cts2        Each gate one level higher, on the input net of   +110.7 cts    Memory pins -4 to +33 ps from their
               the buffer above that leaf                                      registers; a repair buffer between
                                                                               COH1's read gate and its leaf. Not
                                                                               taken.
lp-pass1       As lp-cts2, the gate's output marked a clock      +98.6         No overflow, no router violation;
               net (commit 06bdbbf), to the final database       routed,       memory pins -6.5 to +30.0 ps from
                                                                 flow          their registers at SS on extracted
                                                                               wires. Taken.
lp-pass1       The same layout, ``signoff run`` whole, with its  +114.7        Every check passes but ``record``
sign-off       views copied to ``views/lp/``                     sign-off      (no recorded row yet); 36.97 mW;
                                                                               hold +4.5 ps at FF.
lp-hold15      The routed repair brings hold at FF up to 15 ps   +114.3        3,490 hold buffers; hold +11.1 ps at
               where it lies below (``eco_hold_below``,          sign-off      FF (``--only slack``). Taken.
               commit 59168ef), ``make lp``                      slack
lp-rec         ``make signoff-lp`` from a clean checkout of      +114.3        SIGNOFF PASS, figures recorded; every
               71b6ad8                                           sign-off      own check passes; final DEF that of
                                                                               lp-hold15 (MD5 948164a2...).
lp-coh1        Each memory gate on a tree net whose driver       +81.1         COH1 -8.1 and -7.4 ps from its flops
               stands within 25 um, chosen by arrival at FF;     sign-off      at SS; 2,480 routed hold buffers,
               routed repair floor 14 ps (commit 428a7e5),       slack         5,624 in all (lp-rec 5,300); SNAP0/1
               ``make lp-finish``, ``signoff run --only                        +34.4 and +48.0 ps; hold +10.1 ps at
               slack,electrical``                                              FF. Not taken (MD5 49f7c36d...).
lp-coh2        As lp-coh1, each pin brought latest within 20     +87.3         COH1 -0.6 and -7.5 ps; 2,471 routed
               ps before to 2 ps after its flops (commit         sign-off      hold buffers, 5,632 in all; hold +9.6
               e29ccf5)                                          slack         ps at FF into REP0. Not taken (MD5
                                                                               2fcfee40...).
=============  ================================================  ============  ========================================

Power analysis
==============

The split of release 1.0's power is from the sign-off run rel12-eco
(release 1.2's run of the ECO database), by ``flow/scripts/power_split.py``
on its per-instance power (``lp/power_release1.txt``); the accesses are from
``tools/memory_access.sh`` on release 1.0's RTL in the bench's workload run
(``lp/memory_access.txt``), over the same 135,376.5 ns that the power check
simulates. The specification's section "Low-power revision" gives both
tables. In short: the memories took 63.96 mW (25.00 mW of loads, 37.66 mW
on the 14 clock pins, 1.29 mW of leakage), the cells 9.62 mW (clock tree
4.02, sequential 4.49, combinational 1.12); the 14 ports are accessed in
68,139 of 1,895,278 pin-cycles (3.6%), which leaves 1.354 mW at the pins.
Each accessed cycle is charged a rising and a falling edge, 2.69 pJ; the
architecture plan's 0.7 to 1.2 mW had counted one edge each.
On the revision's RTL the same count (``lp/memory_access_lp.txt``) finds
exactly as many rising edges at each memory clock pin as accessed cycles,
68,139 in all, and no access without an edge.

Placed trial by class
=====================

The first synthesis (``make lp-synth``) gave 42,613 cells: 350 clock gates
and 14,752 flops (14,332 ``clk_core``, 361 ``clk_cfg``, 59 ``clk_fe``, in
37, 1 and 1 chains, the longest 388). Release 1.0's RTL synthesized with the
same settings, without the define, gave 42,807 cells with 336 clock gates
and the same flops: the 14 gates are the whole structural difference, and
the other 208 cells are synthesis's variation between two netlists. The
clock-tree stage adds a ``BUFx16f`` leaf behind each of the 14 gates, where
release 1.0 gives each of its ten memories one leaf: the gates and their
leaves add 18 cells to release 1.0's structure, within the 28 that the plan
allows, and no flop. At the
floorplan the cells with scan flops take 8,146.7 um2, 55.78% of the core
less the memories (at most 57%), and the regions start at 30.0% (snapshot
channel), 43.3% (north-west), 63.1% (lanes and spine) and 63.6% (east), at
most 65% (``lp/pass1/floorplan_*.rpt``). The placed-target check (``make
lp-check-placed``) passed all eight of its items.

The worst setup slack of each class at SS with ideal clocks, placed (scan
flops, clock gates, OCV and uncertainty in), and on the final database of
lp-pass1 (propagated clocks, flow extraction), is given in the following
table (``lp/pass1/place_place.classes.rpt`` and
``lp/pass1/finish_finish.classes.rpt``). The gate-enable paths are a class
of their own: the paths into the ``ENA`` pins of the 14 memory gates.

==============  ==========  ==========
Class           Placed      Final
==============  ==========  ==========
Lane loop       +105.5      +99.4
Combiner        +75.8       +113.7
Dump chain      +158.9      +141.6
Coherent        +43.6       +98.8
Noncoherent     +95.4       +98.5
Peaks           +64.6       +130.2
Code unit       +133.0      +110.2
Sequencer       +54.0       +104.5
Memory read     +406.7      +351.6
Memory write    +256.1      +162.7
``res_ready``   +215.5      +130.2
Gate enables    +264.1      +222.1
==============  ==========  ==========

The worst gate enable at placement runs from the register window's address
register ``u_regs.access_address[11]`` to REP0's gate: a test access. On the
final database it runs from the noncoherent sweep's ``sweep_word[0]`` to
NC1's gate. Each enable is the signal that drives its port's own enable, so
none needed a superset.

Memory clock drive
==================

The review's finding DR-P1 gives the kit's smallest clock gate about 203 ps
of slew into a memory pin at TT, from the cell's tables; that case was not
built here. Every gate drives its pin through a ``BUFx16f`` leaf beside the
pin. The slew at each memory pin and its clock arrival against the mean
arrival of the registers that launch into the memory and of those that
capture from it are given for the three clock-tree runs at SS in the
following table (``flow/scripts/memory_clocks.tcl``; ``lp/cts1_memory_pins.rpt``,
``lp/pass1/cts_cts.memory_pins.rpt`` and, on the routed and extracted final
database, ``lp/pass1/finish_finish.memory_pins.rpt`` and
``lp/rec/memory_pins.rpt``, each with TT too).

===================  ================  ======================  =========================
Run                  Slew at SS (ps)   Pin less launch (ps)    Pin less capture (ps)
===================  ================  ======================  =========================
lp-cts1, tree        22.8 to 29.8      +25.9 to +75.5          +24.7 to +80.1
lp-cts2, tree        22.8 to 27.8      -2.6 to +33.0           -3.9 to +21.6
lp-pass1, tree       22.8 to 25.5      -2.9 to +21.3           -4.2 to +17.1
lp-pass1, final      22.0 to 25.2      -6.5 to +30.0           -9.0 to +18.6
lp-rec, final        22.0 to 25.2      -6.5 to +29.5           -9.1 to +15.8
===================  ================  ======================  =========================

At TT on the final database the pins' slews are 15.8 to 19.0 ps, against
the sign-off's 60 ps. In lp-cts1 the gate stood at the leaves' level and its
leaf one level below, so the memories were clocked a gate delay after their
registers: 60.6 ps for COH2's read gate, whose parent buffer drove six gates
and took 63.4 ps itself. That cost hold buffers on the memory inputs: the
worst hold path into COH2's read address carried three. Hanging each gate one
level higher (lp-cts2) puts gate and leaf where a tree buffer and a register
leaf would stand. In lp-cts2 the repair behind the tree still put a buffer
(``wire8308``) on the net between COH1's read gate and its leaf, which it
took for a signal net: that pin arrived 33 ps after its registers. Marking
the gate's output as a clock net (lp-pass1) kept the repairs off it.

First pass
==========

The whole sign-off of lp-pass1's layout ended with every check passing but
``record``, which needs a recorded row; the own checks all passed. The
figures are given in the following table (``lp/pass1/summary.txt``,
``lp/pass1/ir.txt``, ``lp/pass1/paths.txt``).

===========================  ==============================================
Figure                       lp-pass1
===========================  ==============================================
Setup, ``func`` SS           +114.7 ps
Setup, ``shift`` SS          +692.1 ps
Hold, FF                     +4.5 ps (SS +35.2 ps)
Power, workload              36.97 mW (memories 27.65, of which loads 25.00
                             and clock pins 1.354; cells 9.32)
Static IR drop               0.67% VDD, 0.96% VSS
Cells, routed                53,940 (42,613 synthesized)
Mutants                      29 of 30 (survivor 21, release 1.0's), control
                             20 of 20
Coverage                     99.8% lines, 99.6% branches
Goals                        11 of 11
Scan shift                   39 of 39 chains
Layout equivalence           proved in 7 s
Four-state reset             3 of 3
Banned cells                 0
===========================  ==============================================

The early power figure, the sign-off's power check alone on the same layout
(``signoff run signoff/dawson_acq_lp.toml --only power --out
build/lp_power_early``), gave the same 36.97 mW; split by
``power_split.py`` (``lp/power_early.txt``), the 14 memory clock pins took
1.354 mW, the figure that the access count foretold, and the 14 gates with
their leaves 0.017 mW.

Record run lp-rec
=================

``make signoff-lp`` from a clean checkout of commit 71b6ad8, with ``build/``
a link to an empty folder, built the revision from synthesis (final DEF MD5
948164a26d19a604f95f3bcb82efb04e, that of lp-hold15), its pictures and
views, ran ``signoff run signoff/dawson_acq_lp.toml -j 15 --record`` and the
own checks, and ended with exit status 0 after 2,454 s. The sign-off ended
**SIGNOFF PASS** (29 checks pass; frozen, antenna, levels, faults and
record not applicable, record having written 17 figures to
``runs/signoff.csv``), and every own check passed. The figures are given in
the following table (``lp/rec/summary.txt``, ``lp/rec/ir.txt``,
``lp/rec/paths.txt``, ``lp/rec/power_split.txt``, ``lp/rec/ports.rpt``,
``lp/rec/classes_final.rpt``, ``lp/rec/memory_pins.rpt``,
``lp/rec/clocks.rpt``).

===========================  ==============================================
Figure                       lp-rec
===========================  ==============================================
Verdict                      SIGNOFF PASS, nothing pending
Power, workload              36.98 mW (goal at most 42.0 mW)
Setup, ``func`` SS           +114.3 ps (lane 19's partial-sum loop)
Setup, ``shift`` SS          +692.1 ps
Hold, FF                     +11.1 ps, ``u_coherent.add_i[1][3]`` to COH1's
                             write data
Ports                        all budgets met; ``res_ready`` +130.2 ps setup
                             at SS; AXI4-Lite input hold +15.1 ps at FF
                             (``s_axi_wdata[1]``, flow extraction)
Pass                         17,664 cycles at 20 lanes, 17,664 ns
Static IR drop               0.67% VDD, 0.96% VSS
Cells                        42,613 synthesized, 55,762 routed; SLVT 9.89%
Memory clock pins            slew 22.0 to 25.2 ps at SS and 15.8 to 19.0 ps
                             at TT
``clk_core`` less            -4.0 ps at SS, +5.8 ps at FF
``clk_cfg``
RTL proof                    with ``ACQ_LP``: 108 of 108 outputs; 14,720 of
                             14,754 next states proved; 34 of 45,300 compare
                             points (bits of ``u_replay.data_word``) rest on
                             64 random runs
Mutants                      29 of 30 (survivor 21), control 20 of 20
Coverage                     99.8% lines, 99.6% branches
Goals                        11 of 11, the outline among them
Views                        rebuilt 6 of 6
Scan shift                   39 of 39 chains
Layout equivalence           proved in 7 s
Four-state reset             3 of 3
Banned cells                 0
===========================  ==============================================

The power before and after, split by memory and by cell group from the
per-instance power of rel12-eco and of lp-rec, is given in the following
table, in mW. The memory rows are each memory's load, Liberty power of its
clock pins and leakage.

=====================================  ==========  ==========
Part                                   rel12-eco   lp-rec
=====================================  ==========  ==========
SNAP0 and SNAP1 (loads 8.0)            13.64       8.55
REP0 and REP1 (loads 5.0)              10.64       5.28
COH0 to COH3 (loads 4.0)               26.04       5.54
NC0 and NC1 (loads 8.0)                13.64       8.29
Memories                               63.96       27.65
Memory clock pins, within the above    37.66       1.35
Clock tree cells                       4.02        3.64
Sequential cells                       4.49        4.55
Combinational cells                    1.12        1.14
Total                                  73.58       36.98
=====================================  ==========  ==========

The memories fell by 36.31 mW, the clock pins' share. The clock tree fell
by 0.38 mW, 0.23 mW of it at the memories' own clock cells: release 1.0's
ten memory leaves switched in every cycle (0.25 mW), while the revision's 14
leaves and 14 gates take 0.017 mW, the leaves switching only when their gate
is enabled. The sequential and combinational cells, on another netlist of
the same RTL, moved by +0.06 and +0.02 mW.

Releases 1.0 to 1.2
===================

A clean checkout of commit 59168ef, the last commit that changed a layout
stage's inputs (the repair stage's stamp), rebuilt the final DEF files of
release 1.0's frozen database (MD5 44b5cd9937e4268a672676e47b904aae), its
ECO database (97376e4d17e740a923d8f9d52c3cbfb3), the 1.1 GHz grade
(e683b69b3b3b745518c813887ed0afb5) and the 16-lane derivative
(9584a8d3e06bd16f65c6bb5289b03194) byte for byte (``make finish eco`` and
``make g11-finish l16-finish``, side by side at 8 threads each). A clean
checkout of 06bdbbf, which changed the clock-tree script, had done the same.
In the clean checkout of 59168ef, ``make views``, ``eco-views``,
``g11-views`` and ``l16-views`` then rebuilt every committed LEF, Liberty
and SDC view of the four byte for byte, after the views scripts had gained
the revision's leakage (which only the revision's settings switch on).

Hold at FF
==========

In lp-pass1 the flow's routed repair had brought every end at FF up to 10
ps (+11.0 ps worst, flow extraction), and the sign-off read +4.5 ps at
``u_coherent.add_q[1][22]`` into COH1's write data, 6.5 ps below the flow.
COH1's gates hang on another tree net than the other coherent memories'
and clock it 16 to 30 ps after its launching registers, so its inputs need
that much more hold. The revision's settings bring every end below 15 ps up
to 15 ps (``eco_hold_below`` in ``flow/dawson_acq/lp.tcl``). The first build
with that setting showed that the repair stage had not run again: its
inputs, the routed database and the shared scripts, had not changed, and the
configuration's settings file was not among them. ``flow/eco.mk`` now
counts it (commit 59168ef); release 1.0 has no such file, so its stamps are
unchanged. The repair then added 3,490 hold buffers (6.7% of the cells) and
the sign-off's slack check read +11.1 ps at FF, again at COH1's write data,
with setup unchanged at +114.3 ps (run lp-hold15).

COH1's clock and the hold buffers
=================================

Why COH1 is clocked late. The clock-tree step hangs each memory gate on the
input net of the tree buffer above the register leaf nearest the memory
pin (the nearest-leaf rule, ``flow/dawson_acq/cts.tcl``). For COH1 that net
is ``clknet_5_1_0_clk_core_root``, driven by a BUFx12f that stands 48.5 um
from the gates, where the other coherent memories' net ``clknet_leaf_45``
has its driver 12 to 23 um from theirs. On lp-rec's final layout at FF
(``make gate-nets``, ``flow/scripts/gate_nets.tcl``;
``lp/coh/rec_gate_nets.rpt``; arrivals midway between early and late):

==========================  ==================  ========  =========  ========  ========  ===========
Pin                         Gate's net          Driver    Net (ps)   Gate      Pin       Pin less
                                                to gate              (ps)      (ps)      flops (ps)
==========================  ==================  ========  =========  ========  ========  ===========
COH0 rclk, wclk             ``clknet_leaf_45``  22.5 um   159.5      172.2     212.0     +2.4, +2.1
COH1 rclk                   ``clknet_5_1_0``    48.5 um   165.8      180.1     224.3     +14.1
COH1 wclk                   ``clknet_5_1_0``    48.8 um   165.8      180.2     221.7     +11.5
COH2 rclk, wclk             ``clknet_leaf_45``  12.1 um   159.5      167.7     209.9     -1.0, +1.0
COH3 rclk, wclk             ``clknet_leaf_45``  17.5 um   159.5      167.6     209.1     -1.1, -0.4
SNAP0, SNAP1                ``clknet_leaf_45``  83.6 um   159.5      182.0     222.6     +13.2
==========================  ==================  ========  =========  ========  ========  ===========

COH1's net arrives 6.3 ps after the other coherent memories' net, and the
48.5 um of wire to its gates adds 14.3 ps where theirs add 8 to 13 ps. The
step judged the choice by the placement estimate, which put each of
COH1's pins 3.1 ps after the mean arrival of its port's launching flops at
FF (``lp/coh/coh1_cts_gates.txt``, measured on the present net before the
pin's move);
routed and extracted they are 11.5 and 14.1 ps after them at FF, and 23.3
and 29.5 ps at SS (``lp/rec/memory_pins.rpt``). The replay memories' gates
hang 80 to 88 um from the same net's driver and are late by the same
cause, 13.2 ps at FF.

Where the hold buffers go. ``make hold-buffers``
(``flow/scripts/hold_buffers.tcl``) counts the hold buffers by the class of
the ends they delay, at FF, after the repairs behind the clock tree and
after global route (route stage) and after the routed repair (repair
stage). On lp-rec's layout (``lp/coh/rec_route.hold_buffers.rpt``,
``lp/coh/rec_repair.hold_buffers.rpt``), 1,810 stood before the routed
repair and 5,300 after it: of the routed repair's 3,490, 23 went to COH1's
inputs and 82 to all memory inputs together, and the rest to the register
classes: dump 1,507, lane_loop 440, other registers 368, code 356,
noncoherent 251, sequencer 153, coherent 129, combiner 106, peaks 98. The
routed floor of 15 ps, not COH1's clock, bought those buffers. In lp-rec the
route stage's repair stopped short of its 10 ps margin (RSZ-0064, 450
buffers, worst +5.8 ps), which left more to the routed repair; the total is
therefore the figure to compare between layouts.

What the sign-off reads. The same report on lp-rec's final database with
sign-off's own extraction (``HOLD_SPEF``, sign-off's ``FF.spef``;
``lp/coh/rec_finish_signoff_spef.hold_buffers.rpt``) against the flow's
(``lp/coh/rec_finish.hold_buffers.rpt``) gives the worst hold slack of each
class at FF in ps:

=================  ============  ============
Class              Flow          Sign-off
=================  ============  ============
COH1 inputs        17.1          11.2
REP0 inputs        17.9          11.7
REP1 inputs        21.2          16.2
SNAP1 inputs       14.7          12.7
NC0 inputs         21.1          18.7
COH0 inputs        12.0          11.6
other registers    13.3          12.5
code               16.0          14.4
dump               15.2          14.8
=================  ============  ============

The register classes read 0.4 to 1.6 ps lower at sign-off; COH1's and the
replica memories' inputs 5 to 6 ps lower. The replica memories' worst ends
start at ``clk_cfg`` registers of the test access (``u_regs``). The
floor of 15 ps thus held every end at +11.1 ps or more at sign-off.

Two attempts, neither taken. Both change only the gated-pin part of the
clock-tree step, so that releases 1.0 to 1.2 are untouched, and set the
revision's routed floor to 14 ps, derived from lp-rec's reading as 10 ps
plus the largest drop of a class's worst end below the floor at sign-off
(3.8 ps, COH1's inputs at 11.2 against 15). Each gate moves to a tree net
whose driver stands within 25 um of it (with none in reach, within 10 um of
the nearest driver), chosen by timing the pin on each candidate after
placement:

* lp-coh1 (commit 428a7e5): the net whose pin arrival lies nearest the mean
  arrival of the flops that launch into the pin's port. COH1's gates moved
  to ``clknet_leaf_46`` 7.3 um away, estimated 11 to 13 ps before their
  flops at FF; routed, COH1 lay -8.1 and -7.4 ps from its flops at SS
  (``lp/coh/coh1_memory_pins.rpt``). The replay memories had no net in reach
  and moved to level-6 nets 26 and 37 um away, and arrived +34.4 and +48.0
  ps at SS, against +18.6 and +18.8 in lp-rec. The routed repair added
  2,480 buffers, but the repairs before it added more (3,144 before the
  routed repair against lp-rec's 1,810), and the total came to 5,624
  (``lp/coh/coh1_*.hold_buffers.rpt``).
  Sign-off's slack check: setup +81.1 ps, hold +10.1 ps at FF, into REP0
  from a ``clk_cfg`` register.
* lp-coh2 (commit e29ccf5): the latest pin arrival from 20 ps before to
  2 ps after that mean, since a memory input needs 50 ps of hold and has
  setup to spare. COH1 -0.6 and -7.5 ps at SS, COH3's read clock -8.6 ps,
  the replay memories as in lp-coh1 (``lp/coh/coh2_memory_pins.rpt``,
  ``lp/coh/coh2_gate_nets.rpt``); routed repair 2,471 buffers, 5,632 in all
  (``lp/coh/coh2_*.hold_buffers.rpt``). Sign-off's slack check: setup
  +87.3 ps, hold +9.6 ps at FF, again into REP0, where the flow read 15.5
  ps: below the +10 ps that a new layout had to keep.

Neither lowered the total of hold buffers, and the second missed +10 ps at
sign-off; both made the replay memories later. The drop from the flow to
sign-off is a property of particular ends (REP0's inputs 6 ps in lp-rec and
in lp-coh2), so a single floor below 15 ps does not hold +10 ps there. A
floor by class of end (about 13 ps for registers and 16 to 17 ps for memory
inputs) would follow what the sign-off reads; it was not built then (it
was later, in lp-rec2: "Hold repair by class of end" below). The
revision keeps lp-rec's layout, clock-tree step and 15 ps floor: both
attempts were reverted (commits 406a423 and 96ee869), no record run
lp-rec2 was made, and the release takes lp-rec's layout.

Hold repair by class of end
===========================

Where the routed repair's work comes from. The route stage's hold repair
(``stage::repair_hold`` at 10 ps, keeping 100 ps of setup slack at the ends
it pads) logged RSZ-0064 in lp-rec after its first pass over 395 ends:
450 buffers, worst +5.8 ps, with RSZ-9481 (234 of the fixes wanted cells in
packed rows, where making way cost setup). The same call then repaired
setup at the 31 ends that the 100 ps setup margin left short, made a second
hold pass of 26 buffers and ended at +9.9 ps with one end below 10 ps
(``u_dump.comb_sums[207]``); ``lp/hold/rec_route_repair.txt`` holds the
log's lines. The call thus met its margin within 0.1 ps. The loss came
after it: global route again and its estimate read -0.6 ps at FF
(``timing_repaired.rpt``), and after detailed route, the clock match and
the routed-timing repair at 5 ps, +5.1 ps on extracted wires. A session
that repeated the stage's steps up to that point in a run of its own read
+4.5 ps with 47 ends below 10 ps, the worst at COH1's write data; why it
differs from the stage's -0.6 ps was not traced. The cause is the estimate
of wires at global route against the routed ones, not a stop of the
repair, so the route stage was left as it is; the routed repair's second
round (below) repairs on extracted wires.

The dump's short paths. ``make lp-hold-paths`` (``flow/scripts/hold_paths.tcl``,
``lp/hold/route_dump_paths.txt``) reads the dump's twelve shortest hold paths at
FF on the route stage's database, before the routed repair, which gave the
dump 1,507 of its 3,490 buffers in lp-rec. Their data paths are a flop's
clock-to-output and one gate, 42 to 53 ps; the capturing registers' clock
arrives 24.7 to 38.6 ps after the launching registers' (mean 34.6 ps), of
which the common path gives back 10.4 to 17.1 ps; with the library's 5.5
ps and the 10 ps uncertainty they hold 7.8 to 10.0 ps. The launching
registers are lane registers, other dump groups and the dump's group 0; the
capturing ones are the dump's groups and ``comb_sums``, at 219.6 to 229.7
ps, the late end of ``clk_core``'s spread at FF (193.6 to 226.9 ps in
lp-rec). Each dump group is clocked behind its own clock gate
(``u_dump.g_group[N].u_gate``) with three tree levels below it, group 2's
leaf alone 38.4 ps. The combiner's six shortest paths, from the dump's
``comb_tag`` and its own ``stage1_tag``, show the same, 26.5 to 35.6 ps. So
the skew that makes these paths short lies between the gated branches of
the dump and combiner and the rest of the tree, and the capture side is the
late one. The tree builder balances those gated branches in the clock-tree
step that releases 1.0 to 1.2 share; moving them for the revision alone
would be a trial of its own, with its own hold and setup, not a cheap
change. It was not made.

Margins by class. ``doc/plan.rst`` ("Hold margins of the low-power
revision") derives the margins from the drops, end by end, from the flow's
extraction to the sign-off's (``lp/hold/rec_drops.txt``,
``lp/hold/hold1_drops.txt``, ``lp/hold/hold2_drops.txt``, by
``flow/scripts/hold_drops.py``). In lp-rec the register ends within 3 ps
above the 15 ps floor dropped at most 2.0 ps, the memory inputs of COH1,
REP0 and REP1 up to 8.0 ps and those of the other memories up to 4.5 ps.
Two attempts changed only the routed repair's settings, so that the route
stage and all before it stayed lp-rec's byte for byte (1,810 hold buffers
before the routed repair):

* lp-hold1: registers and ports at 12.0 ps (10 ps plus lp-rec's 2.0 ps),
  COH1, REP0 and REP1 at 18.0 ps, the other memories at 14.5 ps, and a
  second round on routed wires. Sign-off's slack check read hold +10.1 ps
  at FF, at ``u_noncoherent.abs_i[0][0]``, 12.9 ps in the flow: that
  class's ends next to the floor dropped up to 2.8 ps.
* lp-hold2 (commit b23da95): registers and ports at 12.8 ps, from that
  reading; the memory classes as in lp-hold1.

The following table gives both against lp-rec (``lp/hold/hold1_repair.txt``,
``lp/hold/hold2_repair.txt``, ``lp/hold/hold1_power.txt``; lp-hold2's power
from lp-rec2).

==================================  ===========  ===========  ===========
Figure                              lp-rec       lp-hold1     lp-hold2
==================================  ===========  ===========  ===========
Margin: registers, ports (ps)       15.0         12.0         12.8
Margin: COH1, REP0, REP1 (ps)       15.0         18.0         18.0
Margin: other memories (ps)         15.0         14.5         14.5
Hold buffers before routed repair   1,810        1,810        1,810
Routed repair, first round          3,490        1,904        2,103
Second round on routed wires        none         0 (12.9 ps)  0 (12.8 ps)
Hold buffers in all                 5,300        3,714        3,913
Routed standard cells               55,762       54,176       54,375
Standard-cell area (um2)            9,438.3      9,324.3      9,338.9
Hold at FF, sign-off                +11.1 ps     +10.1 ps     +11.1 ps
Setup at SS, sign-off               +114.3 ps    +116.5 ps    +116.5 ps
Power, workload                     36.983 mW    36.973 mW    36.975 mW
==================================  ===========  ===========  ===========

In both attempts the second round found every end at or above its margin
on the routed wires, so it added nothing; in lp-rec the routed repair's
buffers had left COH0's inputs 3 ps below its floor. The hold buffers by
class after the routed repair, with each class's worst hold at FF in the
flow's extraction and in the sign-off's (``lp/hold/classes.txt``), are given
in the following table.

===============  =====  =====  =====  =====  =====  =====  =====  =====  =====
Class            lp-rec               lp-hold1             lp-hold2
---------------  -------------------  -------------------  -------------------
..               buf.   flow   s.o.   buf.   flow   s.o.   buf.   flow   s.o.
===============  =====  =====  =====  =====  =====  =====  =====  =====  =====
code             364    16.0   14.4   59     13.5   13.3   68     13.9   13.5
coherent         145    14.7   14.0   66     12.9   11.1   77     12.8   11.1
combiner         120    16.1   15.3   73     13.4   12.8   88     13.9   13.1
dump             1620   15.2   14.8   1070   13.4   12.6   1207   13.9   13.0
lane_loop        589    16.0   15.4   364    14.0   13.7   350    14.0   13.7
noncoherent      373    16.1   15.4   263    12.9   10.2   280    14.0   12.5
other registers  485    13.3   12.5   237    13.4   12.9   260    13.9   13.2
peaks            110    16.1   15.3   34     13.9   13.4   33     13.9   13.4
sequencer        323    16.1   15.5   302    13.5   12.8   317    13.9   13.5
COH0 inputs      160    12.0   11.6   161    17.1   16.6   159    17.1   16.6
COH1 inputs      194    17.1   11.2   213    20.2   14.6   212    20.2   14.4
COH2 inputs      143    13.3   12.8   144    15.7   15.6   143    15.7   15.6
COH3 inputs      137    13.4   13.2   139    15.4   15.2   139    15.5   15.2
NC0 inputs       117    21.1   18.7   124    23.3   20.0   121    22.1   19.0
NC1 inputs       203    16.8   18.3   227    20.5   21.9   222    19.7   20.8
REP0 inputs      151    17.9   11.7   160    21.6   16.8   160    21.4   17.0
REP1 inputs      38     21.2   16.2   43     25.8   20.0   42     25.6   19.7
SNAP0 inputs     20     15.5   14.3   23     25.8   26.7   22     22.0   22.5
SNAP1 inputs     8      14.7   12.7   12     25.2   26.5   13     25.3   26.5
Total            5300                 3714                 3913
===============  =====  =====  =====  =====  =====  =====  =====  =====  =====

Against lp-rec, lp-hold2's register classes gave up 1,449 buffers (dump
413, code 296, lane_loop 239, other registers 225, noncoherent 93, peaks
77, coherent 68, combiner 32, sequencer 6), and the memory inputs took 62
more, 1,233 against 1,171 (sums of the table's rows), since their margins
rose. lp-hold1 missed nothing of the bars but left 0.1 ps above
+10 ps; lp-hold2 keeps lp-rec's +11.1 ps with 1,387 buffers fewer, and was
taken.

Record run lp-rec2
==================

``make signoff-lp`` from a clean checkout of commit b23da95, with ``build/``
a link to an empty folder and the locked limits beside the checkout, built
the revision from synthesis (final DEF MD5
ff27f927bff4702d58322439803ecd22, that of lp-hold2), its pictures and views,
ran ``signoff run signoff/dawson_acq_lp.toml -j 15 --record`` and the own
checks, and ended with exit status 0 after 1,448 s. The sign-off ended
**SIGNOFF PASS** (29 checks pass; frozen, antenna, levels, faults and
record not applicable, record having written 17 figures to
``runs/signoff.csv``), and every own check passed. Against lp-rec, the
figures that changed are given in the following table
(``lp/rec2/summary.txt``, ``lp/rec2/ir.txt``, ``lp/rec2/paths.txt``,
``lp/rec2/power_split.txt``, ``lp/rec2/ports.rpt``,
``lp/rec2/classes_final.rpt``, ``lp/rec2/memory_pins.rpt``,
``lp/rec2/clocks.rpt``, ``lp/rec2/repair_timing.rpt``; layout picture
``lp/rec2/layout_small.png``); the rest are lp-rec's.

============================  ==========================  ====================================
Figure                        lp-rec                      lp-rec2
============================  ==========================  ====================================
Verdict                       SIGNOFF PASS                SIGNOFF PASS
Power, workload               36.983 mW                   36.975 mW
Setup, ``func`` SS            +114.3 ps (lane 19's        +116.5 ps
                              partial-sum loop)           (``u_sequencer.code_start_next``)
Setup, ``shift`` SS           +692.1 ps                   +692.0 ps
Hold, FF                      +11.1 ps (COH1's write      +11.1 ps
                              data)                       (``u_coherent.read_data[57]``
                                                          to ``add_q[0][14]``)
AXI4-Lite input hold, FF      +15.1 ps                    +14.0 ps
(flow extraction)             (``s_axi_wdata[1]``)        (``s_axi_wdata[13]``)
``res_ready`` setup, SS       +130.2 ps                   +130.1 ps
Static IR drop                0.67% VDD, 0.96% VSS        0.67% VDD, 0.96% VSS
Cells routed                  55,762                      54,375
Standard-cell area            9,438.3 um2                 9,338.9 um2
SLVT share                    9.89%                       10.14%
Hold buffers                  5,300                       3,913
Memory clock pins, SS slew    22.0 to 25.2 ps             22.0 to 25.2 ps
``clk_core`` less             -4.0 ps SS, +5.8 ps FF      -4.1 ps SS, +5.7 ps FF
``clk_cfg``
Bench, RTL simulation         60.7 s                      32.1 s
Layout equivalence            proved in 7 s               proved in 3 s
============================  ==========================  ====================================

RTL proof, mutants (29 of 30, survivor 21; control 20 of 20), coverage
(99.8% lines, 99.6% branches), goals (11 of 11), views (rebuilt 6 of 6),
scan shift (39 of 39 chains), four-state reset (3 of 3) and banned cells
(0) read as in lp-rec. The bench's ten runs took 32.1 s in the sign-off's
RTL simulation, against 60.7 s in lp-rec and the 40 s that the check asks
for; the machine differs, and the bench and RTL are the same.

The memory clock report seen to fail
====================================

``flow/scripts/memory_clocks.tcl`` stands in for the sign-off on the
memory pins' slew. ``make lp-memory-clocks-fail`` (``tests/memory_clocks_fail.sh``)
copies the final database with one memory clock pin,
``u_code.g_rep[0].u_sram.u_macro/clk``, taken off its net and runs the report
on the copy. On lp-rec's layout the report ended with an error and the line
``FAIL u_code.g_rep[0].u_sram.u_macro/clk has no clock slew``, and the test
passed (``lp/coh/memory_clocks_fail.txt``). The two new reports fail on bad
inputs too (``lp/coh/report_fail_tests.txt``): ``gate_nets.tcl`` on release
1.0's final database, whose 14 memory pins have no gate, and
``hold_buffers.tcl`` on a placed database, which has no clock tree.

The scripts of the hold repair by class stop on bad inputs as well
(``lp/hold/fail_tests.txt``): ``make lp-hold-paths`` with a class that no
register has, ``hold_drops.py`` on an end file whose slack is not a number,
and the repair's own procedures (``flow/lib/eco.tcl``) on constraints with
two hold uncertainties, on a margin class that names no memory and on a
class margin below the base margin; each ended with an error.

Not done or not checked
=======================

* The gate drive of DR-P1's failing case, the kit's smallest gate on a
  memory pin without a leaf, was not built; its slew is the review's figure.
* The equivalence tool cannot compare the revision's RTL with release
  1.0's: with ``clock_gates: as_enables`` the proof of the revision's placed
  netlist against release 1.0's RTL ended NOT-EQUIVALENT at SNAP0's clock
  pin (``lp/eqcheck_as_enables.txt``). ``tests/lp_port_trace.sh`` compares
  every port at every edge of every run of the locked bench instead, which
  covers the bench's stimulus, not every input sequence.
* Mutant 21 of the sign-off's draw survives the locked bench here too, as in
  releases 1.0 and 1.1; no port can show it (README, "What is closed and
  what is open").
* The sign-off's clock-pin slew check counts the 14,752 flops' clock pins;
  the memories' 14 pins are held to 60 ps at SS by
  ``flow/scripts/memory_clocks.tcl`` in the flow, and measured 15.8 to
  19.0 ps at TT in lp-rec. That report was seen to fail on a database with
  an unclocked memory pin; its slew limit was not tested on a bad input.
* The bench's ten runs took 60.7 s on the revision's RTL in lp-rec, against
  the 40 s that the sign-off's bench check asks for, as in releases 1.0 to
  1.2.
* Power and IR drop are estimates: the memories' power is their
  typical-only Liberty power plus the specification's loads, and the
  activity comes from a simulation without cell delays.
* DRC is sampled, as in releases 1.0 to 1.2: lp-rec's deck ran on 58 of the
  die's 288 windows and judged no marker; 99,531 markers of 13 rules that
  stock blocks also break were not judged. No further draw was made.
* COH1's gates hang on a tree net whose driver stands 48.5 um away, so
  COH1 is clocked up to 30 ps after its launching registers at SS; its
  write data keeps the revision's worst hold at FF (+11.1 ps). The two
  attempts that moved the gates (lp-coh1, lp-coh2) were not taken, and the
  nearest-leaf rule stands. Since lp-rec2 the routed repair's margin
  follows the class of end, and COH1's inputs get 18.0 ps.
* The dump's and combiner's gated branches are clocked up to 38 ps after
  their launching registers at FF, which makes their paths short and buys
  most of the register classes' hold buffers (1,207 of 2,680 in lp-rec2);
  the clock tree was not changed for it.
* The margins by class rest on two layouts' readings (lp-rec, lp-hold1). A
  register end whose drop exceeds 2.8 ps would come out below +10 ps at
  sign-off; lp-rec2's largest was 2.8 ps (``lp/hold/hold2_drops.txt``).
