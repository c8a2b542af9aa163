=======================================
Run record: full3, sign-off after fixes
=======================================

The whole sign-off run ``signoff run signoff/dawson_acq.toml --record --out
build/signoff/full3`` judged the layout that ``make finish`` built at commit
7c87d07. The summary is in ``full3/summary.txt``, the worst path per mode and
corner in ``full3/paths.rpt`` and the IR drop in ``full3/ir.txt``.

Before and after
================

The figures of the two runs are compared in the following table.

==========================  ==============  ==============
Figure                      full2           full3
==========================  ==============  ==============
Setup slack, func SS (ps)   56.7            37.7
Hold slack, func FF (ps)    7.4             6.7
IR drop VDD / VSS (%)       8.45 / 8.16     5.11 / 5.13
Worst standard-cell drop    3.7%            2.9%
``rst_n`` port buffer       missing         present
Clock pins over slew limit  0               0
Data pins over slew limit   0               15 (scan enable)
Routed utilization          62.17%          62.85%
==========================  ==============  ==============

Open items
==========

The IR drop at the coherent register files is still 5.1% against 3%. The
standard cells now meet the limit, so the register files need their own
denser strap pattern, or less of the Liberty power that sign-off adds to the
specification's 1 mW for each.

Fifteen pins of the scan-enable tree in the lane columns came out up to 9 ps
over the 320 ps slew limit at SS after extraction. The scan stage builds that
tree against estimated wires without margin; full2's layout had no such pin,
and the cause of the difference between the two layouts was not traced. A repair of the routed database with
a slew margin, as a scripted ECO stage, is the next fix.

Both items stand in ``signoff/pending``. With those rows, ``signoff run
signoff/dawson_acq.toml --only electrical,power,ir --out
build/signoff/full3_pending`` on the same layout ends with both checks OPEN,
so a whole run of this layout would end SIGNOFF OPEN, all other checks having
passed in full3.
