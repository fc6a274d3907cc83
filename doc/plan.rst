.. ===========================================================================
.. plan.rst : design specification of the cci block
.. ===========================================================================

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
(accepted 1 to 2), and the throughput is ``LANES`` x 4 x 40 Msym/s.

The block is built with ``LANES`` = 1 for the reason given in section 2.1, so
its throughput is 160 Msym/s against the locked goal of 159.5 Msym/s. The RTL
was frozen at commit 850455d and has since changed for the review cases R1 to
R5, C11, F1, C13 and C14 of the Sassuolo-CCI design review, for the FFE update
rounding at large step shifts (sections 5 and 7) and for the reset scheme of
the register handshake (section 11.1). Both outlines are laid out again from
that RTL in release 1.3.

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
register map are given in the Sassuolo-CCI interface specification. The size
and the outline are derived from measured figures in sections 2.1 and 13.1,
and other measured figures are kept as section 17 states.

2 Units and data flow
=====================

Each lane contains the units below, in data-flow order.

=========================  ======================  ============================================
Unit                       Module                  Function
=========================  ======================  ============================================
Input and burst buffers    ``cci_lane_input``,     port flops, limiting, clip coding, symbol
                           ``cci_burst_buffer``    time per carrier, burst start, eight
                                                   two-port SRAMs, two read streams
Preamble acquisition       ``cci_acquire``         correlation with the known preambles,
                                                   gain, phase and frequency of both bursts
Aggressor demodulator      ``cci_aggr_demod``      NCO and derotator, 8-tap T/2 FFE, slicer,
                                                   sign-data LMS
Reconstruction             ``cci_recon``           cross-sector estimate in the aggressor's
                                                   frame, subtraction, sign-data LMS, victim
                                                   derotation
Victim equalizer           ``cci_victim_eq``       8-tap T/2 FFE, carrier-phase loop, 4-tap
                                                   DFE, slicer, LMS, soft demapper, packer
Output FIFO                ``cci_out_fifo``        per-carrier blocks of soft words
=========================  ======================  ============================================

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
``clk_reg`` and register file in ``clk_core``) and the clock, reset and test
cells.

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
``VICTIM_DELAY``  3       victim stream lag behind the aggressor stream, in symbols,
                          equal to the reconstruction's decision latency
================  ======  ==========================================================

2.1 Size
--------

The size is set by the arithmetic that a lane performs in every cycle. Each of
its two 8-tap T/2 complex FFEs takes one symbol per clock, which is 32 real
multiplies per clock. The reconstruction holds 8 complex taps (two sample
phases by four symbols) and six complex rotators (victim samples, preamble
reference and cleaned samples, each for two sample phases). The tap contexts
of the four carriers live in flops beside their multipliers, 3,584 flops per
lane for the tap banks of the three adaptive units alone.

The requirements' figure of about 105,000 placed cells for two lanes was an
estimate made before the RTL, and synthesis replaced it. The measured figures
are compared with the estimate in the following table. The one-lane figures
are those of the RTL at freeze (850455d), after the fixes of review cases
R1 to R5 (runs R15), after those of F1 and C13 with the area recovery of
section 13.1 (runs R16), and of release 1.3 (runs R18), placed and routed on
the outline of section 13.1. A dash marks a figure that was not recorded.

=========================  =====  =========  =========  ===============  ================
Stage                      Lanes  Cells      Registers  Std cells (mm2)  Source
=========================  =====  =========  =========  ===============  ================
Early estimate             2      105,000    -          1.9              requirements
Synthesis                  2      294,647    29,365     -                commit 98f392d
Synthesis                  1      147,279    14,895     2.001            commit 850455d
Placement                  1      159,084    14,895     2.289            run R13
Routed and repaired        1      164,267    14,895     2.346            run R13
Synthesis                  1      153,031    15,309     2.077            run R15
Placement                  1      166,449    15,309     2.359            run R15
Routed and repaired        1      171,573    15,309     2.425            run R15
Synthesis                  1      144,989    15,321     1.979            run R16
Placement                  1      156,065    15,321     2.277            run R16
Routed and repaired        1      161,601    15,321     2.356            run R16
Synthesis                  1      147,853    15,844     2.037            run R18
Placement                  1      158,248    15,844     2.335            run R18
Routed and repaired        1      164,130    15,844     2.424            run R18
=========================  =====  =========  =========  ===============  ================

The sign-off command fits up to about 150,000 synthesized cells at 130 nm on
the build machine, and the requirements allow the sizing parameter to go down
when trial synthesis gives more. Two lanes gave twice that, and the block is
therefore built with one lane. In run R18 placement adds 0.298 mm2 to the
synthesized cells, mostly for the scan swap (14.5 um2 on each flop), and the
clock trees, hold buffers and the repair after routing add 5,882 cells. The
macros add 0.916 mm2 at one lane (section 9).

3 Number formats
================

The block works in integers. The quarter unit (q) is a quarter of an input
LSB, and an input step is 4 q. The formats are listed in the following table.

===========================  ============================  ==========================================
Quantity                     Format                        Scale
===========================  ============================  ==========================================
Input sample                 signed 8 bit                  limited to -127..127
Aggressor derotated sample   signed 10 bit, rounded        input steps
Cleaned sample               signed 12 bit, saturated      q units
Victim FFE input             signed 10 bit, rounded        input steps
Decision value               signed 10 bit                 odd level x spacing A, q units
FFE and DFE taps             complex, signed 16 bit        11 fraction bits (1.0 = 2048)
FFE product                  12-bit tap x 10-bit sample    top 12 bits of the tap, 1.0 = 128
Aggressor FFE output         signed 12 bit, saturated      q units
Victim FFE output            signed 12 bit, saturated      q units, ahead of derotation
Victim equalizer output      signed 12 bit, saturated      q units, after derotation and feedback
Reconstruction taps h        complex, signed 16 bit        q per level step, 5 fraction bits
Reconstruction residual      signed 13 bit, saturated      q units, aggressor frame
Reconstruction error         signed 16 bit, saturated      q units, 3 fraction bits
Phase                        unsigned 16 bit               2^16 = 2 pi
NCO frequency                signed 16 bit                 phase step per symbol
Victim loop frequency        signed 8 bit                  -127..127 phase units per symbol
Sine, cosine (acquisition)   signed 12 bit                 1.0 = 1024, largest value 1023
Sine, cosine (lane)          signed 10 bit                 1.0 = 512, largest 511, top 9 phase bits
Acquisition gains            complex, signed 12 bit        q units
LLR                          signed 5 bit                  -15..15
===========================  ============================  ==========================================

The equalizers aim at +-256 for a QPSK component. The level spacing A is 256
for QPSK (levels +-1), 114 for 16-QAM (levels +-1, +-3) and 56 for 64-QAM
(levels +-1 to +-7). The slicer thresholds lie at 0 and at the even multiples
of A, a value on a threshold takes the level above it, and the decision
saturates at the outer level. The victim derotator uses the lane sine table at
1.0 = 256.

Every shift written ``>>>`` is arithmetic and rounds toward minus infinity.
Where a formula says round, half a step is added ahead of the shift, so a
value of exactly one half rounds up. Saturation limits a value to the range of
its format, and phases wrap modulo 2^16. A sine table entry is taken at the
centre of its phase step. With k the top nine phase bits, the lane table gives
round(512 cos(2 pi (k + 0.5) / 512)) and round(512 sin(2 pi (k + 0.5) / 512)),
limited to -511..511. The acquisition table takes the top ten bits in the same
way with 1.0 = 1024, limited to -1023..1023.

The testbench compares every soft output word with the Sassuolo-CCI
reference model, which follows the formulas of sections 3 to 7 exactly.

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
64 preamble words of both sectors as the buffer reads them back (section 9),
without derotation and without clip exclusion. With y_p the victim samples of
phase p, x_0 the aggressor symbol-centre samples (both in input steps), pv the
victim preamble and pa the aggressor preamble, the sums are::

    C_p,l = sum y_p[n] conj(pv[n+l])      n = 0..63, p in {0, 1}, l in {0, 1}
    CA    = sum x_0[n] conj(pa[n])

C1 and CA1 are the sums of C_0,0 and CA over the first half (n = 0..31), and
C2 and CA2 are the totals less the first halves. The angles come from a
vectoring CORDIC, which is run on C_0,0, C1, C2, CA, CA1 and CA2. It starts
from (x, y) = 4 v and z = 0. A vector with x < 0 is first turned by a quarter
turn, to (-y, x) with z = -16384 when y < 0 and to (y, -x) with z = 16384
otherwise. Twelve steps i = 0..11 follow, each from the values before it::

    y < 0     x = x - (y >>> i)     y = y + (x >>> i)     z = z - a_i
    y >= 0    x = x + (y >>> i)     y = y - (x >>> i)     z = z + a_i

Here a_i = round(2^16 atan(2^-i) / 2 pi), which gives 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10 and 5. The angle is z modulo 2^16, and the final
x is 6.587 times the magnitude of v (four times the CORDIC gain of 1.646760).
With delta the angle of C2 less that of C1 as a signed 16-bit value and x_t
the final x of C_0,0 (CA2, CA1 and CA for the aggressor), the results are::

    f     = (delta + 16) >>> 5                          fv, fa
    rho   = (delta >>> 6) - delta                       about -31.5 f
    g     = round(C exp(j rho) / 2^15)                  gv_p,l, ga, q units
    q     = floor(K / x_t)                              32767 if x_t <= K >>> 15
    phi   = -(angle(C_0,0) + rho)                       angle(CA) for ainit
    init  = round(q exp(j phi) / 2^10)                  vinit, ainit

The phasors come from the acquisition table (1.0 = 1024), and each component
of a product is rounded. The victim's four gains use the victim rho, and ga
uses the aggressor rho. The ranges of the sums keep g within 12 bits and init
within 16 bits without saturation.

The victim's dividend K is 110512206, which is 1.646760 x 2^26, so q is 2^24
over the magnitude of C and vinit is 2^19 / g within rounding. Because the
sums are formed without derotation, an offset of w radians per symbol
shortens the magnitude of C by the factor D(w) = sin(32 w) / (64 sin(w / 2)),
which is 0.767 at 400 units per symbol. The aggressor's dividend therefore
comes from a table of 106 entries, indexed by k, which is the magnitude of
delta shifted right by 7 and limited to 105. Entry k is round(110512206 D(w_k)), where w_k = 2 pi (128 k + 64) / 2^21
is the offset at the centre of the step, and the entries fall from 110511513
at k = 0 to 82131051 at k = 105. Up to 420 units per symbol the aggressor's q
is then 2^24 over the magnitude that CA would have without offset, to within
0.3%, so that ainit is 2^19 over the aggressor's gain whatever its offset. The
gains g keep the loss of the sum. The victim's loss is at most 0.25% at 40
units per symbol, and ga has no consumer in the lane.

The gains are referred to symbol 0 of the burst. The angles and the two
reciprocals come from two iterative CORDIC engines and two dividers per lane,
one of each for either sector, which the four carriers share. Both divisions
of a carrier start when its angles are complete, because the aggressor's
dividend depends on delta, and they run beside the gain products. The results
must be complete within 256 cycles of the preamble's last word, because the
read side reaches the burst's first symbol 128 symbols (512 cycles) after it
was written, which is 64 symbols after the preamble ends. A burst's results replace those of the
carrier's previous burst as they are computed, and every consumer loads them
when its stream reaches the burst's first symbol. The preamble reference of
section 6 is the exception, because it reads the gains in every victim symbol
below 64. The next burst's gains arrive more than eight symbols after that,
because no burst is shorter than ``MIN_BURST``.

The block is specified for carrier offsets of up to 40 phase units per
symbol on the victim and 400 on the aggressor, and for a signal-to-
interference ratio of 0 to 20 dB. Over 560 bursts with aggressor offsets
spread across +-400 units, at 0 and at 20 dB, acquisition left at most 5.4
units per symbol of aggressor offset, the largest at an offset of 25.37
units. The aggressor phase loop of section 5 follows its residual in every
case.

The victim estimates are weaker at low ratios, because the aggressor's
preamble leaks into the victim sector and its correlation with the victim
preamble over 32 or 64 symbols is not small once the aggressor turns by its
own offset. At 0 dB the leak moves the victim frequency by up to 101 units
per symbol (47 rms over 160 bursts), at 10 dB by up to 31 and at 20 dB by up
to 13, and it moves the gains gv by a comparable share. Both errors reach the
reconstruction. The preamble reference then removes the victim preamble with
the wrong gain and turns it with the wrong frequency, so the cross-sector taps
train on a remainder of the victim preamble, and the cleaned samples reach
the equalizer with the frequency error, which the victim phase loop of
section 7 pulls in only up to about 27 units per symbol with a 64-QAM victim.
Acquisition is therefore kept as it is, and the reconstruction corrects the
phase-0 gains and the victim frequency on the cleaned preamble (section 6.1).

5 Aggressor demodulator
=======================

The numerically controlled oscillator starts each burst from the frequency fa
that acquisition measured and is steered by the phase loop given below.
Sample s0 of symbol n is rotated by exp(-j phi[n]) and s1 by
exp(-j (phi[n] + (f[n] >>> 1))), where phi[n] is the NCO phase and f[n] the
NCO step of symbol n, with the sine table in two stages (T1, T2) and the
complex products in two more (D1, D2). The rotated samples are rounded to
10 bits in input steps. Each component is (s exp(-j phase) + 256) >>> 9, with
s in input steps and the lane table at 1.0 = 512, and it needs no saturation.
A per-carrier delay line (stage L) holds the last eight half-symbol samples,
z[0] = s1 of the newest symbol m, z[1] = s0 of m, z[2] = s1 of m-1, and so on
to z[7] = s0 of m-3. The FFE output estimates symbol m-1::

    y   = (sum_k c'_k z_k) >>> 11                          F1, F2
    d   = slice(y), or S[not psel] x 256 while n < 64      S
    e   = d - y
    c_k = c_k + round(e x conj(csgn(z_k)) / 2^mu)           U, sign-data LMS

Here z_k is in q units, c'_k is c_k with its four low bits cleared (the
products use the top 12 bits of each tap), csgn takes the sign of I and Q
(+1 at or above 0, -1 below), and round adds half a step to each component of
the product ahead of the arithmetic shift. The taps saturate at 16 bits, and
the update made with symbol n applies from symbol n+1. F1 forms the 16 real
products of each output as Booth rows and reduces them in carry-save form, and
F2 finishes the sum and saturates y to 12 bits.

The taps start at 0 except c_3, which is set to ainit. The step shift mu is
the preamble field of ``MU_AGGR`` while n < 64 and its data field after,
both taken at the burst start. A symbol makes no update while an aggressor
sample flagged as clipped is in the delay line (four symbols) or when it lies
beyond the aggressor length. For each decided symbol the unit passes on the
level pair, the modulation, the data modulation of the symbol's burst, a tag
bit that alternates from one burst of the carrier to the next, and the NCO
phase phi of that symbol. Decisions of symbols at or beyond the aggressor
length are 0.

The read of a burst's first word decides the word before it with the taps,
parameters and tag that were in use, makes no update and then loads the new
taps. The first word itself is turned by the new burst's NCO, from phase 0
with the step fa. The start also clears the six older entries of the delay line and
their clip flags, so the decisions of symbols 0 and 1 see zeros in place of
the words read before the burst, whatever phase the carrier's NCO had reached
then. Between bursts the NCO keeps adding its last step f in every read of the
carrier while the lane clock runs (section 10), and a reset leaves phase and
step at 0.

A decision-directed phase loop per carrier keeps the NCO on the aggressor's
carrier, so the taps need not rotate to follow the residual offset that
acquisition leaves. The phase detector of decided symbol j takes the sign
s[j] of Im(y conj(l)) = y_q l_i - y_i l_q, where y is the FFE output and l the
level pair of the decision (the training pair while j < 64), and s[j] is 0
when this is 0. s[j] is also 0 for every symbol that makes no tap update for a
clipped sample or lies at or beyond the aggressor length. The loop has a
proportional step of 64 phase units and an integral step of one unit per
symbol. With phi[0] = 0 and I[0] = 0 at the burst start and s[j] = 0 for
j < 0::

    phi[n+1] = phi[n] + f[n] + 64 s[n-3]      mod 2^16                N, R2
    I[n+1]   = I[n] + s[n-3]                  limited to -127..127
    f[n]     = fa + I[n]                      mod 2^16

The phase applied to symbol n therefore holds the detector outputs up to
symbol n-4. The detector forms its products in U and their sign in R1.
Decision j is made in the read of symbol j+1, and R2 adds its steps to the
carrier's NCO state in the cycle before the read of symbol j+4 reaches N. The
steps count carrier periods, which equal symbols because each
carrier's words arrive exactly four cycles apart (Sassuolo-CCI interface
specification, section 2.2). The decisions of the previous burst that reach U
after a burst start are kept out of the loop by the tag.

6 Reconstruction
================

The cross-sector estimate has two sample phases (p = 0, 1) and four symbol
taps, one of which reaches one symbol ahead. Victim symbol n is cleaned with
the aggressor decisions d[n+1] to d[n-2]. The loop works in the aggressor's
frame. Ahead of the loop the victim samples are turned by -phi[n], the
aggressor NCO phase of symbol n, and the preamble reference by
theta[n] = psi[n] - phi[n]. Behind the loop the cleaned samples are turned by
-theta[n]::

    v_p   = exp(-j phi[n]) x 4 s_p                        P2 to P5, q units
    t_p   = v_p - exp(j theta[n]) x ref_p[n]
    r_p   = (sum_k h_p,k g[n+1-k]) >>> 5                   X1
    e_p   = t_p - r_p                                      X2
    h_p,k = h_p,k + round(8 e_p / 2^(mu+m)) x conj(csgn(g[n+1-k]))   X3, X4
    c_p   = exp(-j theta[n]) x (v_p - r_p)                 cleaned sample

Here s_p is the victim sample of phase p and g[n] is the aggressor decision
counted in level steps of the data modulation of its own burst. A data
decision is its odd level. A preamble decision is +-1 for a QPSK aggressor, +-2.25 for
16-QAM and +-4.5 for 64-QAM, which is 256 over the spacing A rounded to a
quarter step. The taps are therefore in q per level step, and the estimate r
is in q units. The error keeps three fraction bits (8 e_p is an integer), m is
0, 1 or 2 for a QPSK, 16-QAM or 64-QAM aggressor, and round adds half a step
ahead of the shift. A tap whose decision is 0 does not move. g[j] is 0 for
j < 0 and for j at or beyond the aggressor length or the victim length,
whichever is shorter, so the window of a victim
symbol never holds a decision of the carrier's previous or next aggressor
burst. The window entries are matched to the victim burst by the tag bit of
section 5. Within rounding the cleaned sample equals exp(-j psi[n]) x (4 s_p - exp(j phi[n]) r_p), the
estimate turned into the victim's frame and subtracted there.

In integers the rotations use the lane table at 1.0 = 512 and round down. With
s_p in input steps, G = 4 g the decision in quarter level steps and
E_p = sum_k h_p,k G[n+1-k], the loop computes the following, where sh = mu + m::

    w_p   = s_p exp(-j phi[n])
    v_p   = w_p >>> 7                                       saturated to 13 bits
    t_p   = (w_p >>> 7) - ((ref_p[n] exp(j theta[n])) >>> 9)   saturated to 13 bits
    r_p   = E_p >>> 7
    e'_p  = (8 t_p - (E_p >>> 4) + 2^(sh-1)) >>> sh         sum saturated to 16 bits
    h_p,k = h_p,k + e'_p x conj(csgn(g[n+1-k]))             saturated to 16 bits
    c_p   = ((v_p - r_p) exp(-j theta[n])) >>> 9            difference saturated to
                                                            13 bits, c_p to 12 bits

The rounding of the update therefore applies to each component of the error,
ahead of the product with conj(csgn), and the 16-bit saturation comes after
the half step is added, which is 0 when sh is 0. The update made with symbol
n applies from symbol n+1, and the taps that symbol 0 reads are 0. The
reconstruction also runs in the read after a burst's last symbol, without
update or reference, and cleans it with the burst's own taps and window,
unless the next burst starts in that read.

While the victim index n is below 64, ref_p removes the known victim preamble
from the error, so the victim signal does not swamp the update. The victim
NCO has the phase psi[n] = fv x n, 0 at the burst start::

    ref_p[n] = gv_p,0 pv[n] + gv_p,1 pv[n+1]         saturated to 11 bits

From symbol 64 on ref_p is 0. The step shift mu is the preamble or the data
field of ``MU_RECON``, taken at the victim burst start. The taps are cleared
at every victim burst start. There is no update on a symbol whose victim clip
flag is set, while the aggressor is inactive (victim symbol n at or beyond
``alen``), or on symbol 63, whose phase-1
reference would need pv[64] from the burst. The cleaned samples leave
derotated by psi, so the victim equalizer sees no offset that acquisition
measured.

The aggressor phase phi[n] carries the phase loop of section 5, so the
estimate's frame follows the aggressor's residual offset through the whole
burst. At the reset data shift of 12 a tap moves in data only when the
magnitude of e_I or e_Q reaches about 256 x 2^m q, which the victim signal
seldom gives, so the taps keep their preamble values.

6.1 Preamble-directed reference and victim NCO
----------------------------------------------

During the victim preamble the phase-0 reference and the victim NCO follow
the cleaned samples. The reconstruction keeps two gains a_0 and a_1 per
carrier in 14 bits with two fraction bits, loaded at the victim burst start
as 4 gv_0,0 and 4 gv_0,1. The phase-0 reference becomes::

    ref_0[n] = ((a_0 pv[n] + a_1 pv[n+1]) >>> 2)       saturated to 11 bits

and the phase-1 reference keeps the acquisition gains. A symbol whose
reference is in use (n below 64, victim burst active), other than symbol 63
and without its victim clip flag, forms the error of its phase-0 cleaned
sample c_0 (12 bits) against its own reference, and updates both gains and
the NCO::

    d    = c_0 - ref_0[n]
    a_l  = a_l + ((d x conj(pv[n+l]) + 4 + 4j) >>> 3)     l = 0, 1, saturated to 14 bits
    s    = sign(d_q sg(ref_0,i) - d_i sg(ref_0,q))         sg(v) = +1 for v >= 0, else -1
    step = step + 4 s                                      mod 2^16
    psi  = psi + 64 s                                      mod 2^16

The rounding applies to each component of the product. The updates made with
symbol n apply from symbol n+4: the reference of symbol n+4 uses the new
gains, its phase psi holds the 64 s, and the step added after it holds the
4 s. The updates of symbols 60 to 62 therefore land at symbols 64 to 66 and
are applied like the others. A burst start restarts the NCO at phase 0 with
the step fv and reloads the gains. After symbol 66 the NCO runs at the step
it has reached.

The gains are a joint estimate with the cross-sector taps, since both are
fitted to the same error, and the phase detector on the sign of the reference
needs no multiplier. Only the phase-0 gains adapt, which served as well as all
four on the reference model, and the loop constants were chosen there. At
symbol 64 the NCO is within 36 units per symbol of the victim offset at 0 dB
(12 rms), 26 at 10 dB and 22 at 20 dB, over 160 64-QAM bursts each with both
offsets spread across their ranges, against 101, 31 and 13 for acquisition
alone. At 20 dB the loop's own hunting exceeds the acquisition error. The
largest of these residuals lies above the 27 units that the victim phase loop
of section 7 pulls in from data alone, but that loop also runs through the
preamble on the known symbols. It sees little of the NCO's residual there,
because the NCO holds the cleaned preamble on its reference, so a burst whose
NCO ends its hunting far from the offset must be pulled in on data (the one
burst lost below).

A burst is taken as lost when more than 5% of its data bits leave the
equalizer with the wrong LLR sign (an LLR of 0 counts as wrong), which is
far beyond the decoder's reach. The targets of the preamble-directed loops
and their figures on the bit-exact model are given in the following table.

==============================================  ==============  ==============
Case (64-QAM victim unless named)               Release 1.1     Release 1.2
==============================================  ==============  ==============
Eight reseeded convergence runs (seeds 103 to   38 of 96 lost   0 of 96 lost
110), 64-QAM bursts, 0 dB
Convergence run burst 6 / burst 12, sign        1,194 / 1,696   0 / 6
errors of 3,456
64-QAM aggressor, 0 dB, both offsets uniform    472 of 1,280    0 of 1,280
over their ranges (seeds 7000, 8000, 9000 and   lost            lost
10000, 320 bursts each)
Same, seeds 6000 to 6319                        112 of 320      1 of 320 lost
                                                lost
Every modulation pair at 0, 10 and 20 dB, 40    51 of 1,080     0 of 1,080
uniform bursts each (seeds 5000 to 5039)        lost            lost
Every pair and ratio, both offsets at their     18 of 432 lost  0 of 432 lost
edges, 16 bursts each (seeds 1000 to 1015)
==============================================  ==============  ==============

The one burst that is still lost (seed 6043: victim offset -6.8, aggressor
-163.1 units per symbol) fails at the hand-over from the preamble to data,
and it remains an open weakness (design review, case C14). Its NCO ends the
preamble 20.8 units per symbol above the victim offset, a value within the
NCO's own hunting. Because the NCO holds the cleaned preamble on its reference,
the victim phase loop of section 7 does not see that residual before the
data, and its frequency leaves the preamble at +14, set by the hunting. The
loop must then pull in 34.8 units on data alone, and at 0 dB a pull-in of 35
to 40 units loses about 1 to 2% of 64-QAM bursts. Acquisition, the gain fit
and the cancellation are normal in this burst, and with decisions from the
sent levels it gives 6 sign errors. A change of section 7 that removes the
loss on the model is given in the run record "M05: victim reference and NCO
on the cleaned preamble", section "Trace of the burst still lost (M06)".

7 Victim equalizer and soft demapper
====================================

The victim FFE has eight T/2 taps on the cleaned samples, with the delay line
of section 5 (m = n + 1). A cleaned sample c enters as (c + 2) >>> 2 in input
steps, limited to 511. Samples before symbol 0 of a burst are 0. The sample
pair after the burst's last symbol is the one that the carrier's next read
slot brings (symbol 0 of the next burst or an idle symbol), or 0 if that slot
has no read. At the burst start the FFE taps are 0 except c_3 = vinit, and the
DFE taps and the decision history are 0.

A decision-directed carrier-phase loop per carrier turns the FFE output back
by its phase theta before the feedback of the four-tap DFE is subtracted, so
the DFE and the slicer see no residual carrier offset. During the preamble
(n < 64) the decision is the known S[psel] symbol::

    y     = (sum_k c'_k z_k) >>> 9          saturated to 12 bits     V0, V1
    u     = (y x conj(w)) >>> 8                                      V2, V3
    f_b   = (sum_k b_k d[n-1-k]) >>> 11     saturated to 14 bits     V2
    x     = u - f_b                         saturated to 12 bits     V3
    d     = slice(x), or S[psel] x 256 while n < 64                  V4
    e     = d - x                                                    V5

Here c'_k is the tap c_k with its four low bits cleared and z_k the sample
in input steps, w = cos(theta) + j sin(theta) at 1.0 = 256, each part being the lane
table value (1.0 = 512) shifted right by one bit. The decision d is the level
times A in q units, with A = 256 in the preamble, and d[n-1-k] is 0 before
symbol 0.

The FFE output keeps 12 bits because it lies ahead of the derotation. A
64-QAM corner (392 + 392j) that the phase loop has not yet turned back
reaches 554 q on one component at 45 degrees, and 610 q with a 0.1 echo of
another corner, which a 10-bit output would clip. The derotated value u is
not limited (it needs 14 bits), and x is the first value saturated after y.

The phase detector takes the sign s of Im(x conj(l)) = x_q l_i - x_i l_q,
where l is the level pair of the decision, and s is 0 when this is 0. The
loop has a proportional step of 64 phase units (about 0.35 degrees) and an
integral step of one unit per symbol. With P[n] and F[n] the phase and
frequency after symbol n, and P[-1] = F[-1] = 0 at a burst's first symbol::

    P[n]     = P[n-1] + F[n-1] + 64 s[n]    mod 2^16               V6
    F[n]     = F[n-1] + s[n]                limited to -127..127
    theta[n] = P[n-2], and 0 for n = 0 and 1

The phase applied to symbol n therefore holds the detector outputs up to
symbol n-2. With a 64-QAM victim at 0 dB this loop pulls in about 27 units
per symbol of residual offset, so the frequency error that acquisition
leaves at low ratios is taken out ahead of it by the victim NCO of section
6.1 during the preamble. The FFE adapts by sign-data LMS and the DFE by complex LMS::

    c_k = c_k + round(e' x conj(csgn(z_k)) / 2^mu_ffe)     e' = e x exp(j theta45)
    b_k = b_k - (e x conj(d[n-1-k])) >>> mu_dfe

The FFE sits ahead of the derotator, so its error is turned back by the
symbol's phase rounded to 45 degrees (theta45). With the sector
q = ((theta[n] + 4096) >>> 13) mod 8 and t = e x j^(q >>> 1), an even q gives
the error sums S = t_i + t_q and D = t_i - t_q. An odd q turns t by a further
45 degrees, which gives S = sqrt(2) t_i and D = -sqrt(2) t_q, with sqrt(2) a
formed as a + (a >>> 2) + (a >>> 3). A tap whose sample z_k has the sign pair
(+, +) moves by (S, -D), (+, -) by (D, S), (-, +) by (-D, -S) and (-, -) by
(-S, D). A component of 0 counts as positive. Each of the four terms is
rounded on its own as (v + 2^(mu_ffe-1)) >>> mu_ffe, and a shift of 0 leaves
it unchanged. The DFE step is floored for each component, and every tap
saturates at 16 bits.

The update of symbol n applies from symbol n+2 (delayed LMS), so symbol n
uses the starting taps plus the updates of symbols 0 to n-2. The step shifts
are the three fields of ``MU_VICTIM`` (FFE preamble, FFE data, DFE), taken at
the burst start, and the preamble field applies to symbols 0 to 63. The update
of symbol n is skipped when any of symbols n-2 to n+1, whose samples form its
window, is flagged as clipped. The phase loop runs on every symbol.

The tap updates land eight cycles and the phase seven cycles after their
decision, so this timing holds while a carrier's reads fill consecutive read
slots, which the word rules of the interface specification (section 2.2)
guarantee. An idle input cycle, which those rules exclude, can leave a read
slot empty inside a burst (section 9). The decision after that slot then
already uses the update and the phase of the symbol just before it, and the
reference model does not follow this case.

Only data symbols (n >= 64) give LLRs. With x a component of the equalizer
output and A the spacing, the demapper forms one distance per bit::

    QPSK     D_msb = -x
    16-QAM   D_msb = -x   D_lsb = |x| - 2A
    64-QAM   D_msb = -x   D_mid = |x| - 4A   D_lsb = ||x| - 4A| - 2A

    LLR = saturate(D >>> sh, -15, 15)     sh = 5, 4, 3 for QPSK, 16-QAM, 64-QAM

A positive LLR means that bit 0 is the likelier. Each component carries the
Gray code of its level index m (0 for the most negative level), most
significant bit first, so the first bit is 1 for positive levels. The packer
takes the I bits of a symbol before its Q bits and fills one word per carrier
with six LLRs, LLR j in bits 5j+4 to 5j. The last word of a burst is padded
with 0.

8 Pipeline and loop timing
==========================

8.1 Stages and loops
--------------------

The read side of a lane serves carrier k in every cycle whose count modulo 4
is k, so a carrier returns to each stage every four cycles. The taps of the
four carriers rotate through flop banks beside their multipliers, and the
head of each bank always holds the taps of the carrier in that stage. The
stages of the three adaptive units are listed in the following table.

====================  ==================================================================
Unit                  Stages, one cycle each
====================  ==================================================================
Aggressor demod.      N (NCO), T1, T2 (sine table), D1, D2 (rotation), L (delay line),
                      F1, F2 (FFE), S (slicer, error), U (tap update, detector
                      products), R1 (phase detector), R2 (phase loop update)
Reconstruction        P0 (victim NCO), P1 (reference), P2, P3 (sine tables), P4, P5
                      (rotations), X1 (estimate), X2 (error, step shift), X3 (sign-data
                      step terms), X4 (tap update), then two stages of output rotation,
                      G1 (preamble error d, reference signs) and G2 (gain steps,
                      detector), whose updates are written at the end of G2
Victim equalizer      V0 (FFE products, sine table), V1 (FFE sum, DFE products), V2
                      (derotation products, DFE sum), V3 (feedback subtraction), V4
                      (slicer, decision history), V5 (error, phase detector, demapper),
                      V6 (phase update, gradients, packer), V7 (tap update)
====================  ==================================================================

Every loop that feeds a carrier's own next symbols is listed below.

=================================  ==================  ==============================
Loop                               Stages              Length
=================================  ==================  ==============================
Aggressor taps                     F1, F2, S, U        4 cycles, no spare
Aggressor carrier phase            N to R2             16 cycles, symbol n+4
Reconstruction taps                X1 to X4            4 cycles, no spare
Victim reference and NCO (6.1)     P0 to G2            16 cycles, symbol n+4
Victim decision feedback           V1 to V4            4 cycles, no spare
Victim carrier phase               V0 to V6            8 cycles, symbol n+2
Victim FFE and DFE adaptation      V0 to V7            8 cycles, symbol n+2
=================================  ==================  ==============================

The aggressor tap loop and the reconstruction loop must each close within the
four cycles of the carrier period and may never be lengthened, because the
cross-sector estimate must converge within the preamble. The victim DFE
closes in four cycles as well, because the feedback of symbol n uses the
decision of symbol n-1. The aggressor NCO, the derotators and the rotations
of the reconstruction lie outside the four-cycle loops. The aggressor phase
loop and the preamble-directed reference and NCO of section 6.1 take four
carrier periods, and the victim phase loop and the victim adaptation use
delayed updates over two.

The requirement that the aggressor's decision feedback closes within four
cycles is read as binding the aggressor tap loop, because its stated reason
is the convergence of the estimate within the preamble. The aggressor phase
loop lies outside it, and the figures below show that its longer delay costs
neither the preamble nor the decisions. They were measured on the reference
model with ``python3 model/phase_loop.py`` (fixed seeds, about 40 s), on
4,095-symbol 64-QAM aggressor bursts at 0 and 20 dB, with both signs and four
seeds. Acquisition runs on each burst and its phase and gain are kept, while
the NCO starts from a step of 0 against the residual offset, and the steady
state is taken from symbol 1,024. Over 560 bursts with the aggressor offset
spread across +-400 units per symbol, acquisition left at most 5.4 units. Up
to that residual the phase error in the preamble stays within the excursions
of the steady state, so the loop has settled within the 64-symbol preamble,
and it follows a residual of up to 96 units from symbol 0 without a decision
error. The hunting is four to five times the 255 units that the proportional
step alone would give, and it costs no 64-QAM decision, because its largest
excursion moves a corner by about 34 q against a half spacing of 56 q. An
update at symbol n+3 would lower the rms hunting by about 10%. The figures
are listed in the following table.

=================================================  ======================  ======================
Figure                                             Update at n+4 (built)   Update at n+3
=================================================  ======================  ======================
Largest residual left by acquisition               5.4 units per symbol    5.4 units per symbol
Phase error in the preamble, residual up to 5.4    522 units (2.9 deg)     466 units (2.6 deg)
Hunting, peak to peak, largest of the runs         1,255 units (6.9 deg)   1,051 units (5.8 deg)
Hunting, rms                                       140 to 167 units        118 to 157 units
64-QAM decision errors, residual 0 to 96 units     0                       0
Hold range, slowly rising offset                   195 units per symbol    195 units per symbol
=================================================  ======================  ======================

The hold range is the offset at which the first decision fails on a ramp of
200 units per symbol over the burst. It is set by the integral limit of 127
units and the proportional step of 64. The model's aggressor sector carries
no victim signal, so both interference ratios give the same figures.

The victim equalizer decides symbol n of a burst in the carrier's slot that
reads buffer word start + n + 1, and the packer writes a word in the slot of
the decision that completes it. A 16-QAM burst whose last symbol closes a word
with two LLRs over writes its last word in the carrier's next slot. An output
block is ready with the word that fills its half or with the burst's last
word, so the order of the blocks at the soft output follows from these slots.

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
16-bit carry-propagate add about 2.2 ns. Each FFE therefore spreads its
products over two stages, as Booth rows reduced in carry-save form in F1 and
finished in F2, and the aggressor tap loop has no spare cycle. The decision
window that X1 multiplies is selected for its carrier in P5, one cycle ahead,
with a decision of the same carrier written through and the entries of
another aggressor burst cleared, so X1 starts from flops.
In the routed and repaired layout of the frozen RTL every path meets setup at
the slow corner, with a worst slack of +0.144 ns in sign-off run S02.

8.3 SRAM read path
------------------

The SRAM read is the tightest path. Clock to ``B_DOUT`` is 5.30 ns at the slow
corner and 5.57 ns with derate, which leaves about 0.2 ns for wire and skew at
equal clock arrival. The 10 macros are therefore clocked about 0.5 ns before
the registers, and every read register is placed within 30 um of its macro
pin. Address and write data have about 5 ns of slack, so the early clock costs
nothing there. It also eases the macros' input hold of up to 0.98 ns. Hold
into the macros is repaired with an extra margin of 0.1 ns. These figures rest
on the kit's SRAM timing models at the slow and fast corners.

9 Memories and wrappers
=======================

Every memory is a macro of the kit behind the project's wrappers. The
memories are listed in the following table, with their count at ``LANES`` = 1.

==================  ===============  =====  ==============================================
Use                 Wrapper          Count  Organization
==================  ===============  =====  ==============================================
Burst buffers       ``cci_sram_2p``  8      per lane, victim and aggressor per carrier,
                                            one symbol per word, 256 symbols
Output FIFO         ``cci_sram_2p``  1      per lane, 64 words per carrier as two halves
Descriptor table    ``cci_sram_1p``  1      4 x ``LANES`` queues (lane, carrier) of 16
                                            descriptors, 128 of its 256 words at one lane
==================  ===============  =====  ==============================================

The macros and their sizes are given below.

===================================  ===============  ======  =====  =========
Macro                                Size (um)        mm2     Count  Total mm2
===================================  ===============  ======  =====  =========
``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  0.0963  9      0.8664
``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  0.0495  1      0.0495
Total                                                         10     0.9159
===================================  ===============  ======  =====  =========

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
Limiting comes first, so a clipped sample of -128 reads back as -126.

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
port reads one word per cycle. A half drains before its carrier fills the
other half only if each carrier writes at most one word in any four cycles
and every burst has at least ``MIN_BURST`` symbols. The sample word rule and
the descriptor validity rules of the interface specification give both, and
the FIFO has no overflow detection of its own.

The descriptor table holds 16 descriptors of two words for each lane and
carrier. The table has one access per cycle, and a prefetch read of a queue
head takes the port ahead of a MAC write. A prefetch reads the two words of
one descriptor in consecutive cycles, so a new fetch can start every second
cycle. A queue that holds no pending descriptor and has none in flight
(``head_need``) is fetched before every queue that waits only for its second
descriptor. Within each kind the oldest request goes first, as recorded in
the request flags ``waiting`` and the age matrix ``older``, and requests of
one cycle take turns after ``last_pick``. The bounds that follow for a start
behind late descriptors are given in the interface specification, section
3.4.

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
SRAM read gate    one per wrapper (10)   a read was issued in the previous cycle    read-data register
================  =====================  =========================================  ==================================

The 64-cycle drain count must exceed the latency from the buffer read to the
packer output, so that the last symbols of a burst leave the pipeline before
the lane clock stops.

11 Resets
=========

11.1 Reset domains
------------------

Each reset is released through ``cci_reset_sync`` (two flops) in every clock
that uses it. ``rst_core_n`` has two synchronizers in ``clk_core``, and
``rst_reg_n`` has one in ``clk_reg`` and one in ``clk_core``. Two of them also
assert at a clock edge, the second after their port falls or the third where
the first stage resolves late, as listed in the following table. In ``test_mode`` the synchronizers are bypassed and each reset
comes straight from its port.

======================  ==============  ============  ===============  ================================================
Synchronizer            Port            Clock         Assertion        Clears
======================  ==============  ============  ===============  ================================================
``u_core_reset``        ``rst_core_n``  ``clk_core``  asynchronous     every core flop, the register file included
``u_core_ready_reset``  ``rst_core_n``  ``clk_core``  second edge      ``core_ready`` of the register handshake
``u_reg_reset``         ``rst_reg_n``   ``clk_reg``   asynchronous     register side of the handshake, ``reg_ack``,
                                                                       ``reg_rdata``
``u_reg_core_reset``    ``rst_reg_n``   ``clk_core``  second edge      request synchronizer, ``core_ack`` and the
                                                                       perform history
======================  ==============  ============  ===============  ================================================

The core side of the register handshake forms ``perform`` from the request
synchronizer, ``core_ack`` and ``core_ready``. ``perform`` enables the register
file, which only the core reset clears, ``core_ack``, which only the register
reset clears, and the read-data hold, which has no reset. Because the flops
that form ``perform`` are cleared only by the two synchronizers that assert at
an edge, neither reset can change ``perform`` within a cycle, and an access is
never applied in part. A reset reaches the handshake two or three edges after
its port falls (at most 18.75 ns), and an access performed in that time has
taken effect whole. After a core reset it completes, with a write undone by
the reset (the register file is already held by ``u_core_reset``), and after
a register reset it is not acknowledged. Each of the two synchronizers needs
its port low at two ``clk_core`` edges, so ``clk_core`` must run while the
reset is low, which the minimum lengths of section 11.2 cover.

The register file and the lanes still clear asynchronously, so a core reset
in the perform cycle of a read can catch the read value on its way to the
reset values. ``core_ready`` has fallen by the third edge after such a perform,
and the read-data hold is loaded again at that edge, so the read returns the
reset value. The register side samples the hold no earlier than two
``clk_reg`` cycles (50 ns) after ``core_ack`` rises, well after that edge.

Every flop that carries control has an asynchronous reset. The flops without
reset are the held request (address, direction and write data) on the
register side and the read-data hold on the core side, and none of them is used before a flag with a
reset marks it valid. The stages of the two synchronizers that assert at an
edge have no reset either, and take the level of their port within two edges.
The SRAM contents are never read before they are written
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
delay of the reset tree, and no pipeline needs clock edges to flush. The core
side of the register handshake is the exception of section 11.1: it takes
both resets at ``clk_core`` edges. The pulse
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
|                +-------------------------------------------+------------------------------+
|                | ``core_ready`` of the register handshake  | two edges, 12.5 ns           |
+----------------+-------------------------------------------+------------------------------+
| ``rst_reg_n``  | reset tree in both clocks                 | tree delay, under 2 ns       |
|                +-------------------------------------------+------------------------------+
|                | request synchronizer, acknowledge flop    | two ``clk_core`` edges,      |
|                | and perform history in ``clk_core``       | 12.5 ns                      |
|                +-------------------------------------------+------------------------------+
|                | register-side handshake, ``reg_ack``      | none, cleared at once        |
+----------------+-------------------------------------------+------------------------------+

The longest need is two ``clk_core`` edges plus the tree delay. Each reset's
minimum length is set at four cycles of the slowest clock that it reaches. At
any phase of the pulse it holds at least three edges of that clock, which
covers the need with one edge to spare. This gives the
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
``scan_in`` and ``scan_out`` on the south edge. Section 15.7 gives their
lengths. In ``shift`` both clocks run at 25 MHz,
``scan_en`` opens every clock gate and ``test_mode`` bypasses the reset
synchronizers. The chains are stitched by placement after a first global
placement, each inside one clock domain, and no chain ends on a synchronizer's
first stage. The RTL ties ``scan_out`` to 0, and the layout replaces the tie.
The macros are outside the chains, and their BIST ports are tied.

13 Floorplan
============

13.1 Outline
------------

Utilization is the standard-cell area (placed cells without fill) over the
core area less the macros and the part of the keep-out inside the core. This
is the reading under which the requirements' 60% for the first outline and
about 66% for the second were set. The rule is applied to the placed cell
area. The die has the aspect ratio 1.6:1, long side east-west, and the core
had a margin of 15 um on every side when the outline was set. The keep-out is 300 x 300 um at the die
corner, so 285 x 285 um (0.081 mm2) of it lies inside the core. The placed
cell area of the frozen RTL is 2.304 mm2 (measured on a trial die of
2,840 x 1,775 um), and the rule gives::

    free area  = 2.304 / 0.60 = 3.840 mm2
    core area  = 3.840 + 0.916 + 0.081 = 4.837 mm2
    (1.6 H - 30) x (H - 30) = 4.837 mm2  gives  H = 1,763 um, W = 2,821 um

The die is set at 2,824 x 1,765 um, exactly 1.6:1. The ratio applies to the
die and not to the core. No ring or other structure lies between core and
die, so the margin only keeps the edge pins' wires clear of the rows. When
the reconstruction change of section 6.1 added 510 registers, the margin was
cut to 5 um, which gives the rows 97,000 um2 more (run R18). The core is now
2,814 x 1,755 um, counted in the layout reports as its rows (2,813.28 x
1,750.14 um, 802 rows in the first outline and 774 in the second). The two
outlines are compared in the following table.

==============================  ======================  ======================
Figure                          ``cci``                 ``cci_strip``
==============================  ======================  ======================
Die (um)                        2,824 x 1,765           2,824 x 1,659
Core (um)                       5..2,819 x 5..1,760     5..2,819 x 5..1,654
Core area in rows (mm2)         4.924                   4.626
Macros (mm2)                    0.916                   0.916
Keep-out in core (mm2)          0.087                   0.087
Free area (mm2)                 3.921                   3.623
Utilization at freeze, placed   59.62%                  64.27%
Utilization at freeze, routed   61.11%                  67.13%
Utilization after R1 to R5      61.43% / 63.16%         66.75% / 68.96%
(placed / routed)
Utilization, placed (R16)       59.31%                  64.28%
Utilization, routed (R16)       61.36%                  66.88%
Utilization, placed (R18)       59.54%                  64.56%
Utilization, routed (R18)       61.80%                  68.24%
==============================  ======================  ======================

The figures at freeze are those of the frozen RTL (placement, and the routed
and repaired layouts R14 and R14s, 2.346 and 2.379 mm2 of cells). The row
after them gives runs R15 and R15s, after the fixes of review cases R1 to R5
had added 3.9% of cells, which put the first outline 1.4 points above the 60%
that set it. The outline stays as frozen, because the die area at freeze is
a locked goal, and the last two rows give runs R16 and R16s, in which the
flow recovers area: a synthesis margin of 0.2 ns in place of 0.7 ns, synthesis
at high effort, SRAM tie pins of one bus sharing a tie cell, and placement
repair that spends slack beyond its aim on area. The floorplan check, which
counts the keep-out as it lies in the rows, reads 59.1% and 64.1% placed. The
figures up to R16 are on the free area of the 15 um margin (3.839 and
3.544 mm2). The change of section 6.1 then put the first outline at 60.7%,
and runs R18 and R18s add synthesis for the area goal, synthesis buffers
removed before placement, a synthesis margin of 0 and the 5 um margin; the
floorplan check reads 59.3% and 64.3% placed. Both outlines route without a
violation and meet timing. The routed figures include the clock trees, hold
buffers and the repair after routing.

The second outline removes a full-width strip of 6% of the die height
(106 um) from the north edge, so its die ends at y = 1,659 um and its core at
1,654 um. Every macro and every west, east and south pin must lie at or below
y = 1,649 um (that core top less one margin) in both outlines, at positions
measured from the south-west corner. In the routed first outline (R18) the
highest macro top is 1,505.00 um (the descriptor table), the highest west pin
is at 950.04 um, the highest east pin at 284.34 um and the south pins at
0.36 um, so every one of them meets the rule. Only the north pins are placed from the
north edge, in the same order. One floorplan script, which finds its objects
by query, makes both outlines.

13.2 Regions
------------

The fixed objects of the first outline are listed below in die coordinates
(um), as placed in the routed layout.

==================================  ===============================================================
Region                              Contents
==================================  ===============================================================
x 0..300, y 0..300                  keep-out: placement blockage, routing blockage on Metal1 to
                                    Metal4, no rows
x 344.64..1,047.47,                 buffer bank, one column of four facing pairs
y 15.12..1,380.88
x 2,105.76..2,808.59,               output FIFO (MX, pins up) on the east core edge
y 15.12..152.09
x 2,041.44..2,458.08,               descriptor table (R0, pins down), centred under the north pins
y 1,366.22..1,485.00
==================================  ===============================================================

In each pair of the bank the lower macro is flipped (MX, pins up) and the
upper one is upright (R0, pins down), so both face a 60 um channel that holds
their read registers, write registers and tie cells. The pairs stand back to
back, 10 um apart, and the gaps between them are placement blockages. A pair
is therefore 2 x 136.97 + 60 = 333.94 um high and the bank 4 x 333.94 +
3 x 10 = 1,365.76 um. The pairs are listed below from the south.

====  ====================  ====================  ===================  ===================
Pair  Lower macro (MX)      Upper macro (R0)      Pair y (um)          Channel y (um)
====  ====================  ====================  ===================  ===================
1     victim, carrier 0     victim, carrier 1     15.12..349.06        152.09..212.09
2     aggressor, carrier 0  aggressor, carrier 1  359.06..693.00       496.03..556.03
3     victim, carrier 2     victim, carrier 3     703.00..1,036.94     839.97..899.97
4     aggressor, carrier 2  aggressor, carrier 3  1,046.94..1,380.88   1,183.91..1,243.91
====  ====================  ====================  ===================  ===================

The bank is one column because in a bank of two columns the read data of the
west column had to cross the channel of the east column, and global routing
overflowed inside the bank (2,326 congested gcell edges in run R08g). In one
column every channel opens west to the sample registers and east to the lane
logic, and the global route of the frozen RTL has 15 congested gcell edges.
The bank starts 45 um east of the keep-out (x = 344.64 um on the site grid).
That gap carries the write data of the lowest channel, which lies beside the
keep-out, from the sample registers above it.

Cells other than the read registers in a channel would take the tracks that
the macro pins need, so placement density in the channels is capped at 30%.
The cap applies during global placement only and is removed before
legalization, because the legalizer treats a partial blockage as a full one
and would push the read registers out of their channels.

The FIFO lies at the bottom of the east core edge with its pins facing the
lane logic, and the east pins start about 8 um above its top. The descriptor
table sits under the north pins, where the MAC link enters, with its top
144 um below y = 1,629 um. A band of 159 um of cells therefore lies between
the table and the north edge of the second outline's core.

Cell placement is not fenced. In the routed layout the registers of the
reconstruction sit east of the lower half of the bank (x about 1,050 to
1,950 um, y below about 1,100 um), those of the aggressor demodulator above
the bank and along the north edge (x about 400 to 1,800 um, y above about
1,270 um), and those of the victim equalizer in the east third above the FIFO
(x about 2,050 to 2,750 um). Most of acquisition lies in the strip between
the west pins and the bank, the scheduler round the descriptor table, and the
register block in the band under the north pins. The register block and the
north part of the aggressor demodulator lie in the strip that the second
outline removes, so there they are placed again below it.

In the second outline the macros and the west, east and south pins stay, the
north pins move down with the edge, and the cells are placed again (run
R14s). The pin comparison of the two layouts finds the west, east and south
pins identical and the north pins in the same order.

13.3 Pins
---------

The pin edges are given in the following table, as placed in the routed
layout.

=====  ====  =======  =================================  ========================================
Edge   Pins  Layer    Span (um)                          Ports
=====  ====  =======  =================================  ========================================
West   70    Metal3   y 320.04..950.04, about 9.1 pitch  samples from the south, ``smp_data``
                                                         from bit 0, then carrier, valid, frame
                                                         and clip
East   34    Metal3   y 160.02..291.90, 4 pitch          soft outputs, beside the FIFO
North  77    Metal2   x 1,750.08..2,749.92, about 13     MAC link, then register port
                      pitch
South  38    Metal2   x 1,750.08..2,089.92, about 9.2    clocks (``clk_core`` at the west end),
                      pitch                              resets, test and scan
=====  ====  =======  =================================  ========================================

The south pins lie clear of the bank and the FIFO, so every port can be
registered at the edge. The keep-out pushes the west pins above y = 320 um.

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

The block is delivered as one hard macro for each outline, ``cci`` and
``cci_strip``, with the same ports and the same netlist function. It is one
level, so the flat timing of its own netlist and SPEF is the only flat timing
there is, and no hierarchy lies below it. The figures of this section come
from the reports that the make targets write, named with each table. The
view figures are those of runs V07 and V07s, on the routed layouts R16 and
R16s.

15.1 Hand-off views
-------------------

``make views`` writes the following set into the build folder of an outline,
and the set needs no other file of this repository and no sign-off helper.

=============  ================================  ============================================
View           File                              Content
=============  ================================  ============================================
Layout         ``cci_top.gds``                   merged GDS, identical to the file that
                                                 sign-off reads
Abstract       ``cci_top.lef``                   signal pins, supply pins on TopMetal1,
                                                 Metal1 to TopMetal1 blocked over the die,
                                                 Metal1 to Metal4 open over the keep-out
Netlist        ``cci_top.v``                     gate level, with fill and tap cells
Parasitics     ``cci_top_rc_CORNER.spef``        one SPEF for each RC corner (max, nom, min)
Timing         ``cci_top_CORNER.lib``            one Liberty model for each corner (slow,
                                                 typ, fast), each written in its own session
Constraints    ``cci_top_MODE_CORNER.sdc``       ``func`` and ``shift`` at each corner, port
                                                 delays as numbers, every exception with its
                                                 reason
=============  ================================  ============================================

The corners pair the libraries and the extraction as listed below. The RC
corners scale the capacitance of the kit's extraction rules and keep their
resistance. This is an assumption of the views, because sign-off extracts
its own corners, about 11% to 12% from nominal.

=========  ==============================  ==================  ====================
Corner     Cells and SRAMs                 Extraction          Capacitance factor
=========  ==============================  ==================  ====================
``slow``   1.08 V, 125 C                   max                 1.12
``typ``    1.20 V, 25 C                    nom                 1.00
``fast``   1.32 V, -40 C (SRAMs -55 C)     min                 0.88
=========  ==============================  ==================  ====================

The timing models are written from the functional constraints without
``set_driving_cell``, so the chip's own driver on ``clk_core`` and ``clk_reg``
is counted once, at the chip level. The model's setup and hold arcs include
the block's 5% derates. Its clock-to-output arcs carry none, so the chip's
own derates must apply to the block's instance as to any other cell.
``make check-views`` times each model in a top that
holds only the block, under the stand-alone ``func`` constraints of its
corner, and compares the port slack with the flat timing of the netlist and
SPEF under the project's constraints. The model may be at most 0.020 ns
better and 0.200 ns worse than the flat timing at any port. In V07 and V07s
it was within 0.003 ns on every input and up to 0.143 ns worse on the
outputs. The
output gap comes from the constraints and not from the model. The project's
constraints credit the clock path that the launching register shares with the
reference register of the output budget, and port delays given as numbers
cannot. Against the flat block under the same stand-alone constraints the
model is held to 0.020 ns either way and was within 0.004 ns (report
``views_check/views_check.rpt``). The reset ports are bounded by a maximum
delay that ignores the clock tree, which no model expresses, so they are
reported there and not compared. The ``shift`` constraints are checked for
the helper and for the reasons of their exceptions only.

15.2 Pins
---------

The pin edges of both outlines are given in the following table, from the
abstracts (report ``views_check/views_check.rpt``). Only the north edge
moves, and its pins keep their order and spacing. The order along each edge
is given in section 13.3.

=====  ====  =======  ===========================  ===============  ===============
Edge   Pins  Layer    Span (um)                    ``cci`` edge     ``cci_strip``
                                                                    edge
=====  ====  =======  ===========================  ===============  ===============
West   70    Metal3   y 320.04..950.04             x 0              x 0
East   34    Metal3   y 160.02..291.90             x 2,824          x 2,824
North  77    Metal2   x 1,750.08..2,749.92         y 1,765          y 1,659
South  38    Metal2   x 1,750.08..2,089.92         y 0              y 0
=====  ====  =======  ===========================  ===============  ===============

15.3 Keep-out
-------------

The chip's process monitor and fuse bank sit in the 300 x 300 um keep-out at
the south-west corner. The block places no cell there and routes nothing on
Metal1 to Metal4 over it, so those layers belong to the chip there, and the
abstract leaves them open over the keep-out while it blocks them over the
rest of the die. Four ``VDD`` and four ``VSS`` straps on TopMetal1 cross the
keep-out, and the abstract blocks Metal5 and TopMetal1 over the whole die
(report ``views_check/views_check.rpt``).

15.4 Supply
-----------

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, 39 of ``VDD`` and 37 of ``VSS`` in both outlines. The chip's
TopMetal2 grid must cross every strap and feed it through a via array at
least every 100 um along the strap. The block's static IR analysis places its
supply sources at these crossings, at most 100 um apart along every strap and
at both ends of each strap piece. The block's share of the drop budget is 3%
on each rail, from the feed points to every cell and macro pin. The chip's
own drop ahead of the feed points adds to it, so the chip's grid must keep
its share within the chip's total limit less the block's 3%.

The drop and the power of the sign-off runs S14 (R16) and S15 (R16s) on the
sustained workload are given below, from the figures ``ir_drop_pct`` and
``power_mw`` of the sign-off report (``report.json`` of ``make signoff``). They
are estimates, because the drop draws the SRAM current at the pins of the
SRAM abstracts and the power takes the SRAMs from their typical tables only.

================================  ==================  ==================
Figure                            ``cci``             ``cci_strip``
================================  ==================  ==================
Static drop, ``VDD``              0.239%, estimate    0.232%, estimate
Static drop, ``VSS``              0.201%, estimate    0.162%, estimate
Power, sustained workload         258.8 mW, estimate  267.1 mW, estimate
================================  ==================  ==================

15.5 Clocks
-----------

``clk_core`` and ``clk_reg`` come from independent sources and are treated as
asynchronous, and neither is a divided copy of the other. Both enter on the
south edge on Metal2, ``clk_core`` at x = 1,750.08 um and ``clk_reg`` at
x = 1,759.20 um in both outlines. Each clock has its own tree from its pin,
and the SRAMs of ``clk_core`` are clocked about 0.5 ns ahead of its registers
(section 8.3). The insertion delay from the pin to the earliest and the latest
sink is given below, from the timing models at a sharp clock edge (report
``views_check/views_check.rpt``).

============  ======  ======================  ======================
Clock         Corner  ``cci`` (ns)            ``cci_strip`` (ns)
============  ======  ======================  ======================
``clk_core``  slow    1.043 to 1.772          1.242 to 1.994
``clk_core``  typ     0.658 to 1.120          0.784 to 1.252
``clk_core``  fast    0.440 to 0.747          0.517 to 0.827
``clk_reg``   slow    0.854 to 0.857          0.862 to 0.873
``clk_reg``   typ     0.552 to 0.554          0.555 to 0.561
``clk_reg``   fast    0.385 to 0.387          0.386 to 0.388
============  ======  ======================  ======================

Every port is registered at the edge, with no logic between pin and flop. The
port budgets of the interface specification, section 1.3, count from the
mean clock arrival at the registers, and the stand-alone constraints give
them as numbers for each corner. The worst flat port slack of each interface
is given below, for setup at the slow corner and for hold at the fast corner
(report ``views_check/views_check.rpt``).

====================  ============  ======  ===============  ===============  ===============  ===============
Interface             Clock         Budget  Setup, ``cci``   Setup,           Hold, ``cci``    Hold,
                                    (ns)    (ns)             ``cci_strip``    (ns)             ``cci_strip``
                                                             (ns)                              (ns)
====================  ============  ======  ===============  ===============  ===============  ===============
Samples in            ``clk_core``  2.5     2.459            2.405            0.140            0.188
Soft output           ``clk_core``  3.1     2.046            2.023            0.132            0.101
MAC link in           ``clk_core``  3.4     1.621            1.509            0.146            0.173
``mac_ready``         ``clk_core``  3.4     1.811            1.898            0.129            0.099
Register in           ``clk_reg``   11.0    13.146           13.125           0.079            0.080
Register out          ``clk_reg``   11.0    12.931           12.879           0.134            0.134
``scan_in``, func     both          2.5     1.136            0.795            0.113            0.144
``scan_out``, func    both          3.1     0.935            0.756            0.155            0.210
====================  ============  ======  ===============  ===============  ===============  ===============

15.6 Resets
-----------

Both resets are asserted asynchronously and released through the block's
own synchronizers, so they may be released in either order and need no
relation to either clock. ``rst_core_n`` must stay low for at least 25 ns and
``rst_reg_n`` for at least 100 ns (section 11.2). A register request is
performed once both are released. In ``func`` the path from each reset pin to
its synchronizers is bounded to 6.25 ns, and in ``shift``, where the
synchronizers are bypassed, to 20 ns to every flop. The flat slack on the
``func`` bound at the slow corner is given below (report
``views_check/views_check.rpt``).

==============  ===========  =====  ===========  ===============
Reset           Minimum low  Bound  ``cci``      ``cci_strip``
==============  ===========  =====  ===========  ===============
``rst_core_n``  25 ns        6.25   4.722 ns     4.216 ns
``rst_reg_n``   100 ns       6.25   3.652 ns     3.550 ns
==============  ===========  =====  ===========  ===============

15.7 Scan
---------

The chains are listed below, from the chain report of the stitch stage
(report ``stitch_chains.rpt`` of ``make stitch``). Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and the second outline keeps the chains
of the first. In ``shift`` both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` at 1.

==========  ===================================  ============  =====================
Chains      Ports                                Clock         Flops each
==========  ===================================  ============  =====================
0 to 14     ``scan_in[0..14]``,                  ``clk_core``  1,051, and 1,052 in
            ``scan_out[0..14]``                                chains 1, 3, 6, 8, 11
                                                               and 13
15          ``scan_in[15]``, ``scan_out[15]``    ``clk_reg``   73
==========  ===================================  ============  =====================

15.8 Memory test and north strip
--------------------------------

The block gives no memory test access. The macro BIST, bit-mask and
unused-port inputs are tied inside the wrappers, and the macros are outside
the scan chains, so the chip has no path to test the SRAMs through this
block. The downstream modulator north of the block may take the north strip
of the second outline, and both layouts keep the west, east and south pins in
place.

16 Verification
===============

A bit-exact Python model of one lane follows the arithmetic of sections 3
to 7 and writes the test vectors with the expected soft word of every burst.
The SystemVerilog testbench is written from this specification and the
interface specification, not from the RTL, and runs in the simulator and in
Verilator. It compares every soft word with the model's word and the order of
the output blocks with the model's, and checks the word count and burst end of
every burst that must complete. Its runs are listed in the following table.

=============  ==============================================================
Run            Content
=============  ==============================================================
workload       all four carriers with back-to-back 64-QAM bursts against
               equal-power aggressors, prints ``throughput_msym_s`` and gives
               the activity for power
modulations    every pair of victim and aggressor modulation, a burst without
               aggressor and one with a shorter aggressor
convergence    64-QAM at equal power, aggressor offsets from -300 to +300
               and at +-400 phase units per symbol, and a victim offset on
               every burst
clip           saturated data symbols, unflagged -128 samples between bursts
single         one isolated burst that must drain completely
mac            a full queue, future frames, late and invalid descriptors,
               late heads ahead of valid starts, a frame start that needs a
               refill of every queue in all four carrier orders, and an
               aggressor preamble step shift of 5
regs           register accesses during traffic
reset_core     core reset in mid-traffic, then a core reset asserted and
               released with both clocks stopped in test mode, cutting an
               output block, and every register read back after it
reset_reg      register reset in mid-traffic, and one asserted with both
               clocks stopped while ``reg_ack`` is high
reset_both     both resets at their minimum length
long           one 4,095-symbol burst with a residual offset on both sectors,
               and three 64-QAM bursts without interference whose residual
               offset sweeps the phase through 45 degrees (0.1 echo, held to
               0 sign errors)
full_scale     clean bursts at full scale on every carrier, samples near and at
               -128 inside the data, and one burst a carrier whose data is
               louder than its preamble, which saturates the LLRs
ffe_shift_1    short bursts at 10 dB with the FFE step shifts of
to             ``MU_AGGR`` and ``MU_VICTIM`` at 13, 14 and 15 (each field at
ffe_shift_3    each value once over the three runs)
=============  ==============================================================

The sign-off configuration takes the first twelve runs from the design
description and the three FFE step-shift runs as an extra bench.

The reset runs must start from a random state of every flop, apply each reset
at its minimum length alone and together, in mid-traffic and in each cycle of
a register transfer, and make an access in the first cycle after each reset
ends. Each reset is also asserted with both clocks stopped, and every output
must show its reset value before the next clock edge. Further checks are a
four-state simulation in which no control output is unknown after reset, a
scan shift simulation through every chain, equivalence of every netlist with
the RTL, the directed interface and refill cases with one and two lanes, a
listing of the paths by which each asynchronous reset reaches flops of
another reset domain, and a floorplan check of utilization, keep-out, pin
edges, macro orientation, scan chains and routing layers on both layouts.
The outcome of each run so far is recorded in the Sassuolo-CCI design review.

17 Measured results
===================

The figures that size the design and its outline are given in sections 2.1
and 13.1. All other measured figures (slack, IR drop and throughput among
them) are kept in the README's table of targets and results and in the run
records.
