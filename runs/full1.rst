=======================================
Run record: full1, first whole sign-off
=======================================

The first whole sign-off run (``signoff run signoff/dawson_acq.toml --out
build/signoff/full1``) read a layout that the flow built from its working tree
before the flow's first commit (da7aab4). The routed layout met setup by
31.5 ps at SS and hold by 8.8 ps at FF, with no global-route overflow and no
router violation. Every layout, timing and logic check passed except for
pending rows that no longer matched a failure. The flow rewrote the layout
files while the run was reading them, so its figures may mix two layouts and
stand in the run table for reference only.

Failure
=======

Gate-level simulation failed on both netlists, in every run and from every
start state, and so did the power and IR-drop checks, which run the workload
on the final netlist:

::

   BENCH FAIL: [40488.500 ns] axi: write 0x0020: no AWREADY/WREADY
   BENCH FAIL: [40074.500 ns] capture: write 0x0008 = 0x0000003f : response 01 (none), expected OKAY

Register reads completed, and no write ever did. The same bench passed on the
RTL, and ``test=axi`` passed on the same flattened netlist in the
event-driven four-state simulator.

Diagnosis
=========

A probe of the AXI4-Lite state register in the failing gate-level run showed
``s_axi_awvalid`` and ``s_axi_wvalid`` high at the design's ports while the
netlist gate that combines them still held the value from before they rose.
The bench's master is class code that writes the AXI4-Lite inputs through a
virtual interface, and Verilator did not re-evaluate netlist gates that read
such a variable. On the RTL the inputs reach only flip-flops, which sample
them at the clock edge, so the fault did not show there. A first change that
samples design outputs through clocking blocks did not affect this failure.

Fix
===

Commit 1d5bc34 copies the class-written AXI4-Lite inputs and ``rst_n`` to the
design's pins in interface processes at the falling edge. The design sees each
change at the same edge as before, and ``test=axi``, ``test=workload``,
``test=capture`` and ``test=reset`` then passed on the synthesized netlist
from random and all-ones starts. In full2 gate-level simulation passed 20 of
20 items, and power and IR drop ran.
