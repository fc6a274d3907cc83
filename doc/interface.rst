.. ===========================================================================
.. interface.rst : ports and registers of the cci block
.. ===========================================================================

====================================
Sassuolo-CCI interface specification
====================================

1 Ports
=======

The block has per-lane sample and soft-output ports, one MAC descriptor link,
one register port and the clock, reset and test pins. Every input goes
straight into a flop and every output comes straight from a flop, with no
logic between pin and flop. Synchronous ports are sampled and launched on the
rising edge of their clock. The per-lane ports are packed vectors, and lane l
owns slice l (for example ``smp_data[64*l+63:64*l]`` and ``soft_valid[l]``).
The block is built with ``LANES`` = 1, so each per-lane port has exactly the
width of one lane (for example ``smp_data[63:0]`` and ``soft_valid[0]``).
In the gate-level netlist and the layout views, synthesis names the four
one-bit lane ports without an index (``smp_valid``, ``smp_frame``,
``soft_last`` and ``soft_valid``), and a top that instantiates the hardened
block connects them by these names. The pin edges, spans and counts are given
in the design specification, section 13.3.

1.1 Lane ports
--------------

The ports of one lane are listed below. The budget is the external delay
defined in section 1.3.

=================  ====  =====  ============  =====  ==========  ========================================
Port               Dir   Width  Clock         Edge   Budget ns   Use
=================  ====  =====  ============  =====  ==========  ========================================
``smp_data``       in    64     ``clk_core``  west   2.5         victim and aggressor symbol (section 2)
``smp_carrier``    in    2      ``clk_core``  west   2.5         carrier of the word
``smp_valid``      in    1      ``clk_core``  west   2.5         word valid
``smp_frame``      in    1      ``clk_core``  west   2.5         word is symbol 0 of a frame
``smp_clip``       in    2      ``clk_core``  west   2.5         [0] victim, [1] aggressor saturated
``soft_data``      out   30     ``clk_core``  east   3.1         six 5-bit LLRs (section 4)
``soft_carrier``   out   2      ``clk_core``  east   3.1         carrier of the word
``soft_last``      out   1      ``clk_core``  east   3.1         last word of a burst
``soft_valid``     out   1      ``clk_core``  east   3.1         word valid, no back-pressure
=================  ====  =====  ============  =====  ==========  ========================================

1.2 Shared ports
----------------

The shared ports are listed below.

=================  ====  =====  ============  =====  ==========  ========================================
Port               Dir   Width  Clock         Edge   Budget ns   Use
=================  ====  =====  ============  =====  ==========  ========================================
``mac_data``       in    32     ``clk_core``  north  3.4         descriptor word (section 3)
``mac_valid``      in    1      ``clk_core``  north  3.4         word offered
``mac_ready``      out   1      ``clk_core``  north  3.4         word can be taken
``reg_req``        in    1      ``clk_reg``   north  11          request (section 5)
``reg_we``         in    1      ``clk_reg``   north  11          1 write, 0 read
``reg_addr``       in    8      ``clk_reg``   north  11          register address
``reg_wdata``      in    16     ``clk_reg``   north  11          write data
``reg_rdata``      out   16     ``clk_reg``   north  11          read data, valid while ``reg_ack`` is high
``reg_ack``        out   1      ``clk_reg``   north  11          acknowledge
``clk_core``       in    1                    south              core clock, 160 MHz
``clk_reg``        in    1                    south              register clock, 40 MHz, asynchronous
``rst_core_n``     in    1      async         south              core reset, low active (section 6)
``rst_reg_n``      in    1      async         south              register reset, low active
``test_mode``      in    1      static        south              1 bypasses the reset synchronizers
``scan_en``        in    1      shift         south              scan shift enable, clock-gate test enable
``scan_in``        in    16     shift         south              chain inputs, 15 in ``clk_core``, 1 in
                                                                 ``clk_reg``
``scan_out``       out   16     shift         south              chain outputs
=================  ====  =====  ============  =====  ==========  ========================================

In the ``func`` mode ``test_mode`` and ``scan_en`` are held at 0. In the
``shift`` mode both clocks run at 25 MHz, ``test_mode`` is 1 and the scan
ports are timed by that mode's constraints.

1.3 Timing budgets
------------------

The budget of an input is the latest arrival of its data after the clock edge
at the pin, and that of an output is the time that the receiver needs before
the next edge. The earliest external delay is 0 ns on every budgeted port. The
time left inside the block for the pin-to-flop or flop-to-pin path, before
clock insertion delay and the flop's own setup or clock-to-output, follows in
the table below.

==================  =========  ===========  ==========  ===============
Interface           Period ns  External ns  Setup unc.  Inside block ns
==================  =========  ===========  ==========  ===============
Samples (in)        6.25       2.5          0.20        3.55
Soft output (out)   6.25       3.1          0.20        2.95
MAC link (in, out)  6.25       3.4          0.20        2.65
Register (in, out)  25.0       11.0         0.20        13.80
==================  =========  ===========  ==========  ===============

2 Sample input
==============

2.1 Sample word
---------------

A sample word carries one symbol of the victim sector and the same symbol
time of the aggressor sector, each as two samples of signed 8-bit I and Q. The
layout of ``smp_data`` is given below.

=========  ==================  =========  ==================
Bits       Field               Bits       Field
=========  ==================  =========  ==================
[7:0]      victim s0 I         [39:32]    aggressor s0 I
[15:8]     victim s0 Q         [47:40]    aggressor s0 Q
[23:16]    victim s1 I         [55:48]    aggressor s1 I
[31:24]    victim s1 Q         [63:56]    aggressor s1 Q
=========  ==================  =========  ==================

Sample s0 is the symbol-centre sample and s1 the sample half a symbol later.
The block limits every sample to -127..127, so an input of -128 is used as
-127.

2.2 Word rules
--------------

A word is taken in every cycle with ``smp_valid`` high, for the carrier given
by ``smp_carrier``. The front end must keep to these rules:

* at most one word of a carrier in any four consecutive cycles
* every carrier's words arrive without pause, in bursts and between them,
  because the buffer releases a symbol only when 128 later symbols of the same
  carrier have been written
* ``smp_frame`` marks the word that is symbol 0 of a new frame of its
  carrier, and a frame holds at most 4,096 symbols of a carrier.

The order of carriers within the lane is free, but together the first two
rules leave one order only: once the stream runs, ``smp_valid`` is high in
every cycle and each carrier's words come exactly four cycles apart. The
lane's delayed updates (the victim equalizer's taps and phase, the
reconstruction's aggressor phase, and since release 1.2 its preamble
reference gains and victim NCO) count carrier periods, so an idle cycle in
the stream would move a later update by one symbol. The results of a burst
that such a cycle falls into are therefore not defined.

2.3 Clip flags
--------------

``smp_clip[0]`` marks the victim symbol of the word as saturated and
``smp_clip[1]`` the aggressor symbol. A marked symbol is used with each sample
reduced to its top six bits and set to the middle of that step (for example
127 is used as 126 and -127 as -126), and it changes no adaptive tap. A
marked victim symbol makes no update in the reconstruction or the victim
equalizer, and a marked aggressor symbol makes none in the aggressor
demodulator. Its soft bits are still produced.

2.4 Symbol time
---------------

For each carrier the block keeps a 12-bit symbol count and a 4-bit frame
number. The word with ``smp_frame`` has count 0, and every further word of
the carrier adds one. The first ``smp_frame`` of a carrier after a core reset
sets that carrier's time zero and frame number 0, and each later one adds one
to the frame number (modulo 16). Until its time zero is set a carrier starts
no burst and discards no descriptor as late. The frame numbers can be read in
``FRAME0`` and ``FRAME1``.

3 MAC descriptor link
=====================

3.1 Transfer
------------

A word transfers at every clock edge at which ``mac_valid`` and ``mac_ready``
are both high. ``mac_ready`` comes from a flop and can fall in any cycle, also
when no queue is full, so the MAC must hold a word and ``mac_valid`` until the
word transfers. A transferred word is never lost, except by a core reset.

3.2 Descriptor format
---------------------

A descriptor is two words, sent in order. Word 0 is laid out as follows.

=========  ==============  ==================================================
Bits       Field           Meaning
=========  ==============  ==================================================
[31]       0               marks word 0
[30]       ``lane``        lane of the victim burst
[29:28]    ``carrier``     carrier within the lane
[27:24]    ``frame``       frame number of the burst start (section 2.4)
[23:12]    ``start``       symbol count of the burst's first symbol
[11:0]     ``vlen``        victim length in symbols, preamble included
=========  ==============  ==================================================

Word 1 is laid out as follows.

=========  ==============  ==================================================
Bits       Field           Meaning
=========  ==============  ==================================================
[31]       1               marks word 1
[30]       ``psel``        victim uses preamble S[psel], aggressor S[not psel]
[29:28]    ``vmod``        victim modulation (0 QPSK, 1 16-QAM, 2 64-QAM)
[27:26]    ``amod``        aggressor modulation, same coding
[25:14]    ``alen``        aggressor length in symbols, 0 for no aggressor
[13:0]     reserved        0
=========  ==============  ==================================================

The aggressor burst starts on the victim burst's first symbol. The MAC map
pairs only bursts that start on the same symbol, and the format has no field
for another offset. An aggressor length above the victim length is valid, and
aggressor symbols after the victim burst's end are not used. The preamble
sequences are given in the design specification, section 4.1.

3.3 Validity
------------

A descriptor is invalid, and is discarded and counted once in
``INVALID_COUNT`` and ``STATUS[1]``, in any of these cases:

* a word 1 without a word 0 before it
* a word 0 followed by another word 0 (the first is discarded)
* ``vlen`` below 128
* ``vmod`` equal to 3
* ``alen`` not 0 and below 128
* ``amod`` equal to 3 while ``alen`` is not 0
* reserved bits not 0
* ``lane`` not below ``LANES``.

With ``alen`` = 0 the aggressor modulation is ignored, also the code 3.

3.4 Frame rule and lateness
---------------------------

Every lane and carrier has a queue of 16 descriptors in the table and two
pending descriptors in flops, the head of the queue and the descriptor behind
it. The head is compared with each word of its carrier from the word that
sets that carrier's time zero on. With d the frame difference ``(frame - current frame) mod 16``,
the outcome for a pending descriptor is:

=====================================================  ==========================
Case                                                   Outcome
=====================================================  ==========================
d = 0, ``start`` equal to the count, no burst active   burst starts on this word
d = 0, ``start`` equal to the count, a burst active    late
d = 0, ``start`` below the count                       late
d = 0, ``start`` above the count                       waits
d = 1 to 7                                             waits
d = 8 to 15                                            late
=====================================================  ==========================

A late descriptor is discarded and counted in ``LATE_COUNT`` and
``STATUS[0]``. When the head is late, the descriptor behind it is compared
with the same word by the same rules, so it can start a burst on that word,
wait or be late as well. Two late descriptors of one word are counted one per
cycle. The queue then moves up and refills from the table. A start beyond the
frame's last symbol is therefore discarded at the next frame, and a descriptor
behind it for count 0 of that frame still starts.

The table refills one descriptor every two cycles, shared by all queues of the
block (four with one lane, eight with two). A queue that holds no pending
descriptor and has none on its way is refilled ahead of every queue that waits
only for the descriptor behind its head. Within each of these two kinds the
queue that asked first is refilled first, and queues that ask in the same
cycle take turns after the queue refilled last. The order in which the
carriers of a lane reach a frame start is free, and so is the phase between
the two lanes' rotations, so the bounds below hold for every order and phase.

A descriptor is compared with its carrier's words from the fifth ``clk_core``
edge after its word 1 transfers, when no other queue of the block waits for a
refill. Each refill that the order above puts ahead of it adds two cycles, and
the refills that the order puts ahead of a descriptor are those of every queue
of the block. A descriptor with others of its queue ahead of it is compared
only once they have left the head. A descriptor whose word 1 transfers five or
more cycles before the edge that takes its start word starts there, and one
sent four or fewer cycles before is late.

When k descriptors in a row of one carrier are late from word w on, a start
behind them is kept if it lies at the word given in the following table or
later. The first column holds when no other queue of the block refills at the
same time. The second holds when the four queues of one lane refill together
from the words of one rotation, each having lost up to two descriptors, and
the other lane's queues refill nothing. The third holds when all eight queues
of two lanes refill together, each lane's from the words of one rotation, each
queue having lost up to two descriptors.

=====  ====================  =============================  ==============================
k      Queue refills alone   Four queues of one lane        All eight queues of two lanes
                             refill together                refill together
=====  ====================  =============================  ==============================
1      w                     w                              w
2      w + 2                 w + 3                          w + 5
3      w + 2                 w + 5                          w + 7
4      w + 4                 w + 6                          w + 9
=====  ====================  =============================  ==============================

A start behind two late descriptors is kept at word w + 2 also when each
other queue of the block refills at the same time after starting a burst on
its word, as at a frame start with a burst on every carrier.

Descriptors of one carrier must be sent in order of their start. A burst
lasts ``vlen`` symbols, and a descriptor whose start falls inside the previous
burst of its carrier is late.

4 Soft output
=============

4.1 Soft word
-------------

A soft word holds six LLRs of one burst of one carrier. LLR j lies in
``soft_data[5*j+4:5*j]`` as a signed 5-bit value from -15 to 15, and a
positive value means that bit 0 is the likelier. The LLRs of a burst follow
the data symbols (index 64 and later) in order. Within a symbol the I bits
come first and then the Q bits, each most significant bit first, so a word
holds three QPSK symbols, one and a half 16-QAM symbols or one 64-QAM symbol.
A component carries the Gray code of its level index m, with m = 0 for the
most negative level, so its first bit is 1 for a positive level. The LLRs
after the burst's last bit in its last word are 0.

A burst of length ``vlen`` and b bits per symbol (2, 4 or 6) gives
``ceil((vlen - 64) x b / 6)`` words. ``soft_last`` is high on the last of them
and on no other word, and ``soft_carrier`` gives the carrier on every word.
While ``soft_valid`` is low, ``soft_data`` and ``soft_carrier`` hold their
last values and ``soft_last`` is low. A core reset sets all three to 0.

4.2 Blocks
----------

A lane's words leave in blocks. A block holds up to 32 consecutive words of
one burst of one carrier, starting at a multiple of 32 words from the burst's
first word, and leaves with ``soft_valid`` high in consecutive cycles. Only
the last block of a burst can be shorter. A block leaves once it is complete
or holds the burst's last word. Blocks leave in the order in which they became
complete, so blocks of different carriers interleave, while each carrier's
blocks stay in order. Consecutive blocks can follow without a gap. The
decoder must take one word per cycle, because the port has no back-pressure.

Each carrier owns two halves of 32 words in the lane's FIFO, and the FIFO has
no overflow detection. A half leaves before its carrier fills the other half
only under this rule of use: every carrier writes at most one soft word in any
four cycles, and every burst has at least 128 symbols. The sample word rules
of section 2.2 and the descriptor validity rules of section 3.3 give both, so
traffic that keeps to them cannot overflow the FIFO. Traffic outside them has
no specified outcome at the soft output.

4.3 Latency
-----------

With every carrier's words arriving once in four cycles, the last word of a
burst leaves within 1,024 ``clk_core`` cycles after the burst's last victim
symbol is taken at the sample port. The buffer releases that symbol 131
symbols later (``BUFFER_LAG`` of 128 plus ``VICTIM_DELAY`` of 3, 524 cycles),
the lane pipeline takes less than the 64-cycle drain count, and up to seven
blocks of 32 words can leave ahead of it.

5 Register port
===============

5.1 Handshake
-------------

The register port uses a four-phase request and acknowledge in ``clk_reg``.
A transfer runs as follows:

1. With ``reg_ack`` low, the host drives ``reg_addr``, ``reg_we`` and, for a
   write, ``reg_wdata``, and raises ``reg_req`` no earlier than these.
2. The host holds all four until ``reg_ack`` is high.
3. The block performs the access in ``clk_core`` and raises ``reg_ack``. For a
   read, ``reg_rdata`` carries the value from the same edge and stays valid
   while ``reg_ack`` is high. After a write it carries no meaning.
4. The host drops ``reg_req``.
5. The block drops ``reg_ack``. The host keeps ``reg_req`` low until then, and
   the next transfer starts from step 1.

Without a reset, ``reg_ack`` rises at the fourth ``clk_reg`` edge after the
edge that first samples ``reg_req`` high, or at the fifth where a synchronizer
resolves late. It falls at the fourth ``clk_reg`` edge after the edge that
samples ``reg_req`` low, or at the fifth where a synchronizer resolves late.
The host must wait for ``reg_ack`` and not count cycles.

5.2 Register map
----------------

The registers are 16 bits wide and are listed in the following table.
Addresses not listed read 0 and ignore writes, and bits outside the listed
fields read 0 and ignore writes. Every access is acknowledged.

=======  =================  ======  ==========  ==================================================
Address  Name               Access  Reset       Fields
=======  =================  ======  ==========  ==================================================
0x00     ``ID``             RO      0xCC12      constant
0x01     ``SCRATCH``        RW      0x0000      [15:0] free
0x02     ``STATUS``         RW1C    0x0000      [0] late descriptor seen,
                                                [1] invalid descriptor seen
0x03     ``LATE_COUNT``     RO      0x0000      late descriptors, saturating at 0xFFFF
0x04     ``INVALID_COUNT``  RO      0x0000      invalid descriptors, saturating at 0xFFFF
0x05     ``MU_AGGR``        RW      0x0086      [3:0] aggressor FFE preamble shift (6),
                                                [7:4] aggressor FFE data shift (8)
0x06     ``MU_RECON``       RW      0x0C03      [3:0] reconstruction preamble shift (3),
                                                [11:8] reconstruction data shift (12)
0x07     ``MU_VICTIM``      RW      0x0B33      [3:0] victim FFE preamble shift (3),
                                                [7:4] victim FFE data shift (3),
                                                [11:8] victim DFE shift (11)
0x08     ``FRAME0``         RO      0x0000      lane 0 frame numbers, carrier k in [4k+3:4k]
0x09     ``FRAME1``         RO      0x0000      lane 1 frame numbers, likewise (0 with one lane)
0x0A     ``ACTIVE``         RO      0x0000      bit 4l+k: a victim burst of lane l, carrier k is
                                                in the pipeline, set from the buffer's read of
                                                the burst's first victim symbol to the read of
                                                its last, 131 symbols after the sample port
                                                takes each (bits 7:4 are 0 with one lane)
=======  =================  ======  ==========  ==================================================

The field values at reset are given in parentheses. A step shift s divides
the update term of its loop by 2^s. The aggressor FFE, the reconstruction and
the victim FFE use sign-data updates rounded to nearest, and the victim DFE a
complex LMS update rounded toward minus infinity, as the design specification
gives in sections 5 to 7. The reconstruction adds 1 to its shift for a 16-QAM
aggressor and 2 for a 64-QAM aggressor. ``STATUS`` bits are cleared by
writing 1 to them. Every register, including the step sizes, returns to its
reset value at a core reset.

6 Resets
========

6.1 Ports during and after a reset
----------------------------------

Both resets are low active, asserted asynchronously and released through a
synchronizer in each clock that they reach. ``rst_core_n`` must be low for at
least 25 ns and ``rst_reg_n`` for at least 100 ns, as derived in the design
specification, section 11.2. Outside test mode ``clk_core`` must run for at
least three cycles while either reset is low, because the core side of the
register handshake takes both resets at ``clk_core`` edges (section 6.2). A reset ends at the second edge of its clock
after the reset pin rises, or at the third where the release falls within the
synchronizer's setup window. The behaviour at the ports is given below.

===================  ==========================================  ===============================================
Port                 While the reset is asserted                 First access after the reset ends
===================  ==========================================  ===============================================
Samples              ``rst_core_n``: words dropped               the word at the next edge is taken, and no burst
                                                                 starts before the carrier's next ``smp_frame``
MAC link             ``rst_core_n``: ``mac_ready`` low, every    ``mac_ready`` rises one cycle later, the queues
                     queue and partial descriptor discarded      are empty and counting starts from 0
Soft output          ``rst_core_n``: ``soft_valid`` low, a       nothing leaves until a new burst has data
                     block in progress ends without
                     ``soft_last``, unsent words discarded
Register port        either reset: no acknowledge for a new      a request already held high starts at the
                     request                                     next ``clk_reg`` edge and is performed once
                                                                 both domains are out of reset
===================  ==========================================  ===============================================

A register reset alone changes nothing at the sample, MAC and soft-output
ports. A core reset alone leaves the register-side handshake running, and a
request waits without acknowledge until the core is out of reset.

6.2 Resets during a register transfer
-------------------------------------

The held address and data have no reset, so no reset can mix their bits or
turn an access to a different register. Either reset reaches the core side of
the handshake at the second ``clk_core`` edge after its pin falls, or at the
third where the synchronizer resolves late. The phase of the transfer at that
edge gives the outcome, and the core performs an access in the cycles
before it as if no reset had come. A write that the core performs in those
cycles after ``rst_core_n`` has fallen is acknowledged and is undone by the
reset, as in the third row. A read that the core performs less than three
``clk_core`` cycles before a core reset reaches the handshake returns either
its result or the reset value of its register, because the read data is
taken again with the reset values where the core reset may have caught it.
The outcome of a reset in each phase of a transfer is given below. With both resets together, the register reset
column applies, and a write that was performed is then undone by the core
reset.

+----------------------------------------+--------------------------------------+--------------------------------------+
| Phase of the transfer                  | Core reset alone                     | Register reset alone                 |
+========================================+======================================+======================================+
| ``reg_req`` high, not yet passed to    | Performed once the core is out of    | Cleared. A request still held high   |
| the core                               | reset, against the reset values.     | after release starts again.          |
+----------------------------------------+--------------------------------------+--------------------------------------+
| Passed to the core, not yet performed  | Performed once the core is out of    | Not performed. A request still held  |
|                                        | reset, against the reset values.     | starts again and is performed once.  |
+----------------------------------------+--------------------------------------+--------------------------------------+
| Performed, acknowledge on its way back | Completes with its result. A write   | Has taken effect, but ``reg_ack``    |
|                                        | is then undone by the reset.         | does not rise. A request still held  |
|                                        |                                      | is performed again.                  |
+----------------------------------------+--------------------------------------+--------------------------------------+
| ``reg_ack`` high                       | No effect.                           | ``reg_ack`` falls. A request still   |
|                                        |                                      | held is performed again.             |
+----------------------------------------+--------------------------------------+--------------------------------------+
| ``reg_req`` low, ``reg_ack`` not yet   | No effect.                           | The handshake is idle at once.       |
| low                                    |                                      |                                      |
+----------------------------------------+--------------------------------------+--------------------------------------+

After a register reset the host cannot tell whether an interrupted access was
performed. Repeating it is safe, because no read has a side effect and every
write sets the same value again. A repeated write to ``STATUS`` can also clear
an event that arrived between the two writes.

7 Concurrent requests
=====================

Where two requests meet on one address or resource, the outcome is given in
the following table. Where the order is free, the testbench must accept either
result.

+------------------------------------------+--------------------------------------------------------------+
| Case                                     | Outcome                                                      |
+==========================================+==============================================================+
| MAC word and descriptor prefetch on the  | The prefetch read takes the table and the word waits in the  |
| table in one cycle                       | link, which can lower ``mac_ready``. A descriptor becomes    |
|                                          | visible to the prefetch only after its word 1 is written, so |
|                                          | a half-written descriptor is never read.                     |
+------------------------------------------+--------------------------------------------------------------+
| Word 0 for a full queue                  | The link stops with ``mac_ready`` low for every queue until  |
|                                          | that carrier's pending descriptor starts or is found late.   |
|                                          | No word is lost or reordered. The link takes up to 19        |
|                                          | descriptors of one carrier, 16 in the table, two pending and |
|                                          | one held in the link, and then stops.                        |
+------------------------------------------+--------------------------------------------------------------+
| Step-size write during traffic or near a | Each unit takes its own step register in the cycle in which  |
| burst start                              | a burst's first symbol reaches it. A write performed in an   |
|                                          | earlier cycle applies to that burst, and one performed in    |
|                                          | that cycle or later applies from the carrier's next burst    |
|                                          | start. The aggressor FFE takes ``MU_AGGR`` 516 to 519 cycles |
|                                          | after the sample port takes the burst's first word, the      |
|                                          | reconstruction takes ``MU_RECON`` 12 cycles later and the    |
|                                          | victim equalizer takes ``MU_VICTIM`` 23 cycles later. The    |
|                                          | buffer's read rotation, which restarts at a core reset, sets |
|                                          | the cycle within the four. A write performed in the cycle of |
|                                          | the first word at the sample port, or one cycle either side, |
|                                          | therefore applies to that burst in every unit. A write       |
|                                          | changes all fields of its register in one cycle, and each    |
|                                          | register serves one unit, so no burst uses a mix of old and  |
|                                          | new fields. The other registers do not act on a burst.       |
+------------------------------------------+--------------------------------------------------------------+
| ``STATUS`` clear and a new count of the  | A count made in the cycle in which the clear is performed,   |
| same kind in the same or a neighbouring  | or later, leaves the bit set. A count made one or more       |
| cycle                                    | cycles earlier sets the bit, and the clear then removes it.  |
|                                          | The counters keep every count, so a host that clears a bit   |
|                                          | and then reads its counter misses no event.                  |
+------------------------------------------+--------------------------------------------------------------+
| Read of a counter or ``STATUS`` in the   | The read returns the value before the event.                 |
| cycle of an event                        |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| Several late descriptors in one cycle or | Every late descriptor is counted once in ``LATE_COUNT``, at  |
| at one frame start                       | most one count per cycle, and ``STATUS[0]`` is set by the    |
|                                          | first. A lane can find two in one cycle (the head and the    |
|                                          | descriptor behind it), and counts that arrive together wait  |
|                                          | in order, so none is lost. A count can therefore come up to  |
|                                          | 4 cycles later than a lone count would with one lane, and up |
|                                          | to 12 with two lanes. Both bounds are reached when every     |
|                                          | queue is full of late descriptors at one frame start.        |
+------------------------------------------+--------------------------------------------------------------+
| Blocks of several carriers ready         | At most one block per lane becomes ready in a cycle, because |
|                                          | the packer writes one word per cycle, so the order of        |
|                                          | section 4.2 is total. The lanes are independent.             |
+------------------------------------------+--------------------------------------------------------------+
| Two descriptors of one carrier for the   | The first starts and the second is late.                     |
| same or an overlapping start             |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| Refills of several queues of the block   | A queue without a pending descriptor is refilled first, then |
|                                          | the oldest request, as in section 3.4, whatever the order of |
|                                          | the carriers' frame starts.                                  |
+------------------------------------------+--------------------------------------------------------------+
| Access in the first cycle after a reset  | As in section 6.1.                                           |
+------------------------------------------+--------------------------------------------------------------+
| Reset during a register transfer         | As in section 6.2.                                           |
+------------------------------------------+--------------------------------------------------------------+
