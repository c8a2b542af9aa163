=================================================
Run record: release 1.1, the 1.1 GHz grade
=================================================

Release 1.1 is commit 3fc7ba7, tagged ``v1.1``: the speed grade
``dawson_acq_g11`` with its views. The repository was cloned into a new
folder and checked out at ``v1.1`` (``git status`` showed no change), with
``build/`` a link to an empty folder under ``/var/cache`` and the locked
limits beside the clone. There, ``make release-g11`` ran, which is ``make
signoff-g11 SIGNOFF_RECORD=--release``: it built the updated kit and the
grade's database from synthesis, its reports, pictures and views, and then
ran the sign-off with its release bars and the project's own checks. It
ended with exit status 0 after 2,390 s.

The release run v1.1-g11 is ``signoff run signoff/dawson_acq_g11.toml
--release``, output ``build/signoff/dawson_acq_g11``. Its verdict line::

    SIGNOFF PASS dawson_acq_g11: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` has ``release`` true and nothing pending. The record
check passed 19 of 19 items: every one of the 17 figures that run g11-rec
wrote to ``runs/signoff.csv`` was measured again and equalled its record,
and no figure was missing from the file.

The project's own checks after the sign-off all passed:

* ``tools/scan_shift.sh``: 39 of 39 chains shift through the routed netlist.
* ``tools/eqcheck_layout.sh``: the routed netlist proved equal to the
  synthesized one in 4 s.
* ``tools/four_state.sh``: the three reset scenarios pass on the routed
  netlist.
* ``flow/scripts/count_banned.py --budget 0``: no banned cell.

The final DEF file is byte for byte that of runs g11_try2 and g11-rec
(``build/dawson_acq_g11/finish/finish.def``, MD5
e683b69b3b3b745518c813887ed0afb5), so the figures of ``g11.rst`` are the
release's. Before the tag, a rehearsal of continuous integration on a clean
clone of commit 3fc7ba7 (``env -i`` with the tools' settings, an empty
``HOME``, ``CI=true`` and the locked limits beside it) ended ``ci: 20
passed, 0 failed`` after 722 s.
