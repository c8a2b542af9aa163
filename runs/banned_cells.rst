==========================================
Run record: cells that the kit update bans
==========================================

Cause
=====

The first synthesis at 20 lanes (``make synth`` on the RTL before commit
5f2bfa3) held 9,384 xp33 four-input AOI/OAI cells out of 45,476, or 20.6%.
After placement the share was 17.1%. The late kit update bans these cells,
and its ECO may change at most 8% of instances, timing repair included. The
count by unit pointed at two-term AND-OR logic: the lanes' 16:1 read
multiplexers (3,823 cells), the code unit's group read and hold
multiplexers (1,716), the dump's lane select and chain-head select (1,229),
the noncoherent unit (873) and the peak list (608). Synthesis maps every such
pair to the smallest cell, AOI22xp33 or OAI22xp33, because it takes the
register's inverted output directly.

Fix
===

Writing the multiplexers as ``case``, ``?:`` trees, indexed reads or one-hot
AND-OR gave the same netlist within 0.5%, because synthesis normalizes them.
Two changes moved the count, and neither bars a cell:

* Commit 5f2bfa3 builds the lane read, the dump select, the code unit's
  group read and the peak record read from kept three-term parts, which map
  to six-input cells (AO332, OAI322 and similar). Each changed module was
  proved equal to its previous RTL.
* Commit eb5eee1 leaves pin load out of the synthesis cell choice and
  synthesizes at high effort, so that the xp5 twins, of equal area, are
  taken as often as the xp33 cells.

Figures
=======

The share of banned cells is given in the following table.

=============================  ==========  =========  ==========
Build                          Synthesis   Placement  Routed
=============================  ==========  =========  ==========
First synthesis, 20 lanes      20.6%       17.1%      not built
Kept parts (5f2bfa3)           9.5%        8.0%       7.4%
Kept parts and settings        5.8%        7.8% SLVT  6.6%
=============================  ==========  =========  ==========

The routed figure is ``python3 flow/scripts/count_banned.py
build/dawson_acq/finish/finish.v`` after ``make finish`` at commit eb5eee1.
Inferred clock gating would bring the placed share to about 5.1% in a trial
on a copy of the build, but it adds 350 clock gates beyond those that the
specification lists and needs their test enables on ``scan_en``; it was not
taken. The target of about 5% stays open in ``signoff/pending``.
