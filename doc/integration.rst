==============================
Dawson-ACQ chip integration
==============================

.. sectnum::
   :depth: 2

Block and views
===============

``dawson_acq`` is the GNSS acquisition correlator bank, a flat block on ASAP7
built with ``LANES`` = 20 and ``SCAN_CHAINS`` = 39. Its function, registers
and result records are given in "Dawson-ACQ design specification" and
"Dawson-ACQ interface".

The Makefile has no separate hand-off target. The views are built by the
flow's final stage, ``make finish``, which is also the default target. The
views and their state are given in the following table.

==================  =========================================  ===============
View                File                                       State
==================  =========================================  ===============
GDS                 ``build/dawson_acq/finish/finish.gds``     Built.
DEF                 ``build/dawson_acq/finish/finish.def``     Built.
Netlist             ``build/dawson_acq/finish/finish.v``       Built.
Database            ``build/dawson_acq/finish/finish.odb``     Built.
SDC                 ``constraints/func.sdc``, ``shift.sdc``    One per mode.
LEF, Liberty, SPEF  None                                       Not written by
                                                               the flow yet.
==================  =========================================  ===============

The netlist leaves out the tap and filler cells. The kit has no layouts of
its memories, so they stay empty cells in the GDS and are taken as black
boxes by their LEF. Both SDC files source the sign-off SDC helpers for the
procedure ``at_mean_arrival``, which sets each budget against the mean clock
arrival at the registers once the clock tree exists.

Ports
=====

The floorplan script places the port groups on the edges below, with pins on
M4 on the west and east edges and on M5 on the north and south edges. The
budgets are the minimum and maximum external delay in the functional
mode ``func``. They count from the mean arrival of the named clock at the
block's registers, except the front-end inputs, whose budget counts from
``clk_fe`` at the pin because the front end launches the samples with
``clk_fe``. Inputs are assumed driven by the cell named, and outputs are
assumed to drive a 4.0 fF load, a neighbouring block's input pin and wire.
Output ports are driven from registers, through at most a gate with the
domain's reset. In the shift mode ``shift`` each data port has a budget of
0 to 4.0 ns against its clock.

The west edge carries the front-end ports, given in the following table.

=============  ===  =====  ==========  ===========  =====================
Port           Dir  Width  Clock       Budget (ns)  Driver or load
=============  ===  =====  ==========  ===========  =====================
``clk_fe``     in   1                               ``BUFx4_ASAP7_75t_R``
``fe_valid``   in   1      ``clk_fe``  0 to 24.0    ``BUFx2_ASAP7_75t_R``
``fe_i``       in   2      ``clk_fe``  0 to 24.0    ``BUFx2_ASAP7_75t_R``
``fe_q``       in   2      ``clk_fe``  0 to 24.0    ``BUFx2_ASAP7_75t_R``
=============  ===  =====  ==========  ===========  =====================

On the north edge, ``clk_core``, ``clk_cfg`` and ``rst_n`` sit at the middle
and the AXI4-Lite ports and ``irq`` toward the east, as given in the
following table.

=================  ===  =====  ===========  ===========  =====================
Port               Dir  Width  Clock        Budget (ns)  Driver or load
=================  ===  =====  ===========  ===========  =====================
``clk_core``       in   1                                ``BUFx4_ASAP7_75t_R``
``clk_cfg``        in   1                                ``BUFx4_ASAP7_75t_R``
``rst_n``          in   1      async        Section 4    ``BUFx2_ASAP7_75t_R``
``s_axi_awaddr``   in   16     ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_awvalid``  in   1      ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_awready``  out  1      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_wdata``    in   32     ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_wstrb``    in   4      ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_wvalid``   in   1      ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_wready``   out  1      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_bresp``    out  2      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_bvalid``   out  1      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_bready``   in   1      ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_araddr``   in   16     ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_arvalid``  in   1      ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``s_axi_arready``  out  1      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_rdata``    out  32     ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_rresp``    out  2      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_rvalid``   out  1      ``clk_cfg``  0 to 0.9     4.0 fF
``s_axi_rready``   in   1      ``clk_cfg``  0 to 0.9     ``BUFx2_ASAP7_75t_R``
``irq``            out  1      ``clk_cfg``  0 to 0.9     4.0 fF
=================  ===  =====  ===========  ===========  =====================

The east edge carries the result stream, given in the following table.

=============  ===  =====  ============  ===========  =====================
Port           Dir  Width  Clock         Budget (ns)  Driver or load
=============  ===  =====  ============  ===========  =====================
``res_valid``  out  1      ``clk_core``  0 to 0.45    4.0 fF
``res_ready``  in   1      ``clk_core``  0 to 0.45    ``BUFx2_ASAP7_75t_R``
``res_data``   out  64     ``clk_core``  0 to 0.45    4.0 fF
``res_last``   out  1      ``clk_core``  0 to 0.45    4.0 fF
=============  ===  =====  ============  ===========  =====================

The south edge carries the scan ports, given in the following table. Each
scan input and output takes the clock of its chain's domain, which the
constraints find by tracing the chain.

==============  ===  =====  ============  ===========  =====================
Port            Dir  Width  Clock         Budget (ns)  Driver or load
==============  ===  =====  ============  ===========  =====================
``scan_en``     in   1      ``clk_core``  0 to 0.45    ``BUFx2_ASAP7_75t_R``
``scan_in``     in   39     Per chain     0 to 0.45    ``BUFx2_ASAP7_75t_R``
``scan_out``    out  39     Per chain     0 to 0.45    4.0 fF
==============  ===  =====  ============  ===========  =====================

Clocks
======

The block has three clocks, given in the following table. The constraints
assume a 50% duty cycle on each, and the design has no falling-edge
registers.

============  =========  =========  ==========================================
Clock         ``func``   ``shift``  Source and relation
============  =========  =========  ==========================================
``clk_core``  1.000 ns   10.0 ns    The chip's clock unit.
``clk_cfg``   2.000 ns   10.0 ns    Divided from ``clk_core`` by the chip's
                                    clock unit. Timed as synchronous with
                                    ``clk_core``.
``clk_fe``    61.095 ns  10.0 ns    16.368 MHz from the front end,
                                    asynchronous to both.
============  =========  =========  ==========================================

Paths between ``clk_cfg`` and ``clk_core`` are timed in both directions as
single-cycle paths of one ``clk_core`` period, in both modes. Paths between
``clk_fe`` and ``clk_core`` pass through two-flop synchronizers, with the
sample FIFO's pointers in Gray code. Each is bounded by a maximum delay of
1.0 ns with clock latency ignored, and hold is not checked on them. Inside
the block, the clock tree delays the root of ``clk_cfg`` until its mean
latency matches that of ``clk_core`` within 20 ps.

The chip's clock unit must guarantee the following:

* the rising edges of ``clk_cfg`` coincide with every other rising edge of
  ``clk_core`` at the block's pins, from the first edge on,
* in the shift mode, all three clocks run at the shift period, with
  ``clk_core`` and ``clk_cfg`` in phase,
* each clock port is driven as strongly as ``BUFx4_ASAP7_75t_R``.

The constraints give no clock a source latency. Any difference between the
arrivals of ``clk_core`` and ``clk_cfg`` at the pins, and any jitter, is
covered only by the clock uncertainty of 30 ps for setup and 10 ps for hold.

Reset
=====

``rst_n`` is active low and asynchronous at the port. It reaches one
two-flop reset synchronizer per clock domain, and all other registers use
their domain's reset synchronously. The path from ``rst_n`` to the first stage
of each synchronizer has the maximum delay bound of section 3, with no hold
check.

``rst_n`` must stay low for at least 6 ns, three ``clk_cfg`` periods, with
``clk_core`` and ``clk_cfg`` running. A shorter pulse is outside the
specification. After ``rst_n`` rises, ``clk_core`` logic runs its first
normal cycle on the third or fourth ``clk_core`` edge, and ``clk_cfg`` logic
on the third or fourth ``clk_cfg`` edge. The AXI4-Lite slave raises no READY
until both domains have left reset, so the bus master needs no knowledge of
this order. ``res_valid`` and ``irq`` stay low in reset. Memory contents are
kept through a reset.

The ``clk_fe`` domain resets only when the pulse spans a ``clk_fe`` edge
with ``clk_fe`` running, so a stopped ``clk_fe`` always misses the reset.
This is harmless by design. The core drains the sample FIFO before each
capture, and a capture started while ``clk_fe`` is stopped waits in FLUSH
until ``clk_fe`` runs. Until the ``clk_fe`` side sees the capture run level
low, ``STATUS.FE_RUNNING`` and ``STATUS.OVERRUN`` show the state it kept.

Scan
====

The block is full scan with 39 chains of at most 400 flops. No chain mixes
clock domains, and no chain ends on the first stage of a synchronizer or on
a FIFO entry. Flops are swapped for scan flops after the floorplan, stitched
by location after global placement and reordered behind the clock tree.
Later stages keep that order.

``scan_en`` selects the scan input of each scan flop and drives the test
enable of each clock gate, so a high ``scan_en`` holds every clock gate
open. It is low in functional operation. The tester shifts on all three clock
ports at 100 MHz. Each constraint file holds ``scan_en`` constant, so its
change between shift and capture is not a timed path.

The flow writes the chain report ``build/dawson_acq/cts/chains.rpt`` with one
order file per chain in ``build/dawson_acq/cts/chains/``. The report gives
each chain's domain, flop count, ports and output parity, and the order
files give each flop's parity, since each scan flop drives an inverted
output. Chains are matched to port pairs in west-to-east order, so the ports
that carry the ``clk_cfg`` and ``clk_fe`` chains follow placement and are
read from the chain report of the signed-off database.

Power
=====

Supply feed
-----------

The block has one supply pair, VDD and VSS. Static IR drop is judged with
the chip's flip-chip bumps as the only sources, and the specification's
limit is 3% per rail for the whole block. Each rail has one bump on a 50 um
pitch, and each bump is a 16 um pad on the M9 straps. The rails interleave
by half a pitch, with VDD bump centres at (25 + 50i, 25 + 50j) um and VSS
bump centres at (50 + 50i, 50 + 50j) um, for each pad that lies wholly on
the die. A pad feeds each M9 strap of its net whose centre line lies within
the pad, at three points 6 um apart. ``signoff/dawson_acq.toml`` lists the
resulting source points, 36 for VDD from eight bumps and 24 for VSS from
eight bumps. They hold for any die 108 to 132 um wide and 208 to 232 um
tall, which includes the measured die of section 8.

Grid
----

The grid runs from the rails to an M8 and M9 mesh, as given in the
following table. The M5 straps also cross the memories and land on their M4
power pins. Signals use M1 to M7 only, and M8 and M9 carry power only.

======  =====================  ==========  ==========
Layer   Use                    Width (um)  Pitch (um)
======  =====================  ==========  ==========
M1, M2  Rails along the rows   0.018       0.54
M5      Straps                 0.120       5.40
M6      Straps                 0.288       10.80
M7      Straps                 0.544       10.80
M8      Mesh, horizontal       1.600       10.80
M9      Mesh, vertical         1.600       10.80
======  =====================  ==========  ==========

The M9 straps alternate by net. VSS strap centres lie at 5.08 + 10.8k um and
VDD strap centres at 7.88 + 10.8k um from the die's west edge.

Memory loads
------------

The memory power figures used for IR drop are given in the following table.
They are estimates, because the kit's memory views are typical-only.

=====================  =========  =============  =========
Memory                 Instances  Per instance   Total
=====================  =========  =============  =========
``fakeram7_2048x39``   2          4.0 mW         8.0 mW
``fakeram_256x64``     2          2.5 mW         5.0 mW
``fakeram_256x128``    2          4.0 mW         8.0 mW
``fakeregfile_32x46``  4          1.0 mW         4.0 mW
All memories           10                        25.0 mW
=====================  =========  =============  =========

Kit update
==========

A late kit release makes two changes:

* it bans the xp33 strength of the four-input AOI and OAI cells AOI22,
  AOI31, OAI22, OAI31, A2O1A1I and O2A1O1I in the R, L and SL flavours,
* it raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7.

The frozen database is closed on the stock kit. The block is then taken
through the update by an ECO that starts from the frozen routed database,
replaces each banned instance, repairs timing under the new capacitance and
reroutes incrementally. The ECO must leave no banned instance, meet the
targets under the new capacitance, stay equivalent to the frozen netlist and
change at most 8% of the instances. It yields its own set of the views of
section 1, for a chip built on the updated kit. The flow has no ECO stage
yet, so these views are pending. The banned cells make up 9.5% of standard
cells (4,249 of 44,514) in the synthesis stage report and 8.0% (4,007 of
49,840) in the placement stage report.

Measured figures
================

The figures below come from the whole sign-off run full3 on the layout that
``make finish`` built at commit 7c87d07, and from that build's stage reports.
They are given in the following table.

==================================  ===========================  ============
Figure                              Value                        Source
==================================  ===========================  ============
Die, width x height                 115.992 x 230.580 um         full3
Core, width x height                113.832 x 228.420 um         full3
Utilization at the start            55.99%                       Floorplan
Standard cells, routed              53,146 with taps and fill    Final stage
Scan flops                          14,752 in 39 chains          Final stage
Longest scan chain                  388 flops                    Final stage
Mean latency of ``clk_core``        314.9 ps SS, 194.1 ps FF     Final stage
Mean latency of ``clk_cfg``         308.0 ps SS, 189.2 ps FF     Final stage
Mean latency of ``clk_fe``          158.3 ps SS, 100.4 ps FF     Final stage
``clk_core`` less ``clk_cfg``       7.0 ps SS, 4.9 ps FF         Final stage
Worst setup slack, ``func`` SS      37.7 ps                      full3
Worst hold slack, ``func`` FF       6.7 ps                       full3
Static IR drop, VDD and VSS         5.11% and 5.13%, limit 3%    full3
Block power, workload at TT         73.4 mW, memories 64.0 mW    full3
==================================  ===========================  ============

The IR drop is worst at the four coherent register files. Their power in the
figure is their Liberty power plus the specification's 1 mW each, so it is
an estimate, as is every memory figure. The pin positions stand in the final
stage's DEF, on the edges given in section 2.

The memory origins and orientations are those set by
``flow/dawson_acq/floorplan.tcl`` and stand in the final stage's DEF.
