==================================
Run record: continuous integration
==================================

``.ci/run`` runs ``make check`` (``tests/ci.sh``) on a clean clone. Its steps
ran one after another and took 949 s and 979 s in two rehearsals on clean
clones made before this change (``env -i`` with the tools' settings, an
empty ``HOME``, ``CI=true``), against an aim of about 20 minutes. The time
went to the bench with its coverage and mutant runs (about 520 s), the
early sign-off of the placed layout (210 to 240 s), placement (95 s) and
the lane-count check (81 s), in that order, each waiting for the one
before.

The steps now run in chains side by side, at pinned thread counts that
keep at most 15 cores busy: in a first phase the bench (7 jobs), the flow
through placement and its placed targets (4 threads) and the RTL checks (3
threads); in a second phase, beside the bench, the early sign-off (6 jobs)
and the netlist checks (2 threads). No step was dropped or weakened, each
keeps its log and its PASS or FAIL line, and a step that does not end
counts as failed. The step times, in seconds, of two rehearsals before and
after are given in the following table; the machine carried other work
during "after 1".

==================  ========  ========  =======  =======
Step                Before 1  Before 2  After 1  After 2
==================  ========  ========  =======  =======
model               1         2         1        1
function            526       520       488      359
place               95        95        169      116
placed_targets      2         3         2        3
early               237       210       334      278
equivalence         22        23        59       41
lanes               81        81        110      85
four_state_rtl      3         3         7        4
four_state_netlist  5         5         11       8
banned_cells        7         7         9        6
Total               979       949       507      399
==================  ========  ========  =======  =======

The total is now set by placement and then the early sign-off. The bench
keeps its figures (coverage 99.81% of lines and 99.56% of branches,
mutants 29 of 30 and 20 of 20). Its ten runs take 55 to 67 s together in
the sign-off's bench check, over the 40 s that the check asks for: each
AXI4-Lite access costs 8 ``clk_cfg`` cycles in the register slave, which
serves one access at a time, and the dwells, not the loading, take most of
the simulated time. Shortening it further would need a change to the
frozen RTL.

Two steps were added later: the check of the supply source points
(``flow/scripts/bump_sources.py --check``) and the kit-update script's
tests (``tests/kit_update_test.py``, about 75 s on two workers).

A rehearsal on a clean clone of commit 6af3698, with both new steps and a
layout run of the flow beside it on the same machine, ended ``ci: 12 passed,
0 failed`` after 411 s; the kit-update tests took 153 s of it, in the
second phase.

A step was added for the DRC window script's tests
(``tests/drc_windows_test.py``, 3 s), and the bench gained the checks of
``draws.rst``. A rehearsal on a clean clone of commit 7bfcbbe (``env -i``
with the tools' variables, an empty HOME, CI set, the locked limits beside
the clone), with two sign-off function runs of 4 cores each beside it,
ended ``ci: 13 passed, 0 failed`` after 498 s.
The same rehearsal of commit 8e85a63, on an otherwise idle machine, ended
``ci: 13 passed, 0 failed`` after 327 s.

The 1.1 GHz grade added seven steps: its bench with coverage and mutants
(after release 1.0's, in the same chain at seven jobs), its placement and
placed targets (after release 1.0's, at four threads), its early sign-off
(after release 1.0's, at six jobs), and the equivalence of its placed
netlist to its RTL (with ``ACQ_G11``), the four-state check of its netlist
and its banned-cell count (budget 0) in the netlist chain. A rehearsal on a
clean clone of commit 223091d failed the grade's bench and early steps at
once, because ``env`` cannot run the shell function that starts a sign-off
run; the function now takes the configuration as its first word. The
rehearsal of commit 3fc7ba7, on an otherwise idle machine, ended ``ci: 20
passed, 0 failed`` after 722 s; the grade's bench took 358 s and its early
sign-off 225 s, each after release 1.0's.

A rehearsal on a clean clone of commit 7537de7 (release 1.1, whose only
change to the flow is the ``make release`` target), on a machine with no
earlier build and nothing else running, ended ``ci: 20 passed, 0 failed``
after 784 s.

The 16-lane derivative added eight steps: the check of its supply source
points on its fixed core, in the RTL chain; its bench with coverage and
mutants (after the grade's, in the same chain at seven jobs); its placement
and placed targets (after the grade's, at four threads); its early sign-off
(after the grade's, at six jobs); and the equivalence of its placed netlist
to its RTL (with ``ACQ_LANES=16`` and ``ACQ_SCAN_CHAINS=34``), the
four-state check of its netlist and its banned-cell count (budget 0) in the
netlist chain. A rehearsal on a clean clone of commit 66e418b (``env -i``
with the tools' variables, an empty HOME, CI set, the locked limits beside
the clone), on a machine with nothing else running, ended ``ci: 28 passed,
0 failed`` after 1,133 s. The function chain sets the total: release 1.0's
bench took 329 s, the grade's 374 s and the derivative's 428 s, one after
another.

Two steps were added for the check on variants of the bench's cases
(``tests/case_variants.sh``), at 20 lanes and at 16, in the netlist chain
at two threads, which ends well before the early sign-off chain beside it.
A rehearsal on a clean clone of commit c7e63da (``env -i`` with the tools'
variables, an empty HOME, CI set, the locked limits beside the clone), on a
machine with nothing else running, ended ``ci: 30 passed, 0 failed`` after
1,057 s; the two new steps took 101 s and 81 s. The function chain again
set the total: release 1.0's bench took 318 s, the grade's 359 s and the
derivative's 379 s.

A third step of that check, for the 1.1 GHz grade (``design_g11.json``,
20 lanes at 0.908 ns), was added in commit 4dbe4ec. A rehearsal on a clean
clone of commit 369007b, on a machine with nothing else running, ended
``ci: 31 passed, 0 failed`` after 1,031 s; the three steps took 97 s,
89 s and 86 s.

A rehearsal on a clean clone of commit cb62c56 (the derivative's change of
its hold repairs, ``make release`` on four configurations and the printed
paths relative to the repository), in the same way but beside the sign-off
of run l16-rec2, which took most of the machine, ended ``ci: 31 passed, 0
failed`` after 1,518 s.

Release 1.2 is commit a2a8c64. A rehearsal on a clean clone of that commit
(``env -i`` with the tools' variables, an empty HOME, CI set, the locked
limits beside the clone), beside the layouts of the release run, ended
``ci: 31 passed, 0 failed`` after 1,100 s.

A rehearsal on a clean clone of commit 052bc6b, which adds the release's
records to a2a8c64, on a machine with nothing else running, ended ``ci: 31
passed, 0 failed`` after 1,020 s.

The low-power revision added nine steps: its bench, coverage and mutants at
the end of the function chain (``function_lp``, seven jobs); its synthesis,
placement and placed targets at the end of the flow chain; the memory
wrappers' gate assertions (``tests/gate_assert.sh``) and the comparison of
its RTL with release 1.0's by the port traces of every bench run
(``tests/lp_port_trace.sh``, three threads) in the own chain; its early
sign-off at the end of the early chain; and the equivalence of its placed
netlist to its RTL with ``ACQ_LP``, the four-state check of its netlist and
its banned-cell count in the netlist chain. A rehearsal on a clean clone of
commit 0350cae (``env -i`` with the tools' variables and an empty HOME),
beside the revision's layout build at eight threads, ended ``ci: 40 passed,
0 failed`` after 1,342 s. The function chain set the total: release 1.0's
bench took 313 s, the grade's 342 s, the derivative's 370 s and the
revision's 316 s, one after another; the trace comparison took 315 s in the
own chain and the revision's early sign-off 215 s. The four function runs
in one chain now hold the total over the 20 minutes aimed at, by about two
minutes.

A rehearsal on a clean clone of commit e6112da (the revision's record run
and its records), in the same way with CI set, on a machine with nothing
else running, ended ``ci: 40 passed, 0 failed`` after 1,314 s. The function
chain again set the total: release 1.0's bench took 332 s, the grade's
315 s, the derivative's 366 s and the revision's 300 s; the trace
comparison took 333 s and the gate assertions 1 s in the own chain, the
revision's placement 98 s and its early sign-off 213 s. The total stands
about 1.9 minutes over the 20 minutes aimed at.

A rehearsal on a clean clone of commit db424c7, the revision's last records,
in the same way on a machine with nothing else running, ended ``ci: 40
passed, 0 failed`` after 1,307 s.

The function runs then went into two chains side by side, at 4 jobs each
(commit d33649f): release 1.0's and the grade's in one, the derivative's
and the revision's in the other. A rehearsal on a clean clone of commit
96ee869 (release 1.3; ``env -i`` with the tools' variables, an empty HOME,
CI set, on a machine with nothing else running) ended ``ci: 38 passed, 2
failed`` after 1,309 s (21 minutes 49 seconds, from ``time``). The two
failures were ``function_l16`` and ``function_lp``, each after 2 to 3 s with
``there is no file build/kit/asap7_update/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib``:
the second chain now starts with the derivative's run, which reads the
updated kit's copy before the flow chain has made it, where the single
chain had reached it only after two other runs. The release's build was
not affected, since ``make release`` makes the kit copy first. The steps
now start with ``kit_copy`` (``make kit``, 4.7 s on a clean clone), before
any chain; that makes 41 steps. The fixed script was not rehearsed again:
its first CI run is the next one.

The two failed runs were then started by hand in the rehearsal's clone,
once the kit copy was there, with the same ``--only`` list and 7 jobs each
side by side: both ended PARTIAL with 5 of 5 checks passing (the
derivative's after 417 s, the revision's after 382 s), which is the
verdict that their CI steps require. This is not a rehearsal of the whole
fixed script.

CI after the stop that followed release 1.3 ran the fixed script and passed
in 1,198 s. The tests of two scripts of the build and report tooling then
left the deliverable (commit 5d24b64): ``tests/kit_update_test.py`` (the
kit-update script) and ``tests/drc_windows_test.py`` (the DRC window
count), with their steps ``kit_update`` and ``drc_windows``; 39 steps
remain. The kit update stays covered by the banned-cell count of the ECO's
netlist and by the ECO's sign-off under the raised capacitance, and the
window script's failing output on a bad input stands in ``draws.rst``.

A rehearsal on a clean clone of commit edc8349 (``env -i`` with the tools'
variables, an empty HOME, CI set, the locked limits beside the clone, on a
machine with nothing else running) ended ``ci: 39 passed, 0 failed`` after
668 s. The time of each chain, the sum of its steps' times as the log
prints them:

======================================  ======  ==================================
Chain                                   Time    Steps
======================================  ======  ==================================
Before the chains                       4 s     ``model``, ``kit_copy``
Function, release 1.0 and grade         520 s   ``function`` 239 s,
                                                ``function_g11`` 281 s
Function, derivative and revision       557 s   ``function_l16`` 285 s,
                                                ``function_lp`` 272 s
Flow (phase 1)                          182 s   four placements 41 to 49 s and
                                                their placed targets
Own checks (phase 1)                    254 s   ``lp_port_trace`` 209 s,
                                                ``lanes`` 42 s
Early sign-off (phase 2)                410 s   85 to 117 s each
Netlist (phase 2)                       257 s   equivalence 13 to 17 s each,
                                                ``case_variants`` 50 to 67 s each
======================================  ======  ==================================

Phase 2 began when the own chain ended, after about 258 s, and its early
chain then set the total (258 s + 410 s); the second function chain ended
about 110 s before it. The machine was faster than in the earlier
rehearsals: the same function runs took 300 to 366 s each in the rehearsal
of e6112da.

A rehearsal on a clean clone of commit 2780520 (release 1.4's records), in
the same way on a machine with nothing else running, ended ``ci: 39
passed, 0 failed`` after 655 s. Later commits change only this record and
the README's CI row. The time of each chain:

======================================  ======  ==================================
Chain                                   Time    Steps
======================================  ======  ==================================
Before the chains                       5 s     ``model``, ``kit_copy``
Function, release 1.0 and grade         518 s   ``function`` 251 s,
                                                ``function_g11`` 267 s
Function, derivative and revision       549 s   ``function_l16`` 289 s,
                                                ``function_lp`` 260 s
Flow (phase 1)                          184 s   four placements 41 to 52 s and
                                                their placed targets
Own checks (phase 1)                    258 s   ``lp_port_trace`` 209 s,
                                                ``lanes`` 47 s
Early sign-off (phase 2)                392 s   90 to 106 s each
Netlist (phase 2)                       244 s   equivalence 12 to 15 s each,
                                                ``case_variants`` 47 to 60 s each
======================================  ======  ==================================

Phase 2 began after about 263 s, and its early chain set the total.

The chain of the bench's run ``fe_reset`` (``tests/fe_reset.sh --per-form
5``, 35 runs at three at once) was added in phase 2 with the mend of the
capture (DR-11). It was not rehearsed on a clean clone before it landed;
CI's own run of main at commit f0dbdb9 ended with every step passing after
1,266 s, against 655 to 707 s before that chain. With commit f484e9e the
run also counts the quiet cycles before the capture's run level rises,
which adds no simulated time.

A rehearsal on a clean clone of commit 91515b6 (release 1.5's records, with
the count of quiet cycles in ``fe_reset``), run as ``env -i`` with the
tools' settings, an empty ``HOME`` and ``CI=true``, with nothing else
running, ended ``ci: 40 passed, 0 failed`` after 1,729 s. Every step took
two to three times as long as in the rehearsal of 2780520 (placements 134
to 190 s against 41 to 52 s, the function runs 719 to 740 s against 251 to
289 s, ``lp_port_trace`` 464 s against 209 s), so most of the rise is the
machine's speed, not the new chain; ``fe_reset`` took 797 s in phase 2
and ended before the last early sign-off (``early_lp``, 228 s). 1,729 s is
over the aim of about 20 minutes and within CI's 180 minutes.
