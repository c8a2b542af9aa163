===================================================
Run record: draw2, a second draw of mutants and DRC
===================================================

The sign-off draws its mutants and its DRC windows from a seed, and
``--seed`` draws others. These runs judged the bench and the layouts of run
release1 again with other draws, as a review of both. The bench and RTL were
those of commit 1710688; the layouts were those of release1 (the frozen and
ECO final DEF files of ``make finish`` and ``make eco``, byte for byte the
clean build's). Each run had its own output folder, and the runs went side
by side at pinned core counts.

Commands
========

::

    signoff run signoff/dawson_acq.toml --only function --seed 2 -j 4 --out build/signoff/draw_function_s2
    signoff run signoff/dawson_acq.toml --only function --seed 3 -j 4 --out build/signoff/draw_function_s3
    signoff run signoff/dawson_acq.toml --only drc --seed 2 -j 2 --out build/signoff/draw_drc_s2
    signoff run signoff/dawson_acq.toml --only drc --seed 3 -j 2 --out build/signoff/draw_drc_s3
    signoff run signoff/dawson_acq.toml --only drc --seed 4 -j 2 --out build/signoff/draw_drc_s4
    signoff run signoff/dawson_acq_eco.toml --only drc --seed 2 -j 5 --out build/signoff/draw_eco_drc_s2

The ECO's DRC run was first started with ``-j 1``, stopped after 16 of its
58 windows, and run again whole with ``-j 5``; the record is the second
run's. Each run's printed summary is in ``draws/`` (``function_seed2.txt``,
``function_seed3.txt``, ``drc_frozen_seed2.txt`` to ``drc_frozen_seed4.txt``
and ``drc_eco_seed2.txt``), and each function run's ``mutants/mutants.csv``
is copied as ``draws/mutants_seed2.csv`` and ``draws/mutants_seed3.csv``.

Function
========

Both function runs ended SIGNOFF PARTIAL with design, bench, coverage,
gatesim and mutants passing; the bench, coverage and gate-level figures are
those of release1 (the same bench and RTL).

===========================  ======================  ======================  ======================
Figure                       Seed 1 (release1)       Seed 2                  Seed 3
===========================  ======================  ======================  ======================
Mutants caught, all          29 of 30                26 of 30                29 of 30 (1 set aside
                                                                             and redrawn)
Mutants caught, control      20 of 20                18 of 20                18 of 20
Survivors                    21                      0, 8, 15, 29 (all);     11 (all); 93, 107
                                                     94, 100 (control)       (control)
Coverage, lines / branches   99.8% / 99.6%           99.8% / 99.6%           99.8% / 99.6%
Bench runs' time together    about 60 s              55 s                    58 s
===========================  ======================  ======================  ======================

Both draws pass the bars (26 of 30 and 14 of 20), the second draw at the
edge of the first bar. The survivors and what was done about each are given
below.

Survivors
---------

Each survivor was run with the bench built against the draw's mutated
design (the sign-off's ``mutants/mutated.v``, one mutant chosen by
``+signoff_mutant=N``), with and without the mutant. Where a port can show
it, a check written from the specification was added to an existing run
(no run was added); each changed run passes without the mutant.

=======  =======  ======================================  ==================================================
Draw     Mutant   Change                                  Outcome
=======  =======  ======================================  ==================================================
seed 2   0, all   ``acq_code.sv:67``: bit 11 of the       A port shows it for codes over 2,048 chips, and
                  chip index in the code walker's wrap    every case had 1,023. Case ``dual`` now has a
                  comparison stuck at 0                   4,092-chip code whose second code step puts lane
                                                          0 at chip 2,049.5, ``LANE_SPACING`` 0x0007_FFFF
                                                          and ``CODE_RATE`` 0x0001_0123 (run ``nco``).
                                                          Caught: ``nco`` fails 16 of 203 checks ("case
                                                          dual record 1: got ... expected ...").
seed 2   8, all   ``acq_pkg.sv:96``: error injection      A port shows it: no word of a running capture is
                  bit A stuck at 0 at position 29         flipped at bit 29. Run ``secded`` now injects
                                                          during a capture, stepping bit A through
                                                          positions 0 to 38, 39 and 63, and reads each
                                                          word and ``SNAP_ECC`` back. Caught: "no word
                                                          flipped at bit 29".
seed 2   15, all  ``acq_rf_32x46.sv:16``: write enable    No port shows it (listed as open). The address
                  of coherent register file 1 stuck at 1  and data registers load only with a new add,
                                                          and each load is followed by a real write, so
                                                          an extra write repeats the last one. It changes
                                                          a stored word only at power-up (address 31,
                                                          never read at 20 lanes) and when a reset cuts a
                                                          dwell; the first segment of the next block
                                                          writes that word before any read.
seed 2   29, all  ``acq_regs.sv:692``: the overrun        A port shows it: with the flag held high,
                  flag's previous value stuck at 0        ``IRQ_STATUS.OVERRUN`` sets again after a
                                                          clearing write. Run ``capture`` now clears it
                                                          while the flag is held and reads it back.
                                                          Caught: "OVERRUN clear with the flag held high:
                                                          0x00000020, expected 0x00000000".
seed 2   94,      ``acq_peaks.sv:98``: a peak-list        A port shows it when the first three cells of
         control  entry's valid bit set instead of        PRN 0 come in consecutive cycles out of value
                  cleared at reset and dwell start        order. Case ``short`` now has PRN 0's three
                                                          largest cells of pass 0 at cells 1, 2 and 0
                                                          (runs ``workload``, ``secded``,
                                                          ``backpressure``, ``reset``). Caught: "case
                                                          short record 3: got ... expected ...".
seed 2   100,     ``acq_capture.sv:114``: the FLUSH       A port shows it only as a capture whose first
         control  quiet count steps 0, 1, 3, so RUN       sample is one earlier, a latency that the
                  starts one core cycle early             specification does not state; no check written
                                                          from the specification can tell it (listed as
                                                          open).
seed 3   11, all  ``acq_sequencer.sv:186``: a bit of      A port shows it in dual mode when
                  the dual-mode code span stuck at 0      ``LANE_SPACING`` has low fraction bits, and
                                                          every case had 0x0008_0000. Caught by the
                                                          changed case ``dual`` in run ``nco``: 12 of 203
                                                          checks fail ("case dual record 1: got
                                                          ...04bb, expected ...04ba").
seed 3   93,      ``acq_noncoherent.sv:79``: the reset    A port shows it when a reset comes after the
         control  term of the noncoherent sweep's flag    last block and before its cells are final: the
                                                          sweep runs on and offers records after the
                                                          reset. Run ``reset`` now resets a dwell 27 core
                                                          cycles before its ``DWELL_DONE``. Caught:
                                                          "records offered after a reset at the dwell's
                                                          end".
seed 3   107,     ``acq_regs.sv:612``: bit 6 of the       A port shows it after 64 accepted starts
         control  ``DWELL_COUNT`` increment stuck at 0    (``DWELL_COUNT`` and the header's dwell number).
                                                          65 of the shortest dwells take 54.6 s of CPU,
                                                          over the sign-off's 38 s limit for one run, so
                                                          no run holds it (listed as open). A one-off
                                                          simulation of 65 starts, not kept in the bench,
                                                          read ``DWELL_COUNT`` 0x00 against 0x40 with the
                                                          mutant and passed without it.
=======  =======  ======================================  ==================================================

For mutant 15, all ten runs were simulated with and without it, with a
monitor that logged every change of every output (the AXI4-Lite ready,
response and data outputs, ``irq``, ``res_valid``, ``res_data`` and
``res_last``) at each ``clk_core`` edge: the logs were identical in every
run, with 8,202 to 128,974 extra writes a run. For mutant 100, all ten runs
passed with and without it; their printed outputs differed only in the
index of the first captured sample (run ``capture``: 828 against 827; the
injection capture of run ``secded``: 9 against 8). Neither monitor is kept
in the bench. Besides failing on their mutants, the new checks of run
``secded`` were seen to fail on bench copies with a wrong stimulus (positions
stepped downwards, bit B enabled, injection left on at the start), and run
``nco``'s checks of the case's code length, spacing and rate fail on the old
case files.

Weak points of the added checks:

* The capture checks of runs ``capture`` and ``secded`` take the first
  captured sample to lie within 32 samples of the capture start's response.
  That bound is the bench's, not the specification's.
* The reset of run ``reset`` comes 27 core cycles before the dwell's
  ``DWELL_DONE``; mutant 93 is caught for 20 to 48 cycles at 20 lanes. The
  window at 12 and 16 lanes was reasoned, not simulated.
* Mutant 94 is caught only because case ``short`` offers PRN 0's largest
  cells among the first cells of a dwell; no other case does.

After the checks
----------------

With the checks added, both function runs were made again from the same
seeds on the bench of commit 7bfcbbe (the RTL and layouts unchanged):

::

    signoff run signoff/dawson_acq.toml --only function --seed 2 -j 4 --out build/signoff/draw_function_s2b
    signoff run signoff/dawson_acq.toml --only function --seed 3 -j 4 --out build/signoff/draw_function_s3b

Both ended SIGNOFF PARTIAL with design, bench, coverage, gatesim and
mutants passing (``draws/function_seed2_after.txt`` and
``draws/function_seed3_after.txt``). Coverage stayed at 99.8% of lines and
99.6% of branches, and the bench's ten runs took 62 s and 57 s together.

=========================  ==============  ==============
Figure                     Seed 2          Seed 3
=========================  ==============  ==============
Mutants caught, all        29 of 30        30 of 30
Mutants caught, control    19 of 20        19 of 20
Survivors                  15, 100         107
=========================  ==============  ==============

The survivors are the three that the table above lists as open. The
continuous-integration rehearsal of commit 7bfcbbe from a clean clone (CI
set, empty HOME, the locked limits beside it) ended ``ci: 13 passed, 0
failed`` in 498 s, beside the two function runs; its function step draws
from the default seed, where mutant 21 still survives.

DRC
===

Every DRC run passed: no marker in a rule that the sign-off judges. The
markers of the 13 rules that stock blocks also break are counted and not
judged, as in release1.

=====================  ========  =======  =================  ==============
Run                    Database  Windows  Markers judged     Stock markers
=====================  ========  =======  =================  ==============
release1-frozen        frozen    58       0                  96,673
draw_drc_s2            frozen    58       0                  97,492
draw_drc_s3            frozen    58       0                  94,410
draw_drc_s4            frozen    58       0                  95,605
release1-eco           ECO       58       0                  96,913
draw_eco_drc_s2        ECO       58       0                  97,870
=====================  ========  =======  =================  ==============

The die has 288 windows of 10 um (12 columns of 9.666 um and 24 lines of
9.608 um). ``flow/scripts/drc_windows.py`` read the window files of each
run (``drc/windowN.gds``), found each file's window from its vias, and
counted the distinct windows over the runs of each database:

* frozen database, four draws (seeds 1 to 4): 147 of 288 windows (51.0%),
  ``draws/windows_frozen.txt``,
* ECO database, two draws (seeds 1 and 2): 103 of 288 windows (35.8%),
  ``draws/windows_eco.txt``,
* both together, on the one grid of the die: 148 of 288 windows.

The draw favours windows with more signal wire. Of the 141 frozen windows
left out, 98 lie more than half over the memories (ECO: 107 of 185), where
the layout holds only the power grid, the memories' pins and the wires
across them (``drc_windows.py --macro-lef``). Nothing was found to fix in
the flow.

The script stops with an error on a window file it cannot place. Run on a
sign-off folder whose only window file holds a boundary and one Metal1
shape but no via (a die of 30 x 20 um, six windows), it printed::

    error: /tmp/drcbad/run/drc/window0.gds: no via shapes
    run run: drc pass, 0 markers judged, 7 stock markers not judged, 0 windows of 6
      windows (column,line):
    distinct windows over 1 runs: 0 of 6 (0.0%)
    drc_windows: FAIL, 1 errors

and ended with exit status 1 (2026-12-22, commit 364bbb6's script).
