=========================
Dawson-ACQ design review
=========================

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its
budgets. Findings DR-1 to DR-7 came from that review. Findings DR-8 to DR-13
came from a second reading of the plan after it had been changed. The fixes
are part of the specification, and "Dawson-ACQ review findings" tracks the
runs that show them. The findings are listed in the following table, each
with the result of its test. Bench runs were judged by the whole sign-off run
full2 on the RTL and on both netlists (layout at commit eb5eee1).

.. list-table::
   :header-rows: 1
   :widths: 6 26 14 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - Lane sums are never cleared, keep adding in the stall and miss reset.
     - High. Every segment's correlations are wrong.
     - Gate enable includes the lane's clear and reset, which load zero.
       Lanes are cleared at the dump and at each dwell start.
     - ``test=reset`` and the stall assertion (passes).
   * - DR-2
     - Noncoherent cells start from an earlier dwell's or power-up values.
     - High. Stale cells become false peaks.
     - The first block of each pass writes the cell without the add.
     - ``test=dwell2`` (passes).
   * - DR-3
     - The sizing rule picks 17 lanes, which the structure cannot take.
     - Medium. Caught before RTL, but it breaks the dump and the cell
       words.
     - ``LANES`` is 12, 16 or 20, checked at elaboration.
     - ``tests/lanes.sh`` (passes).
   * - DR-4
     - 32 chains of 400 flops are too few at 20 lanes.
     - High. The chain length limit fails.
     - ``SCAN_CHAINS`` follows the flop count per domain, plus one chain.
     - Scan stitching report and shift simulation (passes).
   * - DR-5
     - The next dwell overwrites results held back by ``res_ready``.
     - High. Wrong records leave under a valid header.
     - No start while results are pending.
     - ``test=backpressure`` (passes).
   * - DR-6
     - The lane column starts at 70 to 73% against a 56% average.
     - High. The densest region carries the dump bus.
     - Lanes and spine run the full height, and no region starts above 65%.
     - Region density report (passes).
   * - DR-7
     - A central dump multiplexer puts 768 wires through each spine cut.
     - Medium. The spine's lower metal is nearly full.
     - Two group register chains of 384 bits each.
     - Congestion map and the lane 0 latency assertion (passes).
   * - DR-8
     - The kit update's ECO may need to replace more than 8% of the cells,
       because the lane read multiplexers and the dump group registers map
       to many small four-input AOI cells.
     - High. The limit is fixed and the design is frozen by then.
     - The instances that the update will ban are counted before RTL freeze
       and held to about 5% of cells through the multiplexer structure in
       RTL and synthesis.
     - ``flow/scripts/count_banned.py``: 20.6% at the first synthesis,
       5.8% of the synthesized and 6.6% of the routed netlist at commit
       eb5eee1, 6.39% of the routed netlist of run full4; the 5% target was
       not met. Closed by the ECO's measured changed share: 3,697 of 53,632
       standard cells, 6.89% against the 8% limit, no banned instance left
       (``flow/scripts/eco_changes.py``, run eco1, SIGNOFF PASS).
   * - DR-9
     - A dwell start written while results are pending could run later with
       the next dwell's code and settings.
     - High. Results would be computed with the wrong settings.
     - The start is refused with SLVERR while busy or pending. An accepted
       start has copied the settings before its write response, and it names
       its replica bank and snapshot.
     - ``test=axi`` and ``test=backpressure`` (passes).
   * - DR-10
     - No rule says which snapshot a dwell uses or when its memory is free,
       so a capture can overwrite the snapshot being replayed.
     - High. The dwell's samples change without notice.
     - The start names its snapshot. A capture names its target and is
       refused while that memory is the running dwell's snapshot.
     - ``test=axi`` (passes).
   * - DR-11
     - A short reset can miss ``clk_fe``, or reach it only after the core
       has left reset, and leave the FIFO pointers inconsistent or reset
       the write pointer under a running capture.
     - High. Stale or dropped samples, or a capture that never ends, after
       a reset with ``clk_fe`` stopped, slow or not yet started.
     - ``rst_n`` must stay low for three ``clk_cfg`` periods, which resets
       ``clk_core`` and ``clk_cfg``. The write pointer is one Gray register,
       so every value it holds is a pointer. FLUSH ends only after the
       ``clk_fe`` side has answered three flush requests, the third through
       ``clk_fe`` edges after the start, so any pending reset of that side
       has taken effect, run_fe is low and the pointer stands still; the
       core drains the FIFO up to it. The overrun flag is kept in
       ``clk_core`` and cleared at each start.
     - ``test=reset`` with ``clk_fe`` stopped, and ``test=fe_reset``
       (``tests/fe_reset.sh``): power-up with random flop values and
       ``clk_fe`` stopped through the reset, and a pulse across one
       ``clk_fe`` edge after a capture, each with the capture start in the
       first ``clk_cfg`` cycle after reset; each run also counts the
       ``clk_core`` cycles in FLUSH with the third answer in and the FIFO
       quiet before the run level rises, which must be four (passes).
   * - DR-12
     - A quick stop and restart of a capture is invisible to ``clk_fe``.
     - Medium. The new snapshot can start with stale samples.
     - The synchronized run level returns as an acknowledge, the sample
       counter is in ``clk_core``, and a capture starts only after the
       acknowledge is low and the FIFO empty.
     - ``test=fe_real`` (passes).
   * - DR-13
     - Pulses from ``clk_cfg`` in consecutive cycles merge into one.
     - High. A command is lost although its write returns OKAY.
     - Every event from ``clk_cfg`` to ``clk_core`` is a toggle.
     - ``test=axi`` with back-to-back writes (passes).

Speed grade findings
====================

The plan of the 1.1 GHz grade (specification, "Speed grade 1.1 GHz") was
reviewed against the grade's limits, the requirements and release 1.0's
reports and bench, for faults against the budgets at the new clock. The
findings are listed in the following table, each with the result of its
test in the grade's runs (``runs/g11.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 26 14 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-G1
     - The bench's clock waits half a period in 1 ps steps, so 0.909 ns runs
       as 0.910 ns while the cycle count divides by 0.909: a pass reads
       17,683 cycles and 16,074 ns.
     - High. The pass-length assertion and the throughput goal fail.
     - ``clk_core`` is 0.908 ns, ``clk_cfg`` 1.816 ns, the maximum delays
       0.908 ns; the pass limit is 16,039 ns.
     - The workload run at ``+period_ns=0.908`` prints 17,664 pass cycles,
       16,039 ns by the sign-off's goal (runs g11_try2, g11-rec and
       rel11-g11, passes).
   * - DR-G2
     - A registered one-hot select (240 flops) and a combiner register stage
       (about 400) need a 38th ``clk_core`` chain and start at about 57.6%,
       beyond the 39 fixed scan ports.
     - High. The scan ports and the outline are fixed.
     - No combiner register stage: a parallel-prefix carry in the existing
       stage. The flop and area room is checked at the first synthesis.
     - 14,752 flops in 39 chains, 56.49% at the start, densest region
       64.5% (``scan_plan.rpt``, ``floorplan.utilization.rpt``,
       ``density_planned.rpt``, passes). The one-hot select was tried and
       left out (run g11-select).
   * - DR-G3
     - The sign-off elaborates from the design file without parameters, and
       a new generate block renames release 1.0's registers.
     - High. The grade's proofs or release 1.0's rebuild would fail.
     - The define ``ACQ_G11``, set by ``design_g11.json`` and the grade's
       flow settings only; release 1.0's text preprocesses unchanged.
     - The grade's ``rtl`` and ``equiv`` pass (runs g11-rec and
       rel11-g11); ``make release`` of commit 7537de7 rebuilds release
       1.0's final DEF files, MD5 44b5cd99 and 97376e4d, and signs both
       databases off (runs rel11-frozen and rel11-eco), as ``make finish
       eco`` of commit 6b800c1 rebuilt them (clean checkouts, passes).
