============================
Dawson-ACQ interface
============================

.. sectnum::
   :depth: 2

Ports
=====

``dawson_acq`` has a front-end sample input on ``clk_fe``, an AXI4-Lite
slave with an interrupt on ``clk_cfg``, a result stream on ``clk_core`` and
scan ports. The processing behind them is specified in the plan, "Dawson-ACQ
design specification", which also gives the clock periods, the reset rules
and the timing budgets. The ports are listed in the following table.

=================  ===  ===============  ============  =======================
Port               Dir  Width            Clock         Description
=================  ===  ===============  ============  =======================
``clk_core``       in   1                              Core clock.
``clk_cfg``        in   1                              Configuration clock,
                                                       divided from
                                                       ``clk_core``.
``clk_fe``         in   1                              Front-end clock,
                                                       asynchronous.
``rst_n``          in   1                async         Reset, active low.
``fe_valid``       in   1                ``clk_fe``    Sample valid.
``fe_i``           in   2                ``clk_fe``    In-phase sample code.
``fe_q``           in   2                ``clk_fe``    Quadrature sample code.
``s_axi_awaddr``   in   16               ``clk_cfg``   Write address.
``s_axi_awvalid``  in   1                ``clk_cfg``   Write address valid.
``s_axi_awready``  out  1                ``clk_cfg``   Write address ready.
``s_axi_wdata``    in   32               ``clk_cfg``   Write data.
``s_axi_wstrb``    in   4                ``clk_cfg``   Write strobes.
``s_axi_wvalid``   in   1                ``clk_cfg``   Write data valid.
``s_axi_wready``   out  1                ``clk_cfg``   Write data ready.
``s_axi_bresp``    out  2                ``clk_cfg``   Write response.
``s_axi_bvalid``   out  1                ``clk_cfg``   Write response valid.
``s_axi_bready``   in   1                ``clk_cfg``   Write response ready.
``s_axi_araddr``   in   16               ``clk_cfg``   Read address.
``s_axi_arvalid``  in   1                ``clk_cfg``   Read address valid.
``s_axi_arready``  out  1                ``clk_cfg``   Read address ready.
``s_axi_rdata``    out  32               ``clk_cfg``   Read data.
``s_axi_rresp``    out  2                ``clk_cfg``   Read response.
``s_axi_rvalid``   out  1                ``clk_cfg``   Read data valid.
``s_axi_rready``   in   1                ``clk_cfg``   Read data ready.
``irq``            out  1                ``clk_cfg``   Interrupt, registered
                                                       level.
``res_valid``      out  1                ``clk_core``  Result record valid.
``res_ready``      in   1                ``clk_core``  Result record ready.
``res_data``       out  64               ``clk_core``  Result record.
``res_last``       out  1                ``clk_core``  Last record of a dwell.
``scan_en``        in   1                              Scan shift enable, also
                                                       the test enable of the
                                                       clock gates. Low in
                                                       functional operation.
``scan_in``        in   ``SCAN_CHAINS``                Scan chain inputs.
``scan_out``       out  ``SCAN_CHAINS``                Scan chain outputs, low
                                                       until the chains are
                                                       stitched.
=================  ===  ===============  ============  =======================

Front-end input
===============

Samples are taken on each rising edge of ``clk_fe``. While a capture runs,
each sample with ``fe_valid`` high becomes the next snapshot sample. Samples
with ``fe_valid`` low are ignored. Each component is a 2-bit code, in which
bit 1 is the sign and bit 0 the magnitude, as given in the following table.

=====  =====  =====  =====  =====
Code   2'b00  2'b01  2'b10  2'b11
=====  =====  =====  =====  =====
Value  +1     +3     -1     -3
=====  =====  =====  =====  =====

AXI4-Lite slave
===============

Handshake
---------

The slave has 16-bit addresses and 32-bit data and no protection signals.
An address with bits [1:0] other than 2'b00 matches no register or window.

* Write: the slave waits until ``s_axi_awvalid`` and ``s_axi_wvalid`` are
  both high and then raises ``s_axi_awready`` and ``s_axi_wready`` together
  for one cycle. ``s_axi_bvalid`` rises when the access has completed,
  including any action in ``clk_core``, and stays high until
  ``s_axi_bready``.
* Read: the slave raises ``s_axi_arready`` for one cycle. ``s_axi_rvalid``
  rises when the data is ready and stays high until ``s_axi_rready``.
* The slave handles one transaction at a time. After accepting a write or
  a read it raises no READY before the cycle after the response has been
  taken.
* When a write and a read are both waiting to be accepted, the write goes
  first, and the read then sees its effect. A write is waiting once
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high; a read that waits
  before then may be accepted first.
* No READY is raised while ``clk_cfg`` or ``clk_core`` logic is in reset.

Responses
---------

The responses are given in the following table. Read data is 0 with any
error response, and a refused write has no effect.

========  =====  ==============================================================
Response  Code   Cause
========  =====  ==============================================================
OKAY      2'b00  Access done.
SLVERR    2'b10  Refused. A write with ``s_axi_wstrb`` other than 4'hF, a write
                 to a read-only register or window, a read of a write-only
                 window, a window or memory in use, a busy engine or an invalid
                 start configuration.
DECERR    2'b11  No register or window at the address.
========  =====  ==============================================================

An address without a register or window gives DECERR whatever the strobes.
Writes to unused bits are ignored, and unused bits read 0.

Registers
=========

The registers are listed in the following table. Configuration registers can
be written at any time. Their values are copied into the core when a dwell
start is accepted, and reads return the written value.

======  =============  ======  ===========  ===================================
Offset  Name           Access  Reset        Fields
======  =============  ======  ===========  ===================================
0x0000  ID             RO                   [31:16] 16'h4441, [15:8] 8'h01,
                                            [7:0] ``LANES``.
0x0004  STATUS         RO      0            Status bits, table below.
0x0008  IRQ_STATUS     W1C     0            Interrupt status bits, table below.
0x000C  IRQ_ENABLE     RW      0            [5:0] enable per IRQ_STATUS bit.
0x0010  DWELL_START    WO                   [0] snapshot, [1] replica bank.
                                            Reads return 0 with OKAY.
0x0014  CAPTURE        WO                   [1:0] command (2'b01 start, 2'b10
                                            stop), [4] target snapshot of a
                                            start. Reads return 0 with OKAY.
0x0018  ERR_INJECT     RW      0            [5:0] bit A, [13:8] bit B, [16]
                                            enable A, [17] enable B.
0x001C  SNAP_ECC       RO      0            [6:0] check bits of the last
                                            snapshot word read by test access.
0x0020  DWELL_MODE     RW      0            [2:0] ``COH_LOG2``, [4] ``DUAL``,
                                            [11:8] ``NC_SHIFT``.
0x0024  PASSES         RW      1            [6:0] passes per dwell.
0x0028  CODE_STEPS     RW      1            [6:0] code steps before the Doppler
                                            step.
0x002C  CODE_LENGTH    RW      1023         [12:0] code length in chips.
0x0030  CODE_START     RW      0            [31:0] code phase, 12.20 chips.
0x0034  CODE_RATE      RW      0x0001_0000  [31:0] chips per sample, 12.20
                                            (1/16 chip).
0x0038  LANE_SPACING   RW      0x0008_0000  [31:0] chips between lanes, 12.20
                                            (half a chip).
0x003C  DOPPLER_START  RW      0            [31:0] NCO frequency word, 2^32 =
                                            one cycle per sample.
0x0040  DOPPLER_STEP   RW      0            [31:0] NCO frequency step.
0x0044  ECC_COUNT      RO      0            [15:0] single errors corrected,
                                            [31:16] double errors, both
                                            saturating.
0x0048  DWELL_COUNT    RO      0            [7:0] accepted starts modulo 256.
======  =============  ======  ===========  ===================================

The ``STATUS`` bits are given in the following table. ``FE_RUNNING`` may
read 1 after a reset that ``clk_fe`` missed (plan, section 7.4).

===  ===============  =======================================================
Bit  Name             Meaning
===  ===============  =======================================================
0    DWELL_BUSY       A dwell is running.
1    RESULTS_PENDING  The last cell is final and the last record has not been
                      accepted.
2    CAPTURE_ACTIVE   A capture is in FLUSH or RUN.
3    CAPTURE_TARGET   Target of the active capture, or of the last accepted
                      capture start.
4    SNAP0_VALID      SNAP0 holds a completed capture.
5    SNAP1_VALID      SNAP1 holds a completed capture.
6    DWELL_SNAP       Snapshot of the running dwell, or of the last accepted
                      start.
7    DWELL_REP        Replica bank of the running dwell, or of the last
                      accepted start.
8    OVERRUN          Sticky overrun flag: the front end dropped a sample
                      of the running capture. Cleared by an accepted
                      capture start.
9    FE_RUNNING       Synchronized run acknowledge of the front end.
===  ===============  =======================================================

The ``IRQ_STATUS`` bits are given in the following table. An event sets its
bit whether or not it is enabled. Writing 1 clears a bit, and an event in the
same cycle as the clearing write leaves the bit set. ``irq`` is a register
that holds the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``.

===  ============  ==============================================
Bit  Name          Set when
===  ============  ==============================================
0    DWELL_DONE    The last cell of a dwell is final.
1    RESULTS_SENT  The last result record of a dwell is accepted.
2    CAPTURE_DONE  A capture has written its 16,384th sample.
3    ECC_SINGLE    A replay read corrects a single error.
4    ECC_DOUBLE    A replay read finds a double error.
5    OVERRUN       The overrun flag rises.
===  ============  ==============================================

Dwell start
-----------

A write to ``DWELL_START`` starts a dwell on the named snapshot and replica
bank. It is refused with SLVERR, and nothing changes, in any of the following
cases:

* ``DWELL_BUSY`` or ``RESULTS_PENDING`` is set,
* the named snapshot is the target of a capture in FLUSH or RUN,
* ``PASSES`` is 0 or above 1024 div ``LANES`` (85 at 12 lanes, 64 at 16, 51
  at 20),
* ``CODE_STEPS`` is 0,
* ``CODE_LENGTH`` is below 64 or above 4096,
* ``CODE_START[31:20]`` is not below ``CODE_LENGTH``,
* ``CODE_RATE`` is above 0x0004_0000 (a quarter chip per sample),
* ``LANE_SPACING`` is above 0x0010_0000 (one chip),
* ``COH_LOG2`` is above 6.

Before ``s_axi_bvalid`` rises, an accepted start has copied the
configuration, cleared ``ECC_COUNT``, incremented ``DWELL_COUNT``, set
``DWELL_BUSY`` and recorded ``DWELL_SNAP`` and ``DWELL_REP``. A start does not
require the snapshot to be valid, so a snapshot loaded by test access can be
replayed.

Capture command
---------------

A capture start to snapshot t is accepted only if no capture is in FLUSH or
RUN, and the running dwell, if any, does not use snapshot t. An accepted
start clears ``SNAPt_VALID`` and enters FLUSH. A capture stop is always
accepted. It ends a capture in FLUSH or RUN and leaves ``SNAPt_VALID`` clear,
and it has no effect in IDLE. A command value other than 2'b01 or 2'b10 is
refused. The capture states are described in the plan, section 6.

Memory windows
==============

The memories are reached through the windows given in the following table.
The word layouts are those of the plan, section 5.

=============  ======  ======  ================================================
Range          Window  Access  Use
=============  ======  ======  ================================================
0x2000-0x27FF  REP0    WO      Word w at 0x2000 + 8w. Offset +0 takes bits
                               [31:0] into a holding register, and offset +4
                               takes bits [63:32] and writes the 64-bit word.
0x2800-0x2FFF  REP1    WO      As REP0, at 0x2800 + 8w.
0x4000-0x5FFF  SNAP0   RW      Word a at 0x4000 + 4a. A write stores the data
                               with its SECDED bits and any injected errors. A
                               read returns data[31:0] as stored, without
                               correction, and loads its check bits into
                               ``SNAP_ECC``.
0x6000-0x7FFF  SNAP1   RW      As SNAP0, at 0x6000 + 4a.
0x8000-0x8FFF  NC0     RO      Word a, part j at 0x8000 + 16a + 4j returns bits
                               [32j+31:32j], which are cell 4a + j of PRN 0 in
                               [15:0] and of PRN 1 in [31:16]. Cells above
                               the dwell's last cell, ``PASSES`` x
                               ``LANES`` minus 1, keep what an earlier dwell
                               or power-up left.
0x9000-0x9FFF  NC1     RO      As NC0 for PRNs 2 and 3, at 0x9000 + 16a + 4j.
=============  ======  ======  ================================================

A window access is refused with SLVERR, with no effect, in the cases given in
the following table.

=======================  ======================================================
Window                   Refused while
=======================  ======================================================
REPn write, either half  ``DWELL_BUSY`` is set and ``DWELL_REP`` = n.
SNAPn read or write      A capture in FLUSH or RUN targets n, or ``DWELL_BUSY``
                         is set and ``DWELL_SNAP`` = n.
NCn read                 ``DWELL_BUSY`` is set.
=======================  ======================================================

Both banks use one holding register for bits [31:0] of a replica word,
which resets to 0. A high-half write uses the low half most recently
written, whatever its bank or word, and a refused low-half write leaves the
holding register unchanged. A test write to a snapshot leaves its
``SNAPn_VALID`` bit unchanged.

Result stream
=============

A record is transferred on a rising ``clk_core`` edge at which ``res_valid``
and ``res_ready`` are both high. ``res_valid`` does not wait for
``res_ready``. It rises with the header and stays high until the last record
has been transferred, and ``res_data`` and ``res_last`` stay stable while a
record waits. ``res_ready`` may stay low for any time. A dwell sends 21
records in the following order, with ``res_last`` high on the last:

1. one header record,
2. 16 peak records, ranks 0 to 3 of PRN 0, then of PRN 1, 2 and 3,
3. four sum records, PRN 0 to 3.

The header record is given in the following table. Bits not listed are 0 in
every record.

=======  ===========================================================
Bits     Field
=======  ===========================================================
[63:60]  4'h1
[55:48]  Dwell number, ``DWELL_COUNT`` after this dwell's start.
[47:40]  ``PASSES``.
[39:32]  ``LANES``.
[31]     ``DUAL``.
[30]     Snapshot.
[29]     Replica bank.
[28:26]  ``COH_LOG2``.
[15:8]   Single ECC errors corrected in the dwell, saturated at 255.
[7:0]    Double ECC errors in the dwell, saturated at 255.
=======  ===========================================================

The peak record is given in the following table. Rank 0 is the largest value.

=======  ===========
Bits     Field
=======  ===========
[63:60]  4'h2
[57:56]  PRN.
[53:52]  Rank.
[41:32]  Cell index.
[15:0]   Cell value.
=======  ===========

The sum record is given in the following table.

=======  ================================================================
Bits     Field
=======  ================================================================
[63:60]  4'h3
[57:56]  PRN.
[25:0]   Sum of the final values of every cell of the dwell for this PRN.
=======  ================================================================

Concurrent requests
===================

Requests that can meet on one address or resource are listed in the
following table with their outcome. The ``clk_core`` side of ``acq_regs``
decides each request against the core's state in the cycle in which it acts.

===============================  ==============================================
Case                             Outcome
===============================  ==============================================
Replica bank in use              A replica write to the running dwell's bank
                                 gets SLVERR with no effect. The other bank, or
                                 either bank while only ``RESULTS_PENDING`` is
                                 set, is written normally.
Replica halves in two banks      Each high half joins the low half written
                                 last, so the two writes of one word must be
                                 adjacent.
Snapshot test access             SLVERR for the running dwell's snapshot and
                                 for the capture target. The other snapshot is
                                 read and written normally, with no effect on
                                 replay or capture.
Noncoherent test read            SLVERR while ``DWELL_BUSY`` is set. While
                                 ``RESULTS_PENDING`` is set the final cells are
                                 read.
Configuration during a dwell     OKAY. The running dwell keeps the copy taken
                                 at its start, and the new value takes effect
                                 at the next accepted start. ``ERR_INJECT``
                                 applies to each snapshot word written after
                                 it, including those of a running capture.
Capture to a valid snapshot      Accepted, also when both snapshots are valid.
                                 The capture names its target, whose valid bit
                                 is cleared at acceptance and whose contents
                                 are overwritten.
Capture to the dwell's snapshot  SLVERR with no effect while the dwell runs.
                                 While its results are pending the capture is
                                 accepted, since the records are already fixed.
Capture during a capture         SLVERR, whatever the target.
Start on a capture target        SLVERR with no effect.
Start while busy or pending      SLVERR. ``DWELL_COUNT``, ``ECC_COUNT`` and the
                                 configuration copy are unchanged.
Start at the last transfer       A start that reaches the core in the cycle of
                                 the last record's transfer is refused, since
                                 ``RESULTS_PENDING`` clears at that edge. A
                                 start in a later cycle is accepted.
Capture stop, then start         Both accepted. The start waits in FLUSH until
                                 the front end has answered three flush
                                 requests and acknowledged the run level low,
                                 so the new snapshot holds only samples taken
                                 after the new run level rose.
Capture stop at completion       Ordered by the ``clk_core`` cycle. A stop
                                 that acts no later than the cycle that would
                                 set ``SNAPt_VALID`` ends the capture with
                                 ``SNAPt_VALID`` clear and no
                                 ``CAPTURE_DONE``. A later stop has no effect,
                                 and the snapshot stays valid.
Write and read waiting           The write is accepted first. A write is
                                 waiting once ``s_axi_awvalid`` and
                                 ``s_axi_wvalid`` are both high; a read that
                                 waits before then may be accepted first.
Commands in consecutive cycles   Each command is a separate toggle, so none is
                                 lost or merged, and they act in order.
Event and clearing write         The interrupt status bit stays set.
Results and register access      Independent. The order is free.
===============================  ==============================================
