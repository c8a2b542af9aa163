==========================================
Run record: c1, the power grid for 3% drop
==========================================

Run c1 judged a layout built with the new power grid of commit e1fb2c6
(``make route`` with ``BUILD_DIR=build/dawson_acq_c1``, then the routed
repair and ``make finish``) by ``signoff run signoff/dawson_acq.toml
--only ir,electrical,slack -D layout=build/dawson_acq_c1 --out
build/signoff/c1``. Its layout was made with laypnr 0.25.0, which replaced
the version that made full3; the databases of full3 can no longer be read.
The picture of the drop by location is ``c1/ir.png`` (VDD left, VSS right,
dark blue for no drop to red at the 21 mV limit), drawn by
``flow/scripts/ir_picture.py`` from the check's voltage files.

Failing items of full3
======================

* ``ir drop/VDD``: 5.1136% (at most 3), 35.8 mV at
  ``u_coherent.g_memory[3].u_memory.u_macro``.
* ``ir drop/VSS``: 5.1296% (at most 3), 35.9 mV at
  ``u_coherent.g_memory[2].u_memory.u_macro``.

Diagnosis
=========

The check's voltage files of full3 put the four coherent register files at
33 to 36 mV and the standard cells beside them at 16 to 20 mV, against at
most 12 mV in the rest of the die. Two causes add up (doc/plan.rst, "Power
and clock distribution", has the currents):

* Each register file draws about 9.3 mA per rail over eleven M4 pins, and
  the core grid's M5 straps crossed it only twice per rail; some files had
  no M7 strap above them at all, so their current ran along 0.12 um M5
  straps to the next M6 strap.
* Each bump pad landed on one M9 strap of its rail on the 10.8 um pitch, so
  the M8 and M9 mesh carried each bump's 13 mA on one or two straps.

Fix
===

Commit e1fb2c6: a grid of their own for the register files (M5 on 1.2 um,
M6 on 1.536 um, M7 on 2.176 um, joined to M8), and the M8 and M9 mesh on a
5.4 um pitch, which puts three straps of each rail under every pad. The
source points follow the bump rule of ``signoff/dawson_acq.common.toml``
and are written and checked by ``flow/scripts/bump_sources.py``: 72 per
rail, from 36 and 24.

Before and after
================

==============================  ================  ================
Figure                          full3             c1
==============================  ================  ================
IR drop VDD (%)                 5.11              1.27
IR drop VSS (%)                 5.13              1.58
Worst place                     register files    register files
Setup slack, func SS (ps)       +37.7             +25.0
Hold slack, func FF (ps)        +6.7              +8.3
Data pins over the slew limit   15                0
Worst data slew at SS (ps)      329.2             259.0
==============================  ================  ================

Setup lost 12.7 ps against full3. The layout of c1 is not full3's with a
new grid: it was placed, routed and repaired again by laypnr 0.25.0, and
the register files' own grid takes M5 to M7 tracks over them, where global
routing found its tightest area, (65.0, 111.7) um, beside a register file.
The worst path at SS in c1 runs from the dump unit's
``comb_sums[108]`` to the combiner's ``prn1_part_q[1][10]`` (+25.0 ps); the
next after it, from the combiner's result tag to the coherent adder
(+30.6 ps), was full3's worst. c1 ran the first version of the scan-enable
leaves without the tree above them; c1 is a trial of the grid, and full4
carries the closure.
