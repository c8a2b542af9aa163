=============================
Dawson-ACQ review findings
=============================

.. sectnum::

Status of the findings
======================

Each finding of the design review of the architecture plan is tracked in the
following table until the test or run that shows its fix has passed. A row
stays open until then, and a closed row names the run that closed it. The
fixes are specified in "Dawson-ACQ design specification" and "Dawson-ACQ
interface".

.. list-table::
   :header-rows: 1
   :widths: 6 20 28 26 20

   * - ID
     - Failing case
     - Fix as built
     - Test or run
     - Status
   * - DR-1
     - Lane sums, clocked only through the group decode gate, were never
       cleared, kept adding in the stall and missed reset.
     - Each sum's gate is enabled by (group decode AND sample valid) OR
       (lane clear) OR reset, and a clear or reset loads zero. A lane is
       cleared at its dump and in the clearing stall that starts every
       dwell.
     - ``test=reset``, from random and all-ones start states and with a
       reset in mid-dwell, on RTL and netlist. The RTL assertion that no sum
       changes in a stall cycle except by its lane's clear, in every bench
       run.
     - closed: ``test=reset`` and every other bench run pass on the RTL, and all ten runs pass on the synthesized and routed netlists from three random starts and from all ones (sign-off gatesim, run full2, commit eb5eee1)
   * - DR-2
     - A dwell's first read-modify-write added to a cell's old or power-up
       value.
     - The first coherent block of each pass writes the cell without the
       add. The peak lists and sums are cleared at the start.
     - ``test=dwell2``, two dwells on different satellites checked cell by
       cell, also from an all-ones start state.
     - closed: ``test=dwell2`` passes on the RTL and on both netlists, including the all-ones start (run full2)
   * - DR-3
     - The sizing rule picked 17 lanes, which the groups of four, the dual
       pairs and the four-cell words cannot take.
     - ``LANES`` is limited to 12, 16 and 20 by an elaboration check.
     - ``tests/lanes.sh``. Elaboration at 17 must fail, and 12 and 20 must
       elaborate and pass a short bench run.
     - closed: ``tests/lanes.sh`` gives 8 passed, 0 failed (continuous-integration rehearsal at commit 7afa912)
   * - DR-4
     - 32 chains of 400 flops cannot hold about 12,900 flops at 20 lanes.
     - ``SCAN_CHAINS`` is the sum over the domains of ceil(flops / 400)
       plus one, fixed at RTL freeze.
     - The scan stitching report (no chain above 400 flops or across
       domains) and the scan shift simulation through every chain.
     - closed: 39 chains, longest 388 flops, one clock domain each (``finish.chains.rpt``), and ``tools/scan_shift.sh`` passes all 39 chains on the routed netlist (commit eb5eee1 layout)
   * - DR-5
     - The next dwell rebuilt the peak list while ``res_ready`` held the
       previous dwell's records.
     - A start is refused with SLVERR while a dwell is busy or its results
       are pending.
     - ``test=backpressure``, with ``res_ready`` low for longer than a pass
       while the next start is written, and every record of both dwells
       checked.
     - closed: ``test=backpressure`` passes on the RTL and on both netlists (run full2)
   * - DR-6
     - The lane column under a full-width north strip started at 70 to 73%
       in a block whose average is 56%.
     - Lanes and spine run the full core height, the replica memories and
       code unit sit above the snapshot memories, and the AXI4-Lite
       registers in the north-east corner. No region starts above 65%.
     - The floorplan's region density report at the first placement.
     - closed: no region starts above 64.1% of its free area (``density_planned.rpt``, commit eb5eee1); measured on row area the east region starts at 68.1%
   * - DR-7
     - A central dump multiplexer put 768 wires through each cut of the
       spine.
     - Two chains of group registers carry one 384-bit bus each per cut,
       and the coherent memories sit beside the combiner, off the chains.
     - The global-route congestion map of the spine at the first
       placement, and the lane 0 latency assertion (coherent write by edge
       7) in every bench run.
     - closed: global route with no overflow and zero router violations (commit eb5eee1), congestion map in ``runs/layout/congestion.png``, and the lane 0 write assertion held in every bench run

Speed grade findings
====================

The findings of the review of the 1.1 GHz grade's plan are tracked in the
following table. The fixes are specified in "Dawson-ACQ design
specification", section "Speed grade 1.1 GHz".

.. list-table::
   :header-rows: 1
   :widths: 6 20 28 26 20

   * - ID
     - Failing case
     - Fix as built
     - Test or run
     - Status
   * - DR-G1
     - At 0.909 ns the bench's 1 ps clock would miscount a pass.
     - ``clk_core`` 0.908 ns in ``design_g11.json`` and
       ``constraints/g11/``; the sign-off appends ``+period_ns=0.908`` to
       every bench run.
     - The workload run's pass cycles and the goal ``pass_time_ns``.
     - closed: 17,664 cycles, 16,039 ns at most 16,039 (runs g11_try2, g11-rec and rel11-g11)
   * - DR-G2
     - The planned register levers need a 38th chain and more area than
       the outline holds.
     - No combiner register stage; the combiner's carry is a Kogge-Stone
       network in its stage. The one-hot select is left out.
     - Flops per clock, starting utilization and region density at the
       first synthesis, checked by the project's scripts.
     - closed: 14,332 ``clk_core`` flops in 37 chains, 56.49% at the start, at most 64.5% in a region (``make g11``)
   * - DR-G3
     - A parameter cannot select the grade's RTL in the sign-off, and a new
       generate block would rename release 1.0's registers.
     - The define ``ACQ_G11``; release 1.0's text unchanged after
       preprocessing.
     - The grade's ``rtl`` and ``equiv`` checks, and release 1.0's rebuild.
     - closed: ``rtl`` and ``equiv`` pass (runs g11-rec and rel11-g11); release 1.0's final DEF files rebuilt byte for byte and signed off again by ``make release`` of commit 7537de7 (runs rel11-frozen and rel11-eco), and by ``make finish eco`` of commit 6b800c1

Derivative findings
===================

The finding of the review of the 16-lane derivative's plan is tracked in the
following table. The fix is specified in "Dawson-ACQ design specification",
section "Derivative with 16 lanes".

.. list-table::
   :header-rows: 1
   :widths: 6 20 28 26 20

   * - ID
     - Failing case
     - Fix as built
     - Test or run
     - Status
   * - DR-L1
     - The planned 109.4 x 218.7 um core is not the one that the floorplan
       script builds: its least core height, 220.6 um, binds at 16 lanes,
       and a core fixed at 218.7 um would leave a 10.1 um west gap, under
       the 12 um front-end band.
     - The outline is the one that the script computes from the
       derivative's own first synthesis, fixed at its freeze in
       ``flow/dawson_acq/l16.tcl``.
     - The derivative's floorplan report: core, die, west gap and the
       starting density of each region.
     - closed: core 108.648 x 220.860 um, die 110.808 x 223.020 um, west gap 12.26 um, regions at most 64.6% (east) at the start (``make l16``, run l16-pass1)

Low-power revision findings
===========================

The finding of the review of the low-power revision's plan is tracked in the
following table. The fix is specified in "Dawson-ACQ design specification",
section "Low-power revision".

.. list-table::
   :header-rows: 1
   :widths: 6 20 28 26 20

   * - ID
     - Failing case
     - Fix as built
     - Test or run
     - Status
   * - DR-P1
     - The kit's smallest clock gate, which ``acq_clock_gate`` uses, cannot
       drive a memory clock pin's 25 fF within the sign-off's 60 ps of
       clock-pin slew at TT, and the clock-tree script found memory pins
       only on the clock nets, so a pin behind a gate would get no leaf and
       no place on the register tree.
     - Each memory gate drives its pin through a ``BUFx16f`` leaf beside
       the pin. The clock-tree script's memory step finds memory pins behind
       their gates, takes each gate off the clock net before the tree is
       built, then hangs it one level above the register leaves, beside its
       pin, with the leaf at the leaves' level, and marks the gate's output
       as a clock net; on release 1.0's netlists it finds no such pin.
     - Each memory pin's slew at SS and TT and its arrival against the
       registers that launch into and capture from it
       (``flow/scripts/memory_clocks.tcl``, ``make lp-memory-pins``), behind
       the tree and on the final database; the sign-off's ``clocks`` check.
     - closed: memory pins at 22.0 to 25.2 ps of slew at SS and 15.8 to 19.0
       ps at TT, -6.5 to +29.5 ps from their launching registers at SS on
       the final database of run lp-rec; ``clocks`` passes (runs lp-pass1
       and lp-rec)
