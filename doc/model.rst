============================
Sassuolo-CCI reference model
============================

1 Model
-------

The reference model is a bit-exact Python model of one lane. It follows the
arithmetic of the Sassuolo-CCI design specification, sections 3 to 7: the
burst buffer word with its clip coding, preamble acquisition with its CORDIC
and divider, the aggressor demodulator, the reconstruction, the victim
equalizer with its carrier-phase loop, the soft demapper and the LLR packer.
Every value is an integer in the units of the specification, with the
specification's word lengths, rounding and saturation. The model gives every
soft word of every burst, and the testbench compares each word that it
receives with the model's word.

Which descriptors start a burst is decided by a cycle model of one lane's
MAC link, descriptor table, prefetch and burst start, which follows the
interface specification, section 3.4, and the RTL's refill order flop for
flop. It is driven with the bench's stimulus and MAC words cycle by cycle.

The model runs one carrier at a time through every buffer read of that
carrier, so bursts that follow each other back to back share the delay lines
and the decision stream as they do in the lane. A core reset restarts the
carrier from the first frame after the release. Carriers are independent, so
the lane's interleaving does not enter the arithmetic. It enters only the
order in which output blocks become ready, which the model gives as the slot
of the word that completes each block.

The model files are listed in the following table.

=========================  =====================================================
File                       Content
=========================  =====================================================
``model/exact_front.py``   buffer word, acquisition, aggressor demodulator and
                           reconstruction, up to the cleaned samples
``model/cci_exact.py``     victim equalizer, demapper, packer, block order and
                           the run driver
``model/exact_sched.py``   MAC link, descriptor queues, table refill and burst
                           start, cycle by cycle
``model/channel.py``       transmitters, sector channels and front end
``model/make_cases.py``    vector generator of ``tests/cases/``
``model/figures.py``       figures of section 5
=========================  =====================================================

``python3 model/make_cases.py`` writes every run in about 10 s, and
``python3 model/figures.py`` writes ``model/figures/cancellation.png`` and
prints the values of section 5 in about 10 s. Both use fixed seeds.

2 Exactness
-----------

The model is written from the text of the specification. Where the text left
a rule open, such as a rounding direction, the edge of a delay line at a burst
boundary or the symbol from which an update applies, the rule was taken from
the RTL and written into the specification first, and the model follows that
sentence. The victim equalizer takes its input from the reconstruction's
cleaned samples (12 bits, q units) and vinit, and gives the equalizer output
x of every symbol, from which the demapper and the packer follow.

The RTL with the aggressor phase loop of section 5, the aggressor dividend
table of section 4.2, the 12-bit victim FFE output of section 7 and the
descriptor prefetch of the interface specification, section 3.4, was checked
against the model on the twelve bench runs in Verilator. The words compared and the sign errors of each run are
listed in the following table. A run with a core reset compares the words that
leave before and after the reset, and its sign errors are the model's total
over every expected burst.

============  ===========  ==========  ===========  =========
Run           Words seen   Mismatches  Sign errors  Data bits
============  ===========  ==========  ===========  =========
workload      14,272       0           7,085        85,632
modulations   4,292        0           3            25,728
convergence   8,344        0           3,162        50,048
clip          3,180        0           61           19,080
single        93           0           0            556
mac           3,265        0           2            19,456
regs          1,936        0           0            11,592
reset_core    3,459        0           0            25,440
reset_reg     3,194        0           5            19,160
reset_both    4,319        0           12           33,952
long          8,639        0           1            51,834
full_scale    1,738        0           1            10,384
============  ===========  ==========  ===========  =========

Every one of the 56,731 words equals the model's word, and the blocks of
every run leave in the model's order. A form of the single run with three
idle input cycles, which the word rules of the interface specification
exclude, left a read slot of carrier 2 empty inside the burst. The RTL's
equalizer then took its updates one symbol early (design specification,
section 7), and 8 of the 93 words differed from the model, the first at
symbol 158. The frozen RTL of commit 850455d matched the model of its
own arithmetic (10-bit FFE output, open-loop aggressor NCO) in the same way on
all twelve runs of that commit, 48,364 words. On traces of workload, modulations, convergence, clip, long,
full_scale and regs, the equalizer output of every symbol, preamble included,
also equals the model's, given the RTL's own cleaned samples.

For the front half the traces held the acquisition results of every burst
(fa, fv, the gains, ainit and vinit) and both cleaned samples of every symbol,
including the read after each burst's last symbol. They were taken on the
twelve runs and on the phase_drift and burst_change stimuli of the review
testbench, for the frozen RTL with the model of its own arithmetic and for
the RTL with the aggressor phase loop, with no difference in either. The rules
that were read from the RTL into the specification for this half are the
CORDIC and divider of acquisition, the centre-of-step sine tables, the
rounding of the derotated samples, the read of a burst's first word in the
aggressor demodulator, the delay line across a burst start and the rounding
of each component of the reconstruction error.

For the victim equalizer the traces held the FFE output and the equalizer
output x of every symbol and every packer word. The rules that were read from
the RTL into the specification for this half are the rounding of the cleaned
samples on entry, the window of a burst's last symbol, which takes the next
read of the carrier, the scale of the derotation phasor, the saturation of
the feedback to 14 bits, the phase-loop recursion with phase 0 for symbols 0
and 1, the error sums of the FFE update with their rounding for each sign
pair, the clip window of symbols n-2 to n+1 and the slot in which each output
block becomes ready.

3 Signal and channel
--------------------

Each burst is sent with a triangular pulse at half a symbol, so sample s0 of
symbol n carries a[n] and sample s1 carries (a[n] + a[n+1]) / 2. The victim
sector holds the victim with its own gain, phase and carrier offset, the
aggressor through a cross-sector channel and white noise. The cross-sector
channel is an echo profile of five half-symbol taps, which folds exactly into
the two sample phases by four symbols of the reconstruction, one of them a
future symbol. The aggressor sector holds the aggressor alone with noise.

The operating point used throughout is listed in the table below.

==================================== =============================
Quantity                             Value
==================================== =============================
Victim gain                          16 LSB per unit symbol
Noise                                0.4 LSB rms per component
Victim carrier offset                -40 to +40 phase units/symbol
Aggressor carrier offset             -400 to +400 phase units/symbol
Aggressor gain in its own sector     1.0 to 1.4 times the victim's
Input peak at equal power, 64-QAM    about 75 LSB of 127
==================================== =============================

4 Step sizes
------------

The model uses the reset values of the step-size registers, listed in the
table below, except in the runs that write their own values before the
stream: full_scale (``MU_VICTIM`` = 0x0CCC), mac (``MU_AGGR`` = 0x0085),
single (``MU_VICTIM`` = 0x0633) and the three FFE step-shift runs, whose values
``tests/cases/README.rst`` lists.

=========== ========= ===================================================
Register    Value     Fields
=========== ========= ===================================================
MU_AGGR     0x0086    preamble shift 6, data shift 8
MU_RECON    0x0C03    preamble shift 3, data shift 12
MU_VICTIM   0x0B33    FFE preamble 3, FFE data 3, DFE 11
=========== ========= ===================================================

5 Results
---------

The figures below come from ``python3 model/figures.py`` on the exact model
of release 1.1, before the preamble-directed reference and victim NCO of the
reconstruction (design specification, section 6.1). The delivered model
loses none of the 1,080 bursts of every modulation pair at 0, 10 and 20 dB,
and its figures are given in that section. Each cell holds eight bursts of 600 symbols, with the
victim offset at +-39.63 and the aggressor offset at +-399.39 phase units per
symbol, the four sign pairs in turn. The residual is the cleaned sample less
the victim sector's samples without the interference, turned by the same
victim phasor, over the data symbols and both sample phases, relative to the
interference power. It holds the cancellation error and the rounding of the
cleaned sample, but not the noise. The sign errors count the data bits of the
victim.

The residual interference and the victim sign errors for each pair of victim
and aggressor modulation are listed in the following table.

========  =========  ===================  ===================  ===================
Victim    Aggressor  SIR 0 dB             SIR 10 dB            SIR 20 dB
========  =========  ===================  ===================  ===================
QPSK      QPSK       -22.5 dB, 0%         -16.7 dB, 0%         -7.9 dB, 0%
QPSK      16-QAM     -22.1 dB, 0%         -16.2 dB, 0%         -7.2 dB, 0%
QPSK      64-QAM     -22.3 dB, 0%         -16.1 dB, 0%         -6.8 dB, 0%
16-QAM    QPSK       -22.5 dB, 5.90%      -16.6 dB, 0%         -7.8 dB, 0%
16-QAM    16-QAM     -22.2 dB, 5.23%      -16.2 dB, 0%         -7.1 dB, 0%
16-QAM    64-QAM     -22.3 dB, 5.42%      -16.0 dB, 0%         -6.8 dB, 0%
64-QAM    QPSK       -22.5 dB, 17.04%     -16.6 dB, 0.11%      -7.7 dB, 0.03%
64-QAM    16-QAM     -22.2 dB, 15.55%     -16.2 dB, 0.11%      -7.1 dB, 0.06%
64-QAM    64-QAM     -22.3 dB, 15.11%     -16.0 dB, 0.14%      -6.8 dB, 0.05%
========  =========  ===================  ===================  ===================

The largest offsets that acquisition left in these bursts are listed below.

=========  ====================  ======================
SIR        Victim (units/sym)    Aggressor (units/sym)
=========  ====================  ======================
0 dB       102.6                 3.6
10 dB      29.6                  3.6
20 dB      8.6                   3.6
=========  ====================  ======================

The aggressor offset of these bursts lies near the edge of its range. Over
560 preamble bursts with the aggressor offset spread across +-400 units, with
16 seeds at 0 and at 20 dB, the largest aggressor offset left by acquisition
was 5.37 units per symbol, at an offset of 25.37 units.

The residual does not fall in proportion to the interference. With a QPSK
victim and aggressor it is about 36 q2 per sample at equal power and 10 q2 at
20 dB, about 28 dB below the victim. It is mostly the estimate error left at
the end of the preamble. The data field of ``MU_RECON`` (shift 12) moves the
taps by less than one step for almost every error, so the estimate is held
through the data. The same QPSK scenes run with a data shift of 14 give
identical results, and with a preamble shift of 4 instead of 3 the residual
falls to -9.7 dB at 20 dB and rises to -16.2 dB at equal power. Because
acquisition takes the loss of its unrotated correlation out of the aggressor's
initial tap, a 64-QAM aggressor at 399 units per symbol leaves about the same
residual as a QPSK or 16-QAM one. The figure is ``cancellation.png``.

6 Limitations
-------------

Acquisition measures the victim frequency on samples that still carry the
aggressor. At equal power it left up to 103 phase units per symbol of victim
offset in section 5, and from 10 dB on less than 30 units, which made the
16-QAM and 64-QAM victims of release 1.1 lose 5% to 17% of their bits at
equal power. The reconstruction's victim NCO of design specification,
section 6.1, takes this offset out during the preamble, and one burst of
1,600 at 0 dB with both offsets spread is still lost (seed 6043).

The model assumes the reset values of the step-size registers, or the one
value that a run writes before its stream. A step-size write during a burst
takes effect at each unit's next burst start in the RTL, and the model does not
follow such a write. The model also does not follow traffic outside the rules
of use of the interface specification, where the output FIFO can overflow.

The model counts symbols, as the specification does. In the RTL an empty read
slot inside a burst moves the victim equalizer's updates and the
reconstruction's aggressor phase by one symbol for the symbols after it, and
delays each later block by one slot, so a run with such a slot differs from
the model. Only an idle input cycle, which the interface specification's word
rules exclude, can empty a slot inside a burst.

A burst cut by a core reset is modelled whole, and the testbench compares the
words that leave before the reset. The model gives no cycle timing beyond the
slot in which each block becomes ready, so the latency of section 4.3 of the
interface specification and the drain of the clock gate are checked by the
testbench alone.
