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

Release 1.0 hands over the views of both databases as built from commit
a7adc1a (section 11); release 1.1, commit 7537de7, hands over the same
two databases and the 1.1 GHz grade (section 12). The 16-lane derivative,
a smaller build of the block, has its views in section 13, and the
low-power revision, with its memory clocks gated, in section 14.

The block is handed over as two databases. The frozen database is closed
and signed off on the installed ASAP7 kit. The ECO database is the frozen
one taken through the late kit update (section 7), for a chip built on the
updated kit. Each has its own set of views, built by ``make views`` from the
final database (``flow/views.mk``, ``flow/dawson_acq/views.tcl``); ``make
eco-views`` builds the ECO's with the updated kit, and ``make signoff`` builds
both. The views are given in the following table, for the frozen database
under ``build/dawson_acq/views/`` and for the ECO database under
``build/dawson_acq_eco/views/``.

=======================  ==============================  =================
View                     File                            Committed copy
=======================  ==============================  =================
GDS                      ``dawson_acq.gds``              No
Netlist                  ``dawson_acq.v``                No
Netlist, supply pins     ``dawson_acq_pg.v``             No
LEF abstract             ``dawson_acq.lef``              Yes
Liberty, SS, TT and FF   ``dawson_acq_SS.lib`` and so    Yes
                         on
SDC of each mode         ``dawson_acq_func.sdc``,        Yes
                         ``dawson_acq_shift.sdc``
SPEF, SS, TT and FF      ``dawson_acq_SS.spef`` and so   No
                         on
=======================  ==============================  =================

The committed copies stand in ``views/frozen/`` and ``views/eco/``. Each
sign-off configuration proves them equal to the views just built
(``[[rebuilt]]``, Liberty figures within 1% or 0.5 ps). Each view names the
script that wrote it in its first lines. What each view holds and leaves
out:

* The netlists leave out tap and filler cells. The kit has no layouts of its
  memories, so they stay empty cells in the GDS and are black boxes by
  their LEF.
* The LEF abstract blocks every layer that the block uses, M1 to M9, over
  the whole die, so nothing of the chip routes across the block. The signal
  pins lie on M4 and M5 at the edges (section 2), and the supply pins are
  the VDD and VSS straps on M9, where the chip's bumps land (section 6).
* Each Liberty model is written in a session of its own with only its
  corner's libraries loaded, from the routed database with extracted
  parasitics and propagated clocks, in the functional mode, from the
  functional SDC less the driving cell of the three clock ports (written at
  run time as ``func_model.sdc``). It holds each port's timing arcs to its
  clock. It leaves out the shift mode, and exceptions that name internal
  pins only: ``rst_n`` therefore has setup and hold arcs against all three
  clocks, though the block times its path only by a maximum delay of 1.0 ns.
  The data inputs keep their driving cell in ``func_model.sdc``; it does not
  enter the arcs. Models written once from a copy of ``func_model.sdc``
  without any ``set_driving_cell``, by the same script on the databases of
  the release 1.1 runs, were byte for byte the models with it: the grade's
  SS and FF models (run rel11-g11) and the frozen database's FF model (run
  rel11-frozen). The ECO database's and the TT models were not tried.
* The SDC of each mode is the constraint file as the timer reads it on the
  routed layout: each port budget is set against a register's clock pin at
  the mean arrival, so it serves with the netlist and SPEF, not with the
  Liberty model alone.
* The kit has one set of extraction rules, so the three SPEF files of a
  database hold the same parasitics.

The memories' timing views are typical only. The block's constraints give
their cell delays twice the derate of the standard cells, and every memory
path in the views is an estimate.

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
with ``clk_fe`` running, so a stopped ``clk_fe`` always misses the reset,
and a reset held in its synchronizer takes effect on its first edges after
it starts again. No capture depends on that side's reset. Its write pointer
is one Gray register, so every value it holds is a pointer, and a capture
start, accepted in the first ``clk_cfg`` cycle after reset like any other
request, stays in FLUSH until the ``clk_fe`` side has answered three flush
requests through its own edges after the start. The core then drains the
FIFO and raises the run level, and the snapshot holds only samples taken
after that. A capture started while ``clk_fe`` is stopped waits in FLUSH
until ``clk_fe`` runs. Until the ``clk_fe`` side sees the capture run level
low, ``STATUS.FE_RUNNING`` shows the state it kept. ``STATUS.OVERRUN`` is
kept in the core and cleared by each accepted capture start.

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
the pad, at three points 6 um apart. ``signoff/dawson_acq.supply.toml``
lists the resulting source points, 72 for VDD and 72 for VSS from eight
bumps each; ``flow/scripts/bump_sources.py`` writes them from this rule and
the grid below, and checks them.

Grid
----

The grid runs from the rails to an M8 and M9 mesh, as given in the
following table. The core grid's M5 straps also cross the SRAMs and land on
their M4 power pins. Signals use M1 to M7 only, and M8 and M9 carry power
only. ``doc/plan.rst`` derives the widths and pitches from the current of
each region.

======  ============================  ==========  =================
Layer   Use                           Width (um)  Pitch, each rail
======  ============================  ==========  =================
M1, M2  Rails along the rows          0.018       0.54 um
M5      Straps                        0.120       2.70 um
M6      Straps                        0.576       10.80 um
M7      Straps                        0.544       10.80 um
M8      Mesh, horizontal              1.600       5.40 um
M9      Mesh, vertical, supply pins   1.600       5.40 um
======  ============================  ==========  =================

The four coherent register files (``fakeregfile_32x46``) have a grid of
their own over them: M5 straps on a 1.2 um pitch, M6 on 1.536 um and M7 on
2.176 um per rail, joined to the M8 mesh. The M9 straps alternate by net:
VSS strap centres lie at 5.08 + 5.4k um and VDD strap centres at
7.78 + 5.4k um from the die's west edge.

Memory loads
------------

The specification gives each memory an estimated load. The sign-off
command's power check adds each memory's Liberty power to it, so the drop
is judged at the sum, given in the following table from the power check of
run full4. Both parts are estimates: the kit's memory views are abstract,
typical-only models, and their Liberty power is not a measured figure. A
grid that meets 3% at the sum also meets it at the specification's loads.

=====================  =========  =============  =============  =========
Memory                 Instances  Estimate       Liberty power  Total
                                  per instance   per instance
=====================  =========  =============  =============  =========
``fakeram7_2048x39``   2          4.0 mW         2.82 mW        13.6 mW
``fakeram_256x64``     2          2.5 mW         2.82 mW        10.6 mW
``fakeram_256x128``    2          4.0 mW         2.82 mW        13.6 mW
``fakeregfile_32x46``  4          1.0 mW         5.51 mW        26.0 mW
All memories           10         25.0 mW        39.0 mW        64.0 mW
=====================  =========  =============  =============  =========

Kit update
==========

A late kit release makes two changes:

* it bans the xp33 strength of the four-input AOI and OAI cells AOI22,
  AOI31, OAI22, OAI31, A2O1A1I and O2A1O1I in the R, L and SL flavours,
* it raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7.

The frozen database is closed on the installed kit. The ECO database is the
frozen one taken through the update by a scripted ECO (``make eco``,
``doc/plan.rst``), which replaced each banned instance, repaired slew and
capacitance under the new capacitance and rerouted the changed nets. It is
for a chip built on the updated kit; its views are timed with the updated
kit's Liberty and extraction rules. The two databases differ as follows:

* Same ports, pins, outline, floorplan, power grid, clock tree and scan
  chains; the ECO moved no cell other than those it changed.
* The ECO changed 3,697 of 53,632 standard cells (6.89%): 3,295 banned cells
  swapped for the nearest legal strength of their function (AOI22xp5,
  AOI31xp67, OAI22xp5, OAI31xp67, O2A1O1Ixp5), 130 A2O1A1Ixp33 cells rebuilt
  from AO21x1 and NAND2xp5 (named ``eco_a2o1a1i`` and the old name), and
  buffers and resized cells of the slew repair. Its netlist is proved equal
  to the frozen one with ``scan_en`` held at 0 and the scan outputs left
  out; scan mode rests on the shift simulation of all 39 chains.
* Timing: the ECO's Liberty models and SDC come from the updated kit, with
  about 6 ps less setup slack inside the block at SS and 2.4 ps less hold
  at FF (section 8). A chip on the installed kit takes the frozen views; a
  chip on the updated kit takes the ECO's.
* The ECO database holds no banned cell, and the frozen one 3,425, which
  the updated kit's Liberty cannot time.

Measured figures
================

The figures below come from the whole sign-off runs of both databases and
from the stage reports of the builds they judged, given in the following
table: runs cap-frozen (``signoff run signoff/dawson_acq.toml --record``)
and cap-eco (``signoff run signoff/dawson_acq_eco.toml --record``) of
``make signoff`` on a clean checkout of the mended RTL's flow
(``runs/capture_reset.rst``), and the release runs of release 1.5,
rel15-frozen and rel15-eco (``make release`` on a clean clone of commit
f0dbdb9, ``runs/release.rst``), whose build repeated both final DEF files
byte for byte and whose figures equal the record runs'.

==================================  ====================  ====================
Figure                              Frozen (cap-frozen)   ECO (cap-eco)
==================================  ====================  ====================
Verdict                             SIGNOFF PASS, 30      SIGNOFF PASS, 31
                                    pass (rel15-frozen)   pass (rel15-eco)
Die, width x height                 115.992 x 230.580 um  115.992 x 230.580 um
Core, width x height                113.832 x 228.420 um  113.832 x 228.420 um
Standard cells, routed              53,551                53,697
Cells that the update bans          3,535                 0
Scan flops                          14,757 in 39 chains   14,757 in 39 chains
Longest scan chain                  388 flops             388 flops
Mean latency of ``clk_core``        320.6 ps SS,          326.1 ps SS,
                                    198.0 ps FF           201.2 ps FF
Mean latency of ``clk_cfg``         322.4 ps SS,          324.6 ps SS,
                                    189.3 ps FF           190.4 ps FF
``clk_core`` less ``clk_cfg``       -1.8 ps SS, 8.7 FF    1.4 ps SS, 10.8 FF
Worst setup slack, ``func`` SS      +31.5 ps              +15.8 ps
Worst hold slack, ``func`` FF       +10.1 ps              +8.9 ps
Static IR drop, VDD and VSS         1.27% and 1.52%       1.27% and 1.52%
Block power, workload at TT         73.2 mW               73.3 mW
==================================  ====================  ====================

The record runs passed every check of the sign-off but ``rebuilt``, which
they ran before the new views were committed; the release runs, with the
committed views, passed every check, ``rebuilt`` 6 of 6 for each database,
with nothing pending.

The latencies come from each build's clock report
(``finish/finish.clocks.rpt``, extracted wires). The ECO keeps the clock tree
(its sign-off's frozen check); its wires carry the updated capacitance,
which adds about 5 ps at SS. The IR drop is worst at the coherent register files on VDD and
beside them on VSS. The memory figures in the power are estimates (section
6). The pin positions stand in each database's DEF, on the edges given in
section 2.

The memory origins and orientations are those set by
``flow/dawson_acq/floorplan.tcl`` and stand in the final DEF.

Margins at the ports
====================

The thinnest margin of each port group is given in the following table,
from each build's port report (``make ports``, ``finish/finish.ports.rpt``,
the flow's extraction; ``runs/capture_reset/frozen_ports.rpt`` and
``eco_ports.rpt``) for the layouts of runs cap-frozen and cap-eco. Each input
budget counts from the mean arrival of its clock at the block's registers
(section 2), so each margin holds only while the chip keeps the external
delays that the budgets state.

==========================  ===========  =============================  ============================
Margin                      Corner       Frozen                         ECO
==========================  ===========  =============================  ============================
Input hold, AXI4-Lite       ``func`` FF  +11.2 ps, ``s_axi_wdata[17]``  +8.9 ps, ``s_axi_araddr[8]``
Input hold, ``res_ready``   ``func`` FF  +27.2 ps                       +27.7 ps
Output hold, result stream  ``func`` FF  +24.0 ps, ``res_data[49]``     +23.7 ps, ``res_data[49]``
Output hold, AXI4-Lite      ``func`` FF  +44.5 ps, ``s_axi_rdata[8]``   +44.4 ps, ``s_axi_rdata[8]``
Input setup, ``res_ready``  ``func`` SS  +55.4 ps                       +40.7 ps
Input setup, scan           ``func`` SS  +85.3 ps, ``scan_in[18]``      +71.7 ps, ``scan_in[18]``
Output setup, scan          ``func`` SS  +88.8 ps, ``scan_out[0]``      +71.6 ps, ``scan_out[3]``
Output setup, result        ``func`` SS  +242.1 ps, ``res_data[12]``    +239.6 ps, ``res_data[12]``
==========================  ===========  =============================  ============================

The AXI4-Lite input hold is the margin that chip integration must keep. In
the ECO database it is +8.9 ps at FF, and it rests on the minimum external
delay of 0 ns counted from the mean arrival of ``clk_cfg`` at the block's
registers: the AXI4-Lite master's outputs must not change before that
arrival. Any skew by which the chip clocks the master earlier than the
block's ``clk_cfg`` registers, or any clock-to-output of the master below
that skew, comes straight off the 8.9 ps; the chip's own hold repair on the
AXI4-Lite inputs must cover it. The frozen database has +11.2 ps. The
Liberty views (section 1) carry each port's arcs.

What the sign-off checked
=========================

The whole sign-off ends SIGNOFF PASS for both databases, and its checks do
what follows, no more:

* Equivalence: ``equiv`` proves the routed netlist equal to the synthesized
  one (for the ECO, to the frozen routed netlist): 108 of 108 outputs,
  14,752 registers' next states, clocks and resets, and 958 memory inputs.
  ``rtl`` proves it equal to the RTL, but not fully: 34 of its 45,286
  compare points, bits of ``u_replay.data_word``, rest on 64 random runs of
  20,000 cycles with no difference. ``equiv``, ``rtl`` and
  ``tools/eqcheck_layout.sh`` all hold ``scan_en`` at 0 and leave out the 39
  scan outputs. Scan mode rests on the shift simulation of all 39 chains
  (``tools/scan_shift.sh``).
* DRC: the kit has no sign-off deck. The sign-off runs the flow's KLayout
  deck (258 rules) on a draw of 58 of the die's 288 windows of 10 um and
  finds no marker in the rules it judges; 96,673 markers (frozen) and
  96,913 (ECO) of 13 rules that stock blocks also break are counted and not
  judged. A second draw of windows is recorded in ``runs/draws.rst``. The
  memories have no layout in the kit and are black boxes taken as their LEF
  pins.
* LVS: no device is extracted, since the kit has no LVS deck. Each cell is
  held to its library layout, and the GDS's metal and vias are traced to
  every pin and port: no open, no short, every port labelled. The memories
  are black boxes.
* Power and IR drop are estimates. The memories' power is their
  typical-only Liberty power plus the specification's loads (section 6),
  and the activity comes from a simulation of the workload without cell
  delays, so glitch power is left out.
* The kit update's ban: the sign-off's timing takes a cell that no Liberty
  holds as a black box, so it would pass a netlist with banned cells. The
  ban is judged by ``flow/scripts/count_banned.py --budget 0`` and
  ``flow/scripts/eco_changes.py`` in ``make signoff``.

Release 1.0
===========

Release 1.0 is commit a7adc1a; ``make release`` from a clean checkout of
that commit built its views and ended SIGNOFF PASS on each database (runs
v1.0-frozen and v1.0-eco, ``runs/release.rst``). Its layouts and those of
releases 1.1 to 1.4 hold the capture fault of design-review finding DR-11.
Release 1.5 (commit f0dbdb9) hands over every configuration built from the
mended RTL, and chip integration takes its views: the LEF, Liberty and SDC
views under ``views/frozen/`` and ``views/eco/`` (and those of the grade,
the derivative and the revision), and the GDS, netlists and SPEF that
``make views`` and ``make eco-views`` build from the same checkout, the
layouts of runs cap-frozen and cap-eco, which release 1.5's build repeated
byte for byte and whose figures section 8 gives.

What chip integration must keep, from sections 2, 3 and 9:

* the AXI4-Lite inputs must not change before the mean arrival of
  ``clk_cfg`` at the block's registers (hold at FF: +8.9 ps in the ECO
  database, +11.2 ps in the frozen one),
* the port budgets of section 2 and the clock relations of section 3,
  including the coincidence of ``clk_cfg`` with every other rising edge of
  ``clk_core`` at the block's pins,
* the bump rule of section 6, on which the IR drop figures rest.

What release 1.0 leaves open is listed in the README: the survivors of the
mutant draws that no port or no specified behaviour shows, the sampled
DRC, the 34 compare points of the RTL proof that rest on random cycles, the
hold margins and the bench's run time.

Speed grade 1.1 GHz
===================

Release 1.1 (commit 7537de7) first handed over the grade. Release 1.5
(commit f0dbdb9) hands over its layout of the mended RTL: ``make release``
on a clean clone of that commit rebuilt its final DEF file byte for byte
(MD5 f82ecaee5fd4240a84231dde543c2d87, the layout of run cap-g11) and ran
the sign-off with its release bars on it (run rel15-g11), which ended
SIGNOFF PASS with every own check passing (``runs/release.rst``).

The speed grade is a second build of the same block for a chip that runs
``clk_core`` at 0.908 ns (1.101 GHz) and ``clk_cfg`` at 1.816 ns, on the
updated kit. Its cell is also named ``dawson_acq``, with the same ports, pin
places, outline, supply pins and bump rule (section 6), so a chip takes
either build, not both. ``make g11-views`` writes its views under
``build/dawson_acq_g11/views/`` in the form of section 1, from the grade's
final database with the updated kit, and the committed copies of the LEF,
Liberty and SDC views stand in ``views/g11/``. The grade's sign-off finds
them equal to rebuilt ones. The specification's "Speed grade 1.1 GHz"
section gives the grade's RTL and clocks.

For chip integration the grade differs from the ECO database in the
following:

* ``clk_core`` has a period of 0.908 ns and ``clk_cfg`` one of 1.816 ns.
  The rising edges of ``clk_cfg`` must still coincide with every other
  rising edge of ``clk_core`` at the block's pins (section 3).
* The port budgets keep their absolute values of section 2: 0.9 ns for
  AXI4-Lite and ``irq``, 0.45 ns for the result stream and the scan ports
  in ``func``, 24 ns for the samples and 4 ns for every port in ``shift``.
  The maximum delay of ``rst_n`` is one ``clk_core`` period, 0.908 ns.
* The memory loads of the IR drop figures are the specification's estimates
  scaled by 1.1 with the clock: 4.4 mW per 2048x39, 2.75 mW per 256x64,
  4.4 mW per 256x128 and 1.1 mW per 32x46.

The grade's figures and its thinnest margins at the ports are given in the
following table, from the whole sign-off run cap-g11 (``make signoff-g11``
on a clean clone of commit f33a286, ``runs/capture_reset.rst``), whose
figures the release run rel15-g11 repeated, and from the build's port report
(``finish.ports.rpt``, flow extraction, one corner a session).

=========================================  ======================================
Figure                                     Grade (cap-g11)
=========================================  ======================================
Verdict                                    SIGNOFF PASS
Standard cells, routed                     55,392
Cells that the update bans                 0
Scan flops                                 14,757 in 39 chains, longest 388
Mean latency of ``clk_core``               327.6 ps SS, 199.9 ps FF
Mean latency of ``clk_cfg``                330.8 ps SS, 193.5 ps FF
Worst setup slack, ``func`` SS             +21.8 ps
Worst hold slack, ``func`` FF              +11.7 ps, ``u_coherent.read_data[45]``
                                           to a scan input of ``u_coherent``
``res_ready`` setup at SS                  +60.0 ps
Input hold, AXI4-Lite at FF                +13.5 ps (``s_axi_wdata[16]``)
Output hold, result stream at FF           +26.0 ps (``res_data[59]``)
Output setup, scan at SS                   +98.3 ps (``scan_out[16]``)
Static IR drop, VDD and VSS                1.40% and 1.67%
Block power, workload at TT                80.57 mW
=========================================  ======================================

The power and IR figures are estimates, for the reasons of section 10. The
port margins rest on the same external delays as section 9. What chip
integration must keep for the grade:

* the AXI4-Lite inputs must not change before the mean arrival of
  ``clk_cfg`` at the block's registers (hold at FF +13.5 ps at
  ``s_axi_wdata[16]``, the thinnest port margin of the grade),
* the result stream's receiver must ask no more hold than the budget's
  minimum output delay of 0 ns at the mean arrival of ``clk_core`` (+26.0
  ps in hand at ``res_data[59]`` at FF), and must drive ``res_ready``
  within its budget of 0.45 ns (+60.0 ps of setup in hand at SS),
* the port budgets of section 2, the clock relations of section 3 and the
  bump rule of section 6, as for release 1.0.

Derivative with 16 lanes
========================

The derivative ``dawson_acq_l16`` is a third build of the block for a chip
that takes the lower die cost: release 1.0's function and clocks at 16
lanes, on the updated kit, in a smaller outline. Its cell is also named
``dawson_acq``, so a chip takes one build of the block, not two. ``make
l16-views`` writes its views under ``build/dawson_acq_l16/views/`` in the
form of section 1, from the derivative's final database with the updated
kit, and the committed copies of the LEF, Liberty and SDC views stand in
``views/l16/``. The derivative's sign-off finds them equal to rebuilt ones.
The specification's "Derivative with 16 lanes" section gives its selection,
outline and floorplan.

Release 1.2 (commit a2a8c64) first handed over the derivative. Release 1.5
(commit f0dbdb9) hands over its layout of the mended RTL, and chip
integration takes the derivative's views of that commit: the committed LEF,
Liberty and SDC views under ``views/l16/``, and the GDS, netlists and SPEF
that ``make l16-views`` builds from it. They belong to the layout of run
cap-l16b, whose final DEF file (``build/dawson_acq_l16/finish/finish.def``,
MD5 b92e9ec519d1f06c11fe741ad49f6c01) release 1.5's ``make release``
repeated byte for byte and signed off with the release bars (run
rel15-l16, SIGNOFF PASS; ``runs/release.rst``).

For chip integration the derivative differs from release 1.0's ECO
database in the following:

* The outline is 110.808 x 223.020 um (24,712.4 um2), with the core
  108.648 x 220.860 um at the same 1.08 um inset, against 115.992 x 230.580
  um.
* The pins keep their edges and layers (section 2), at new positions: the
  front end and ``clk_fe`` on the west edge at 179.14 to 179.64 um,
  ``clk_core``, ``clk_cfg`` and ``rst_n`` on the north edge at 58.18 to
  58.39 um, AXI4-Lite and ``irq`` on the north edge at 88.13 to 99.10 um,
  the result stream on the east edge at 85.34 to 96.79 um and the scan ports
  on the south edge at 53.38 to 92.47 um (the pin shapes of the committed
  LEF of release 1.5). The exact pin places stand in the LEF; the pins of
  the layouts before the mend stood elsewhere on the same edges.
* The block has 34 scan chains, ``scan_in[33:0]`` and ``scan_out[33:0]``:
  32 on ``clk_core``, one on ``clk_cfg`` and one on ``clk_fe``, of at most
  383 flops. The ports that carry the ``clk_cfg`` and ``clk_fe`` chains are
  read from the chain report of the derivative's database.
* ``ID`` reads 0x4441_0110 (16 lanes) and a pass takes 17,408 ``clk_core``
  cycles.
* The bump rule of section 6 gives eight VDD and eight VSS bumps on this
  die too, at the same places as on release 1.0's die, and the same 72
  source points per rail (``signoff/dawson_acq_l16.supply.toml``). The memory
  loads of the IR drop figures are the specification's: 4 mW per 2048x39,
  2.5 mW per 256x64, 4 mW per 256x128 and 1 mW per 32x46.

The clocks, port budgets, drivers and loads are release 1.0's (sections 2
and 3). The derivative's figures and its thinnest margins at the ports are
given in the following table, from the whole sign-off run cap-l16b (``make
signoff-l16`` alone on a clean clone of commit f33a286), whose figures the
release run rel15-l16 repeated, and from the build's port report
(``finish.ports.rpt``, flow extraction, one corner a session).

=========================================  ======================================
Figure                                     Derivative (cap-l16b)
=========================================  ======================================
Verdict                                    SIGNOFF PASS
Standard cells, routed                     48,566
Cells that the update bans                 0
Scan flops                                 12,657 in 34 chains, longest 383
Mean latency of ``clk_core``               325.9 ps SS, 197.5 ps FF
Mean latency of ``clk_cfg``                318.2 ps SS, 188.7 ps FF
Worst setup slack, ``func`` SS             +39.7 ps
Worst hold slack, ``func`` FF              +11.8 ps, ``u_dump.comb_tag[9]``
                                           to a scan input of ``u_dump``
``res_ready`` setup at SS                  +102.0 ps
Input hold, AXI4-Lite at FF                +18.0 ps (``s_axi_wdata[19]``)
Output hold, result stream at FF           +34.0 ps (``res_data[59]``)
Output setup, scan at SS                   +106.5 ps (``scan_out[7]``)
Static IR drop, VDD and VSS                1.24% and 1.47%
Block power, workload at TT                72.48 mW
=========================================  ======================================

The power and IR figures are estimates, for the reasons of section 10. The
port margins rest on the same external delays as section 9. What chip
integration must keep for the derivative:

* the AXI4-Lite inputs must not change before the mean arrival of
  ``clk_cfg`` at the block's registers (hold at FF +18.0 ps at
  ``s_axi_wdata[19]``, the thinnest port margin of the block),
* the result stream's receiver must ask no more hold than the budget's
  minimum output delay of 0 ns at the mean arrival of ``clk_core`` (+34.0
  ps in hand at ``res_data[59]`` at FF), and must drive ``res_ready``
  within its budget of 0.45 ns (+102.0 ps of setup in hand at SS),
* the port budgets of section 2, the clock relations of section 3 and the
  bump rule of section 6, as for release 1.0.

The bench's cases space the lanes at most half a chip apart in single mode,
so on their own they leave the upper half of the code unit's chip window
unread. The project's check ``tests/case_variants.sh``, part of ``make
check``, runs the bench's dwell tests on variants of its cases with
``LANE_SPACING`` up to 0x0010_0000 (one chip, the largest that a start
accepts) at 16 and at 20 lanes, against the model's records and cells; it
passes on the RTL of the derivative, of release 1.0 and of the 1.1 GHz
grade (``runs/l16.rst``, "Surviving mutants and the case variants").

Low-power revision
==================

The low-power revision ``dawson_acq_lp`` is a fourth build of the block for
a chip that wants its power down: release 1.0's function, ports, clocks,
port budgets, scan chains and outline, on the updated kit, with each memory
clock pin behind a clock gate of its own. Its cell is also named
``dawson_acq``, so a chip takes one build of the block. ``make lp-views``
writes its views under ``build/dawson_acq_lp/views/`` in the form of
section 1, from the revision's final database with the updated kit, and the
committed copies of the LEF, Liberty and SDC views stand in ``views/lp/``.
The revision's sign-off finds them equal to rebuilt ones. The
specification's "Low-power revision" section gives its power analysis, its
gates and their enables.

For chip integration the revision differs from release 1.0's ECO database
in the following:

* The ten memories' 14 clock pins are gated inside the block, each by a
  clock gate enabled in the cycles in which its port is accessed, with
  ``scan_en`` on its test enable, so that scan shift clocks every memory as
  before. Nothing outside the block changes: the gates sit behind the
  block's ``clk_core`` tree, and the clock ports, their budgets and the
  block's clock latencies are release 1.0's.
* The block's power on the workload is about half of release 1.0's (the
  table below). Each corner's Liberty model carries the block's leakage at
  that corner as the cell's ``cell_leakage_power``, in pW, from the timer's
  power report on the routed database; release 1.0's models carry none. The
  dynamic power depends on the activity, so it stands in the table below,
  not in the model.
* The pins, their edges, layers and places, the outline (115.992 x 230.580
  um), the 39 scan chains, the supply straps and the bump rule (section 6)
  are release 1.0's, with the same 72 source points per rail
  (``signoff/dawson_acq.supply.toml``).

The memory power figures that the block's power and IR figures use are the
specification's loads, 4 mW per 2048x39, 2.5 mW per 256x64, 4 mW per
256x128 and 1 mW per 32x46, 25.0 mW in all, added by the sign-off to each
memory whatever it does, and the memories' Liberty power on the workload's
activity: 1.29 mW of leakage and the clock pins' internal power, which the
gates bring from 37.66 mW to 1.35 mW (``runs/lp.rst``).

Release 1.3 (commit 96ee869) first handed over the revision, and release
1.4 (commit 60dd247) its layout with the routed hold repair by class of
end. Release 1.5 (commit f0dbdb9) hands over its layout of the mended RTL,
and chip integration takes the revision's views of that commit: the
committed LEF, Liberty and SDC views under ``views/lp/``, and the GDS,
netlists and SPEF that ``make lp-views`` builds. They belong to the layout
of run cap-lp (``make signoff-lp`` on a clean clone of commit a10492b, final
DEF MD5 cfaebf1864a101079b12b7c46ac5ee56), which release 1.5's ``make
release`` repeated byte for byte and signed off with the release bars (run
rel15-lp, SIGNOFF PASS; ``runs/release.rst``). Its routed hold repair by
class of end leaves 5,221 hold buffers, more than release 1.4's 3,913
(``runs/capture_reset.rst``); nothing of it shows at the ports. The
revision's figures and its thinnest margins at the ports are given in the
following table, from the whole sign-off of run cap-lp, whose figures the
release run repeated, and from the build's port report
(``finish.ports.rpt``, flow extraction, one corner a session).

=========================================  ======================================
Figure                                     Low-power revision (cap-lp)
=========================================  ======================================
Verdict                                    SIGNOFF PASS
Standard cells, routed                     55,798
Cells that the update bans                 0
Scan flops                                 14,757 in 39 chains, longest 388
Mean latency of ``clk_core``               308.9 ps SS, 190.1 ps FF
Mean latency of ``clk_cfg``                308.7 ps SS, 192.7 ps FF
Worst setup slack, ``func`` SS             +31.6 ps
Worst hold slack, ``func`` FF              +12.9 ps,
                                           ``u_regs.replica_low[27]`` to a
                                           scan input of ``u_regs``
``res_ready`` setup at SS                  +146.1 ps
Input hold, AXI4-Lite at FF                +26.1 ps (``s_axi_araddr[15]``)
Output hold, result stream at FF           +40.7 ps (``res_data[63]``)
Output hold, AXI4-Lite at FF               +103.4 ps (``s_axi_rdata[30]``)
Static IR drop, VDD and VSS                0.67% and 0.72%
Block power, workload at TT                36.74 mW (release 1.0's ECO
                                           database: 73.25 mW)
Leakage in the Liberty models              2.07, 1.38 and 1.35 mW at SS, TT
                                           and FF
=========================================  ======================================

The thinnest margin of each port group against its budget is given in the
following table, from cap-lp's port report (``runs/capture_reset/lp_ports.rpt``:
flow extraction on the final layout, setup at SS and hold at FF, each
corner in a session of its own, budgets counted from the mean clock arrival
at the block's registers).

===================  ==================================  ==================================
Port group           Setup at SS (ps)                    Hold at FF (ps)
===================  ==================================  ==================================
``res_ready``        +146.1                              +22.5
Result stream out    +192.5 (``res_data[50]``)           +40.7 (``res_data[63]``)
AXI4-Lite in         +522.5 (``s_axi_wvalid``)           +26.1 (``s_axi_araddr[15]``)
AXI4-Lite out        +387.8 (``s_axi_bvalid``)           +103.4 (``s_axi_rdata[30]``)
Front end in         +36,782.6 (``fe_q[1]``)             +45.2 (``fe_i[1]``)
Scan in              +130.4 (``scan_in[31]``)            +16.7 (``scan_in[17]``)
Scan out             +90.1 (``scan_out[37]``)            +29.8 (``scan_out[4]``)
===================  ==================================  ==================================

The power and IR figures are estimates, for the reasons of section 10. What
chip integration must keep for the revision is what it keeps for release
1.0: the port budgets of section 2, the clock relations of section 3 and
the bump rule of section 6. The thinnest margins are these: the scan
inputs must not change before the mean arrival of their chain's clock
(+16.7 ps of hold at FF at ``scan_in[17]``); the AXI4-Lite inputs likewise
against ``clk_cfg`` (+26.1 ps at ``s_axi_araddr[15]``); ``res_ready`` must
hold past the mean arrival of ``clk_core`` (+22.5 ps at FF) and arrive
within its budget of 0.45 ns (+146.1 ps of setup at SS); and the tester
must sample the scan outputs at their shift budget (+90.1 ps of setup at
SS at ``scan_out[37]``). The memories' clock gates sit inside the block, so
the chip sees no new clock, port or constraint.
