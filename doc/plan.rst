=================================
Sassuolo-CCI design specification
=================================

1 Design
========

Sassuolo-CCI is the upstream co-channel interference canceller and burst
demodulator of a point-to-multipoint microwave hub whose two adjacent sectors
reuse one frequency. For each upstream burst of one sector (the victim) the MAC
map names the strong burst of the neighbouring sector (the aggressor) that
overlaps it. The block demodulates the aggressor, rebuilds its interference in
the victim sector through an adaptive cross-sector channel estimate, subtracts
it from the victim samples, equalizes the victim and hands soft bits to the
LDPC decoder outside the block.

The block is one flat level in IHP SG13G2 with the top module ``cci_top``. It
runs from a 160 MHz core clock and a 40 MHz register clock. A lane takes one
victim and one aggressor symbol per clock and interleaves four carriers, which
gives each carrier 40 Msym/s. The number of lanes is the parameter ``LANES``
(planned 2, accepted 1 to 2), and the throughput is ``LANES`` x 4 x 40 Msym/s,
which is 320 Msym/s at two lanes.

The names below are fixed, because the sign-off limits and scripts use them.

==========================  ==================================================
Item                        Name
==========================  ==================================================
Sign-off level (flat)       ``cci``
Second outline              ``cci_strip``
Top module                  ``cci_top``, parameter ``LANES``
Clocks (SDC name = port)    ``clk_core`` 160 MHz, ``clk_reg`` 40 MHz
Modes                       ``func`` and ``shift`` (scan shift at 25 MHz)
==========================  ==================================================

The ports, the sample and descriptor formats, the soft-output word and the
register map are given in the Sassuolo-CCI interface specification. Figures
measured on the layouts are not part of this document (section 17).

2 Units and data flow
=====================

Each lane contains the units below, in data-flow order. The cell figures are
the planning estimates and are replaced by the first synthesis.

=========================  ======================  ==========================================  ==========
Unit                       Module                  Function                                    Est. cells
=========================  ======================  ==========================================  ==========
Input and burst buffers    ``cci_lane_input``,     port flops, limiting, clip coding, symbol   3,000
                           ``cci_burst_buffer``    time per carrier, burst start, eight
                                                   two-port SRAMs, two read streams
Preamble acquisition       ``cci_acquire``         correlation with the known preambles,       5,000
                                                   gain, phase and frequency of both bursts
Aggressor demodulator      ``cci_aggr_demod``      NCO and derotator, 8-tap T/2 FFE, slicer,   14,000
                                                   sign-data LMS
Reconstruction             ``cci_recon``           decision rotation, cross-sector estimate,   6,000
                                                   subtraction, LMS, victim derotation
Victim equalizer           ``cci_victim_eq``       8-tap T/2 FFE, 4-tap DFE, LMS, slicer,      15,000
                                                   soft demapper, LLR packer
Lane total                 ``cci_lane``                                                        43,000
=========================  ======================  ==========================================  ==========

Samples enter at the west edge and are written into the burst buffers by
carrier tag. Acquisition taps the write side and measures the preamble of each
new burst. The read side of the buffers runs 128 symbols behind the write side
and feeds two streams of the same carrier in the same slot. The aggressor
stream goes to the aggressor demodulator, whose decisions drive the
reconstruction. The victim stream is read ``VICTIM_DELAY`` symbols later, so
that the decision of the next aggressor symbol is ready when a victim symbol is
cleaned. The cleaned samples pass to the victim equalizer, whose soft bits are
packed six to a word and leave through the lane's output FIFO at the east edge.

Shared logic holds the burst scheduler (``cci_sched``, with the MAC link and
the descriptor table), the register block (``cci_regs``, handshake in
``clk_reg`` and register file in ``clk_core``), the output FIFOs
(``cci_out_fifo``) and the clock, reset and test cells, about 9,000 cells.
Clock trees, the scan-enable tree, tie cells and hold buffers add about 10,000
cells, because every net is limited to a fanout of 8 and the SRAMs have 4,682
tied inputs. The plan is therefore about 105,000 placed cells.

The design constants are listed in the following table.

================  ======  ==========================================================
Constant          Value   Meaning
================  ======  ==========================================================
``CARRIERS``      4       carriers per lane, read in strict rotation
``PREAMBLE_LEN``  64      preamble symbols of both bursts
``BUFFER_LAG``    128     read side runs exactly this many symbols behind the write
``MIN_BURST``     128     shortest victim or aggressor burst, preamble included
``MAX_BURST``     4095    longest burst
``DRAIN_CYCLES``  64      lane clock gate stays open this long after the buffers idle
``VICTIM_DELAY``  6       victim stream lag behind the aggressor stream, in symbols
================  ======  ==========================================================

3 Number formats
================

The block works in integers, and the reference model uses the same formats.
The quarter unit (q) is a quarter of an input LSB. The formats are listed in
the following table.

==========================  ===========================  ======================================
Quantity                    Format                       Scale
==========================  ===========================  ======================================
Input sample                signed 8 bit                 limited to -127..127
Derotated, cleaned samples  signed 12 bit                q units
Decision value              signed 10 bit                odd level x spacing A
Equalizer taps              complex, signed 16 bit       11 fraction bits (1.0 = 2048)
FFE output                  signed 12 bit, saturated     sum of tap x sample, shifted right 11
Reconstruction taps h       complex, signed 16 bit       14 fraction bits
Estimate r                  signed 12 bit, saturated     sum of h x d, shifted right 12, q units
Phase                       unsigned 16 bit              2^16 = 2 pi
Frequency                   signed 16 bit                phase step per symbol
Sine and cosine             signed 12 bit                1.0 = 1024, largest value 1023
Acquisition gains           complex, signed 12 bit       q units
LLR                         signed 5 bit                 -15..15
==========================  ===========================  ======================================

The equalizers aim at +-256 for a QPSK component. The level spacing A is 256
for QPSK (levels +-1), 114 for 16-QAM (levels +-1, +-3) and 56 for 64-QAM
(levels +-1 to +-7). The slicer thresholds lie at 0 and at the even multiples
of A, and the decision saturates at the outer level.

The soft outputs are judged by their signs against bounds from the reference
model. The formats and formulas here fix the word lengths and the algorithm,
and rounding inside a stage is left to the implementation where this
specification does not fix it.

4 Preambles and acquisition
===========================

4.1 Preamble sequences
----------------------

Both bursts begin with a 64-symbol QPSK preamble. There are two sequences, S0
and S1, with low cross-correlation. The descriptor's preamble select ``psel``
gives the victim burst S[psel] and the aggressor burst S[not psel], so the
two sectors always train on different sequences, also when their bursts start
together. Each sequence is defined for symbols 0 to 64. Symbol 64 serves only
as the look-ahead of the lag-1 victim correlation.

Each sequence is the output of a 7-bit LFSR with seed ``7'h7F``. At each step
the output bit is r[6] and the register becomes {r[5:0], r[6] xor r[t]}. Two
steps make one symbol. Bit 2n of the sequence is the I bit of symbol n and bit
2n+1 its Q bit, and a 0 bit maps to +1 and a 1 bit to -1 (times A = 256 as a
decision value). The taps and the resulting constants are given below.

========  ===  ==============  ========================================
Sequence  t    Polynomial      Bits 129..0
========  ===  ==============  ========================================
S0        5    x^7 + x^6 + 1   ``130'h3aa6774b1bdad92385f2b9a278a18207f``
S1        2    x^7 + x^3 + 1   ``130'h38779648113175b066a73da157d28dc7f``
========  ===  ==============  ========================================

4.2 Acquisition
---------------

Acquisition taps the write side. From a burst's first symbol it correlates the
64 preamble symbols of both sectors, without derotation, separately over the
first half (n = 0..31, index 1) and the second half (n = 32..63, index 2).
With y_p the victim samples of phase p, x_0 the aggressor symbol-centre
samples (both in q units), pv the victim preamble and pa the aggressor
preamble, the sums are::

    C_p,l = sum y_p[n] conj(pv[n+l])      p in {0, 1}, l in {0, 1}
    CA    = sum x_0[n] conj(pa[n])

The results follow from them::

    fa    = angle(CA2 conj(CA1)) / 32
    fv    = angle(C2_0,0 conj(C1_0,0)) / 32
    g     = (C1 + C2) / 128 x exp(-j 31.5 f)       (ga with fa, gv_p,l with fv)
    ainit = 2^19 conj(ga) / |ga|^2                  saturated to 16 bits
    vinit = 2^19 conj(gv_0,0) / |gv_0,0|^2          saturated to 16 bits

The gains are referred to symbol 0 of the burst. The angles and the two
reciprocals share one iterative CORDIC and divider per lane. They must finish
within 256 cycles of the preamble's last word, because the read side reaches
the burst's first symbol 128 symbols (512 cycles) after it was written, which
is 64 symbols after the preamble ends. Each carrier's results are held until
its next burst start, and every consumer loads them when its stream reaches
the burst's first symbol.

5 Aggressor demodulator
=======================

The numerically controlled oscillator runs open loop from the frequency that
acquisition measured. The phase of symbol n is fa x n (mod 2^16) from 0 at
the burst start. Sample s0 is rotated by exp(-j phase[n]) and s1 by
exp(-j (phase[n] + fa/2)) in two feed-forward stages (D1, D2). A per-carrier
delay line holds the last eight half-symbol samples, z[0] = s1 of the newest
symbol m, z[1] = s0 of m, z[2] = s1 of m-1, and so on to z[7] = s0 of m-3.
The FFE output estimates symbol m-1::

    y   = (sum_k c_k z_k) >>> 11                    F1 products, F2 sum
    d   = slice(y), or S[not psel] x 256 while n < 64   S
    e   = d - y
    c_k = c_k + (e x conj(csgn(z_k))) >>> mu        U, sign-data LMS

Here csgn takes the sign of I and Q (+-1 each). The taps start at 0 except
c_3, which is set to ainit. The step shift mu comes from ``MU_AGGR`` (preamble
and data fields). A symbol whose aggressor clip flag is set makes no update.
The taps absorb the phase drift that the open-loop NCO leaves, because the
complex update rotates them. For each decided symbol the unit passes on the
level pair, the modulation and the NCO phase of that symbol. Decisions of
symbols at or beyond the aggressor length are 0.

6 Reconstruction
================

The cross-sector estimate has two sample phases (p = 0, 1) and four symbol
taps, one of which reaches one symbol ahead. Victim symbol n is cleaned with
the aggressor decisions d[n+1] to d[n-2]. The estimate is rotated by the
aggressor NCO phase phi[n] of symbol n. Rotating the sum rather than each
decision is exact, because the phase difference between taps is constant and
the taps absorb it::

    r_p[n] = exp(j phi[n]) x (sum_k h_p,k d[n+1-k]) >>> 12
    c_p    = 4 v_p - r_p                                    cleaned sample, q units
    e_p    = c_p - ref_p                                    update error
    h_p,k  = h_p,k + (exp(-j phi[n]) e_p conj(d[n+1-k])) >>> mu

While the victim index n is below 64, ref_p removes the known victim preamble
from the error, so the victim signal does not swamp the update. A victim NCO
with phase psi[n] = fv x n, 0 at the burst start, turns the reference to the
victim's carrier offset::

    ref_p[n] = exp(j psi[n]) x (gv_p,0 pv[n] + gv_p,1 pv[n+1])

From symbol 64 on ref_p is 0. The step shift mu is the preamble or the data
field of ``MU_RECON``. The taps are cleared at every victim burst start. There
is no update on a symbol whose victim clip flag is set or while the aggressor
is inactive. The cleaned samples are derotated by exp(-j psi[n]) before they
pass to the victim equalizer, so the victim taps see no carrier offset. An
implementation may rotate the victim samples and the reference by -phi instead
of the estimate by +phi, which gives the same result within rounding.

The residual phase that the aggressor FFE absorbs is not passed to the
reconstruction. The cross-sector taps track it through their data-phase
update, and the longest burst measures what remains.

7 Victim equalizer and soft demapper
====================================

The victim FFE has eight T/2 taps on the cleaned samples, with the delay line
of section 5, and starts from 0 with c_3 = vinit. The DFE has four taps on the
last four decisions of the carrier. During the preamble (n < 64) the decision
is the known S[psel] symbol. The FFE and DFE adapt by standard complex LMS on
e = d - y, two symbols late (delayed LMS), with the step shifts of
``MU_VICTIM``. A symbol whose victim clip flag is set makes no update.

Only data symbols (n >= 64) give LLRs. With y a component of the equalizer
output and A the spacing, the demapper forms one distance per bit::

    QPSK     D_msb = -y
    16-QAM   D_msb = -y   D_lsb = |y| - 2A
    64-QAM   D_msb = -y   D_mid = |y| - 4A   D_lsb = ||y| - 4A| - 2A

    LLR = saturate(D >>> sh, -15, 15)     sh = 7, 6, 5 for QPSK, 16-QAM, 64-QAM

A positive LLR means that bit 0 is the likelier. Each component carries the
Gray code of its level index m (0 for the most negative level), most
significant bit first, so the first bit is 1 for positive levels. The packer
takes the I bits of a symbol before its Q bits and fills one word per carrier
with six LLRs.

8 Pipeline and loop timing
==========================

8.1 Stages and loops
--------------------

The read side of a lane serves carrier k in every cycle whose count modulo 4 is k,
so a carrier returns to each stage every four cycles. The taps of the four
carriers rotate through flop banks beside their multipliers, and the head of
each bank always holds the taps of the carrier in that stage. Every loop that
feeds a carrier's own next symbol is listed below.

=================================  ==================  =============================
Loop                               Stages              Length
=================================  ==================  =============================
Aggressor taps                     F1, F2, S, U        4 cycles, no spare
Reconstruction                     X1 to X3, update    at most 4 cycles
Victim decision feedback           V3                  one stage, reused 4 cycles on
Victim FFE and DFE adaptation      V3 to V5            delayed LMS, 8 cycles
=================================  ==================  =============================

The aggressor tap loop and the reconstruction loop must each close within the
four cycles of the carrier period and may never be lengthened, because the
cross-sector estimate must converge within the preamble. The reconstruction
forms the estimate in X1, the residual and error in X2 and the gradient in X3,
and the tap update may take the fourth cycle. The aggressor NCO and the
derotator (D1, D2) lie outside every loop. The victim DFE subtracts the
feedback from decisions at least one symbol old, so the slicer and the
decision history close within V3.

8.2 Stage budget
----------------

A stage at the slow corner (1.08 V, 125 C) leaves about 5.0 ns for logic and
wire, as the following table derives.

==============================================  ========
Item                                            ns
==============================================  ========
Clock period                                    6.25
Setup uncertainty                               -0.20
Clock to output                                 -0.45
Scan-flop setup                                 -0.30
Late derate, 5% of the remainder                -0.27
Logic and wire                                  5.03
==============================================  ========

The kit has no full-adder cell, so a carry-save level costs about 0.8 ns and a
16-bit carry-propagate add about 2.2 ns. A 12 x 16 multiply therefore takes a
stage of its own, each FFE takes two stages, and the aggressor tap loop has no
spare cycle.

8.3 SRAM read path
------------------

The SRAM read is the tightest path. Clock to ``B_DOUT`` is 5.30 ns at the slow
corner and 5.57 ns with derate, which leaves about 0.2 ns for wire and skew at
equal clock arrival. The 19 macros are therefore clocked about 0.5 ns before
the registers, and every read register is placed within 30 um of its macro
pin. Address and write data have about 5 ns of slack, so the early clock costs
nothing there. It also eases the macros' input hold of up to 0.98 ns, although
hold buffers are still expected on about 900 SRAM inputs. These figures rest
on the kit's SRAM timing models and are estimates until the placed timing
confirms them.

9 Memories and wrappers
=======================

All 19 memories are macros of the kit behind the project's wrappers, as listed
in the following table.

==================  ===============  =====  ==============================================
Use                 Wrapper          Count  Organization
==================  ===============  =====  ==============================================
Burst buffers       ``cci_sram_2p``  16     per lane, victim and aggressor per carrier,
                                            one symbol per word, 256 symbols
Output FIFOs        ``cci_sram_2p``  2      per lane, 64 words per carrier as two halves
Descriptor table    ``cci_sram_1p``  1      8 queues (lane, carrier) of 16 descriptors
==================  ===============  =====  ==============================================

The macros and their sizes are given below.

===================================  ===============  =====  =====  =========
Macro                                Size (um)        mm2    Count  Total mm2
===================================  ===============  =====  =====  =========
``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  0.096  18     1.733
``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  0.049  1      0.049
Total                                                               1.782
===================================  ===============  =====  =====  =========

Every signal pin of a macro lies on its bottom edge, and its supply pins run
upright on Metal4. The two-port wrapper writes through port A and reads
through port B. The single-port wrapper has one enable and one write enable.
In both, an address in cycle t gives registered read data in cycle t+2. The
wrappers tie the BIST, bit-mask and unused-port inputs, tie ``A_DLY`` and
``B_DLY`` to 1, and load the read register only in the cycle after a read,
through a clock gate. The macro instance is always ``u_macro``.

A buffer word holds one symbol, two samples of 8-bit I and Q, so it has no
room for the clip flag. The input stage therefore codes a clipped symbol in
the word itself. It keeps the top six bits of each of the four samples and
writes ``8'h80`` into byte 0, a value that limiting keeps out of every plain
word. After the read each sample of a clipped word is expanded to its six bits
followed by ``2'b10``, and the symbol is excluded from every LMS update.

The buffer writes each valid word at the carrier's word count. In carrier k's
read slot it reads only when the write side is at least 128 words ahead,
taking the aggressor word at the read count and the victim word
``VICTIM_DELAY`` words earlier, and otherwise leaves a bubble. The read side
thus runs exactly 128 symbols behind, and 256 words cover the lag, the victim
delay and the read latency. One start record per carrier is enough, because
no burst is shorter than the lag.

The output FIFO gives each carrier 64 words, used as two halves of 32. A half
is ready when it holds 32 words or the last word of a burst, and ready halves
leave in the order in which they became ready, one contiguous block each. The
packer writes at most one word per cycle and the port reads one word per
cycle, so a half always drains before the carrier fills its other half. No
input rate that the lane accepts can overflow it.

The descriptor table holds 16 descriptors of two words for each lane and
carrier. The table has one access per cycle, and a prefetch read of a queue
head takes the port ahead of a MAC write.

10 Clocks and clock gating
==========================

The clocks are listed in the following table. They are asynchronous to each
other and share no path apart from the register handshake.

=============  ==========  ============  ===============  ============================
Clock          ``func``    ``shift``     Uncertainty      Entry and tree
=============  ==========  ============  ===============  ============================
``clk_core``   160 MHz     25 MHz        0.20 setup,      west end of the south pins,
                                         0.05 hold (ns)   early subtree for the macros
``clk_reg``    40 MHz      25 MHz        same             south pins, own small tree
=============  ==========  ============  ===============  ============================

The register handshake crosses with a four-phase request and acknowledge, each
through a 2-flop synchronizer (``cci_sync``). The held address, write data and
read data sit in flops without reset that load only at the start or at the
performance of a transfer and stay stable while the other clock samples them.
No other signal crosses between the clocks, apart from ``rst_reg_n``, which
reaches ``clk_core`` through its own reset synchronizer.

The clock gates are ``cci_clock_gate`` wrappers on ``sg13g2_slgcp_1``, with
``scan_en`` as test enable. They are listed below.

================  =====================  =========================================  ==================================
Gate              Count                  Open while                                 Clocks
================  =====================  =========================================  ==================================
Lane gate         one per lane           any carrier has a burst recorded and not   aggressor demodulator,
                                         finished in the buffers, and for 64        reconstruction, victim equalizer
                                         cycles after the last one
SRAM read gate    one per wrapper (19)   a read was issued in the previous cycle    read-data register
================  =====================  =========================================  ==================================

The 64-cycle drain count must exceed the latency from the buffer read to the
packer output, so that the last symbols of a burst leave the pipeline before
the lane clock stops.

11 Resets
=========

11.1 Reset domains
------------------

Each reset is asserted asynchronously and released through ``cci_reset_sync``
(two flops) in every clock that uses it. ``rst_core_n`` has one synchronizer in
``clk_core``. ``rst_reg_n`` has one in ``clk_reg`` and one in ``clk_core``,
which resets the core side of the register handshake (the request
synchronizer and the acknowledge flop). In ``test_mode`` the synchronizers are
bypassed and each reset comes straight from its port.

Every flop that carries control has an asynchronous reset. The flops without
reset are the held request (address, direction and write data) on the
register side and the read-data hold on the core side, and none of them is used before a flag with a
reset marks it valid. The SRAM contents are never read before they are written
after a reset, because every pointer and count resets. No port accepts a
transfer while the logic behind it is in reset.

A core reset alone returns every core unit to its reset state. The descriptor
queues empty, the symbol times and frame numbers clear, samples are dropped,
``mac_ready`` and ``soft_valid`` go low and the register file returns to its
defaults. After release no burst starts on a carrier until ``smp_frame`` has
set that carrier's time zero. A register transfer that the core had already
performed completes with its result, and one that it had not yet performed is
performed after release.

A register reset alone returns the handshake to idle with ``reg_ack`` low and
leaves every core register and the traffic unchanged. The core side of the
handshake is released within three ``clk_core`` cycles (18.75 ns), before the
register side can raise a new request, which takes at least two ``clk_reg``
cycles (50 ns) after the release.

11.2 Minimum reset length
-------------------------

Because assertion is asynchronous, every flop with a reset clears within the
delay of the reset tree, and no pipeline needs clock edges to flush. The pulse
must still cover the items in the following table, which need a clock edge or
phase while the reset is asserted.

+----------------+-------------------------------------------+------------------------------+
| Reset          | Item                                      | Need while asserted          |
+================+===========================================+==============================+
| ``rst_core_n`` | reset tree to every core flop             | tree delay, under 2 ns       |
|                +-------------------------------------------+------------------------------+
|                | lane and SRAM read gates close            | one low phase, 3.1 ns        |
|                +-------------------------------------------+------------------------------+
|                | an SRAM access registered before the      | one edge with enables low,   |
|                | reset ends                                | 6.25 ns                      |
|                +-------------------------------------------+------------------------------+
|                | MAC link, sample and soft-output ports    | none, port flops clear       |
+----------------+-------------------------------------------+------------------------------+
| ``rst_reg_n``  | reset tree in both clocks                 | tree delay, under 2 ns       |
|                +-------------------------------------------+------------------------------+
|                | request synchronizer, acknowledge flop,   | none, cleared at once        |
|                | register-side handshake, ``reg_ack``      |                              |
+----------------+-------------------------------------------+------------------------------+

The longest need is one ``clk_core`` cycle plus the tree delay. Each reset's
minimum length is set at four cycles of the slowest clock that it reaches,
which covers that need at least twice at any phase of the pulse. This gives the
following minimum lengths.

===============  ======================  =========
Reset            Slowest clock reached   Minimum
===============  ======================  =========
``rst_core_n``   ``clk_core``            25 ns
``rst_reg_n``    ``clk_reg``             100 ns
===============  ======================  =========

12 Scan
=======

Every flop is a scan flop, including the synchronizers and the flops without
reset. There are 16 chains, 15 in ``clk_core`` and one in ``clk_reg``, with
``scan_in`` and ``scan_out`` on the south edge. In ``shift`` both clocks run at
25 MHz, ``scan_en`` opens every clock gate and ``test_mode`` bypasses the reset
synchronizers. The chains are stitched by placement after a first global
placement, each inside one clock domain, and no chain ends on a synchronizer's
first stage. The RTL ties ``scan_out`` to 0, and the
layout replaces the tie. The macros are outside the chains, and their BIST
ports are tied.

13 Floorplan
============

13.1 Outline
------------

Utilization is the standard-cell area (placed cells without fill) over the
core area less the macros and the keep-out. This is the reading under which
the requirements' 60% for the first outline and about 66% for the second
agree. The die has the aspect ratio 1.6:1, long side east-west, and a core
margin of 15 um on every side. The keep-out is counted at its full
300 x 300 um. The first outline follows from the estimate::

    core area = 1.9 / 0.60 + 1.78 + 0.09 = 5.04 mm2
    (1.6 H - 30) x (H - 30) = 5.04 mm2  gives  H = 1,799 um, W = 2,878 um

The outline is set again from the measured placed cell area at RTL freeze. The
two outlines are compared in the following table.

=====================  ======================  ======================
Figure                 ``cci``                 ``cci_strip``
=====================  ======================  ======================
Die (um)               2,878 x 1,799           2,878 x 1,691
Core (um)              15..2,863 x 15..1,784   15..2,863 x 15..1,676
Core area (mm2)        5.038                   4.730
Macros (mm2)           1.782                   1.782
Keep-out (mm2)         0.090                   0.090
Utilization            60.0%                   66.5%
=====================  ======================  ======================

The second outline removes a full-width strip of 6% of the height (108 um)
from the north edge. Every macro and every west, east and south pin lies below
y = 1,661 um in both outlines, at positions measured from the south-west
corner. Only the north pins are placed from the north edge, in the same order.
One floorplan script, which finds its objects by query, makes both outlines.

13.2 Regions
------------

The regions of the first outline are listed below in die coordinates (um).

==============================  =================================================================
Region                          Contents
==============================  =================================================================
x 0..300, y 0..300              keep-out: placement blockage, routing blockage on Metal1 to Metal4
x 305..1,731, y 15..693         lane 0 buffer bank
x 15..1,441, y 983..1,661       lane 1 buffer bank
x 15..305, y 305..983           lane 0 sample input registers
y 693..983, between the banks   acquisition units and buffer control of both lanes
east of lane 0 bank, south      lane 0 demodulator, reconstruction and equalizer
x 2,160..2,863, y 15..152       lane 0 output FIFO
east of lane 1 bank, north      lane 1 demodulator, reconstruction and equalizer
x 2,160..2,863, y 1,380..1,517  lane 1 output FIFO
centre of the east half         scheduler, descriptor table, register block
==============================  =================================================================

A buffer bank holds two columns of two facing pairs. In each pair the lower
macro is flipped (MX, pins up) and the upper one is upright (R0, pins down),
so both face a 60 um channel that holds their read registers, write registers
and tie cells. The victim pair and the aggressor pair stand back to back,
10 um apart. A bank is therefore 2 x 136.97 + 60 = 334 um per pair and
2 x 334 + 10 = 678 um high, and two columns of 702.83 um with a 20 um gap make
it 1,426 um wide. Write data enters each channel from the west and read data
leaves it to the east, so samples flow from the west pins through the banks to
the lane logic and out at the east edge. No macro is rotated. Lane 1's bank
sits on the west core edge and takes its samples into the west ends of its
channels. Lane 0's bank sits beside the keep-out, with its input registers in
the strip above the keep-out. The lanes therefore differ in placement but not
in logic.

In the second outline the macros and pins stay, the north pins move down with
the edge, and the cells are placed again at about 66%. The region east of the
banks then runs at about 75% density, which is that outline's main risk. The
first placement of the first outline must show that the channels, the band
between the banks and the west strip carry their share.

13.3 Pins
---------

The pin edges are given in the following table for two lanes.

=====  ====  =======  ==========================  ========================================
Edge   Pins  Layer    Span                        Ports
=====  ====  =======  ==========================  ========================================
West   140   Metal3   y 320..1,650, about 9 um    samples, lane 0 below lane 1
East   68    Metal3   beside each lane's FIFO     soft outputs
North  77    Metal2   x 1,800..2,800              MAC link, register port
South  38    Metal2   x 1,750..2,140              clocks (``clk_core`` at the west end),
                                                  resets, test and scan
=====  ====  =======  ==========================  ========================================

A cell band of at least 130 um lies below the north pins in both outlines. The
south pins lie clear of the lane 0 bank and its FIFO, so every port can be
registered at the edge. The keep-out pushes the west pins above y = 320.

14 Power grid
=============

The standard-cell rails on Metal1 join vertical TopMetal1 straps through via
stacks. Horizontal Metal5 straps cross the Metal4 supply pins of every macro
and join the TopMetal1 straps. The macro supplies ``VDD!`` and ``VDDARRAY!``
connect to ``VDD`` and ``VSS!`` to ``VSS``. No via stack drops into the
keep-out below Metal5. The block's supply pins are its TopMetal1 straps, and
TopMetal2 is left to the chip. Strap widths and pitches are set in the grid
script so that the static drop, computed with the activity of the sustained
workload run, stays within 3% on each rail from the feed points of section 15.

15 Integration notes
====================

The chip's TopMetal2 grid must cross the block's TopMetal1 straps and feed
each of them through a via array at least every 100 um along the strap. The
block's static IR analysis places its supply sources at these crossings. The
3% limit per rail applies from the feed points to every cell and macro pin.
The chip's own drop ahead of the feed points adds to it, so the chip's grid
must keep its share within the chip's total limit less the block's 3%.

The chip's process monitor and fuse bank sit in the 300 x 300 um keep-out at
the south-west corner. The block places no cell there and routes nothing below
Metal5 over it, so Metal1 to Metal4 there belong to the chip.

``clk_core`` and ``clk_reg`` come from independent sources and are treated as
asynchronous, and neither is a divided copy of the other. Every port is
registered at the edge, with no logic between pin and flop. The port budgets
are given in the interface specification.

The macro BIST ports are tied inside the wrappers, so the chip has no memory
test access through this block. The downstream modulator north of the block
may take the north strip of the second outline, and both layouts keep the
west, east and south pins in place.

16 Verification
===============

A fixed-point Python model of one lane and the scheduler comes before the RTL.
It gives the word lengths, the preamble length, the step sizes and the
convergence and tracking figures, and it writes the test vectors and the error
bound of every burst. The SystemVerilog testbench is written from this
specification and the interface specification, not from the RTL, and runs in
the simulator and in Verilator. It judges each burst by its sign errors
against the model's bound, and the word count and burst end of every burst
that must complete. Its runs are listed in the following table.

=============  ==============================================================
Run            Content
=============  ==============================================================
workload       all eight lane carriers with back-to-back 64-QAM bursts against
               equal-power aggressors, prints ``throughput_msym_s`` and gives
               the activity for power
modulations    every pair of victim and aggressor modulation, a burst without
               aggressor and one with a shorter aggressor
convergence    64-QAM at equal power, aggressor offsets from -300 to +300
               phase units per symbol and a victim offset on every burst
clip           saturated symbols in preambles and data
single         one isolated burst that must drain completely
mac            a full queue, future frames, late and invalid descriptors
regs           register accesses during traffic
reset_core     core reset in mid-traffic
reset_reg      register reset in mid-traffic
reset_both     both resets at their minimum length
long           one 4,095-symbol burst with a residual offset on both sectors
=============  ==============================================================

The reset runs must start from a random state of every flop, apply each reset
at its minimum length alone and together, in mid-traffic and in each cycle of
a register transfer, and make an access in the first cycle after each reset
ends. Further checks are a four-state simulation in which no control output is
unknown after reset, a scan shift simulation through every chain, equivalence
of every netlist with the RTL, and a floorplan check of utilization, keep-out,
pin edges, macro orientation, scan chains and routing layers on both layouts.

17 Measured results
===================

Measured figures (cell counts, area, utilization, slack, IR drop and
throughput) are kept in the README's table of targets and results and in the
run records.
