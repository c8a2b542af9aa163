==================================================
Run record: the 1.1 GHz grade, trial to sign-off
==================================================

The grade ``dawson_acq_g11`` was built from synthesis on the updated kit at
``clk_core`` 0.908 ns in the outline of release 1.0. A placed trial on
release 1.0's RTL showed the combiner's ripple carry as the worst class; the
grade's RTL replaces it with a parallel-prefix carry in the same stage. The
whole sign-off of the layout then passed every check but one hold path into a
replica memory (-0.7 ps), which a hold margin in the scripted routed repair
closed. The record run ``g11-rec`` (``make signoff-g11`` from a clean
checkout of commit 7d44b25) ended SIGNOFF PASS. Excerpts are under
``runs/g11/``. The release runs on the same layout, v1.1-g11 and
rel11-g11 (release 1.1, commit 7537de7), are recorded in ``release.rst``.

Runs
====

The runs are given in the following table. Placed slacks are at SS with
ideal clocks, from the stage's own report; the others are the flow's at SS on
extracted wires, or the sign-off's where a run names it. Class figures come
from ``flow/scripts/class_paths.tcl`` (``make classes``), which times each
class's worst path as the stage does.

===============  ===============================================  ===========  ========================================
Run              What changed                                     Setup (ps)   Result
===============  ===============================================  ===========  ========================================
g11-trial        1.0 RTL, synthesis at 0.908 ns on the updated    +33.3        Worst class the combiner's ripple carry
                 kit, placed                                      placed       (``result_q[1][10]``).
g11-aim          As g11-trial, synthesis aiming at 85% of the     -29.8        The combiner's second stage got worse
                 period with a 5% derate                          placed       (``result_i[3][11]``). Not taken.
g11-prefix       Grade RTL: prefix carry in both combiner stages  +53.1        Combiner +71.6; worst class the dump
                                                                  placed       chain. Taken.
g11-select       As g11-prefix, plus a one-hot group select       +35.7        Lane loop +88.5 (+83.2 in g11-trial),
                 registered in the code unit (240 flops)          placed       select path +64.8; no chain of room
                                                                               left. Not taken.
g11-clockwire    CTS of g11-trial with clock wires estimated on   no change    The tree builder ignores the clock wire
                 M5 (``set_wire_rc -clock``)                                   estimate: the same 1,327 buffers.
g11-base         g11-trial to routing                             +49.9        Reference for the routed flow.
g11_try1         g11-prefix to the final database, whole          +32.2        FAIL: hold -0.7 ps at FF into a replica
                 sign-off                                         sign-off     memory; power and ir could not find the
                                                                               workload run.
g11_try2         Routed repair to 10 ps of hold at FF; bench      +31.7        Every check passes; record had no row
                 plusargs without the repeated ``+period_ns``     sign-off     yet.
g11-rec          ``make signoff-g11`` from a clean checkout of    +31.7        SIGNOFF PASS, figures recorded.
                 7d44b25                                          sign-off
===============  ===============================================  ===========  ========================================

Placed trial by class
=====================

The worst setup slack of each class, placed at SS with ideal clocks, is
given in the following table for the trial on release 1.0's RTL, the grade's
RTL, and the one-hot select that was tried and left out. The full paths are
in ``g11/classes_place_trial.rpt`` and ``g11/classes_place.rpt``, and the
summary of g11-select in ``g11/classes_place_select.rpt``.

==============  ==========  ==========  ==========
Class           g11-trial   g11-prefix  g11-select
==============  ==========  ==========  ==========
Lane loop       +83.2       +69.4       +88.5
Combiner        +33.3       +71.6       +35.7
Dump chain      +128.5      +53.1       +106.7
Coherent        +72.6       +60.7       +64.2
Noncoherent     +60.1       +88.3       +101.8
Peaks           +87.2       +71.4       +42.7
Code unit       +44.1       +85.1       +64.8
Sequencer       +55.4       +81.5       +71.6
Memory read     +328.7      +379.6      +395.6
Memory write    +135.9      +142.4      +102.0
``res_ready``   +121.3      +142.9      +151.6
==============  ==========  ==========  ==========

In g11-trial the combiner's worst path, ``prn1_part_q[3][2]`` to
``result_q[1][10]``, ran through 14 full adders and three inverters (739 ps
of its 810 ps),
which is the eleven-bit ripple carry of the four-term sum after two rows of
carry-save adders. Synthesis at 0.908 ns still chose the ripple, because its
estimate met the clock. The grade writes each four-term sum as two full-adder
rows and a Kogge-Stone carry network of four levels in the same register
stage (``rtl/acq_combiner.sv`` under ``ACQ_G11``), and the class rose to
+71.6 ps. The netlist grew by 0.4% in area (18,341 against 18,273 um2) with
no flop added. The same RTL in g11-select came out at +35.7 ps in the
combiner, since any change of the text draws synthesis anew; the class
figures of one placement carry that spread.

The lane loop, the worst path of release 1.0's ECO database, was not binding
at 0.908 ns: with synthesis for the grade's period its worst placed path, from
NCO 1's wiped sample into a sum register, had +83.2 ps. A one-hot select registered in the code unit
(g11-select) raised it by 5.3 ps and moved the decode ahead of the code
unit's select register (+64.8 ps there), for 240 more ``clk_core`` flops.
Those flops take the one chain of room of release 1.0 (14,572 flops need 37
chains, and the 39 fixed scan ports leave no 38th), so the select was left
out.

Synthesis aimed at 85% of the period with a 5% derate (g11-aim) gave 0.3%
more area and 10% SLVT, and its combiner second stage came out 30 ps short.
It was not taken.

The clock tree
==============

``clk_core``'s mean insertion at SS is 316.9 ps in g11_try2, against 323.9
ps in release 1.0's frozen database, with 29.3 ps of skew (22.9 ps for 98%
of flops). Estimating clock wires on M5 (0.019 ohm/um against the platform's
mean of 0.051) changed nothing in g11-clockwire: the tree builder sizes its
levels to its own slew aim (38.5 ps at the leaves) and built the same 1,327
buffers, so that lever is not open in this flow. The tree was left as in
release 1.0: trunk to mid-height, then the builder's tree, memories on the
register tree. On the sign-off's worst setup path the launch register's
clock arrives at 333.8 ps, behind the combiner's second-stage gate, and the
capture register's at 289.6 ps, behind the coherent adder's gate; 31.4 ps
of the derate on the shared part of the tree is given back as reconvergence
pessimism.

Hold into the replica memory
============================

g11_try1 failed ``slack hold/func/FF`` by 0.69 ps on
``u_regs.replica_low[17]`` to ``u_code.g_rep[1].u_sram.u_macro/wd_in[17]``,
the one miss of 30,580 endpoints, where the flow's own extraction read at
least +5.6 ps. The routed repair stage (``flow/dawson_acq/eco.tcl``,
``ECO_ROUND=repair``) repaired hold only where it missed. For the grade it
now repairs every end below 10 ps at FF up to 10 ps (``eco_hold_below`` in
``flow/dawson_acq/g11.tcl``; release 1.0 keeps 0): 745 hold buffers and 69
resized cells, 1.49% of the cells, 1,394 nets rerouted with no router
violation. Hold at FF in the sign-off rose to +7.3 ps and setup at SS stayed
at +31.7 ps.

g11_try1's power and ir checks also ended in ERROR, because the bench's
plusargs repeated ``+period_ns=0.908``, which renamed every run, and the
power check found no run named ``test=workload``. The sign-off appends
``+period_ns`` from the design file's first clock, 0.908 ns, to every run
(the runs' command files show it), so the plusargs now leave it out.

Result
======

g11-rec built from a clean checkout the same final DEF file as g11_try2
(``build/dawson_acq_g11/finish/finish.def``, MD5 e683b69b…), ended
SIGNOFF PASS (29 checks pass; frozen, antenna, levels and faults not
applicable, and record wrote the figures) and passed every own check: scan
shift of all 39 chains, the routed netlist proved equal to the synthesized
one in 5 s, three four-state reset scenarios on the routed netlist, and no
banned cell. Its summary is ``g11/summary.txt``, the drop ``g11/ir.txt``
and ``g11/ir.png``, and the port margins ``g11/ports.rpt``. Its figures are
given in the following table, with release 1.0's ECO database for
comparison.

=================================  ======================  ======================
Figure                             Release 1.0 ECO (eco1)  Grade (g11-rec)
=================================  ======================  ======================
``clk_core`` period                1.000 ns                0.908 ns
Verdict                            SIGNOFF PASS            SIGNOFF PASS
Setup, ``func`` SS                 +34.5 ps                +31.7 ps
Hold, ``func`` FF                  +0.9 ps                 +7.3 ps
Setup, ``shift`` SS                +766.3 ps               +393.5 ps
Pass time, ``test=workload``       17,664 ns               16,038.9 ns (16,039)
Synthesized cells                  43,123 (frozen)         44,265
Routed standard cells              53,769                  55,339
Starting utilization               55.99% (frozen)         56.49% (60% allowed)
Densest region at the start        64.1% (east)            64.5% (east, 68%)
Routed utilization                 63.19%                  63.40%
SLVT share                         7.08%                   6.64%
Banned cells                       0                       0
Scan chains, longest               39, 388                 39, 388
``clk_core`` mean latency SS / FF  328.8 / 201.0 ps        316.9 / 194.3 ps
``clk_core`` less ``clk_cfg``      -1.0 / -1.7 ps          +10.6 / +14.2 ps
Worst data slew at SS              287.2 ps of 320         251.2 ps of 320
Power, workload at TT              73.6 mW                 80.2 mW
IR drop VDD / VSS                  1.27% / 1.59%           1.39% / 1.67%
Global route overflow              0                       0
Wire length                        657,250 um              585,250 um
=================================  ======================  ======================

The starting utilization, region densities, SLVT share, chains and clock
figures come from the build's own reports (``floorplan.utilization.rpt``,
``density_planned.rpt``, ``finish.threshold.rpt``, ``finish.chains.rpt``,
``finish.clocks.rpt``); the rest from the sign-off. The grade has the same
14,752 flops as release 1.0 (14,332 on ``clk_core`` in 37 chains, 361 on
``clk_cfg`` and 59 on ``clk_fe``), 468 ``clk_core`` flops short of a 38th
chain.

The worst path of each class on the final layout (``g11/classes_final.rpt``,
flow extraction at SS) is given in the following table. The sign-off's own
worst path is the coherent adder's, from ``u_combiner.result_tag[5]`` to
``u_coherent.add_q[3][22]``, at +31.7 ps; its worst paths of each mode and
corner are in ``g11/paths.rpt``.

==============  ==========  ===================================================
Class           Slack (ps)  Worst path
==============  ==========  ===================================================
Lane loop       +24.7       ``u_code.g_lane[9].group[0]`` to ``g_lane[9]`` sum
                            11 bit 23
Combiner        +19.8       ``u_dump.comb_sums[60]`` to ``prn1_part_q[0][11]``
Coherent        +20.1       ``u_combiner.result_tag[5]`` to ``add_q[3][22]``
Sequencer       +27.7       ``shadow_dual`` to ``doppler_next[21]``
Code unit       +31.2       ``lead_fraction[0]`` to ``g_lane[11].g_trail.below``
Peaks           +36.5       ``u_noncoherent.offer_value[48]`` to ``cell_sum[3]``
Noncoherent     +37.1       ``abs_i[1][9]`` to ``magnitude[1][22]``
``res_ready``   +71.0       ``res_ready`` to ``u_peaks.res_data[16]``
Dump chain      +81.5       ``u_sequencer.dmp_lane[1]`` to a group word
Memory write    +102.8      ``sweep_word[0]`` to NC0 ``addr_in[4]``
Memory read     +329.8      NC0 ``rd_out[51]`` to ``nc_rsp_data[19]``
==============  ==========  ===================================================

The combiner's worst path on the final layout is launched by the dump's
gated ``comb_sums`` clock 43 ps after its capture register's clock (330.8
against 288.2 ps at SS), three buffer levels behind the dump's clock gate;
the prefix carry itself is four levels deep. ``res_ready``, the port that
release 1.0's reports never showed at SS, has +71.0 ps of setup at SS into
the result stream's registers (``finish.ports.rpt``, one corner a session,
as the sign-off times it) and +35.4 ps of hold at FF.

Congestion
==========

Global routing of the grade ended with no overflow and 27.83% of the
resources in use; its tightest area, at (49.0, 52.4) um in the west lane
column, asks 118% of what detailed routing can fill, and 6.0% of the die
lies above 100% (``build/dawson_acq_g11/route/route.rpt``). Release 1.0's
frozen database, rebuilt at commit 6b800c1, used 31.45% with 12.0% of the
die above 100%. Detailed routing and the routed repair ended with no router
violation. The map is ``g11/congestion.png`` and the routed layout
``g11/layout_small.png``; the dense columns are the lanes on either side of
the spine, as in release 1.0.

Release 1.0 unchanged
=====================

``make finish eco`` from a clean checkout of commit 6b800c1, the last commit
that changed a layout stage's script, built release 1.0's final DEF files
byte for byte: ``build/dawson_acq/finish/finish.def`` MD5 44b5cd99…
(44b5cd9937e4268a672676e47b904aae) and
``build/dawson_acq_eco/finish/finish.def`` MD5 97376e4d…
(97376e4d17e740a923d8f9d52c3cbfb3). The same held at commit f3a10d2.

Not done or not checked
=======================

* The clock tree was not shortened: the one lever tried had no effect, and
  the flow's tree builder offers no other that keeps the port skew bounds.
* No attempt was made at useful skew, which the tree builder offers and
  which could move the combiner's 43 ps launch lag.
* ``make classes`` on a placed layout times gated registers with ideal
  clocks, as the stage does; the spread between synthesis draws of one RTL
  (35.7 and 71.6 ps on the combiner) is larger than the gain of the one-hot
  select, so the select was judged on the class it targets.
