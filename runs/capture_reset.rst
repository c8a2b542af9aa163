=============================================
Capture after a missed or late clk_fe reset
=============================================

This record covers the mend of the capture after a ``clk_fe`` reset that was
missed or landed late, the bench's run that shows the fault, and the new
layouts and sign-off runs of all five configurations built from the mended
RTL. Excerpts are kept under ``runs/capture_reset/``.

The fault
=========

The ``clk_fe`` side of the sample FIFO misses a reset when ``clk_fe`` is
stopped, and takes one up to two ``clk_fe`` edges after the core has left
reset when the pulse spans a single edge. Before the mend:

* the write pointer was two registers, binary and Gray, both reset only by
  the ``clk_fe`` reset, so after a missed reset they could disagree: FLUSH
  drained to the Gray value while the ``clk_fe`` side filled from the binary
  one, which either held ``full`` for good (no sample taken, ``OVERRUN`` set,
  the capture never ending) or moved the Gray value by several bits at once;
* FLUSH ended after four quiet ``clk_core`` cycles and had no view of a
  ``clk_fe`` reset still to come, so the write pointer could return to 0
  under a running capture.

The mend (commit 6a47c9f, ``rtl/acq_fe_fifo.sv`` and ``rtl/acq_capture.sv``)
keeps the write pointer in one Gray register, ends FLUSH only after three
flush requests toggled by the core and returned through a synchronizer on
each side have been answered, and keeps the sticky overrun flag in
``clk_core``. ``doc/plan.rst``, section "Capture", gives the argument: values
that the ``clk_fe`` side held at the start make up at most two answers, so
the third needs two ``clk_fe`` edges after the start, by which any pending
reset of that side has taken effect and its run level is low.

The bench's run fe_reset
========================

``test=fe_reset`` in ``tb/acq_tests.sv``, run by ``tests/fe_reset.sh`` with
``tests/fe_reset_probe.sv`` bound into the bench, starts the design from
poppy's random two-state state (one seed a run) in seven forms, each with the
capture start written in the first ``clk_cfg`` cycle after reset and
``clk_fe`` at 61.095 ns. Each run checks that the run level rises, and not
while ``clk_fe`` is stopped, that 24 snapshot words are consecutive samples
starting within five of the first offered after the rise, and that
``STATUS.OVERRUN`` and ``IRQ_STATUS.OVERRUN`` are 0
(``runs/capture_reset/fe_reset_before.txt``, ``fe_reset_after.txt``).

======================================  =====  ==================  ===========
Form                                    Runs   Before (a1237f6)    Mended
======================================  =====  ==================  ===========
power_up_clock_at_reset                 16     10 failed           0 failed
power_up_clock_after_start              16     10 failed           0 failed
power_up_clock_before_start             16     4 failed            0 failed
sync_asserted_clock_at_reset            16     9 failed            0 failed
sync_asserted_clock_after_start         16     10 failed           0 failed
reset_across_edge                       12     12 failed           0 failed
reset_across_edge_clock_stopped         12     12 failed           0 failed
All                                     104    67 failed           0 failed
======================================  =====  ==================  ===========

CI runs the first five seeds of each form (35 runs); on the RTL before the
mend 25 of those 35 failed, at least one in every form. The runs take 14 to
75 us of simulated time each; the whole check took 857 s with six runs at
once on an idle machine before the mend, and 1,414 s with three at once
beside layout runs after it.

Layouts of the mended RTL
=========================

All five configurations were built from the mended RTL on a clean clone
(``make release-layouts``, two streams at 8 threads). Three flow problems
came up, each mended by a scripted step:

* Outline. The mended netlist has 8,160.8 um2 of cells with scan flops, and
  the outline rule rounded the computed core one x step narrower: die
  115.884 um wide, under the limits' 115.98 um. Release 1.0's core is now
  fixed in ``flow/dawson_acq/setup.tcl`` at its freeze, 113.832 x 228.420 um
  (die 115.992 x 230.580 um), with a starting utilization of 0.5587 against
  the target of 0.56 (``runs/capture_reset/frozen_outline.rpt``).
* The kit update's ECO. Its incremental detailed route left 20 M2
  end-of-line violations at the scan and data pins of seven SDFHx1 flops;
  rerouting the 33 nets named by the router's report, or on those flops,
  left 20 each time. ``eco::route_violations`` now mirrors the named cells in
  place (R0 and MY share a footprint and a row) from its second round, which
  ended with no violation. The ECO changed 3,846 of 53,551 cells, 7.18%
  within the 8% limit, no banned master left, and 7 cells moved
  (``runs/capture_reset/eco_changes.rpt``, ``eco_route_rounds.txt``).
* The revision's clock. One flop, ``g_lane[7].u_lane.g_sum[9].value[20]``,
  read 75.8 ps of clock slew against the flow's 60 ps: its leaf net, driven
  by a BUFx10 four um away, was routed 25 um round over M5 to M7. The routed
  repair now moves a clock pin whose slew passes 95% of the limit onto a copy
  of its leaf buffer placed beside it (``eco::split_clock_sinks``); after
  that no clock pin passes 57 ps, and the worst in the revision is 50.0 ps
  (``runs/capture_reset/lp_clock_pins.rpt``). The first version named the
  new net like the buffer, which the sign-off's netlist reader refused; the
  net is now ``clock_split_N_clock`` (commit a10492b).

Both ECO steps act only where a violation or a slow pin is found: the
grade's and the derivative's repair and final DEFs were byte for byte the
same before and after the steps were added (MD5 782bd9aa and ec6c55bb for
the repair stage, f82ecaee and b92e9ec5 for the final DEFs). No earlier ECO
script or patch is retired: every ECO stage finds its objects by query and
ran on the new layouts.

The derivative keeps its fixed outline. Its floorplan report on the mended
netlist (``make l16``, ``outline.rpt`` and ``density_planned.rpt``) gives
7,060.0 um2 of cells with scan flops and a starting utilization of 56.03%,
against 7,061.9 um2 and 56.05% for the first synthesis (``runs/l16.rst``).
The boundary search put the boundary between the lanes column and the east
column at x = 88.1 um (88.2 um before), and the regions start at 29.9%,
46.8%, 63.7% and 64.1% of their free area (29.6%, 46.9%, 63.6% and 64.6%
before). The pins of the new layout, in the committed LEF of ``views/l16/``,
lie at 179.14 to 179.64 um for the front end and ``clk_fe`` (167.95 to
179.68 um before), 58.18 to 58.39 um for ``clk_core``, ``clk_cfg`` and
``rst_n`` (52.40 to 58.40 um), 88.13 to 99.10 um for AXI4-Lite and ``irq``
(88.23 to 108.81 um), 85.34 to 96.79 um for the result stream (85.35 to
96.83 um) and 53.38 to 92.47 um for the scan ports (53.28 to 92.47 um), on
the same edges. The plan's section "Derivative with 16 lanes" gives the new
figures alone.

Mutants of the mended RTL
=========================

The sign-off draws its mutants from the RTL, so the mended RTL gave a new
draw at the same seed. Runs cap-frozen to cap-lp read it alike
(``runs/capture_reset/mutants_not_caught.txt``, from ``mutants.csv`` of
cap-eco and cap-l16): 28 of 30 caught for release 1.0's databases, the
grade and the revision, 27 of 30 for the derivative, and 20 of 20 control
mutants in all. Outside the 30, the sign-off proved mutant 13 equivalent
(a bit of ``u_coherent.block_pass`` stuck at 0) and set aside mutant 15 (a
replica memory's ``ce`` stuck at 1 at the macro pin) and, for the
derivative, mutant 30 (a clock gate's test enable stuck at 0 at its cell
pin). The survivors:

* Mutant 21 (lane 19's code group bit 1 inverted) is release 1.0's mutant
  21, which no port shows (README, "What is closed and what is open").
* Mutants 28 and 32 of the derivative are its earlier survivors of the
  same numbers, stuck bits of ``u_code.window``, caught by
  ``tests/case_variants.sh`` (``runs/l16.rst``).
* Mutant 12 is new: ``rtl/acq_capture.sv`` line 122, bit 0 of the value that
  ``quiet_cycles`` takes when no start is accepted inverted. FLUSH's quiet
  count then steps 1, 3, and the run level rises after two quiet cycles in
  place of four. None of the ten sign-off runs shows it. The plan states
  the four quiet cycles ("Capture"), so the bench's run ``fe_reset`` now
  counts, through its probe, the ``clk_core`` cycles before each rise of the
  run level in which the capture stood in FLUSH with the third answer in,
  the FIFO empty and stopped and no start or stop, and fails below four
  (commit f484e9e). On a copy of the RTL with the mutant written in, one
  seed of each form failed in all seven forms ("run level rose ... after 2
  clk_core cycles ..."); on the mended RTL all seven passed, and so did all 104 runs of ``make
  fe-reset`` with the count (1,970 s, three at once beside a sign-off;
  ``runs/capture_reset/fe_reset_mutant12.txt``). The same 104 runs without
  that check all passed on the mutant (before commit f484e9e), so the
  earlier check of the first captured sample does not see it.

The sign-off's own mutant run still counts mutant 12 as a survivor: its
runs are the ten of ``design.json``, which do not include ``fe_reset``.

The revision's hold buffers
===========================

``make lp-hold-buffers`` on cap-lp's layout
(``runs/capture_reset/lp_route.hold_buffers.rpt`` and
``lp_repair.hold_buffers.rpt``, the flow's extraction at FF) counts 5,221
hold buffers: 3,362 behind the hold repairs of the clock-tree and route
stages, and 1,859 from the routed repair by class of end. Release 1.4's
layout (lp-rec2) had 3,913: 1,810 and 2,103. The target that release 1.4
set for the revision, at most 4,300 with hold at sign-off of at least
+10 ps, is missed by 921 buffers; hold at sign-off is +12.9 ps.

Where the difference comes from. The routed repair added about as many as
before (1,859 against 2,103) to bring ends from a worst of +10.2 ps to
the class margins; the route stage's database already held 1,552 more than
lp-rec's (``runs/lp/coh/rec_route.hold_buffers.rpt``). The clock-tree
stage's hold repair found 958 ends below its 10 ps margin and inserted
2,448 buffers (``cts/cts.log``, RSZ-0032). All four layouts of the mended
RTL carry a clock-tree stage repair of that size, 2,199 to 2,451 buffers
(frozen 2,293, grade 2,199, derivative 2,391, revision 2,451), and the
clock-tree stage's logs of the layouts before the mend were not kept, so
the stage's count before the mend is not known; by class, the dump
(927 buffers at the route stage against 113 in lp-rec), the snapshot
memories' inputs (264 against 28) and the noncoherent memory NC0 (221
against 102) took most of the increase. The clock pins of the coherent
memories COH0, COH2 and COH3 stand 18.1 to 27.3 ps after their launching
registers at SS (``runs/capture_reset/lp_memory_pins.rpt``) against 6.6 to
12.3 ps in lp-rec2. The cause of the larger clock-tree stage repair was not
traced further, and the revision's flow was not changed for it: the miss is
listed in the README and in the revision's targets table.

Sign-off runs
=============

The runs below were made on clean clones of the repository (``build/`` a
link to an empty folder, the locked limits beside them). The layouts come
from ``make release-layouts`` at commit d3e76ae; later commits change no
layout stage's input but the revision's (a10492b, the split clock net's
name), whose layout was built again on a second clone of a10492b. The
printed summaries are kept as ``runs/capture_reset/*_summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 8 8 8

   * - Run
     - Commit and command
     - Result
     - Setup SS
     - Hold FF
     - Power
   * - cap-frozen
     - d3e76ae, ``make signoff``
     - SIGNOFF FAIL: 28 pass, ``rebuilt`` 0 of 6 (views not yet committed); scan 39 of 39, proved, four-state 3 of 3, banned 6.60% reported
     - +31.5 ps
     - +10.1 ps
     - 73.15 mW
   * - cap-eco
     - d3e76ae, ``make signoff``
     - SIGNOFF FAIL: 29 pass, ``rebuilt`` 0 of 6; scan 39 of 39, proved to the frozen netlist, four-state 3 of 3, banned 0
     - +15.8 ps
     - +8.9 ps
     - 73.25 mW
   * - cap-views
     - f33a286, ``signoff run ... --only rebuilt,lock``
     - ``rebuilt`` 6 of 6 and ``lock`` passed for each database against the committed views
     - (none)
     - (none)
     - (none)
   * - cap-g11
     - f33a286, ``make signoff-g11``
     - SIGNOFF PASS, 29 pass; scan 39 of 39, proved, four-state 3 of 3, banned 0
     - +21.8 ps
     - +11.7 ps
     - 80.57 mW
   * - cap-l16
     - d3e76ae (f33a286 from 16 s in), ``make signoff-l16``
     - SIGNOFF FAIL: 28 pass, ``routing`` error (its router killed, -9, when memory ran out beside a second sign-off); scan 34 of 34, proved, four-state 3 of 3; stopped before the banned count
     - +39.7 ps
     - +11.8 ps
     - 72.48 mW
   * - cap-l16b
     - f33a286, ``make signoff-l16``, alone
     - SIGNOFF PASS, 29 pass; scan 34 of 34, proved, four-state 3 of 3, banned 0
     - +39.7 ps
     - +11.8 ps
     - 72.48 mW
   * - cap-lp0
     - f33a286, ``make signoff-lp``
     - stopped: the split clock pin's buffer and net shared a name, which the netlist reader refused (rtl, structure, crossings, equiv, power and ir errors; parasitics failed)
     - (none)
     - (none)
     - (none)
   * - cap-lp
     - a10492b, ``make signoff-lp``
     - SIGNOFF PASS, 29 pass; scan 39 of 39, proved, four-state 3 of 3, banned 0
     - +31.6 ps
     - +12.9 ps
     - 36.74 mW

The derivative's second run, alone, is cap-l16b. Release 1.0's two
databases failed ``rebuilt`` alone in cap-frozen and cap-eco; it passed in
cap-views, and release 1.5's runs rel15-frozen and rel15-eco, with the
committed views, ended SIGNOFF PASS (``runs/release.rst``). The bench's ten runs took 53 to 65 s in these runs, over the 40 s
that the bench check names (a note, not a failure), on a machine shared
with other runs. Setup at SS in the revision is +31.6 ps (lp-rec2: +116.5
ps); its hold buffers are counted in the section "The revision's hold
buffers" above.
