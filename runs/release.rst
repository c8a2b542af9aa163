=================================================
Run records: the releases, from clean checkouts
=================================================

Releases are named by commit. A clean clone of the repository carries no
tag, so none is named here.

Release 1.5
===========

Release 1.5 is commit f0dbdb9: release 1.0's two databases, the 1.1 GHz
grade, the 16-lane derivative and the low-power revision, each built again
from the RTL with the mended capture after a missed or late ``clk_fe`` reset
(design-review finding DR-11, ``capture_reset.rst``), with its views. The
repository was cloned into a new folder at that commit (``git status``
showed no change), with ``build/`` a link to an empty folder under
``/var/cache`` and the locked limits beside the clone before the first
make. There ``make release`` ran: ``make release-layouts`` (the kit copy,
then two streams side by side, each one make at 8 threads a stage: the
frozen database, its pictures and views, the ECO database and its views,
then the revision's database, pictures and views in one; the grade and then
the derivative, each with pictures and views, in the other; logs in
``build/release/``), then ``make release-1.0``, ``make release-g11``,
``make release-l16`` and ``make release-lp``, each ``signoff run ... -j 15
--release`` and the project's own checks. It ended with exit status 0 after
11,185 s (3 hours 6 minutes, from the shell's clock around the make); the
two layout streams' logs were last written 42.5 and 31.9 minutes after the
start. For part of the time the machine also ran the bench's ``fe_reset``
simulations of ``capture_reset.rst`` (up to eight poppy runs at once) and
three short report runs on another build, so the run times are not those of
an idle machine.

The five release runs, each in its own output folder:

* rel15-frozen: ``signoff run signoff/dawson_acq.toml -j 15 --release``,
  output ``build/signoff/dawson_acq``,
* rel15-eco: ``signoff run signoff/dawson_acq_eco.toml -j 15 --release``,
  output ``build/signoff/dawson_acq-eco``,
* rel15-g11: ``signoff run signoff/dawson_acq_g11.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_g11``,
* rel15-l16: ``signoff run signoff/dawson_acq_l16.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_l16``,
* rel15-lp: ``signoff run signoff/dawson_acq_lp.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_lp``.

Their verdict lines::

    SIGNOFF PASS dawson_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_l16: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars that the reports show applied: each ``report.json`` has
``"release": true``, an empty ``not_run`` list and the verdict PASS, with
nothing pending, and the ``lock`` check found none of the 196 locked files
missing or changed. The ``record`` check compared each run's figures with
``runs/signoff.csv``, written by the record runs cap-frozen, cap-eco,
cap-g11, cap-l16b and cap-lp, and passed in each run (18 of 18 items for the
two release 1.0 databases, 19 of 19 for the grade, the derivative and the
revision), each figure equal to its record as printed. The ``goals`` check
judged the derivative's outline (10 of 10 items) and the revision's (11 of
11). The ECO run's ``frozen`` check passed 6 of 6 with the 1,033 changes
that ``signoff/dawson_acq_eco.frozen.toml`` allows. ``runs/signoff.csv``
was not written again.

The final DEF files of this build, by MD5:

=============  ================================  ===========================
Database       MD5 of ``finish.def``             Same as
=============  ================================  ===========================
Frozen         1b8b8b5f600de25ee28c6794e915db13  run cap-frozen (d3e76ae)
ECO            0eb1769c045e1cc6afb539442e492ac3  run cap-eco (d3e76ae)
Grade          f82ecaee5fd4240a84231dde543c2d87  run cap-g11 (d3e76ae)
Derivative     b92e9ec519d1f06c11fe741ad49f6c01  run cap-l16b (d3e76ae)
Revision       cfaebf1864a101079b12b7c46ac5ee56  run cap-lp (a10492b)
=============  ================================  ===========================

The 30 committed views (``views/frozen``, ``eco``, ``g11``, ``l16`` and
``lp``: LEF, Liberty at SS, TT and FF, and the SDC of both modes, each)
were compared with ``cmp`` against the ones this build wrote: all 30 equal.
Each sign-off's ``rebuilt`` check passed as well (6 of 6). So the figures of
the record runs are those of this release. The own checks after each run
passed:

===============================  ===============  ==============  ==============  ==============  ==============
Own check                        rel15-frozen     rel15-eco       rel15-g11       rel15-l16       rel15-lp
===============================  ===============  ==============  ==============  ==============  ==============
Scan shift, ``scan_shift.sh``    39 of 39         39 of 39        39 of 39        34 of 34        39 of 39
                                 chains pass      chains pass     chains pass     chains pass     chains pass
Equivalence, ``eqcheck_layout``  proved in 7 s    proved in 3 s   proved in 7 s   proved in 6 s   proved in 4 s
Four-state reset                 3 of 3           3 of 3          3 of 3          3 of 3          3 of 3
Banned cells, ``count_banned``   3,535 of 53,551  0, budget 0     0, budget 0     0, budget 0     0, budget 0
                                 (6.60%),
                                 reported
===============================  ===============  ==============  ==============  ==============  ==============

In the runs of release 1.0, of the grade and of the revision, mutants 12
and 21 of the mended RTL's draw survive (28 of 30 and 20 of 20 caught); in
the derivative's, mutants 12, 28 and 32 (27 of 30 and 20 of 20). Mutant 12
is caught by the bench's run ``fe_reset`` and mutants 28 and 32 by
``tests/case_variants.sh``, neither of which is a sign-off run
(``capture_reset.rst``, "Mutants of the mended RTL"). The bench's RTL
simulation took 60.7 s (frozen), 64.1 s (ECO), 62.3 s (grade), 49.4 s
(derivative) and 61.6 s (revision), over the 40 s that the bench check
names (a note of the check, not a failure). DRC ran on a sample of windows
(58 of 288, and 56 of 276 for the derivative), with 90,339, 90,451,
96,133, 90,894 and 94,714 markers of the rules that stock blocks also
break not judged; and 34 registers of each RTL proof rest on random
cycles. These are the open points of the README. Each run's printed
summary and own checks are in ``release/rel15_frozen_summary.txt``,
``release/rel15_eco_summary.txt``, ``release/rel15_g11_summary.txt``,
``release/rel15_l16_summary.txt`` and ``release/rel15_lp_summary.txt``,
with the log folder named relative to the repository.

Release 1.4
===========

Release 1.4 is commit 60dd247: release 1.0's two databases, the 1.1 GHz
grade and the 16-lane derivative, unchanged, and the low-power revision
``dawson_acq_lp`` at the layout of its record run lp-rec2, whose routed hold
repair follows the class of each end, each with its views. The repository
was cloned into a new folder at that commit (``git status`` showed no
change), with ``build/`` a link to an empty folder under ``/var/cache`` and
the locked limits beside the clone before the first make. There, ``(date;
time make release; echo "exit status $?"; date)`` ran ``make release``:
``make release-layouts`` (the kit copy, then two streams side by side, each
one make at 8 threads a stage: the frozen database, its pictures and views,
the ECO database and its views, then the revision's database, pictures and
views in one; the grade and then the derivative, each with pictures and
views, in the other; logs in ``build/release/``), then ``make
release-1.0``, ``make release-g11``, ``make release-l16`` and ``make
release-lp``, each ``signoff run ... -j 15 --release`` and the project's
own checks. It ended with exit status 0 after 5,615 s (93 minutes 35
seconds, from ``time``); the two layout streams' logs were last written
18.2 and 12.8 minutes after the start.

The five release runs, each in its own output folder:

* rel14-frozen: ``signoff run signoff/dawson_acq.toml -j 15 --release``,
  output ``build/signoff/dawson_acq``,
* rel14-eco: ``signoff run signoff/dawson_acq_eco.toml -j 15 --release``,
  output ``build/signoff/dawson_acq-eco``,
* rel14-g11: ``signoff run signoff/dawson_acq_g11.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_g11``,
* rel14-l16: ``signoff run signoff/dawson_acq_l16.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_l16``,
* rel14-lp: ``signoff run signoff/dawson_acq_lp.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_lp``.

Their verdict lines::

    SIGNOFF PASS dawson_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_l16: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars that the reports show applied: each ``report.json`` has
``"release": true``, an empty ``not_run`` list and the verdict PASS, with
nothing pending, and the ``lock`` check found none of the 205 locked files
missing or changed. The ``record`` check compared each run's figures with
``runs/signoff.csv`` and passed in each run (18 of 18 items for the two
release 1.0 databases, 19 of 19 for the grade, the derivative and the
revision): every figure that the file holds for the configuration was
measured and lay within its tolerance, each equal to its record but the ECO
run's power (73.582 mW against 73.583). The revision's record is run
lp-rec2's (setup +116.5 ps at SS, hold +11.1 ps at FF, 36.975 mW, cell area
9,338.9 um2). The ``goals`` check judged the derivative's outline (10 of 10
items) and the revision's (11 of 11 items). ``runs/signoff.csv`` was not
written again.

The final DEF files of this build, by MD5:

=============  ================================  ===========================
Database       MD5 of ``finish.def``             Same as
=============  ================================  ===========================
Frozen         44b5cd9937e4268a672676e47b904aae  release 1.0 (a7adc1a)
ECO            97376e4d17e740a923d8f9d52c3cbfb3  release 1.0 (a7adc1a)
Grade          e683b69b3b3b745518c813887ed0afb5  run g11-rec (7d44b25)
Derivative     9584a8d3e06bd16f65c6bb5289b03194  run l16-rec2 (cb62c56)
Revision       ff27f927bff4702d58322439803ecd22  run lp-rec2 (b23da95)
=============  ================================  ===========================

The 30 committed views (``views/frozen``, ``eco``, ``g11``, ``l16`` and
``lp``: LEF, Liberty at SS, TT and FF, and the SDC of both modes, each)
were compared with ``cmp`` against the ones this build wrote: all 30 equal.
Each sign-off's ``rebuilt`` check passed as well (6 of 6). So releases 1.0
to 1.2 rebuild byte for byte after the routed repair's settings by class,
which only the revision's settings switch on, and the figures of runs
release1, g11-rec, l16-rec2 and lp-rec2 are those of this release. The own
checks after each run passed:

===============================  ===============  ==============  ==============  ==============  ==============
Own check                        rel14-frozen     rel14-eco       rel14-g11       rel14-l16       rel14-lp
===============================  ===============  ==============  ==============  ==============  ==============
Scan shift, ``scan_shift.sh``    39 of 39         39 of 39        39 of 39        34 of 34        39 of 39
                                 chains pass      chains pass     chains pass     chains pass     chains pass
Equivalence, ``eqcheck_layout``  proved in 3 s    proved in 2 s   proved in 4 s   proved in 2 s   proved in 3 s
Four-state reset                 3 of 3           3 of 3          3 of 3          3 of 3          3 of 3
Banned cells, ``count_banned``   3,425 of 53,632  0, budget 0     0, budget 0     0, budget 0     0, budget 0
                                 (6.39%),
                                 reported
===============================  ===============  ==============  ==============  ==============  ==============

In the runs of release 1.0, of the grade and of the revision, mutant 21 of
the default draw survives (29 of 30 and 20 of 20 caught); in the
derivative's, mutants 28 and 32 (28 of 30 and 20 of 20 caught), which
``tests/case_variants.sh`` catches. The bench's RTL simulation took 31.8 s
(frozen), 35.4 s (ECO), 39.7 s (grade), 20.5 s (derivative) and 32.1 s
(revision), against the 40 s that the bench check names, on this machine;
release 1.3's runs took 55 to 65 s on another. DRC ran on a sample of
windows (58 of 288, and 56 of 276 for the derivative), with 96,673, 96,913,
92,479, 86,298 and 99,377 markers of the rules that stock blocks also
break not judged; and the compare points of the RTL proofs that rest on
random cycles stay (34 for the 20-lane builds, 16 for the derivative).
These are the open points of the README. Each run's printed summary is in
``release/rel14_frozen_summary.txt``, ``release/rel14_eco_summary.txt``,
``release/rel14_g11_summary.txt``, ``release/rel14_l16_summary.txt`` and
``release/rel14_lp_summary.txt``, with the log folder named relative to
the repository.

Release 1.3
===========

Release 1.3 is commit 96ee869: release 1.0's two databases, the 1.1 GHz
grade and the 16-lane derivative, unchanged, and the low-power revision
``dawson_acq_lp`` at the layout of its record run lp-rec, each with its
views. The repository was cloned into a new folder at that commit (``git
status`` showed no change), with ``build/`` a link to an empty folder under
``/var/cache`` and the locked limits beside the clone, on a machine with no
earlier build. There, ``(date; time make release; echo "exit status $?";
date)`` ran ``make release``: ``make release-layouts`` (the kit copy, then
two streams side by side, each one make at 8 threads a stage: the frozen
database, its pictures and views, the ECO database and its views, then the
revision's database, pictures and views in one; the grade and then the
derivative, each with pictures and views, in the other; logs in
``build/release/``), then ``make release-1.0``, ``make release-g11``,
``make release-l16`` and ``make release-lp``, each ``signoff run ... -j 15
--release`` and the project's own checks. The second ``make release`` in
the clone (see below) ended with exit status 0 after 8,896 s (148 minutes,
nearly all for the five sign-offs and their own checks, since the layouts
and views were then up to date).

The five release runs, each in its own output folder:

* rel13-frozen: ``signoff run signoff/dawson_acq.toml -j 15 --release``,
  output ``build/signoff/dawson_acq``,
* rel13-eco: ``signoff run signoff/dawson_acq_eco.toml -j 15 --release``,
  output ``build/signoff/dawson_acq-eco``,
* rel13-g11: ``signoff run signoff/dawson_acq_g11.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_g11``,
* rel13-l16: ``signoff run signoff/dawson_acq_l16.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_l16``,
* rel13-lp: ``signoff run signoff/dawson_acq_lp.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_lp``.

Their verdict lines::

    SIGNOFF PASS dawson_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_l16: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars that the reports show applied: each ``report.json`` has
``"release": true``, an empty ``not_run`` list and nothing pending, and the
``lock`` check found none of the 205 locked files missing or changed. The
``record`` check compared each run's figures with ``runs/signoff.csv`` and
passed in each run (18 of 18 items for the two release 1.0 databases, 19
of 19 for the grade, 19 of 19 for the derivative and 19 of 19 for the
revision): every figure that the file holds for the configuration was
measured and lay within its tolerance, each equal to its record but the ECO run's power (73.582 mW against 73.583). The ``goals`` check judged the
derivative's outline (10 of 10 items) and the revision's (11 of 11 items:
its power, pass and lane goals and release 1.0's die area, width and
height). ``runs/signoff.csv`` was not written again.

The release took two runs of make in one clone. The first ``make release`` in
the clone ran with the locked limits not yet beside it, and its run of the
frozen database ended ``SIGNOFF PASS dawson_acq: 29 passed; not applicable:
lock, frozen, antenna, levels, faults``, the ``lock`` check reading ``there
is no ../shared/lock, so nothing was compared``. That make was stopped
during the ECO database's run, the locked limits were placed beside the
clone, and ``make release`` was started again in the same clone and build
folder. Its layout streams found every stage's inputs unchanged and redid
nothing, so the figures above are those of the second make alone, and the
time above counts it alone. The layouts and views, built from the empty
folder by the first make, took about 35 minutes (the two streams' logs were
last written 35.4 and 25.8 minutes after their start); they were not built
again.

The final DEF files of this build, by MD5:

=============  ================================  ===========================
Database       MD5 of ``finish.def``             Same as
=============  ================================  ===========================
Frozen         44b5cd9937e4268a672676e47b904aae  release 1.0 (a7adc1a)
ECO            97376e4d17e740a923d8f9d52c3cbfb3  release 1.0 (a7adc1a)
Grade          e683b69b3b3b745518c813887ed0afb5  run g11-rec (7d44b25)
Derivative     9584a8d3e06bd16f65c6bb5289b03194  run l16-rec2 (cb62c56)
Revision       948164a26d19a604f95f3bcb82efb04e  run lp-rec (71b6ad8)
=============  ================================  ===========================

The 30 committed views (``views/frozen``, ``eco``, ``g11``, ``l16`` and
``lp``: LEF, Liberty at SS, TT and FF, and the SDC of both modes, each)
were compared with ``cmp`` against the ones this build wrote: all 30 equal.
Each sign-off's ``rebuilt`` check passed as well (6 of 6). So releases 1.0
to 1.2 rebuild byte for byte after the revision's changes, and the figures
of runs release1, g11-rec, l16-rec2 and lp-rec are those of this release.
The own checks after each run passed:

===============================  ===============  ==============  ==============  ==============  ==============
Own check                        rel13-frozen     rel13-eco       rel13-g11       rel13-l16       rel13-lp
===============================  ===============  ==============  ==============  ==============  ==============
Scan shift, ``scan_shift.sh``    39 of 39         39 of 39        39 of 39        34 of 34        39 of 39
                                 chains pass      chains pass     chains pass     chains pass     chains pass
Equivalence, ``eqcheck_layout``  proved in 5 s    proved in 3 s   proved in 6 s   proved in 5 s   proved in 8 s
Four-state reset                 3 of 3           3 of 3          3 of 3          3 of 3          3 of 3
Banned cells, ``count_banned``   3,425 of 53,632  0, budget 0     0, budget 0     0, budget 0     0, budget 0
                                 (6.39%),
                                 reported
===============================  ===============  ==============  ==============  ==============  ==============

In the runs of release 1.0, of the grade and of the revision, mutant 21 of
the default draw survives (29 of 30 and 20 of 20 caught); in the
derivative's, mutants 28 and 32 (28 of 30 and 20 of 20 caught), which
``tests/case_variants.sh`` catches. The bench's ten runs took 55.1 s
(frozen), 65.2 s (ECO), 65.2 s (grade), 59.6 s (derivative) and 63.9 s
(revision) together, against the 40 s that the bench check names; DRC ran
on a sample of windows (58 of 288, and 56 of 276 for the derivative), with
96,673, 96,913, 92,479, 86,298 and 99,531 markers of the rules that stock
blocks also break not judged; and the compare points of the RTL proofs
that rest on random cycles stay (34 for the 20-lane builds, 16 for the
derivative). The revision's run measured setup +114.3 ps at SS, hold +11.1
ps at FF, 36.98 mW and 42,613 synthesized cells, each equal to its record
of run lp-rec. These are the open points of the README. Each run's printed
summary is in ``release/rel13_frozen_summary.txt``,
``release/rel13_eco_summary.txt``, ``release/rel13_g11_summary.txt``,
``release/rel13_l16_summary.txt`` and ``release/rel13_lp_summary.txt``,
with the log folder named relative to the repository.

Release 1.2
===========

Release 1.2 is commit a2a8c64: release 1.0's two databases and the 1.1 GHz
grade, unchanged, and the 16-lane derivative ``dawson_acq_l16`` at the
layout of its record run l16-rec2, each with its views. The repository was
cloned into a new folder at that commit (``git status`` showed no change),
with ``build/`` a link to an empty folder and the locked limits beside the
clone. There, ``make release`` ran: ``make release-layouts`` (the kit copy,
then two streams side by side, each one make at 8 threads a stage: the
frozen database, its pictures and views, the ECO database and its views in
one; the grade and then the derivative, each with pictures and views, in
the other; logs in ``build/release/``), then ``make release-1.0``, ``make
release-g11`` and ``make release-l16``, each ``signoff run ... -j 15
--release`` and the project's own checks. It ended with exit status
0 after 7,955 s (133 minutes: 31 for the layouts and views, the
rest for the four sign-offs and their own checks).

The four release runs, each in its own output folder:

* rel12-frozen: ``signoff run signoff/dawson_acq.toml -j 15 --release``,
  output ``build/signoff/dawson_acq``,
* rel12-eco: ``signoff run signoff/dawson_acq_eco.toml -j 15 --release``,
  output ``build/signoff/dawson_acq-eco``,
* rel12-g11: ``signoff run signoff/dawson_acq_g11.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_g11``,
* rel12-l16: ``signoff run signoff/dawson_acq_l16.toml -j 15 --release``,
  output ``build/signoff/dawson_acq_l16``.

Their verdict lines::

    SIGNOFF PASS dawson_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq_l16: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars that the reports show applied: each ``report.json`` has
``"release": true``, an empty ``not_run`` list and nothing pending, and the
``lock`` check found none of the 204 locked files missing or changed. The
``record`` check compared each run's figures with ``runs/signoff.csv`` and
passed in each run (18 of 18 items for the two release 1.0 databases, 19
of 19 for the grade, 19 of 19 for the derivative): every figure that the
file holds for the configuration was measured and lay within its
tolerance, each equal to its record but the ECO run's power (73.582 mW
against 73.583). The derivative's ``goals`` check judged its
outline (10 of 10 items: the pass and lane goals, and the die area, width and height, each between its bounds). ``runs/signoff.csv`` was not written again.

The final DEF files of this build, by MD5:

=============  ================================  ===========================
Database       MD5 of ``finish.def``             Same as
=============  ================================  ===========================
Frozen         44b5cd9937e4268a672676e47b904aae  release 1.0 (a7adc1a)
ECO            97376e4d17e740a923d8f9d52c3cbfb3  release 1.0 (a7adc1a)
Grade          e683b69b3b3b745518c813887ed0afb5  run g11-rec (7d44b25)
Derivative     9584a8d3e06bd16f65c6bb5289b03194  run l16-rec2 (cb62c56)
=============  ================================  ===========================

So releases 1.0 and 1.1 rebuild byte for byte after the derivative's change
of its hold repairs, which leaves their commands as they were, and the
figures of runs release1, g11-rec and l16-rec2 are those of this release.
The own checks after each run passed:

===============================  ================  ==============  ==============  ==============
Own check                        rel12-frozen      rel12-eco       rel12-g11       rel12-l16
===============================  ================  ==============  ==============  ==============
Scan shift, ``scan_shift.sh``    39 of 39          39 of 39        39 of 39        34 of 34
                                 chains pass       chains pass     chains pass     chains pass
Equivalence, ``eqcheck_layout``  proved in 7 s     proved in 3 s   proved in 4 s   proved in 6 s
Four-state reset                 3 of 3            3 of 3          3 of 3          3 of 3
Banned cells, ``count_banned``   3,425 of 53,632   0, budget 0     0, budget 0     0, budget 0
                                 (6.39%),
                                 reported
===============================  ================  ==============  ==============  ==============

In the runs of release 1.0 and of the grade, mutant 21 of the default draw
survives (29 of 30 and 20 of 20 caught); in the derivative's, mutants 28
and 32 (28 of 30 and 20 of 20 caught), which ``tests/case_variants.sh`` catches. The bench's
ten runs took 55.0 s (frozen), 58.9 s (ECO), 62.3 s (grade) and 43.8 s
(derivative) together, against the 40 s that the bench check names; DRC
ran on a sample of windows, with 96,673, 96,913, 92,479 and 86,298
markers of the rules that stock blocks also break not judged; and the
compare points of the RTL proofs that rest on random cycles stay (34 for
the 20-lane builds, 16 for the derivative). These are the open points of
the README. Each run's printed summary is in
``release/rel12_frozen_summary.txt``, ``release/rel12_eco_summary.txt``,
``release/rel12_g11_summary.txt`` and ``release/rel12_l16_summary.txt``,
with the log folder named relative to the repository.

Release 1.1
===========

Release 1.1 is commit 7537de7: release 1.0's two databases, unchanged, and
the 1.1 GHz grade ``dawson_acq_g11``, each with its views. The repository
was cloned into a new folder at that commit (``git status`` showed no
change), with ``build/`` a link to an empty folder under ``/var/cache`` and
the locked limits beside the clone, on a machine with no earlier build.
There, ``make release`` ran: ``make release-1.0`` (the steps of ``make
signoff`` with ``--release``: the frozen database, its pictures and views,
the updated kit, the ECO database and its views, and the sign-off with its
release bars and the own checks of each), then ``make release-g11`` (the
steps of ``make signoff-g11`` with ``--release``: the grade from synthesis
on the updated kit, its reports, pictures and views, its sign-off with the
release bars and its own checks). It ended with exit status 0 after 8,155 s
(136 minutes).

The three release runs, each in its own output folder:

* rel11-frozen: ``signoff run signoff/dawson_acq.toml --release``, output
  ``build/signoff/dawson_acq``,
* rel11-eco: ``signoff run signoff/dawson_acq_eco.toml --release``, output
  ``build/signoff/dawson_acq-eco``,
* rel11-g11: ``signoff run signoff/dawson_acq_g11.toml --release``, output
  ``build/signoff/dawson_acq_g11``.

Their verdict lines::

    SIGNOFF PASS dawson_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults

Each ``report.json`` has ``"release": true`` and nothing pending, and the
``lock`` check found none of the locked files missing or changed. The
``record`` check passed in each run (18 of 18 items for the two release
1.0 databases, 19 of 19 for the grade): every figure that
``runs/signoff.csv`` holds for the configuration was measured and equalled
its record, and no figure was missing from the file. ``runs/signoff.csv``
was not written again.

The final DEF files of this build, by MD5:

=============  ================================  ===========================
Database       MD5 of ``finish.def``             Same as
=============  ================================  ===========================
Frozen         44b5cd9937e4268a672676e47b904aae  release 1.0 (a7adc1a)
ECO            97376e4d17e740a923d8f9d52c3cbfb3  release 1.0 (a7adc1a)
Grade          e683b69b3b3b745518c813887ed0afb5  run g11-rec (7d44b25)
=============  ================================  ===========================

So release 1.0's databases rebuild byte for byte after the grade's changes
(its RTL define, flow settings, reports and make targets), and the figures
of run release1 (below) and of run g11-rec (``g11.rst``) are those of this
release. The own checks after each run passed:

===============================  ====================  ====================  ====================
Own check                        After rel11-frozen    After rel11-eco       After rel11-g11
===============================  ====================  ====================  ====================
Scan shift, ``scan_shift.sh``    39 of 39 chains pass  39 of 39 chains pass  39 of 39 chains pass
Equivalence, ``eqcheck_layout``  proved in 9 s         proved in 3 s         proved in 8 s
Four-state reset                 3 of 3 scenarios      3 of 3 scenarios      3 of 3 scenarios
Banned cells, ``count_banned``   3,425 of 53,632,      0, budget 0           0, budget 0
                                 6.39%, reported
===============================  ====================  ====================  ====================

The build of the ECO database ran ``eco_changes.py`` on it: 6.89% of cells
changed, within 8%, and no banned master.

The grade's release run measured setup +31.7 ps at SS and hold +7.3 ps at
FF, a pass of 17,664 cycles in 16,039 ns (``pass_time_ns``), 80.2 mW and
44,265 synthesized cells, each equal to its record. In all three runs
mutant 21 of the default draw survives (29 of 30 and 20 of 20 caught), the
bench's ten runs took 63 to 65 s together against the 40 s that the bench
check asks for, DRC ran on 58 of 288 windows, and 34 compare points of the
RTL proof rest on random cycles; these are the open points of the README.
Each run's printed summary is in ``release/rel11_frozen_summary.txt``,
``release/rel11_eco_summary.txt`` and ``release/rel11_g11_summary.txt``.

Release 1.0
===========

Release 1.0 is commit a7adc1a. The repository was cloned into a new
folder and checked out at that commit (``git status`` showed no change),
with ``build/`` a link to an empty folder under ``/var/cache`` and the
locked limits beside the clone. There, ``make release`` ran, which at that
commit was ``make signoff SIGNOFF_RECORD=--release``: it built the frozen database,
its pictures and views, the updated kit, the ECO database and its views,
and then, for each database, the sign-off with its release bars and the
project's own checks. It ended with exit status 0 after 5,002 s (83
minutes: 26 for the layouts and views, the rest for the two sign-offs).

The two release runs, each in its own output folder:

* v1.0-frozen: ``signoff run signoff/dawson_acq.toml --release``, output
  ``build/signoff/dawson_acq``,
* v1.0-eco: ``signoff run signoff/dawson_acq_eco.toml --release``, output
  ``build/signoff/dawson_acq-eco``.

Their verdict lines::

    SIGNOFF PASS dawson_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dawson_acq-eco: 31 passed; not applicable: antenna, levels, faults

The release bars that the reports show applied (``report.json`` has
``"release": true``): nothing may be open, and the pending list holds no
row; the ``record`` check compares the run's figures with
``runs/signoff.csv``, and passed in both runs (18 of 18 items): all 16
recorded figures were measured and lie within 2%, each equal to its record
but the ECO run's power, 73.582 mW against 73.583. The configurations list no ``[[fault]]`` and no
``[[extra_bench]]``, so the release-only parts of those checks had nothing
to judge. ``runs/signoff.csv`` was not written again: no layout changed.

The final DEF files of this build are byte for byte those of release1
(frozen ``44b5cd99``, ECO ``97376e4d``, the first digits of their MD5
sums), so the figures of release1 below hold for release 1.0. The own
checks after each run passed:

===============================  ==========================  ==========================
Own check                        After v1.0-frozen           After v1.0-eco
===============================  ==========================  ==========================
Scan shift, ``scan_shift.sh``    39 of 39 chains pass        39 of 39 chains pass
Equivalence, ``eqcheck_layout``  proved in 8 s               proved in 3 s
Four-state reset                 3 of 3 scenarios pass       3 of 3 scenarios pass
Banned cells, ``count_banned``   3,425 of 53,632 reported    0, budget 0
===============================  ==========================  ==========================

Mutant 21 of the default draw survives in both runs, as in release1
(29 of 30 and 20 of 20 caught). The bench's ten runs took 56 s (frozen run)
and 65 s (ECO run) together. Each run's printed summary, without the
passed items, is in ``release/v1.0_frozen_summary.txt`` and
``release/v1.0_eco_summary.txt``.

The grade's first release run, commit 3fc7ba7
=============================================

Before ``make release`` covered all three configurations, ``make
release-g11`` ran alone on a clean checkout of commit 3fc7ba7 (``git
status`` showed no change), with ``build/`` a link to an empty folder under
``/var/cache`` and the locked limits beside the clone: ``make signoff-g11
SIGNOFF_RECORD=--release`` built the updated kit and the grade's database
from synthesis, its reports, pictures and views, and then ran the sign-off
with its release bars and the project's own checks. It ended with exit
status 0 after 2,390 s.

The run v1.1-g11 is ``signoff run signoff/dawson_acq_g11.toml --release``,
output ``build/signoff/dawson_acq_g11``. Its verdict line::

    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` has ``release`` true and nothing pending. The record
check passed 19 of 19 items: every one of the 17 figures that run g11-rec
wrote to ``runs/signoff.csv`` was measured again and equalled its record.
The own checks all passed: 39 of 39 chains shift through the routed netlist
(``tools/scan_shift.sh``), the routed netlist proved equal to the
synthesized one in 4 s (``tools/eqcheck_layout.sh``), the three reset
scenarios pass on the routed netlist (``tools/four_state.sh``), and no
banned cell (``count_banned.py --budget 0``). The final DEF file is byte for
byte that of run g11-rec (MD5 e683b69b3b3b745518c813887ed0afb5).

Run release1
============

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
-----------------------

=================================  ============================  ============================
Check                              Frozen database               ECO database
=================================  ============================  ============================
Sign-off                           SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
                                   pass; frozen, antenna,        pass; antenna, levels,
                                   levels, faults and record     faults and record not
                                   not applicable                applicable
Scan shift, ``scan_shift.sh``      39 of 39 chains pass          39 of 39 chains pass
Equivalence, ``eqcheck_layout``    proved, routed to             proved, ECO to frozen
                                   synthesized netlist (8 s),    routed netlist (3 s),
                                   ``scan_en`` at 0, scan        ``scan_en`` at 0, scan
                                   outputs left out              outputs left out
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
-------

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
DRC markers judged, 58 windows  0                   0
DRC markers not judged          96,673 in 13 rules  96,913 in 13 rules
LVS opens and shorts            0 and 0             0 and 0
==============================  ==================  ==================

What the checks did
-------------------

* Equivalence: the sign-off's ``equiv`` proved the routed netlist equal to
  the synthesized one (ECO: to the frozen routed netlist), 108 of 108
  outputs, 14,752 registers and 958 memory inputs. Its ``rtl`` proved it
  equal to the RTL but for 34 of 45,286 compare points, bits of
  ``u_replay.data_word``, which rest on 64 random runs of 20,000 cycles
  with no difference. ``equiv``, ``rtl`` and ``tools/eqcheck_layout.sh`` all
  held ``scan_en`` at 0 and left out the 39 scan outputs; scan mode rests
  on the shift simulation of all 39 chains.
* DRC: the kit has no sign-off deck. The sign-off ran the flow's KLayout
  deck (258 rules) on 58 of the die's 288 windows of 10 um, drawn from the
  default seed, and judged no marker; 96,673 (frozen) and 96,913 (ECO)
  markers of 13 rules that stock blocks also break were counted and not
  judged (``release/drc_stock_rules.txt``). The memories are black boxes
  taken as their LEF pins. Other windows are recorded in ``draws.rst``.
* LVS: no device was extracted, since the kit has no LVS deck; each cell
  was held to its library layout and the GDS's metal and vias were traced
  to every pin: 0 opens of 55,810 nets (ECO 55,947), 0 shorts, 270 of 270
  ports labelled. The memories are black boxes.
* Power and IR drop are estimates: the memories' power is their
  typical-only Liberty power plus the specification's loads, and the
  activity comes from a simulation of the workload without cell delays.
* Banned cells: the sign-off's timing takes a cell that no Liberty holds
  as a black box, so the ban rests on ``count_banned.py --budget 0`` and
  ``eco_changes.py`` in ``make signoff``.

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
