==========================================
Run record: full2, sign-off of frozen RTL
==========================================

The whole sign-off run ``signoff run signoff/dawson_acq.toml --record --out
build/signoff/full2`` judged the layout that ``make finish`` built at commit
eb5eee1, the first with the RTL frozen at 5f2bfa3. It ended SIGNOFF FAIL
with 26 checks passed and two failed. The summary is in
``full2/summary.txt``, the worst path per mode and corner in
``full2/paths.rpt`` and the IR drop in ``full2/ir.txt``.

Failures
========

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.448 % (at most 3), 59.1 mV at u_coherent.g_memory[3].u_memory.u_macro
           fail drop/VSS: 8.1646 % (at most 3), 57.2 mV at u_coherent.g_memory[3].u_memory.u_macro

Diagnosis
=========

Timing repair of the reset's 1.0 ns maximum delay split the ``rst_n`` port
net and left the ``clk_fe`` reset synchronizer on the bare port, bypassing
the port buffer that placement had added.

Memory power is 64.0 mW of the block's 73.5 mW, because sign-off adds the
memories' Liberty power to the specification's estimated loads. Each coherent
register file then carries 6.5 mW on a 6.08 x 16.8 um footprint, fed through
the one 0.12 um M5 strap that crossed its M4 supply pins at a 5.4 um pitch.
The four register files dropped 53 to 59 mV; the worst standard cell dropped
26 mV (3.7%).

Fix
===

Commit 7c87d07 keeps the ``rst_n`` port net out of timing repair, halves the
M5 strap pitch to 2.7 um and doubles the M6 straps to 0.576 um. The next run,
full3, judged that layout.
