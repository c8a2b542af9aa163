=====================================================
Run record: the 16-lane derivative, trial to sign-off
=====================================================

The derivative ``dawson_acq_l16`` was built from synthesis on the updated kit
at release 1.0's clocks, at 16 lanes and 34 scan chains, in the outline that
its first synthesis gave. The placed trial showed the combiner's ripple carry
as the worst class, with a carry chain of the combiner's first stage crossing
SNAP1. A placement guide that holds the combiner, its input register and the
coherent adders around the coherent memories in a first global placement
moved the combiner class from +33.5 to +89.2 ps. The first whole sign-off of
the routed layout (l16-pass1) passed every check but the two that needed
committed files, the hand-off views and the recorded figures. The outline was
then fixed, and the rebuild with the fixed core repeated the final DEF file
byte for byte. The record run ``l16-rec`` (``make signoff-l16`` from a
clean checkout of commit 12f1ebf) ended SIGNOFF PASS. Its worst class, the
sequencer, carried hold buffers that the repairs had put on the part of a
register's input that a short and a long path share; the derivative's hold
repairs now keep 100 ps of setup slack at the ends they pad, and the record
run ``l16-rec2`` (``make signoff-l16`` from a clean checkout of commit
cb62c56) ended SIGNOFF PASS with +85.7 ps of setup at SS, against +37.9 ps.
Excerpts are under ``runs/l16/`` (l16-rec) and ``runs/l16/rec2/``
(l16-rec2).

Runs
====

The runs are given in the following table. Placed slacks are at SS with
ideal clocks, from the stage's own report; the others are the sign-off's.
Class figures come from ``flow/scripts/class_paths.tcl`` (``make
l16-classes`` and the same script on the placed database), which times each
class's worst path as the stage does.

===============  ===============================================  ===========  ========================================
Run              What changed                                     Setup (ps)   Result
===============  ===============================================  ===========  ========================================
l16-trial        Release 1.0's RTL at 16 lanes, synthesis on the  +33.5        Worst class the combiner: a carry chain
                 updated kit, the computed outline, placed        placed       across SNAP1.
l16-guide        Combiner, its input register and the coherent    +45.7        Combiner +66.1; a noncoherent register
                 adders held to a 54 um box in global placement   placed       pushed out of the box into the snapshot
                                                                               channel (+45.7). Not taken.
l16-guide2       As l16-guide, then a second, incremental global  +23.7        Combiner +89.2, coherent +90.3; lane
                 placement with the box removed                   placed       loop +23.7. Taken.
l16-h40          As l16-guide2 with a 40 um box                   +6.3         Combiner +11.7, code unit +6.3. Not
                                                                  placed       taken.
l16-pass1        l16-guide2 to the final database, whole          +37.9        Every check passes but ``rebuilt``
                 sign-off                                         sign-off     (views not committed) and ``record``.
l16-frozen       Core fixed in ``l16.tcl`` at the first           not timed    Final DEF byte for byte that of
                 synthesis's, rebuilt from synthesis (5dd1118)                 l16-pass1 (MD5 4b03b9a3...).
l16-rec          ``make signoff-l16`` from a clean checkout of    +37.9        SIGNOFF PASS, figures recorded; every
                 12f1ebf                                          sign-off     own check passes.
l16-hsm60        Hold repairs behind the tree and after global    +34.2        The sequencer's short path padded on
                 route keep 60 ps of setup slack, from synthesis  routed,      its own branch. Not taken.
                 (4 threads)                                      flow
l16-hsm          The same with 100 ps (``make l16`` at cb62c56)   +77.0        Every class at +77.0 ps or more; final
                                                                  routed,      DEF MD5 9584a8d3.... Taken.
                                                                  flow
l16-rec2         ``make signoff-l16`` from a clean checkout of    +85.7        SIGNOFF PASS, figures recorded; every
                 cb62c56                                          sign-off     own check passes; same final DEF as
                                                                               l16-hsm.
===============  ===============================================  ===========  ========================================

Floorplan
=========

The floorplan report of the first synthesis (``outline.rpt``,
``density_planned.rpt``) gave the figures below. The least core height
(snapshot memory, front-end band and replica memory, 220.6 um) binds, as
finding DR-L1 of the review says, so the core is 220.86 um high and
108.648 um wide. The west gap between SNAP1 and REP1 is 12.26 um.

::

  standard cells with scan flops           7061.9 um2
  memories                                11396.0 um2
  least core height                       220.600 um
  core                                    108.648 x 220.860 um
  die                                     110.808 x 223.020 um
  utilization reached                      0.5605

  region (planned)   box um                      free um2  cells um2  of free
  snapshot_channel   21.4 1.1 32.4 167.7           1832.6     541.8    29.6%
  north_west         1.1 167.7 52.7 221.9          1398.0     655.3    46.9%
  lanes_spine        52.7 1.1 88.2 221.9           7429.3    4726.6    63.6%
  east               88.2 1.1 109.7 221.9          1939.5    1252.5    64.6%
  limit 65% of free area: met

The placed-target check (``make l16-check-placed``) passed on l16-trial and
on l16-guide2: 0.560 at the start against 0.560, every region within 65%,
memory orientations and keep-outs, pin sides and layers, the supply mesh on
M1 to M3 and M5 to M9, signals on M2 to M7 and clocks on M4 to M7, and 8.7%
SLVT.

Placed trial by class
=====================

The worst setup slack of each class, placed at SS with ideal clocks, is
given in the following table for the four placements. The full paths of
l16-trial and l16-guide2 are in ``l16/classes_place_trial.rpt`` and
``l16/classes_place.rpt``.

==============  ==========  ==========  ==========  ==========
Class           l16-trial   l16-guide   l16-guide2  l16-h40
==============  ==========  ==========  ==========  ==========
Lane loop       +100.2      +77.8       +23.7       +94.1
Combiner        +33.5       +66.1       +89.2       +11.7
Dump chain      +130.9      +54.6       +140.4      +148.9
Coherent        +105.0      +57.4       +90.3       +50.5
Noncoherent     +135.4      +45.7       +135.4      +108.7
Peaks           +131.2      +98.2       +119.1      +77.8
Code unit       +93.9       +76.5       +116.8      +6.3
Sequencer       +116.5      +90.5       +127.1      +75.3
Memory read     +385.7      +401.1      +369.9      +326.9
Memory write    +219.5      +195.7      +262.5      +201.0
``res_ready``   +133.5      +176.6      +200.6      +201.0
==============  ==========  ==========  ==========  ==========

In l16-trial the combiner's worst path, ``u_dump.comb_sums[336]`` to
``u_combiner.prn1_part_i[3][10]``, ran through eleven full adders. Six of
them lay at x = 53 to 55 um, east of SNAP1, and five at x = 27 to 31 um, in
the snapshot channel west of it: the carry net between the sixth and the
seventh adder loaded its FAx1 with 8.1 fF and took 133.9 ps, where the
others took 40 to 80 ps. A third of the combiner's 418 registers lay in the
snapshot channel. The architecture makes the lane and spine regions
placement guides, and fences only where the first placement scatters, so the
fix is a guide for the combiner: its cells, the dump unit's ``comb_*``
registers and the coherent unit's cells (3,952 cells, 734 um2) are held to a
box across the lanes and spine column, 54 um high around the coherent
memories (about 50% of its free area), in a first global placement.

Held that way alone (l16-guide), the box is a blockage to every other cell,
and a noncoherent register, ``u_noncoherent.abs_i[0][9]``, was placed in the
snapshot channel 62 um from its loads (17 fF, 141 ps of clock to output). A
second, incremental global placement with the box removed (l16-guide2) lets
those cells back. The combiner rose to +89.2 ps. The lane loop fell to +23.7
ps: lane 1's group decode drove 28.7 fF and its buffer 19.4 fF, because lanes
0 to 3, whose group lies nearest the combiner, had been pushed out of the
box at mid-height. That path is an electrical one that the repair after the
clock tree mends, and it was routed at +51.4 ps (flow extraction), so
l16-guide2 was taken. A box of 40 um (l16-h40) left the combiner at +11.7
ps and the code unit at +6.3 ps and was not taken. The class figures of one
placement differ by tens of ps from the next with any change, so these
four are single draws, not a trend.

Result
======

l16-pass1 (``make signoff-l16`` at commit d0e4830 with ``SIGNOFF_RECORD=``)
ended with 28 checks passing and two failing: ``rebuilt``, because the
views were not committed yet, and ``record``, because ``runs/signoff.csv``
had no row for the derivative. The views of that layout were committed,
and the outline was fixed. l16-rec built from a clean checkout the same
final DEF file (``build/dawson_acq_l16/finish/finish.def``, MD5
4b03b9a3...) and ended::

  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  slack        36 of 36 items passed, 510 s
  PASS  ir           2 of 2 items passed, 1466 s
  PASS  mutants      2 of 2 items passed, 1510 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dawson_acq_l16: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of the two runs are the same, but for the bench's time (49 s
in l16-rec, 47 s in l16-pass1). They are given in the following table, with
the flow's own figures of the same layout. ``l16/summary.txt`` holds every
check line of l16-rec, ``l16/ir.txt`` and ``l16/ir.png`` the drop,
``l16/ports.rpt`` the port margins and ``l16/classes_final.rpt`` the worst
path of each class.

========================================  =====================================
Figure                                    l16-pass1 and l16-rec
========================================  =====================================
Setup at SS, ``func``                     +37.9 ps, ``u_regs.access_data[24]``
                                          to ``u_replay.test_word[38]``
Setup at SS, ``shift``                    +728.2 ps
Hold at FF                                +11.7 ps, ``u_noncoherent.abs_lane[1]``
                                          to ``u_peaks.res_data[41]/SI``
Flow's classes at SS, routed              sequencer +24.4, coherent +31.3,
                                          combiner +33.2, lane loop +51.4 ps
``res_ready`` setup at SS, hold at FF     +72.9 ps, +30.8 ps (port report)
``clk_core`` insertion at SS and FF       313.1 ps (39.8 ps skew), 193.4 ps
``clk_core`` less ``clk_cfg``             -4.7 ps SS, +6.5 ps FF
Static IR drop, VDD and VSS               1.24% and 1.46%, both at COH3
Power, workload at TT                     72.2 mW (memories 64.0 mW)
Routed cells and utilization              47,370, 63.24%
SLVT share                                7.46%
Global-route overflow, router DRC         0 and 0
Mutants                                   28 of 30, 20 of 20 control
Coverage                                  99.8% lines, 99.6% branches
Pass                                      17,408 cycles, 17,408 ns, 16 lanes
========================================  =====================================

The own checks passed on both runs: scan shift through all 34 chains,
the routed netlist proved equal to the synthesized one, three four-state
reset scenarios, and no banned cell (0.00%).

The global-route congestion map (``l16/congestion.png``) is densest over
SNAP1, which the nets between the snapshot channel and the lanes column
cross on M5 to M7, and in the south half of the lanes column. Global routing
ended with no overflow and detailed routing with no violation.

The same clean checkout of 12f1ebf, after the last commit that changed a
layout stage (5dd1118), also rebuilt the final DEF files of release 1.0's
frozen and ECO databases (``make finish eco``, MD5 44b5cd99... and
97376e4d...) and of the 1.1 GHz grade (``make g11-finish``, MD5
e683b69b...) byte for byte, as a clean checkout of d0e4830, the commit that
changed the placement script, had before.

The two surviving mutants are stuck-at faults on bits of the code unit's
live window register, ``u_code.window`` (mutants 28 and 32 of the draw).
They are analysed in the next section.

Sequencer class and the hold repair
===================================

In l16-rec the class report (``l16/classes_final.rpt``, flow extraction at
SS) gave the sequencer as the worst class, +24.4 ps, from
``u_sequencer.shadow_dual`` to ``u_sequencer.doppler_next[23]``. The last
113.5 ps of that path were three hold buffers in series at the register's
data pin: ``hold13883`` (BUFx2, 46.3 ps), ``hold13884`` (BUFx4, 33.6 ps)
and ``hold14489`` (BUFx4, 33.6 ps). The stage databases show where they
came from. ``hold13883`` and ``hold13884`` are in ``cts.def``, from the
hold repair behind the clock tree (``repair_timing -hold -hold_margin 10``
on estimated wires: 1,439 buffers at 760 ends); ``hold14489`` first appears
in ``route.def``, from the hold repair after global route (617 buffers).
The routed repair of ``eco.tcl`` (``eco_hold_below`` 10 ps) added 566
buffers, none of them on this path.

``flow/scripts/hold_branch.tcl`` follows a register's data pin back through
any buffers to the first other cell, where the paths into the register
join, and reports the worst path through each input of that cell, one
corner a session. It was run on l16-rec's databases: behind the tree with
the two buffers taken out (``REMOVE=1``), which is what the repair saw, and
routed. ``l16/sequencer_hold.txt`` holds its tables and paths. The cell
where the paths join is ``_58368_`` (OAI322xp33); the slacks of the three
inputs that matter, in ps, are these:

=====  =====================================  ============  ============  ============
Input  Worst start point                      Behind the    l16-rec,      With the
                                              tree, no      routed        change,
                                              buffers                     routed
=====  =====================================  ============  ============  ============
A2     ``u_regs.cfg_doppler_start[23]``       hold -5.1     hold +38.7    hold +38.7
                                              setup +775.8  setup +658.1  setup +649.9
A3     ``u_regs.cfg_doppler_start[23]``       hold -4.5     hold +39.3    hold +39.0
C2     ``u_sequencer.shadow_dual``, setup     setup +122.7  setup +24.4   setup +131.3
=====  =====================================  ============  ============  ============

Hold is at FF and setup at SS. The short path that called for the buffers
is the load of the start Doppler value: ``u_regs.cfg_doppler_start[23]``,
clocked by ``clk_cfg``, drives inputs A2 and A3 of ``_58368_`` directly, and
missed the 10 ps hold margin by 15.1 ps at FF (-5.1 ps), since ``clk_core``
reached ``doppler_next[23]`` 29.5 ps after ``clk_cfg`` reached the register
file's flop (188.7 against 159.2 ps of network delay). The long path joins
at input C2. The two paths share only the wire from ``_58368_`` to the
register, and that is where the repairs put the buffers, so the long path
carried their 113.5 ps as well. The short path's own branch
has over 600 ps of setup slack at SS, so delay there costs nothing that a
class needs.

The change is made in the derivative's settings alone. The hold repairs of
``cts.tcl`` and ``route.tcl`` now run through ``stage::repair_hold``, which
passes ``repair_timing -hold`` a setup margin when ``hold_setup_margin`` is
above 0. ``setup.tcl`` sets it to 0, for which the option is left out and
the repairs of releases 1.0 and 1.1 run the same command as before;
``l16.tcl`` sets it to 100 ps. The repair then adds no delay where an end
would keep less setup slack than that, and so pads the short path on its
own branch. Two values were tried from synthesis: 60 ps, which also moved
this path's buffers onto the A2 and A3 branch but left the routed worst
setup at +34.2 ps (flow extraction), and 100 ps, which gave +77.0 ps and was
taken. With 100 ps the repair behind the tree leaves a few ends short of the
hold margin (RSZ-0064; worst hold 7.6 ps at FF on estimated wires, against
10.1 before), which the repair after global route (614 buffers) and the
routed repair (535 instances) bring up: the routed database has 12.0 ps of
hold at FF in flow extraction, as l16-rec had.

The three buffers now stand between ``cfg_doppler_start[23]`` and inputs A2
and A3 (``hold13893``, ``hold14681``, ``hold13894``), and the path through
C2 has +131.3 ps. The same cause, hold buffers on the part of an end that
its long paths share, had cost the other classes too. The worst path of
each class, routed, at SS in flow extraction (``make l16-classes``):

==============  ==========  ==============
Class           l16-rec     With the change
==============  ==========  ==============
Lane loop       +51.4       +101.7
Combiner        +33.2       +108.5
Dump            +107.6      +98.3
Coherent        +31.3       +77.0
Noncoherent     +54.0       +88.2
Peaks           +64.2       +99.9
Code            +95.2       +101.6
Sequencer       +24.4       +91.7
Memory read     +333.7      +311.7
Memory write    +154.3      +158.0
``res_ready``   +72.9       +116.7
==============  ==========  ==============

The sequencer's worst path is now ``u_sequencer.code_start_next[0]`` to
``code_start_next[31]``, a 32-bit add. The 100 ps build (l16-hsm) ran at 8
threads on the files that were then committed as cb62c56, which differ
from them only in a comment of ``l16.tcl``; the two trials ran at 4 threads
in a scratch checkout, and the 100 ps trial gave the same figures as
l16-hsm. The final DEF file of
the derivative changed (MD5 9584a8d3..., against 4b03b9a3... of l16-rec),
so the derivative was recorded again (run l16-rec2, below).

Record run l16-rec2
===================

l16-rec2 (``make signoff-l16`` from a clean checkout of commit cb62c56,
``build/`` a link to an empty folder) built the same final DEF file as
l16-hsm (MD5 9584a8d3e06bd16f65c6bb5289b03194), wrote the derivative's rows
of ``runs/signoff.csv`` and ended, after 2,716 s with exit status 0::

  PASS  slack        36 of 36 items passed, 422 s
  PASS  ir           2 of 2 items passed, 1649 s
  PASS  mutants      2 of 2 items passed, 1714 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dawson_acq_l16: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals check now judges the outline goals of the derivative's limits as
well (10 items: the die's area, width and height, each between its bounds,
besides the pass and lane goals). The own checks passed: scan shift through
all 34 chains, the routed netlist proved equal to the synthesized one,
three four-state reset scenarios, and no banned cell. A CI rehearsal of
cb62c56 (clean clone, empty HOME) ended ``ci: 31 passed, 0 failed`` after
1,518 s, run beside l16-rec2's sign-off. The figures are given in the
following table, against l16-rec's. ``l16/rec2/`` holds the check lines
(``summary.txt``), the drop (``ir.txt``, ``ir.png``), the port margins
(``ports.rpt``), the class paths (``classes_final.rpt``) and the layout and
congestion pictures.

========================================  ==============================  ==========================
Figure                                    l16-rec                         l16-rec2
========================================  ==============================  ==========================
Setup at SS, ``func``                     +37.9 ps                        +85.7 ps, ``u_combiner.result_i[1][0]``
                                                                          to ``u_coherent.add_i[1][21]``
Setup at SS, ``shift``                    +728.2 ps                       +733.5 ps
Hold at FF                                +11.7 ps                        +11.7 ps, the same path
Flow's worst class, routed                sequencer +24.4 ps              coherent +77.0 ps
``res_ready`` setup at SS, hold at FF     +72.9 ps, +30.8 ps              +116.7 ps, +40.4 ps
Thinnest port hold at FF                  +17.8 ps ``s_axi_wdata[1]``     +17.4 ps ``s_axi_wdata[1]``
``clk_core`` insertion at SS and FF       313.1 ps, 193.4 ps              313.2 ps (37.1 ps skew), 193.6 ps
``clk_core`` less ``clk_cfg``             -4.7 ps SS, +6.5 ps FF          -5.3 ps SS, +6.4 ps FF
Static IR drop, VDD and VSS               1.24% and 1.46%                 1.24% and 1.46%
Power, workload at TT                     72.2 mW                         72.2 mW
Routed cells and utilization              47,370, 63.24%                  47,356, 63.32%
SLVT share                                7.46%                           8.14%
Global-route overflow, router DRC         0 and 0                         0 and 0
Mutants                                   28 of 30, 20 of 20              28 of 30, 20 of 20
Coverage                                  99.8%, 99.6%                    99.8%, 99.6%
Bench                                     49 s                            48.7 s
========================================  ==============================  ==========================

The release run rel12-l16 (``make release`` from a clean checkout of
commit a2a8c64, ``release.rst``) built the same final DEF file and ended
SIGNOFF PASS with the release bars, its figures equal to l16-rec2's
records. The surviving mutants are the same two, 28 and 32, since the function
checks judge the RTL and the bench, which did not change. The further draws
of the next section judged l16-rec's layout and were not repeated on
l16-rec2's.

Surviving mutants and the case variants
=======================================

The sign-off names each mutant by a bit of the net ``u_code.window``, which
Yosys packs with entry 0 in the top bits (read from the sign-off's
``mutants/rtl.json``): mutant 28, bit 20 stuck at 0, is bit 0 of window
entry 10, and mutant 32, bit 6 stuck at 0, is bit 2 of entry 14. Entry j
holds the code group of the chip that lies j chips behind lane 0, and lane
L reads entry floor(m x ``LANE_SPACING``) or the next one (``doc/plan.rst``).
In every case of the bench the lanes are half a chip apart in single mode
(0x0008_0000, or one LSB less in case ``dual``), and the one case with
wider spacing, ``second`` (0x000F_C000), is in dual mode, where the two
lanes of a pair share a code phase. At 16 lanes no lane of any case
therefore trails lane 0 by more than 8 chips, entries 9 to 15 are never
read, and no port can show a fault in them. The same holds at 20 lanes for
entries 11 to 19.

The bench and its cases are locked, so the answer is a check of the
project's own, ``tests/case_variants.sh`` (commits 50c5c69 and c7e63da). It
runs the bench's tests ``workload`` (cases ``workload``, ``short`` and
``short2``) and ``coherent`` (``coherent1`` and ``coherent64``) on variants
of those cases, written by ``model/gen_cases.py --set variants`` and
committed under ``tests/cases/variants``, each changing one thing:

* ``workload``, ``coherent1`` and ``coherent64``: ``LANE_SPACING`` 0x000F_FFFF,
  0x0010_0000 (one chip, the largest that a start accepts) and 0x000B_A5A5,
  so that the last lane trails lane 0 by up to 15 chips at 16 lanes;
* ``short`` and ``short2``: PRNs 2 and 3 take PRN 0's code phase, carrier
  and amplitude, so that three of the four peak lists, not PRN 0's alone,
  get their largest cells of pass 0 at cells 1, 2 and 0, out of value
  order. This came from mutant 94 of the second draw below.

The bench runs in a folder of its own, whose ``tests/cases/lanes16`` links
those five names to the variants and the others to the bench's cases; the
expected records and cells are the model's. Continuous integration runs it
for release 1.0 (``design.json``, 20 lanes), the 1.1 GHz grade
(``design_g11.json``, 20 lanes at 0.908 ns, since 4dbe4ec) and
the derivative (``design_l16.json``, 16 lanes).

Second and third draws
----------------------

As for release 1.0 (``draws.rst``), the sign-off's function and DRC checks
were run again on other draws, on the RTL and bench of commit 72b70c9 and
the layout of l16-rec (final DEF MD5 4b03b9a3...):

::

    signoff run signoff/dawson_acq_l16.toml --only function --seed 2 -j 4 --out build/signoff/l16_draw_function_s2
    signoff run signoff/dawson_acq_l16.toml --only function --seed 3 -j 4 --out build/signoff/l16_draw_function_s3
    signoff run signoff/dawson_acq_l16.toml --only drc --seed 2 -j 4 --out build/signoff/l16_draw_drc_s2
    signoff run signoff/dawson_acq_l16.toml --only drc --seed 3 -j 4 --out build/signoff/l16_draw_drc_s3
    signoff run signoff/dawson_acq_l16.toml --only drc --seed 4 -j 4 --out build/signoff/l16_draw_drc_s4

Both function runs ended SIGNOFF PARTIAL with design, bench, coverage,
gatesim and mutants passing (coverage 99.8% of lines and 99.6% of branches
in each; the bench's runs took 46 and 50 s together).

=========================  ==================  ======================  =======================
Figure                     Seed 1 (l16-rec)    Seed 2                  Seed 3
=========================  ==================  ======================  =======================
Mutants caught, all        28 of 30            29 of 30                29 of 30 (1 set aside
                                                                       and redrawn)
Mutants caught, control    20 of 20            18 of 20                19 of 20
Survivors                  28, 32 (all)        15 (all); 94, 100       4 (all); 106 (control)
                                               (control)
=========================  ==================  ======================  =======================

Each survivor was run with the sign-off's build of its draw's mutated
design (``mutants/bench0/obj/bench``, one mutant chosen by
``+signoff_mutant=N``), under ``tests/case_variants.sh --bench``:

=======  =======  ======================================  ==================================================
Draw     Mutant   Change                                  Outcome
=======  =======  ======================================  ==================================================
seed 1   28, all  bit 0 of window entry 10 stuck at 0     Caught by the variants: both tests fail ("case
                                                          workload record 4", "case coherent1 record 2").
seed 1   32, all  bit 2 of window entry 14 stuck at 0     Caught: both tests fail ("case workload record
                                                          10", "case coherent1 record 12").
seed 2   15, all  ``acq_rf_32x46.sv:16``: write enable    Release 1.0's mutant 15 of seed 2: no port shows
                  of coherent register file 1 stuck at 1  it (``draws.rst``). Open.
seed 2   94,      ``acq_peaks.sv:98``: the value loaded   In the mutated netlist the change lands on PRN
         control  into a peak-list entry's valid bit at   3's entry 1 (``u_peaks.entry_valid[3][1]``),
                  reset and dwell start inverted          whose valid bit then copies entry 0's; release
                                                          1.0's mutant 94 of seed 2 showed in PRN 0's
                                                          list, for which case ``short`` was made.
                                                          Caught by the variants of ``short`` and
                                                          ``short2``: "case short record 15: got ...
                                                          cell 6, expected ... cell 0".
seed 2   100,     ``acq_capture.sv:114``: the FLUSH       Release 1.0's mutant 100 of seed 2: a capture
         control  quiet count steps 0, 1, 3               latency that the specification does not state.
                                                          Open.
seed 3   4, all   ``acq_code.sv:434``: bit 3 of fill      Caught by the variants: both tests fail ("case
                  window entry 10 stuck at 1              workload record 13", "case coherent1 record
                                                          15").
seed 3   106,     ``acq_regs.sv:612``: bit 6 of the       Release 1.0's mutant 107 of seed 3: shows only
         control  ``DWELL_COUNT`` increment stuck at 0    after 64 dwells, over the sign-off's time for a
                                                          run. Open.
=======  =======  ======================================  ==================================================

Results of ``tests/case_variants.sh``, on the RTL and bench of commit
c7e63da (summary lines in ``l16/case_variants.txt``):

==============================================  =======================================
Run                                             Result
==============================================  =======================================
20 lanes, own build                             5 passed: 348 and 397 checks, BENCH PASS
16 lanes, own build                             5 passed: 308 and 365 checks, BENCH PASS
16 lanes, the sign-off's mutant build of        4 passed (build left out)
l16-rec, no mutant
the same, mutant 28 or 32                       both tests fail
seed 2's build, mutant 94                       ``+test=workload`` fails
seed 3's build, mutant 4                        both tests fail
a copy with one expected record of the          ``generated`` fails (the committed file
``workload`` variant changed (commit 50c5c69)   differs from a fresh run), and
                                                ``+test=workload`` fails on that record
==============================================  =======================================

The generator's own claim for the ordered variant (cells 1, 2 and 0 first
for PRNs 0, 2 and 3) was seen to fail when PRN 1 was added to it. The RTL
and the model agree on every record and cell of the variants at both lane
counts, so the upper half of the code window and the offer order in PRN 2's
and 3's lists, which no case of the bench reaches, work as specified. The
sign-off's mutant check still runs the locked bench alone, so its figures
for these draws stay as in the table; the four mutants are caught by the
project's check, not by the bench.

Every DRC run passed: no marker in a rule that the sign-off judges. The
markers of the rules that stock blocks also break are counted and not
judged (13 rules in seeds 1 to 3, 14 in seed 4, whose windows held one more
of them).

=====================  =======  =================  ==============
Run                    Windows  Markers judged     Stock markers
=====================  =======  =================  ==============
l16-rec (seed 1)       56       0                  86,277
l16_draw_drc_s2        56       0                  91,189
l16_draw_drc_s3        56       0                  87,630
l16_draw_drc_s4        56       0                  87,649
=====================  =======  =================  ==============

The die has 276 windows of about 10 um. ``flow/scripts/drc_windows.py``
found each run's windows from its window files and counted 136 distinct
windows of 276 (49.3%) over the four draws (``l16/draws/windows.txt``). Of
the 140 left out, 106 lie more than half over the memories, where the
layout holds only the power grid, the memories' pins and the wires across
them. The printed summaries of the draws are in ``l16/draws/``
(``function_seed2.txt``, ``function_seed3.txt``, ``drc_seed2.txt`` to
``drc_seed4.txt``), with the function runs' ``mutants/mutants.csv`` as
``mutants_seed2.csv`` and ``mutants_seed3.csv``.

Not done or not checked
=======================

* The clock tree was left as release 1.0 builds it; no useful skew.
* DRC is sampled: the deck ran on 56 of the die's 276 windows in each run,
  136 distinct windows over four draws, and 86,277 markers of 13 rules
  that stock blocks also break were not judged in l16-rec.
* The proof against the RTL is not complete: 16 of 38,986 compare points
  rest on 64 random runs of 20,000 cycles.
* Power and IR drop are estimates, for the memories' typical-only views and
  activity without cell delays.
* The bench's ten runs took 47 to 49 s against the 40 s that the bench
  check names.
* The class figures at placement were not brought to within 5% of the
  period in every class: the lane loop of l16-guide2 stayed at +23.7 ps and
  was left to the repair after the clock tree.
* The derivative's hold repair behind the clock tree no longer closes every
  end to its 10 ps margin (RSZ-0064, worst 7.6 ps at FF on estimated wires);
  the repairs after global route and on the routed database bring them up,
  to +11.7 ps at sign-off. The setup margin of 100 ps was taken from two
  trials, 60 and 100 ps; other values were not tried.
* The mutant and DRC draws of seeds 2 to 4 were run on l16-rec's layout and
  not repeated on l16-rec2's.
