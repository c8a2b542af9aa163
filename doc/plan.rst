=================================
Dawson-ACQ design specification
=================================

.. sectnum::
   :depth: 2

Design
======

Dawson-ACQ (block and top module ``dawson_acq``) is the acquisition
correlator bank of a satellite navigation receiver. It captures a snapshot of
16,384 two-bit complex samples from the RF front end and replays it at the
core clock against a window of code phases and Doppler bins, for four PRNs at
once. Each replayed sample is wiped off by a carrier NCO and added by each
lane into one of 16 complex partial sums, chosen by the four PRNs' chips at
that lane's code phase. One combiner turns each lane's partial sums into
four correlations, which are accumulated coherently and then noncoherently
into at most 1,024 phase-Doppler cells per PRN. The four largest cells and
the sum of all cells of each PRN leave on a 64-bit result stream. Control,
replica loading and test access use a 32-bit AXI4-Lite slave. Ports,
registers and result records are specified in the interface document,
"Dawson-ACQ interface".

The block runs ``clk_core`` at 1.0 GHz on ASAP7 and is implemented flat, as
one level. Its two parameters are given in the following table.

===============  =======  ====================================================
Parameter        Default  Rule
===============  =======  ====================================================
``LANES``        20       Number of lanes. Legal values are 12, 16 and 20, and
                          any other value stops elaboration. The value is
                          chosen after trial synthesis (section 12) and fixed
                          at RTL freeze.
``SCAN_CHAINS``  39       Number of scan chains, set by the rule of section 10
                          and fixed at RTL freeze.
===============  =======  ====================================================

A pass over the snapshot takes 64 x (256 + ``LANES``) ``clk_core`` cycles,
which is 16,384 x (256 + ``LANES``) / 256, or 17,664 cycles at 20 lanes.

Units and data flow
===================

All datapath units run on ``clk_core``. The units are listed in the
following table, one module per unit.

==========================  ===================================================
Module                      Function
==========================  ===================================================
``acq_capture``             ``clk_fe`` sample register and an asynchronous FIFO
                            of eight 4-bit entries. On the core side, the
                            capture state machine, the sample counter and the
                            packer, which forms words of eight samples, adds
                            the SECDED code and writes the named snapshot
                            memory.
``acq_replay``              Owns SNAP0 and SNAP1. Reads the dwell's snapshot
                            one word per eight sample slots, corrects single
                            errors, counts single and double errors and unpacks
                            the samples. Serves snapshot test access.
``acq_sequencer``           Holds the configuration shadows. Generates the slot
                            stream (sample and dump slots), the per-pass code
                            start and NCO frequencies, and ``DWELL_BUSY``.
``acq_nco`` (x2)            Carrier NCO with a 32-bit phase accumulator and the
                            wipe-off table.
``acq_code``                Owns REP0 and REP1. Tracks each lane's code phase
                            and delivers each lane's 4-bit group index with
                            each sample.
``acq_lane`` (x ``LANES``)  16 complex 12-bit partial sums with a one-cycle add
                            loop.
``acq_dump``                Group registers of 384 bits in two chains, north
                            and south of the combiner.
``acq_combiner``            Forms four complex correlations from one lane's 16
                            partial sums in two pipeline stages.
``acq_coherent``            Owns COH0 to COH3. Coherent accumulation per lane
                            and PRN.
``acq_noncoherent``         Owns NC0 and NC1. Magnitude, shift and saturating
                            accumulation into the cells. Serves noncoherent
                            test reads.
``acq_peaks``               Peak list and sum per PRN, result records and the
                            result stream.
``acq_regs``                AXI4-Lite slave, registers and interrupt on
                            ``clk_cfg``. Its ``clk_core`` side accepts or
                            refuses each request against the core's state.
Wrappers                    ``acq_sync``, ``acq_reset_sync``,
                            ``acq_clock_gate`` and one wrapper per memory type.
                            No kit cell or macro is instantiated outside a
                            wrapper.
==========================  ===================================================

Samples enter on the west, are packed into a snapshot memory, and are
replayed eastwards through the NCOs into the lanes, with the code unit's
group indices alongside. At each segment end the lanes are emptied one per
cycle into the dump chains, which carry them to the combiner in the middle of
the block. The coherent sums stay beside the combiner, and the noncoherent
cells, the peak list and the result stream sit on the east edge.

Dwell processing
================

A dwell is the processing of one snapshot over ``PASSES`` passes. It starts
with an accepted write to ``DWELL_START``, which names the snapshot memory
and the replica bank. The accepted start copies the configuration registers
into ``clk_core`` shadow registers, so configuration written later takes
effect at the next accepted start. In single mode (``DUAL`` = 0) each pass
searches one Doppler bin. In dual mode (``DUAL`` = 1) each pass searches two
bins, with lanes 2i and 2i + 1 at the same code phase.

Dwell timing
------------

The sequencer issues one slot per ``clk_core`` cycle. A dwell begins with a
clearing stall of ``LANES`` cycles, in which every lane is cleared and
nothing goes on to the combiner. ``PASSES`` passes follow without gaps. A
pass is 64 segments, and a segment is 256 sample cycles followed by a stall
of ``LANES`` cycles. In stall cycle k (k = 0 to ``LANES`` - 1) lane k is
dumped and cleared. Each pass replays snapshot samples 0 to 16,383 in order,
so segment s holds samples 256s to 256s + 255. Pass p (counted from 0) uses
code step c = p mod ``CODE_STEPS`` and Doppler step d = p div ``CODE_STEPS``.

Code phase
----------

Code phases are unsigned 12.20 fixed-point values in chips, taken modulo
``CODE_LENGTH`` x 2^20, so that the integer part runs modulo
``CODE_LENGTH``. Let G = ``LANES`` in single mode and ``LANES``/2 in dual
mode, and let m = L for lane L in single mode and m = L div 2 in dual mode.
The code phases of pass p are as follows.

* The pass code start is ``CODE_START`` - c x G x ``LANE_SPACING``.
* Lane L starts the pass at the pass code start - m x ``LANE_SPACING``.
* After each sample, the phase of each lane increases by ``CODE_RATE``.
  Sample n uses the phase before the n-th increment.
* The lane's chip index is the integer part of its phase, and its group
  index for the sample has bit p equal to the chip bit of PRN p at that
  index.

``acq_code`` tracks the full 12.20 phase of lane 0 only. Lane L trails lane
0 by m x ``LANE_SPACING``, which is at most ``LANES`` - 1 chips. With lane 0
at chip c and phase fraction f, lane L sits at chip c - d modulo
``CODE_LENGTH``, where d = floor(m x S) + 1 if f is below the fraction of
m x S, and d = floor(m x S) otherwise (S is ``LANE_SPACING``). Each lane
therefore needs only a constant offset and a window that holds the groups of
the last ``LANES`` chips in the order lane 0 entered them. The window covers
the code's wrap point and a partial last word without a special case.

A walker feeds the window one chip at a time from two replica words, the
current one and the next in code order. Lane 0 enters at most one chip per
four samples, because ``CODE_RATE`` is at most a quarter chip, and a walker
reads its following word within three cycles of a word change. The next word
is therefore in place even where the last word of the code holds one chip.
Two walkers alternate: one serves lane 0 during a pass while the other fills
the window of the next pass, and both fill the first pass's window inside the
clearing stall. A pass therefore needs no pre-roll.

Carrier wipe-off
----------------

In single mode all lanes use NCO0 with frequency ``DOPPLER_START`` + d x
``DOPPLER_STEP``. In dual mode NCO0 runs at ``DOPPLER_START`` + 2d x
``DOPPLER_STEP`` and NCO1 at ``DOPPLER_START`` + (2d + 1) x
``DOPPLER_STEP``, and lane L uses NCO (L mod 2). Frequency arithmetic wraps
at 2^32, which is one carrier cycle per sample. Each NCO phase is 0 at sample
0 of every pass, so sample n uses phase n x F modulo 2^32.

The wipe-off takes k = phase[31:29] and the pair (c, s) given in the
following table. For a sample (I, Q), out_I = I x c + Q x s and out_Q =
Q x c - I x s. Both lie in -6 to 6 and travel as 4-bit two's complement
values.

======  ======  ======  ======  =======  =======  ========  =======  =======
k       0       1       2       3        4        5         6        7
======  ======  ======  ======  =======  =======  ========  =======  =======
(c, s)  (2, 0)  (1, 1)  (0, 2)  (-1, 1)  (-2, 0)  (-1, -1)  (0, -2)  (1, -1)
======  ======  ======  ======  =======  =======  ========  =======  =======

Lanes and combiner
------------------

A lane holds 16 complex partial sums S[g] with 12-bit two's complement I and
Q. In each sample cycle the lane adds its NCO's (out_I, out_Q) into S[g],
where g is the lane's group index for that sample. A clear loads zero. A
segment adds at most 256 x 6 = 1,536 to any component, so the sums cannot
overflow.

At the dump, the combiner forms lane L's segment correlation for PRN p as
C_p = sum over g of (g[p] = 1 ? -1 : +1) x S[g]. This is the sum over the
segment of chip sign times wiped sample, where chip bit 0 means +1. The
grouping follows "Fast Time-Recursive Block Correlators for Pseudorandom
Sequences", Section II-A.

Coherent accumulation
---------------------

The coherent length is K = 2^COH_LOG2 segments (1 to 64). Segment s of a
pass is the first of its coherent block when s mod K = 0 and the last when s
mod K = K - 1. For each lane and PRN, the first segment of a block writes
C_p into the coherent entry and the other segments add C_p to it. Entries
hold 23-bit two's complement I and Q. A block of 64 segments reaches at most
98,304, so the entries cannot overflow.

Noncoherent accumulation
------------------------

Combining short coherent blocks noncoherently limits the loss under residual
Doppler, as in the partial correlation of "NB-PSS receiver processing and
complexity", Section 2.1. After the last segment of each coherent block, for
each lane L and PRN p, the unit reads the coherent sum (I, Q) and forms m as
follows:

* a = abs(I) and b = abs(Q),
* m = max(a, b) + (min(a, b) >> 1),
* m = min(m >> ``NC_SHIFT``, 65535).

The cell index is (pass number) x ``LANES`` + L. In the first coherent block
of a pass (segments 0 to K - 1) the cell becomes m, and in each later block
it becomes min(cell + m, 65535). Each cell belongs to one pass, so no cell
of the dwell, 0 to ``PASSES`` x ``LANES`` - 1, carries a value from an
earlier dwell or from power-up. These reads use the
coherent memories' read port in the sample cycles of the following segment,
outside the dump cycles.

Peaks and sums
--------------

The peak lists and sums are cleared when a dwell starts. A cell is final
after the last coherent block of its pass. Each final cell is offered to its
PRN's list of four (value, cell) entries, which is sorted by value in
descending order. A cell enters only if its value is strictly greater than an
entry's value or the list has an empty entry. Cells are offered in increasing
cell order, so of equal values the lower cell index ranks first. The 26-bit
sum of each PRN adds all final cell values, and 1,024 x 65,535 fits in 26
bits.

Completion and results
----------------------

``DWELL_BUSY`` is set by the accepted start and falls when the last cell of
the dwell is final. ``RESULTS_PENDING`` rises and ``DWELL_DONE`` is raised no
later than ``DWELL_BUSY`` falls, so no start can find both status bits clear
before the results are sent. The 21 result records then leave on the result
stream. When the last record is accepted, ``RESULTS_PENDING`` falls and
``RESULTS_SENT`` is raised.

``DWELL_BUSY`` falls, and the header is offered, at most 64 ``clk_core``
cycles after the last stall cycle of the last pass. The pipeline from the
sequencer's slots to the last cell's final value has a fixed length, so
``DWELL_BUSY`` falls 55, 47 and 40 cycles after that stall cycle with 20, 16
and 12 lanes, the header is offered one cycle earlier, and ``DWELL_DONE``
reaches ``IRQ_STATUS`` on the next ``clk_cfg`` edge.

The dwell's ECC counts are the numbers of snapshot words read by its replay
with a single or a double error, one count per word read, so a faulty word
counts once per pass.

Pipeline and fixed latencies
============================

The sequencer's slots travel down the pipeline one per ``clk_core`` cycle.
Samples, group indices and dump controls pass through the same number of
register stages, so the lanes see a segment's 256 samples followed by its
``LANES`` dump slots. A dump slot carries the stall cycle k and flags for the
clearing stall, the first and last segment of a coherent block, the last
segment of the pass and the last segment of the dwell, with the pass number.

Lane k is dumped and cleared in the same cycle, when ``dmp_valid`` is high
and ``dmp_lane`` equals k. Group register g holds lanes 4g to 4g + 3. Even
groups form the north chain and odd groups the south chain, with groups 0
and 1 nearest the combiner. Each group register either loads its own lane in
that lane's stall cycle or takes the word from the next group outwards. A
2:1 multiplexer between the two chain heads feeds the combiner input
register.

Edge 0 is the ``clk_core`` edge that adds a segment's last sample into its
partial sum. The following table gives the later edges for lane 0, which the
RTL checks with assertions.

====  ========================================================================
Edge  Action for lane 0
====  ========================================================================
0     Last sample added. The loop holds group decode, a 16:1 read multiplexer,
      a 12-bit add and the write select.
1     Group register holds lane 0's 384 bits, and lane 0 is cleared.
2     Combiner input register.
3     First combiner stage. Coherent read of entry 0 issued.
4     Second combiner stage. Coherent read data of entry 0 valid.
5     Coherent add register.
6     Coherent write of entry 0. The limit is edge 7.
====  ========================================================================

Lane k moves one group per cycle towards the combiner. It reaches the
combiner input register at edge 2 + k + (k div 8) and is written into its
coherent entry at edge 6 + k + (k div 8), which is edge 27 for the last lane
of 20. The first sample of the next segment is added at edge ``LANES`` + 1. A
coherent read and a coherent write do not address the same entry in one cycle.

Memories
========

The block holds ten macros on ``clk_core``, each behind its wrapper inside
the unit that owns it. Read data is registered in the macro and is valid
after the edge that samples the enable and address. The memories are listed
in the following table.

============  =====================  ====================  ====================
Instances     Kit macro              Wrapper               Contents
============  =====================  ====================  ====================
SNAP0, SNAP1  ``fakeram7_2048x39``   ``acq_sram_2048x39``  Snapshot, eight
                                                           samples and SECDED
                                                           bits per word.
REP0, REP1    ``fakeram_256x64``     ``acq_sram_256x64``   Replica code, 4,096
                                                           chips of four PRNs.
COH0 to COH3  ``fakeregfile_32x46``  ``acq_rf_32x46``      Coherent sums of one
                                                           PRN, entry L for
                                                           lane L.
NC0, NC1      ``fakeram_256x128``    ``acq_sram_256x128``  Noncoherent cells.
============  =====================  ====================  ====================

The word layouts are as follows.

* Snapshot word a (0 to 2,047) holds samples 8a to 8a + 7. Sample 8a + k is
  nibble k at bits [4k+3:4k], and a sample nibble holds ``fe_i`` in bits
  [3:2] and ``fe_q`` in bits [1:0]. Bits [37:32] hold check bits c0 to c5,
  and bit 38 holds c6.
* Replica word w (0 to 255): bit 4j + p is chip 16w + j of PRN p, for j = 0
  to 15 and p = 0 to 3. Chip bit 0 means +1 and chip bit 1 means -1.
* Coherent entry: bits [22:0] hold I and bits [45:23] hold Q.
* Noncoherent word a (address = cell >> 2): NC0 holds PRNs 0 and 1, NC1
  PRNs 2 and 3. Cell 4a + j of PRN 2n + q sits in NCn at bits
  [32j+16q+15:32j+16q]. ``LANES`` is a multiple of four, so each word belongs
  to one pass and is updated by a whole-word read-modify-write.

The SECDED code is a (39,32) Hamming code with overall parity. Codeword
positions run from 1 to 38. Check bits sit at positions 1, 2, 4, 8, 16 and
32, and data bits d0 to d31 fill the other positions in ascending order (d0
at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9, up to d31 at 38). Check bit c_k (k
= 0 to 5) is the XOR of the data bits whose position has bit k set, and c6 is
the XOR of d0 to d31 and c0 to c5. On a read, s is the read c0 to c5 XOR the
recomputed c0 to c5, and p is the XOR of all 39 read bits. The outcomes are
given in the following table.

===================================  =========================================
Syndrome                             Outcome
===================================  =========================================
s = 0, p = 0                         No error.
p = 1, s = 0                         Single error in c6. Counted as corrected.
p = 1, s a power of two              Single error in a check bit. Counted as
                                     corrected.
p = 1, s a data position (up to 38)  The data bit at position s is flipped.
                                     Counted as corrected.
p = 1, s greater than 38             Double error. Data used as read.
p = 0, s not 0                       Double error. Data used as read.
===================================  =========================================

Only replay reads are decoded and counted. Test reads are not decoded.

Capture
=======

On the ``clk_fe`` side a sample register takes ``fe_valid``, ``fe_i`` and
``fe_q`` on each rising ``clk_fe`` edge. The capture run level from the core
is synchronized (run_fe), and an acknowledge register follows run_fe and is
reported back to the core. A sample is written into the FIFO when run_fe and
the registered ``fe_valid`` are both high. The FIFO has eight entries of
4 bits in ``clk_fe`` flip-flops and a 4-bit Gray write pointer, one register
from which the binary write address is decoded, so that every value it
holds, from a reset or from power-up, is a pointer. When the FIFO is full
the sample is dropped and the overrun level is set. The level stays set
while run_fe is high and is cleared while run_fe is low.

On the ``clk_core`` side the capture state machine has three states, given in
the following table. The sample counter and the sticky overrun flag
(``STATUS.OVERRUN``) are on this side.

=====  ========================================================================
State  Behaviour
=====  ========================================================================
IDLE   Run level low. FIFO entries are left in place.
FLUSH  Entered by an accepted capture start to snapshot t, which clears
       SNAPt_VALID and the overrun flag. Run level low. FIFO entries are read
       and discarded while the FIFO is not empty. The core sends three flush
       requests to the ``clk_fe`` side and waits for the answer to each
       (below). After the third answer, the state moves to RUN after four
       consecutive cycles in which the synchronized acknowledge is low and
       the FIFO is empty.
RUN    Run level high. Each FIFO entry read is the next sample. The packer
       writes snapshot t at address count >> 3 once eight samples are
       collected. After 16,384 samples the run level falls, SNAPt_VALID is set,
       ``CAPTURE_DONE`` is raised and the state returns to IDLE. The overrun
       flag is set in a cycle in which the synchronized acknowledge and the
       synchronized overrun level are both high.
=====  ========================================================================

A capture stop moves FLUSH or RUN to IDLE with the run level low and
SNAPt_VALID clear. The overrun flag keeps its value until the next accepted
start. Entries written after a capture ends are discarded by the next FLUSH.

The flush request is a ``clk_core`` register that toggles at the start and
after the first and second answers. It reaches the ``clk_fe`` side through an
``acq_sync``, whose output returns to ``clk_core`` through a second
``acq_sync`` as the flush answer. The core counts an answer when the flush
answer equals the request, and first compares them in the third cycle after
the start, when the answer synchronizer no longer holds values from before
the start.
The two stages of the ``clk_fe`` synchronizer may hold any values at the
start, from power-up or from an earlier capture, and these can make up at
most the first two answers. The third answer is therefore a request value
that the ``clk_fe`` synchronizer took on an edge after the start and moved
to its output on a later edge, so at least two ``clk_fe`` edges came after
the start, both with ``rst_n`` high. These edges show the following.

* The ``clk_fe`` reset synchronizer took ``rst_n`` high into both stages. A
  reset of the ``clk_fe`` side that was pending at the start, from power-up,
  from a pulse that spanned one ``clk_fe`` edge, or held in the first stage
  while ``clk_fe`` was stopped, reached the ``clk_fe`` registers no later
  than the second edge, and none is still to come.
* The run synchronizer took the low run level, so run_fe is low from the
  second edge until the next rise. The write pointer changes for the last
  time no later than the second edge, and its synchronizers carry that value
  to the core no later than the answer, within the bound of one ``clk_core``
  period; the four quiet cycles after the answer drain the FIFO up to it.
* The acknowledge and the overrun level are low from the third edge, before
  run_fe can rise, so the overrun flag takes only overruns of this capture.

When the run level rises, run_fe rises on the second or third ``clk_fe`` edge
after it, together with the read pointer's last value, and each sample of
the new capture was written after that rise. A capture started while
``clk_fe`` is stopped stays in FLUSH until ``clk_fe`` runs, since an answer
after the second needs ``clk_fe`` edges after the start. Each answer takes
one to two ``clk_fe`` periods and a few ``clk_core`` cycles, so with
``clk_fe`` running FLUSH takes about three to six ``clk_fe`` periods.

Each snapshot word written, by capture or by test access, passes through
error injection after the SECDED encode. Bit A of the 39-bit word is flipped
when enable A is set and bit B when enable B is set, as held in
``ERR_INJECT`` when the word is written. When both name the same bit, the two
flips cancel. A position above 38 flips no bit.

Clocks and resets
=================

The block has three clocks, given in the following table. In the shift mode
all three run at 10.0 ns.

============  =========  ====================================================
Clock         Period     Source
============  =========  ====================================================
``clk_core``  1.000 ns   Core clock for the datapath and the memories.
``clk_cfg``   2.000 ns   Divided from ``clk_core`` by the chip's clock unit.
                         Its rising edges coincide with every other
                         ``clk_core`` rising edge.
``clk_fe``    61.095 ns  16.368 MHz from the front end, asynchronous to both.
============  =========  ====================================================

Reset synchronization
---------------------

``rst_n`` is active low and asynchronous at the port. It reaches one
``acq_reset_sync`` per clock domain, two flip-flops without reset in which
stage0 takes ``rst_n`` and stage1 takes stage0. The domain's reset is the
inverse of stage1. All other registers use their domain's reset
synchronously, and no register has an asynchronous reset pin. The path from
``rst_n`` to each first stage is bounded to 1.0 ns.

``rst_n`` must stay low for at least 6 ns (three ``clk_cfg`` periods) with
``clk_core`` and ``clk_cfg`` running. ``clk_core`` and ``clk_cfg`` therefore
always reset together. A shorter pulse is outside this specification.

Release order
-------------

After ``rst_n`` rises, ``clk_core`` logic runs its first normal cycle on the
third or fourth ``clk_core`` edge, and ``clk_cfg`` logic on the third or
fourth ``clk_cfg`` edge, which is no earlier than the fifth ``clk_core``
edge. The core thus leaves reset first. ``acq_regs`` keeps both of its sides
in reset until both domains have left reset and raises no AXI4-Lite READY
before then, so no request depends on this order. ``clk_fe`` logic leaves
reset on its third or fourth edge, or not at all when it missed the pulse.
No port waits for it: a capture start in the first ``clk_cfg`` cycle after
reset is accepted, and its FLUSH does not end before any reset of the
``clk_fe`` side has taken effect (section "Capture").

State after reset
-----------------

A reset of ``clk_core`` and ``clk_cfg`` stops any dwell, capture or result
transfer. Registers take the reset values of the interface document, the
capture state machine is in IDLE with the run level low, and both
SNAPn_VALID bits are clear. The lane sums load zero, since the lane clock
gates are enabled in reset. Memory contents are kept. A snapshot written
before the reset can still be replayed, and old coherent and noncoherent
contents do not reach a result because the first write of each block and
cell overwrites them. A record on the result stream at the time of the reset
is dropped without its handshake.

Reset of one domain alone
-------------------------

Only the ``clk_fe`` domain can miss a reset. A pulse of the minimum width
resets ``clk_core`` and ``clk_cfg`` but reaches the ``clk_fe`` side only when
it spans a ``clk_fe`` edge with ``clk_fe`` running. A pulse shorter than one
``clk_fe`` period (61.095 ns) may miss that side, and a stopped ``clk_fe``
always does.

The ``clk_fe`` side holds only the sample register, the run, flush request
and read pointer synchronizers, the acknowledge, the overrun level, the
FIFO entries and the write pointer. Whatever values these keep, from
power-up or from before the pulse, and whenever a reset of that side that
is still pending takes effect, the next capture holds only samples taken
after its run level rose. The write pointer is one Gray register, so each
value it holds is a pointer. FLUSH drains the FIFO up to it and does not end
before the ``clk_fe`` side has answered the third flush request, after
which no reset of that side is pending, run_fe is low and the pointer stands
still (section "Capture"). Until the ``clk_fe`` side sees the run level low,
``STATUS.FE_RUNNING`` shows the state it kept. ``STATUS.OVERRUN`` is the
core's flag, clear after reset and after each capture start.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset, as follows.

* AXI4-Lite: no READY is raised, and ``s_axi_bvalid`` and ``s_axi_rvalid``
  stay low, while ``clk_cfg`` or ``clk_core`` logic is in reset. A request
  presented in the first ``clk_cfg`` cycle after both have left reset is
  handled normally.
* Result stream: ``res_valid`` stays low while ``clk_core`` logic is in
  reset.
* Front end: no sample is written into the FIFO while ``clk_fe`` logic is in
  reset.
* ``irq`` is low in reset.

Clock-domain crossings
======================

Paths between ``clk_cfg`` and ``clk_core`` are synchronous single-cycle
(1.0 ns) paths. They are timed, not cut. Events in both directions are
toggles, that is levels that change once per event. The receiving side keeps
a registered copy and acts in the cycle in which the two differ. Data that
goes with an event is held from its toggle until the next event. The events
are listed in the following table.

================  ===========  ==============================================
Event             Direction    Data held with it
================  ===========  ==============================================
Request           cfg to core  Kind, address and write data of an access that
                               needs the core.
Answer            core to cfg  Error flag and read data.
Interrupt events  core to cfg  None. One toggle per interrupt source.
================  ===========  ==============================================

``acq_regs`` holds one request at a time. Its ``clk_core`` side accepts or
refuses the request against the core's state in the same cycle that it
issues the action, and then answers. Status levels and configuration
registers cross as levels on the same timed paths. Since events are toggles,
two events in consecutive ``clk_cfg`` cycles are not merged.

The ``clk_fe`` crossings are listed in the following table. Each path to or
from ``clk_fe`` is bounded by a maximum delay of one ``clk_core`` period
(1.0 ns) with clock latency ignored, and none is a false path.

=================================  ===================  ======================
Signal                             Direction            Synchronizer
=================================  ===================  ======================
FIFO write pointer (Gray, 4 bits)  fe to core           ``acq_sync`` per bit.
FIFO read pointer (Gray, 4 bits)   core to fe           ``acq_sync`` per bit,
                                                        for the full test.
Capture run level                  core to fe           ``acq_sync``.
Flush request                      core to fe           ``acq_sync``.
Flush answer                       fe to core           ``acq_sync``.
Run acknowledge                    fe to core           ``acq_sync``.
Overrun level                      fe to core           ``acq_sync``.
FIFO entries (8 x 4 bits)          fe to core           None. An entry is read
                                                        only after the
                                                        synchronized write
                                                        pointer shows it
                                                        written.
``rst_n``                          port to each domain  ``acq_reset_sync``.
=================================  ===================  ======================

Clock gating
============

Clock gates are instances of ``acq_clock_gate``, which wraps the kit's
``ICGx1_ASAP7_75t_R``, and take ``scan_en`` on their test-enable pin. Each
lane has one gate per partial sum, enabled by (group decode AND sample
valid) OR (this lane's clear) OR reset, and a clear or reset loads zero. The
coherent, noncoherent and peak-list datapath registers are gated while idle.
The enable of each gate includes the domain's reset, unless its registers
need no reset. Valid bits and state registers stay on ungated clocks.

Scan
====

The design is full scan with chains of at most 400 flops. No chain mixes
clock domains, and no chain ends on the first stage of a synchronizer.
``SCAN_CHAINS`` is the sum over the three domains of ceil(flops / 400), plus
one chain of room in ``clk_core``. It is set after the first synthesis at the
chosen ``LANES`` and fixed at RTL freeze.

The scan ports stand in the RTL, with ``scan_out`` tied low. Flops are
replaced by scan flops after the floorplan and stitched by location after a
first global placement, by a project script, which reports each
chain's length and clock domain. The measured counts are entered in the
following table.

============  ===================  ===================  ===================
Domain        Flops                Chains               Longest chain
============  ===================  ===================  ===================
``clk_core``  14,332               37                   388
``clk_cfg``   361                  1                    361
``clk_fe``    59                   1                    59
Total         14,752               39                   388
============  ===================  ===================  ===================

The counts come from ``make synth`` and ``make finish`` at commit eb5eee1
(``build/dawson_acq/synth/scan_plan.rpt`` and
``build/dawson_acq/finish/finish.chains.rpt``).

Floorplan
=========

Outline
-------

Utilization is the synthesized standard-cell area, with flops counted at
their scan size, over the core area less the macros' area. It is 56% at the
start of placement. The core is a rectangle twice as high as it is wide,
since the 166.6 um snapshot memories run north to south. With macro area A_m
and cell area A_c, the core area is A_m + A_c / 0.56 and the width is the
square root of half of it. The sides are rounded up to whole sites
(0.054 um) and rows (0.270 um).

The macro area is 11,396 um2, from two 20.33 x 166.6 um snapshot memories,
two 16.72 x 42.0 um replica memories, two 16.72 x 84.0 um noncoherent
memories and four 6.08 x 16.8 um coherent memories. An estimated 7,600 um2
of cells gives a core of about 112 x 224 um. The floorplan script computes
the outline from the synthesis at the chosen ``LANES``, and the outline is
fixed at RTL freeze. The result is entered in the following table.

===============================  ===================
Quantity                         Value
===============================  ===================
Chosen ``LANES``                 20
Cell area with scan flops (um2)  8,178.1
Core, width x height (um)        113.832 x 228.420 (26,001.5 um2)
Die, width x height (um)         115.992 x 230.580 (26,745.4 um2)
Run                              ``make floorplan``, commit eb5eee1
===============================  ===================

Regions
-------

Data flows from west to east through the regions given in the following
table.

==========  ===================================================================
Region      Contents
==========  ===================================================================
West        SNAP0 flush on the west edge with its pins facing east, and SNAP1
            facing it across a 10 to 12 um channel that holds the capture
            writer and the replay reader.
North-west  Above the snapshot memories. The ``clk_fe`` logic and FIFO in the
            corner beside the front-end pins, REP0, REP1 and the code unit.
Middle      Lanes and spine over the full core height. Two columns of
            ``LANES``/2 lanes, one on each side of the spine. The spine holds
            the dump chains and, at mid-height, the combiner, with COH0 to COH3
            beside the combiner output and off the chains' path. Each group of
            four lanes (two rows of both columns) has its group register in the
            spine beside it. NCO0 and NCO1 sit at the north end of the spine.
East        NC0 and NC1 flush on the east edge with their pins facing west, and
            beside them the noncoherent unit, the peaks and the result stream.
            The AXI4-Lite registers are in the north-east corner above NC0 and
            NC1.
==========  ===================================================================

The sample and group-index buses reach all lanes through the same number of
register stages. Macros keep the kit's orientation families (R0, MX, MY,
R180). Their obstructions cover M1 to M4, so M5 to M7 may cross them. The
floorplan script reports the starting density of each region, and no region
starts above 65%.

The front-end pins are on the west edge near the north-west corner. The
AXI4-Lite pins and ``irq`` are on the north edge towards the east, with
``clk_core``, ``clk_cfg`` and ``rst_n`` at the middle of that edge. The
result stream is on the east edge and the scan ports are on the south edge.

Power and clock distribution
----------------------------

M1 and M2 carry the rails, light M5 and M6 straps connect them and the
macros' M4 pins, and the main mesh is on M8 and M9. Signals use M1 to M7
only. Static IR drop is judged with the chip's flip-chip bumps as the only
sources, one VDD and one VSS bump on a 50 um pitch each, each a 16 um pad on
the M9 straps. The block is one level, so the whole limit of 3% per rail
(21 mV at 0.7 V) applies to it. The specification's memory loads are 4 mW
per 2048x39, 2.5 mW per 256x64, 4 mW per 256x128 and 1 mW per 32x46, 25 mW
in all.

The sign-off command's power check adds each memory's Liberty power to the
specification's estimated load, so it counts each register file at about
6.5 mW (5.5 mW of Liberty power and 1 mW of estimate), each other memory at
5.3 to 6.8 mW (about 2.8 mW of Liberty power on top of its estimate), and all
ten memories at about 64 mW against the specification's 25 mW. The grid is
designed for that figure, so a grid that meets the command's drop also meets
the specification's. The figures come from the power check of run full3.

The grid is sized from the current of each region at that load, 73.4 mW in
all at the workload (full3), or 105 mA per rail at 0.7 V:

* Standard cells: 9.4 mW over about 20,000 um2, about 0.7 mA per
  1,000 um2. The M1 and M2 rails at 0.54 um and the M5 straps at 2.7 um per
  rail carry it to the M6 straps with under 2 mV of drop.
* Coherent register files: four 32x46 files of 6.08 x 16.80 um each draw
  about 9.3 mA per rail each, about 90 mA per 1,000 um2, over eleven M4
  pins per rail on a 1.536 um pitch. The core grid's M5 straps cross a file
  only twice per rail, 22 cuts of about 12 ohm, and its M7 straps miss some
  files altogether, so the current runs along the 0.12 um M5 straps (about
  3.9 ohm per um) to the next M6 strap: the files read 35.8 mV in full3,
  where the cells around them read 20 mV. Each file therefore has its own
  grid: M5 straps on a 1.2 um pitch (five per rail, 55 cuts onto the pins),
  M6 straps on the pins' 1.536 um pitch (eleven per rail, so that no M5
  run is longer than 0.8 um) and M7 straps on a 2.176 um pitch, which reach
  the M8 mesh above each file.
* Mesh: each bump feeds about 13 mA into the M9 straps under its 16 um pad.
  An M9 strap of 1.6 um carries 0.25 ohm per um; fed at one end and loaded
  along 25 um, to the middle between bumps, one strap carrying a bump's
  current would drop about 40 mV. On the 10.8 um pitch most pads land on one
  strap of their rail, and the mesh took most of the drop between the bumps
  and the spine. On a 5.4 um pitch every pad lands on three straps of its
  rail, and M8 crosses them every 5.4 um, which divides that drop by about
  three. M8 and M9 carry no signals, so the denser mesh takes no track.

Run c1 (``signoff run --only ir`` on the layout with this grid) measured
1.27% on VDD and 1.58% on VSS, against 5.11% and 5.13% in full3, which
leaves the margin that the kit update's capacitance rise needs. The worst
drop is still at the coherent register files.

``clk_core`` and ``clk_cfg`` enter at the middle of the north edge.
``clk_core`` runs as a trunk on M6 and M7 with a non-default rule down the
spine, and its insertion delay matches that of ``clk_cfg`` within 20 ps.
Memory clock pins hang on the register tree. ``clk_fe`` is a small tree in
the north-west corner.

Size
====

The size is the count of standard-cell instances in the synthesized netlist,
and the requirement is about 50,000. ``LANES`` is set to 12, 16 or 20,
whichever comes nearest 50,000 after trial synthesis, and the estimate is
then corrected, not the design. A step of four lanes moves about 7,500
cells. The estimate is given in the following table.

=================================================  ========  ========  ========
Part (estimated cells)                             12 lanes  16 lanes  20 lanes
=================================================  ========  ========  ========
Lanes (sum flops, read multiplexer, adder, gates)  16,500    22,000    27,500
Dump chains and combiner                           8,000     9,000     10,000
Code unit (lane offsets, chip window)              3,000     4,000     5,000
Capture, replay, SECDED, sequencer                 3,500     3,500     3,500
NCOs                                               1,000     1,000     1,000
Coherent, noncoherent, peaks, result stream        5,000     5,000     5,000
AXI4-Lite, registers, test access                  3,500     3,500     3,500
Total                                              40,500    48,000    55,500
Flops                                              9,100     11,000    12,900
=================================================  ========  ========  ========

The measured counts at each ``LANES`` tried are entered in the following
table.

==========  ===================  ===================  ===================
Quantity    12 lanes             16 lanes             20 lanes
==========  ===================  ===================  ===================
Cells       33,420               37,515               43,123
Registers   10,577               12,652               14,754
Area (um2)  5,024                5,891                6,872
Run         ``make synth``       ``make synth``       ``make synth``
==========  ===================  ===================  ===================

The counts are standard-cell instances of the synthesized netlist, macros
excluded, at commit eb5eee1 with ``LANES`` given to make, and the area is
the standard-cell area before the scan flop swap. 20 lanes come nearest
50,000 cells, so ``LANES`` is 20.

Timing budgets
==============

The functional mode ``func`` has the three clocks above, and the shift mode
``shift`` runs all three at 10.0 ns. Setup is closed at the SS corner
(0.63 V, 100 C) with maximum RC, and hold at the FF corner with minimum RC and
at SS. Setup uncertainty is 30 ps and hold uncertainty 10 ps. Cells and nets
are derated by 5% early and late, and the memories by 10% because the kit's
memory Liberty is a typical view. The derated memory clock-to-output is
0.24 ns and the derated setup time of memory inputs 0.055 ns.

The port budgets are given in the following table as the external delay
against the clock named. The AXI4-Lite ports and ``irq`` are timed against
the divided clock ``clk_cfg`` at the boundary. Output ports are driven from
registers, through at most a gate with the domain's reset.

====================  =====  =====================  ========  =======
Ports                 Mode   Clock                  External  Inside
====================  =====  =====================  ========  =======
``fe_*``              func   ``clk_fe`` at the pin  24 ns     37.1 ns
``s_axi_*``, ``irq``  func   ``clk_cfg``            0.9 ns    1.1 ns
``res_*``             func   ``clk_core``           0.45 ns   0.55 ns
``scan_*``            func   ``clk_core``           0.45 ns   0.55 ns
All ports             shift  each clock             4.0 ns    6.0 ns
====================  =====  =====================  ========  =======

The internal budgets are given in the following table, as the period less
the 30 ps setup uncertainty and before derates.

============================  =========  =====================================
Path                          Available  Content
============================  =========  =====================================
Lane loop                     0.97 ns    Group decode, 16:1 read multiplexer,
                                         12-bit add and write select, from sum
                                         register to sum register.
Memory output                 0.73 ns    Logic behind a memory read, after the
                                         derated 0.24 ns clock-to-output.
Dump chain hop                0.97 ns    One 384-bit bus across one group of
                                         lanes.
``clk_cfg`` and ``clk_core``  0.97 ns    One ``clk_core`` period in the worst
                                         phase, in both directions.
``clk_fe`` and ``rst_n``      1.0 ns     Maximum delay with clock latency
                                         ignored.
============================  =========  =====================================

Placed timing at SS, with scan flops, clock gates, derates and uncertainty,
is brought within 5% of the period by RTL changes before the flow is tuned.
After placement at SS the worst setup slack is +55.6 ps, from the
combiner's result tag to the coherent adder (``make place``, commit
eb5eee1), and the worst ten paths are kept in the run records. RVT and LVT cells are
used without limit, and SLVT cells make up at most 25% of cells, as counted
by a project script. The dont-use list gives a reason for each entry
and names none of the cells that the kit update bans.

Kit update
==========

A late kit release is taken by ECO after the frozen database signs off. A
build-time script makes a modified copy of the kit under ``build/`` and
leaves the installed kit unchanged. The release makes two changes:

* It bans the xp33 strength of the four-input AOI and OAI cells AOI22,
  AOI31, OAI22, OAI31, A2O1A1I and O2A1O1I in the R, L and SL flavours.
* It raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7, in
  placement RC and extraction alike.

The frozen design is closed on the stock kit with no ban. The ECO starts from
the frozen routed database, replaces each banned instance, repairs timing
under the new RC and reroutes incrementally. It must leave no banned
instance, meet all targets under the new RC, be equivalent to the frozen
netlist and change at most 8% of the instances.

The lane read multiplexers and the dump group registers map readily to small
four-input AOI cells. The banned count is therefore measured on the
synthesized netlist before RTL freeze and held to about 5% of cells through
the multiplexer structure in RTL and synthesis, which leaves room within the
8% for timing repair. The frozen design also keeps placement room and setup
margin on the lane loops and the dump bus, where the capacitance rise lands
hardest. The lane read, the dump select, the code unit's group read and the
peak record read are built from kept three-term parts, which map to
six-input cells, and synthesis leaves pin load out of its cell choice so
that the xp5 twins are taken as often as the xp33 cells. The banned cells
are 5.8% of the synthesized netlist and 6.4% of the routed one
(``flow/scripts/count_banned.py`` at commits eb5eee1 and 7c87d07), against
about 20% in the first synthesis. The target of about 5% was not met; the
figure is the ECO's starting point, and the ECO's own limit is its share of
changed instances.

The dump bus, the 5,922 nets from the lanes into the dump and combiner
units, is routed on M4 to M7 in the frozen database (``set_net_routing``
in ``flow/dawson_acq/route.tcl``), where the update raises capacitance by
6% and not 10%. In the layout of run full4 it has 0.8% of its wire on M2 and
M3, the pins' ways in, against 38.8% with no layer rule in run c1, for 7%
more wire on those nets and 1% more in all, with no overflow.

The updated kit
---------------

``make kit`` runs ``flow/scripts/kit_update.py``, which writes the copy to
``build/kit/asap7_update`` with the installed platform's layout, so that the
flow reads it with ``PLATFORM_DIR`` set to it:

* The 18 banned cells leave the Liberty files of every corner (three from
  each AO and OA file of each flavour and corner). The LEF files keep them,
  so that the frozen database still loads. The removed cells, each marked
  ``dont_use``, go to libraries of their own under ``lib/banned``: they give
  the frozen netlist's banned cells a function for the equivalence check and
  are never among the updated kit's timing libraries.
* ``setRC.tcl``, the layer RC of placement, repair and global routing, gets
  the capacitance of M1 to M3 times 1.10 and of M4 to M7 times 1.06; its
  default wire capacitance, one value for all layers, times 1.08 for signals
  and 1.07 for clocks, the factors weighted by the routed wire length on
  each layer.
* ``rcx_patterns.rules``, the extraction rules, gets the coupling and fringe
  capacitance of M1 to M3 times 1.10 and of M4 to M7 times 1.06; distances
  and resistance stay.

The script prints each change and writes it to ``CHANGES.txt`` in the copy.

The ECO
-------

``make eco`` runs ``flow/dawson_acq/eco.tcl`` with ``ECO_ROUND=kit`` on the
frozen final database, with the updated kit, into ``build/dawson_acq_eco``,
and then the final stage there (fill, netlist, DEF, GDS). The frozen RTL and
scripts are unchanged, so ``make`` still rebuilds the frozen database. In
order, the ECO:

1. removes the fill and extracts the routed wires with the updated rules;
2. swaps each banned instance in place for the nearest strength of its
   function and flavour: AOI22xp5, AOI31xp67, OAI22xp5, OAI31xp67 and
   O2A1O1Ixp5. A2O1A1I has no other strength and no other cell of its
   function in the kit, so each A2O1A1Ixp33 becomes an AO21x1 into a
   NAND2xp5 of its flavour, named ``eco_a2o1a1i`` and the old name. That is
   the ECO's one change of logic; the ECO's sign-off lists the registers that
   it feeds (``signoff/dawson_acq_eco.frozen.toml``, written by
   ``flow/scripts/frozen_except.py``), and equivalence proves them equal;
3. routes the changed nets and extracts again; dump bus and lane-loop nets
   that then miss setup would go onto M4 to M7 before any sizing;
4. repairs slew and capacitance with a 10% margin in both modes, with the
   scan enable free of its case analysis, and then setup at SS and hold at
   FF where they miss, sizing first and buffering after;
5. legalizes the changed cells with every other cell locked, destroys the
   wires of nets whose pins changed or moved, and routes them again.

The changed share counts each standard-cell instance once, fill, tap and
decap cells left out: an instance added, removed, or kept with another
master or another place or orientation, over the standard-cell instances of
the frozen database. ``flow/scripts/eco_changes.py`` counts it from the two
DEF files and fails above 8% or on any banned instance left. The sign-off
command's frozen figures count a resized cell that also moved under both
headings.

Result
------

Run eco1 (``signoff run signoff/dawson_acq_eco.toml --record`` on the ECO of
the frozen database of run full4) ends SIGNOFF PASS under the updated kit.
The ECO changed 3,697 of 53,632 standard cells, 6.89%: 267 added, 130
removed and 3,300 resized, none moved without a new master; it left no
banned instance. It swapped 3,295 banned instances and rebuilt 130. Setup
at SS is +34.5 ps (+41.0 ps before the update), hold at FF +0.9 ps (+3.3
ps), the static drop 1.27% on VDD and 1.59% on VSS, and every slew at most
90% of its limit. Setup and hold met after the swaps and the limit repair,
so the ECO repaired neither; no dump-bus or lane-loop net missed setup, so
none moved layer. ``runs/eco1.rst`` has the before-and-after table.

RTL freeze
==========

The RTL is frozen at commit 5f2bfa3, with ``LANES`` = 20 and
``SCAN_CHAINS`` = 39. The outline that the 56% starting utilization gives at
that netlist, synthesized at commit eb5eee1, is fixed from then on and is
given in the following table.

==================  =========================================
Quantity            Value
==================  =========================================
Die                 115.992 x 230.580 um, 26,745.4 um2
Core                113.832 x 228.420 um, 26,001.5 um2
Core offset         1.080 um on every side
==================  =========================================

A later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

Changes from the architecture plan
==================================

The reviewed architecture plan is refined by the changes in the following
table, each with its reason.

================  =============================================================
Topic             Change and reason
================  =============================================================
Sample counter    Moved from ``clk_fe`` to ``clk_core``, so that a capture stop
                  and restart cannot leave the two sides counting different
                  samples.
Capture start     The run level is acknowledged back to the core, and RUN
                  begins only after FLUSH has seen the acknowledge low and the
                  FIFO empty. Without this a quick stop and restart is
                  invisible to ``clk_fe``, and stale entries can enter the new
                  snapshot.
Memory selection  ``DWELL_START`` names the snapshot and the replica bank, and
                  a capture names its target. The plan had no rule for which
                  memory a dwell uses or when it is free, and the access rules
                  now refuse only the memory in use.
Events            Events between ``clk_cfg`` and ``clk_core`` are toggles
                  instead of two-cycle pulses, because pulses from consecutive
                  ``clk_cfg`` cycles merge into one level on which the core
                  acts once.
Dwell start       A start is refused with SLVERR while a dwell is busy or its
                  results are pending, instead of being held. A held start
                  could run later with the next dwell's code and settings.
Code phase        Lane 0's phase is tracked in full and every other lane
                  takes its chip from a window of the chips lane 0 has
                  entered, at a constant offset. One replica read gives one
                  word of 16 chips, while the lanes can sit in several words
                  and on both sides of the code's wrap point.
NCO phase         Each NCO phase restarts at 0 at the first sample of every
                  pass, so that a pass gives the same result whatever passes
                  came before it.
Wipe-off          The fixed table of section 3.3 gives outputs in -6 to 6. It
                  makes the result exact to the bit and keeps the components in
                  4 bits.
Combiner          The sign rule is fixed, with chip bit 0 meaning +1 and group
                  bit p set meaning subtract for PRN p, because the reference
                  grouping leaves the bit convention open.
Peak ties         Equal values rank by the lower cell index, so that the
                  records are reproducible.
Overrun           The overrun count became a sticky flag, cleared when a
                  capture starts. The core drains the FIFO far faster than
                  ``clk_fe`` fills it, so any overrun marks a faulty capture.
Error injection   ``ERR_INJECT`` flips chosen bits of each snapshot word
                  written, because the SECDED correction and its counts cannot
                  be tested otherwise.
Test access       Access to a memory is refused only while that memory is in
                  use, so software can load the other snapshot or replica bank
                  during a dwell.
================  =============================================================

Speed grade 1.1 GHz
===================

The speed grade ``dawson_acq_g11`` is a second configuration of the same
block, with ``clk_core`` at 0.908 ns (1.101 GHz). Its function, memories,
ports, modes, scan chains, clock gates, fixed latencies and outline are those
of release 1.0, and it is built from synthesis on the updated kit of the
kit update section. Release 1.0's two databases build unchanged beside it.

Clocks and budgets
------------------

The grade's clocks are given in the following table. The bench's clock has a
time precision of 1 ps and waits half a period between edges, so the period
is a whole number of 2 ps: 0.909 ns would run as 0.910 ns and miscount a
pass, while 0.908 ns runs as written.

==============  ===========  ================================================
Clock           Period       Use
==============  ===========  ================================================
``clk_core``    0.908 ns     Engine, memories and result stream
``clk_cfg``     1.816 ns     AXI4-Lite, twice ``clk_core``'s period, synchronous
``clk_fe``      61.095 ns    Front end, asynchronous
All three       10.0 ns      Scan shift (``shift``)
==============  ===========  ================================================

The port budgets keep their absolute values, because the neighbouring
blocks' launch, wire and capture do not scale with the block's clock: 24 ns
for the samples against the ``clk_fe`` pin, 0.9 ns for AXI4-Lite and
``irq``, 0.45 ns for the result stream and the scan ports in ``func``, and
4 ns for every port in ``shift``. The maximum delay of the Gray-coded FIFO
pointers, the run and status levels, the FIFO entries and the reset input is
one ``clk_core`` period, 0.908 ns. The uncertainties, derates and corners
are those of the timing budgets section. The constraints are
``constraints/g11/func.sdc`` and ``constraints/g11/shift.sdc``.

A pass takes 17,664 ``clk_core`` cycles at 20 lanes, or 16,038.9 ns at
0.908 ns, within the grade's 16,039 ns.

RTL
---

The grade's RTL is release 1.0's with the define ``ACQ_G11``, which only
``design_g11.json`` and the grade's flow settings
(``flow/dawson_acq/g11.tcl``) set. Without the define the source
preprocesses to release 1.0's text, so release 1.0's registers and scopes
keep their names.

With the define, each of the combiner's two stages forms its four-term sums
as two rows of full adders, which reduce the four terms to two words, and a
Kogge-Stone carry network of four levels, which adds them. The ones of the
subtractions enter the free low bits of the carry rows. Release 1.0 writes
the same sums as pairs of two-term sums, which synthesis built with an
eleven-stage ripple carry. The sums, the register stages and the registers
are unchanged, so the fixed latencies of the pipeline section hold, as given
in the following table for lane 0.

====  ========================================================================
Edge  Action for lane 0 in the grade
====  ========================================================================
0     Last sample added, in the one-cycle partial-sum loop.
1     Group register holds lane 0's 384 bits, and lane 0 is cleared.
2     Combiner input register.
3     First combiner stage. Coherent read of entry 0 issued.
4     Second combiner stage. Coherent read data of entry 0 valid.
5     Coherent add register.
6     Coherent write of entry 0. The limit is edge 7.
====  ========================================================================

A one-hot group select registered in the code unit, which would take the
group decode out of the partial-sum loop for 240 more flops, was built and
tried at placement, and is not part of the grade: the loop was not the
binding class at 0.908 ns, and the flops would take the only spare scan
chain.

Room in the outline
-------------------

The grade keeps release 1.0's outline and its 39 scan ports, so its growth
is bounded at the first synthesis. The bounds and the figures of the grade's
synthesis and floorplan are given in the following table.

==================================  ===================  ==========================
Quantity                            Bound                Grade
==================================  ===================  ==========================
``clk_core`` flops                  14,800 (37 x 400)    14,332 in 37 chains
``clk_cfg`` and ``clk_fe`` flops    one chain each       361 and 59
Starting utilization                at most 60%          56.49%
Densest region at the start         at most 68%          64.5% (east)
SLVT share                          at most 25%          6.64% routed
==================================  ===================  ==========================

``flow/scripts/scan_plan.py`` (``scan_plan.rpt``) fails if the flops need
more than the 39 chains, ``flow/scripts/utilization.py`` fails above 60% at
the floorplan, and the placed-target check (``make g11-check-placed``) fails
on a region above 68%. A chain of room in ``clk_core`` is kept as in release
1.0.

Implementation
--------------

``make g11`` builds the grade in ``build/dawson_acq_g11`` through the same
flow scripts as release 1.0, with the grade's settings in
``flow/dawson_acq/g11.tcl`` after ``setup.tcl`` and the updated kit in
``PLATFORM_DIR``. The settings that differ are given in the following table.

========================  ====================================================
Setting                   Grade
========================  ====================================================
Kit                       The updated kit from synthesis on. The banned cells
                          are on the dont-use list, with that reason.
RTL defines               ``ACQ_G11=1``, for synthesis and the proofs.
Outline                   The released core, 113.832 x 228.420 um, in place of
                          one computed from the utilization.
Utilization and regions   At most 60% and 68%, in place of 56% and 65%.
Routed repair             Hold at FF repaired up to 10 ps wherever it lies
                          below 10 ps (release 1.0 repairs only misses).
========================  ====================================================

The floorplan, macro and pin placement, power grid, clock trunk and trees,
scan stitching, dump-bus layers and repair stages are release 1.0's scripts
unchanged. Synthesis maps for the grade's period with the same figures as
release 1.0. The routed repair's hold margin follows from the first
sign-off of the grade, where the sign-off's extraction read a replica
memory's data input 6 ps below the flow's. The run record ``runs/g11.rst``
gives the trial by path class, the attempts and the result.

Derivative with 16 lanes
========================

The derivative ``dawson_acq_l16`` is the cost-down configuration of the
block: release 1.0's function at 16 lanes, with every unit and all ten
memories at full size, the same ports, registers, modes, clock gates and
fixed latencies, on the updated kit at 1.0 GHz, in the smallest outline
that the utilization rule of the floorplan section gives. A pass takes
16,384 x (256 + 16) / 256 = 17,408 ``clk_core`` cycles, ``ID`` reads
0x4441_0110 and ``PASSES`` is refused above 64. Releases 1.0 and 1.1 build
unchanged beside it.

Selection
---------

The lane and scan chain counts are chosen by the defines ``ACQ_LANES`` and
``ACQ_SCAN_CHAINS``, which only ``design_l16.json`` and the derivative's
flow settings (``flow/dawson_acq/l16.tcl``) set, to 16 and 34. They set the
defaults of ``LANES`` and ``SCAN_CHAINS`` at the top level, so the
testbench, which instantiates the block without overrides, runs the
derivative from the design file. Without them the source preprocesses to
release 1.0's text. The grade's define ``ACQ_G11`` is not set, so the
combiner keeps release 1.0's ripple carry.

Size and scan
-------------

The derivative's first synthesis, on the updated kit with the banned cells
on the dont-use list, gave 37,673 standard cells and ten memories, 6,139.6
um2 of cells before the scan swap and 7,061.9 um2 after it. The flops of
each clock domain and the chains that the rule of the scan section gives
are listed in the following table, from ``make l16`` at the derivative's
freeze (``build/dawson_acq_l16/synth/scan_plan.rpt``, ``finish.chains.rpt``).

==============  ===========  ===========  ==============================
Domain          Flops        Chains       Longest chain after stitching
==============  ===========  ===========  ==============================
``clk_core``    12,232       32 (31 + 1)  383
``clk_cfg``     361          1            361
``clk_fe``      59           1            59
Total           12,652       34           383
==============  ===========  ===========  ==============================

Outline
-------

The core area is the memories' 11,396 um2 plus the cell area with scan
flops over 0.56. A core twice as high as wide would be 218.7 um high, but
the west column of the floorplan stacks a snapshot memory (166.6 um), the
front-end band (12.0 um) and a replica memory (42.0 um), 220.6 um, so the
least height binds at 16 lanes and the core is narrower rather than lower.
The height is rounded up to two rows and the width to two sites. The outline
follows from the cell area of the first synthesis (section "Size and scan")
and is fixed in the derivative's settings at its freeze. The following
table gives the outline, with the cell area of the current netlist and its
starting utilization, from the floorplan report (``outline.rpt``) of
``make l16``.

===============================  =========================================
Quantity                         Value
===============================  =========================================
Cell area with scan flops        7,060.0 um2
Core, width x height             108.648 x 220.860 um (23,996.0 um2)
Die, width x height              110.808 x 223.020 um (24,712.4 um2)
Height over width                2.01
Starting utilization             56.03%
Die area against release 1.0     7.6% less (26,745.4 um2)
West gap between SNAP1 and REP1  12.26 um, front-end pins at 179.14 to
                                 179.64 um
===============================  =========================================

Regions and pins
----------------

The regions, edges, macro orientations and pin sides are release 1.0's,
placed by the same script from the new outline. The core is 7.56 um lower
and 5.18 um narrower than release 1.0's. The middle loses four lanes, while
the east region keeps its logic, so the script's boundary search moves the
boundary between the lanes column and the east column west until both start
near 64%. The starting density of each region is given in the following
table (``density_planned.rpt``).

==================  ======================  ==========  ===========  ========
Region              Box (um)                Free (um2)  Cells (um2)  Density
==================  ======================  ==========  ===========  ========
Snapshot channel    21.4 1.1 32.4 167.7     1,832.6     547.6        29.9%
North-west          1.1 167.7 52.7 221.9    1,398.0     653.7        46.8%
Lanes and spine     52.7 1.1 88.1 221.9     7,405.5     4,714.9      63.7%
East                88.1 1.1 109.7 221.9    1,963.4     1,258.1      64.1%
==================  ======================  ==========  ===========  ========

The east region is the tightest, 0.9 points under the 65% limit. The pins,
in the LEF of ``views/l16/``, lie in these ranges: the front end and
``clk_fe`` on the west edge at 179.14 to 179.64 um, ``clk_core``,
``clk_cfg`` and ``rst_n`` on the north edge at 58.18 to 58.39 um, AXI4-Lite
and ``irq`` on the north edge at 88.13 to 99.10 um, the result stream on the
east edge at 85.34 to 96.79 um, in the gap between NC1 and NC0, and the 69
scan ports on the south edge at 53.38 to 92.47 um.

Placement guide
---------------

In the first placement of the derivative, about a third of the combiner's
cells lay in the snapshot channel, west of SNAP1, and one carry chain of the
combiner's first stage crossed SNAP1 twice, which made the combiner the
worst path class at placement (+33.5 ps at SS). The derivative's settings
therefore hold the combiner, the dump unit's combiner input register and the
coherent adders to a box across the lanes and spine column, 54 um high
around the coherent memories, during a first global placement. A second,
incremental global placement then lets every cell move, and the other cells
back into the box. Release 1.0 and the grade do not use the guide.

Power
-----

The grid pitches, the register files' own grids and the M8 and M9 mesh are
release 1.0's. The bump rule of the power section gives this die eight VDD
bumps, at x = 25 and 75 um and y = 25, 75, 125 and 175 um, and eight VSS
bumps, at x = 50 and 100 um and y = 50, 100, 150 and 200 um, each feeding
three M9 straps at three points: 72 source points per rail. They are
written in ``signoff/dawson_acq_l16.supply.toml`` by
``flow/scripts/bump_sources.py``, which ``make check`` runs on the fixed
core to compare them with the rule. The memory loads are the
specification's, 4, 2.5, 4 and 1 mW, and the static drop is held to 3% per
rail.

Implementation
--------------

``make l16`` builds the derivative in ``build/dawson_acq_l16`` through the
same flow scripts as release 1.0, with its settings in
``flow/dawson_acq/l16.tcl`` after ``setup.tcl`` and the updated kit in
``PLATFORM_DIR``. The constraints are release 1.0's
(``constraints/func.sdc`` and ``constraints/shift.sdc``). The settings that
differ from release 1.0 are given in the following table.

========================  ====================================================
Setting                   Derivative
========================  ====================================================
Kit                       The updated kit from synthesis on. The banned cells
                          are on the dont-use list, with that reason.
RTL defines               ``ACQ_LANES=16`` and ``ACQ_SCAN_CHAINS=34``, for
                          synthesis, the proofs and the sign-off.
Outline                   The core of the first synthesis, 108.648 x 220.860
                          um, fixed at the freeze.
Placement guide           The combiner, its input register and the coherent
                          adders held around the coherent memories in a first
                          global placement.
Routed repair             Hold at FF repaired up to 10 ps wherever it lies
                          below 10 ps, as in the grade, since the sign-off's
                          extraction read a replica memory's data input 6 ps
                          below the flow's on the updated kit.
========================  ====================================================

The run record ``runs/l16.rst`` gives the trial by path class, the runs and
the result.

Low-power revision
==================

The low-power revision ``dawson_acq_lp`` is release 1.0's block at 20 lanes
and 39 scan chains with each memory clock pin behind a clock gate of its
own, on the updated kit at 1.0 GHz, in release 1.0's outline. The function,
the registers, the ports, the two fixed latencies and every bench result are
release 1.0's; the revision's point is the block's power on the workload,
which its locked limits hold to at most 42.0 mW. Releases 1.0 to 1.2 build
unchanged beside it.

Power analysis
--------------

The sign-off's power check of release 1.0's ECO database (run rel12-eco,
``flow/scripts/power_split.py`` on its per-instance power, kept in
``runs/lp/power_release1.txt``) gives 73.58 mW on the workload run, split
as in the following table.

=========================================  ========  =========================
Part                                       mW        Notes
=========================================  ========  =========================
Memory loads of the specification          25.00     4, 2.5, 4 and 1 mW per
                                                     memory, added whatever
                                                     the memory does
Memory clock pins, internal                37.66     14 pins x 2.69 mW
Memory leakage and other memory power      1.30
Clock tree cells                           4.02      1,992 cells, 336 gates
Sequential cells                           4.49      14,752 flops
Combinational cells                        1.12
Total                                      73.58
=========================================  ========  =========================

Each memory clock pin, ``clk`` of SNAP0, SNAP1, REP0, REP1, NC0 and NC1
and both ``rclk`` and ``wclk`` of COH0 to COH3, is charged 1.345 pJ on each
rising and each falling edge by the memories' Liberty, with no condition
on the enable: 2.69 mW per pin at 1 GHz, whether the memory is accessed or
not. The memories are accessed in few cycles. ``tools/memory_access.sh``
counts the cycles in which each port is accessed in the bench's workload
run, the run that the power check simulates, over its whole length of
135,377 cycles (``runs/lp/memory_access.txt``):

========================  ===============  ======  ==============================
Pin                       Cycles accessed  Share   Clock-pin power once gated
========================  ===============  ======  ==============================
SNAP0, SNAP1 ``clk``      6,144 and 8,192  4.5%,   0.122 and 0.163 mW
                                           6.1%
REP0, REP1 ``clk``        392 and 461      0.3%    0.008 and 0.009 mW
NC0, NC1 ``clk``          875 each         0.6%    0.017 mW each
COH0 to COH3 ``rclk``     6,400 each       4.7%    0.127 mW each
COH0 to COH3 ``wclk``     6,400 each       4.7%    0.127 mW each
All 14 pins               68,139 of        3.6%    1.354 mW, against 37.66 mW
                          1,895,278
========================  ===============  ======  ==============================

A gate enabled exactly on each access therefore leaves 1.35 mW of the
37.66 mW, and the revision's estimate is 25.0 mW of loads, 1.3 mW of memory
leakage, about 9.6 mW of cells and 1.4 mW at the memory clock pins, about
37 mW. Each accessed cycle is charged two edges, a rising and a falling
one, so the 68,139 accessed cycles give 136,278 charged edges and 1.35 mW;
the architecture plan's 0.7 to 1.2 mW counted about 68,000 edges. Cell
leakage, 0.1 mW, is too small for a threshold change to be worth making.

Memory clock gates
------------------

With the define ``ACQ_LP`` each memory wrapper instantiates one
``acq_clock_gate`` for each clock pin of its memory, with ``scan_en`` on
its test enable, and clocks the macro from the gate's output: 14 gates in
all. A memory whose enable is low keeps its contents and its read data, so
an edge that the gate holds back changes nothing. Each gate is enabled in
exactly the cycles in which its port is accessed, by the same signal that
drives the port's enable, as listed in the following table. No enable is
late in its cycle: each is a registered request and a few gates, and the
gates' enable paths keep more than 250 ps of setup slack at placement, so
no superset is needed.

========================  =========================  ===================================
Gate                      Enable                     Accesses covered
========================  =========================  ===================================
SNAP0, SNAP1 ``clk``      ``ce`` of the bank's       Capture writes, replay fetches
                          memory in ``acq_replay``   (one word per eight samples) and
                                                     test access through the register
                                                     window, reads and writes
REP0, REP1 ``clk``        ``ce`` of the bank's       Replica loads over AXI4-Lite into
                          memory in ``acq_code``     the inactive bank and the walkers'
                                                     reads of the active one, the
                                                     clearing stall's included
COH0 to COH3 ``rclk``     ``read_enable`` of         The dump's reads, one per lane per
                          ``acq_coherent``           segment, and the noncoherent
                                                     sweep's reads
COH0 to COH3 ``wclk``     ``write_enable``           The coherent writes at the dump,
                          (``add_valid``) of         one per lane per segment
                          ``acq_coherent``
NC0, NC1 ``clk``          the macro's ``ce`` in      The sweep's read and write of the
                          ``acq_noncoherent``: a     read-modify-write, and test reads
                          sweep read or write, or    through the register window
                          a test read of the bank
========================  =========================  ===================================

Each wrapper asserts, at every rising edge of the ungated clock, that its
port is not accessed while its gate is disabled (``a_access_gated``,
``a_read_gated`` and ``a_write_gated``). ``tests/gate_assert.sh`` builds
each wrapper alone and shows the gate passing an edge in every enabled
cycle and none otherwise, data written and read back through it, and each
assertion firing on an access with its gate disabled.

``acq_replay`` and ``acq_code`` take ``scan_en`` as a test enable under the
define. The gates add no flop; at the first synthesis on the updated kit
the revision has 42,613 cells and release 1.0's RTL with the same settings
42,807 (``make lp-synth`` and the same synthesis without the define): the
same 14,752 flops, 350 clock gates against 336, and the rest within
synthesis's own variation.

Gate drive
----------

A memory clock pin takes 25 fF, fifty times a flop's. The kit's smallest
clock gate, which ``acq_clock_gate`` uses, would give it about 200 ps of
slew at TT, against the sign-off's 60 ps at clock pins. Each gate therefore
drives its pin through a strong leaf buffer (``BUFx16f``) beside the pin, as
each ungated memory of release 1.0 has one. The clock-tree script's memory
step finds the pins behind their gates: before the tree is built it takes
each memory's gate off the clock net, so that the tree builder gives it no
tree of its own, and after the tree it connects the gate to the input net
of the buffer above the register leaf nearest the pin, one level above the
register leaves, places it beside the pin and puts the leaf buffer between
it and the pin. Gate and leaf so stand where a tree buffer and a register
leaf would, and the memory is clocked with its registers. The gate's output
net is marked as a clock net, so that the repairs after the tree do not
buffer it as a signal. On release 1.0's netlists the script finds no gated
memory pin, and its path through the step is unchanged.

Selection
---------

The define ``ACQ_LP`` is set only by ``design_lp.json`` and the revision's
flow settings (``flow/dawson_acq/lp.tcl``). Without it the source
preprocesses to release 1.0's text, names and scopes, and the grade's and
the derivative's defines are not set. The revision's RTL is compared with
release 1.0's by ``tests/lp_port_trace.sh``: the equivalence tool compares
memories at their pins, and every memory's clock pin differs between the
two, so the check runs every run of the locked bench on both and compares
the block's port traces cycle by cycle.

Implementation
--------------

``make lp`` builds the revision in ``build/dawson_acq_lp`` through the same
flow scripts as release 1.0, with its settings in ``flow/dawson_acq/lp.tcl``
after ``setup.tcl`` and the updated kit in ``PLATFORM_DIR``. The
constraints are release 1.0's (``constraints/func.sdc`` and
``constraints/shift.sdc``). The settings that differ from release 1.0 are
given in the following table.

========================  ====================================================
Setting                   Low-power revision
========================  ====================================================
Kit                       The updated kit from synthesis on. The banned cells
                          are on the dont-use list, with that reason.
RTL defines               ``ACQ_LP=1``, for synthesis, the proofs and the
                          sign-off.
Outline                   The released core, 113.832 x 228.420 um, with
                          starting utilization at most 57% and every region
                          at most 65%.
Hold repairs              Behind the tree and after global route, each keeps
                          100 ps of setup slack at the ends it pads, as in the
                          derivative; the routed repair brings each end at
                          FF up to the margin of its class (below), in two
                          rounds, the second on the routed wires.
Views                     Each corner's timing model carries the block's
                          leakage at that corner.
========================  ====================================================

The run record ``runs/lp.rst`` gives the power analysis, the trial by path
class, the clock-tree runs with each memory pin's slew and arrival, the runs
and the result.

Hold margins of the low-power revision
--------------------------------------

The sign-off times hold at FF on its own extraction of the layout, which
reads some ends lower than the flow's. The routed repair therefore brings
each end up to a margin of its class: 10 ps, the hold slack that the
revision keeps at sign-off, plus the largest drop from the flow's
extraction to the sign-off's that ends of that class showed. The drops
were read end by end: ``flow/scripts/hold_buffers.tcl`` writes each end
below 30 ps with its class (``HOLD_ENDS``), once on the flow's extraction of
the final database and once on the sign-off's (``HOLD_SPEF``), and
``flow/scripts/hold_drops.py`` compares the two (``runs/lp/hold/``).

* Registers and output ports: 12.8 ps. Their drop follows the path's own
  wires. Of the register ends within 3 ps above the floor, those that the
  floor sets, the largest drop was 2.0 ps in run lp-rec (floor 15 ps;
  ``u_noncoherent.abs_i[0][7]``; 0.7 ps for its class's worst end) and
  2.8 ps in run lp-hold1 (floor 12.0 ps, set from lp-rec's reading;
  ``u_noncoherent.abs_i[0][0]``, 12.9 to 10.2 ps). Every other register
  class dropped 1.7 ps or less.
* The inputs of COH1, REP0 and REP1: 18.0 ps. These memories' gated
  clocks hang far from their net's driver (48 to 88 um, ``runs/lp.rst``),
  and every input reads lower at sign-off, up to 8.0 ps for COH1, 6.7 ps
  for REP0 and 6.6 ps for REP1 in lp-rec (7.9, 6.6 and 6.6 ps in
  lp-hold1), so all their inputs below 30 ps count.
* The inputs of the other memories: 14.5 ps, from the largest drop of any
  of their inputs below 30 ps, 4.5 ps at NC0 in lp-rec and in lp-hold1;
  COH0, COH2, COH3, NC1, SNAP0 and SNAP1 dropped 2.8 ps or less.

The margins are ``eco_hold_below`` (registers and ports) and
``eco_hold_classes`` (memory inputs) in ``flow/dawson_acq/lp.tcl``. The
repair (``flow/dawson_acq/eco.tcl``) takes the register margin as its
hold margin, and gives each listed memory's clock pins the difference to
its class's margin as hold uncertainty, in place of the constraints'
10 ps, while it repairs; the uncertainty is removed before any report
or save. Its first round judges its own buffers' wires by estimate, and
routed they left ends up to 3 ps below the margin in lp-rec (COH0's inputs
at 12.0 ps against 15.0 ps): ``eco_hold_rounds`` = 2 repairs again on the
extracted routed wires where an end lies below its margin. Releases 1.0 to
1.2 and the derivative keep one round and one margin, and rebuild byte for
byte.
