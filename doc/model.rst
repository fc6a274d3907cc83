============================
Sassuolo-CCI reference model
============================

1 Model
-------

The reference model is a fixed-point Python model of one lane carrier. It
follows the lane pipeline of the specification: the burst buffer word with its
clip coding, preamble acquisition, the aggressor demodulator with its open-loop
NCO and sign-data LMS, reconstruction with the preamble reference, the victim
FFE and DFE with delayed LMS, the soft demapper and the LLR packer. Every value
is an integer in the units of the specification. The word lengths, update
rules and step values are those of an earlier form of the specification,
which section 2 compares with the RTL.
Carriers are independent, so the model runs one burst at a time on the samples
that the testbench receives.

The model is in ``model/cci_model.py``, the transmitters and channels are in
``model/channel.py``, and the vector generator that writes ``tests/cases/`` is
``model/make_cases.py``. The figures of section 5 come from
``python3 model/figures.py``, which writes them to ``model/figures/`` and
prints the values quoted below. Both commands use fixed seeds and finish in
under a minute.

2 Differences from the RTL
--------------------------

The model follows the arithmetic of the specification as it stood before the
RTL settled. The RTL has since changed in the points listed in the following
table, and the model has not followed. In particular the model has no victim
phase loop, adapts the victim FFE by a proportional update and uses its own
step values.

=========================  ===========================================  ===========================================
Item                       Model                                        RTL
=========================  ===========================================  ===========================================
Victim FFE update          proportional, e x conj(z), rounded           sign-data, error turned by the loop phase
                                                                        rounded to 45 degrees, rounded
Victim carrier phase       none beyond the victim NCO                   decision-directed loop per carrier, steps
                                                                        of 64 and 1 phase units
Victim DFE update          rounded                                      rounded toward minus infinity
FFE products               16-bit taps x 12-bit samples                 top 12 bits of the taps x samples rounded
                                                                        to 10 bits in input steps
Victim FFE output          12 bit                                       10 bit
Reconstruction             estimate turned by +phi, proportional        loop in the aggressor's frame, sign-data
                           update on decision values                    update on level steps, shift + 1 or 2 for
                                                                        16-QAM or 64-QAM aggressors
Reconstruction, symbol 63  updates                                      no update
Sine tables                1.0 = 1024 at full phase resolution          1.0 = 512 from the top 9 phase bits in the
                                                                        lane, 1.0 = 256 in the victim derotator
Demapper shifts            7, 6, 5                                      5, 4, 3
MU_AGGR                    0x0052                                       0x0086 at reset
MU_RECON                   0x0F09                                       0x0C03 at reset
MU_VICTIM                  0x0C66                                       0x0B33 at reset
=========================  ===========================================  ===========================================

The testbench's error bounds come from this model, run with its own
arithmetic and its own step values on the samples that the testbench sends
(3e plus 0.2% of the bits for e model errors). They are therefore not a
prediction of the RTL. The bench runs in Verilator at one lane give the sign
errors below against the model's.

============  ============  ============
Run           Model         RTL
============  ============  ============
modulations   152           2
convergence   6,024         2,268
workload      16,431        8,574
long          330           217
============  ============  ============

The RTL's totals lie below the model's in every run. The two lose lock on
different 64-QAM bursts at equal power, so a per-burst bound there fails by
chance. Over seven draws of the workload's samples the RTL exceeded such a
bound on one to two of 33 bursts in three draws, while its total stayed below
0.55 of the model's in all seven. Every 64-QAM burst at equal power is
therefore held only to its word count, and each run's total of sign errors to
the model's total plus 0.2% of the bits. The figures of section 5 describe the
model, not the RTL.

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

The step sizes were chosen by a coordinate search over every field and then
checked one field at a time on the modulations and regs runs. The aggressor
sector carries no interference in the model, so the aggressor steps change no
decision there and are set from the loop gain alone. The model's own values
are listed in the table below. They are not the RTL's reset values (section
2), which were set for the RTL's sign-data updates and phase loop.

=========== ========= ===================================================
Register    Value     Fields
=========== ========= ===================================================
MU_AGGR     0x0052    preamble shift 2, data shift 5
MU_RECON    0x0F09    preamble shift 9, data shift 15
MU_VICTIM   0x0C66    FFE preamble 6, FFE data 6, DFE 12
=========== ========= ===================================================

The reconstruction must almost stop after the preamble, because its error
then holds the whole victim signal. A data shift of 14 instead of 15 raises the
sign error rate of the reference runs from 0.74% to 1.99%. The FFE data shift
of 6 trades 0.1% of error rate at a 20 dB signal-to-interference ratio for
tracking range, because a shift of 8 loses lock at a residual offset of 15
phase units per symbol.

These values hold only with rounded tap updates. Every LMS update in the model
adds half an LSB before its arithmetic shift. With a bare shift, the bias of
half an LSB per update pulls the taps that adapt slowly, and the modulations
run rises from 0.85% to 24% sign errors at the same step sizes.

5 Results
---------

The results of ``python3 model/figures.py`` are listed in the table below. The
residual is the difference between the true interference and its estimate,
over both sample phases, relative to the interference power.

============== ============================================================ ========================
Case           Condition                                                    Result
============== ============================================================ ========================
DR2            residual at symbol 63, equal power, 64-QAM, preamble shift 9 -26.5 dB
DR2            same, preamble shift 8 and 10                                -22.7 dB and -17.1 dB
DR3            residual over the data, decisions rotated, offset 0/100/400  -22.1/-23.1/-22.1 dB
DR3            same, phase-free decisions                                   -23.5/+0.5/+0.3 dB
DR1            largest victim offset left by acquisition, SIR 0/10/20 dB    60.9/19.8/8.8 units
DR1            largest aggressor offset left by acquisition                 2.5 units
DR1            64-QAM over 4095 symbols, victim residual 0/5/10/20 units    1.9/2.2/2.1/3.1% errors
DR1            same, victim residual 15 and 30 units                        lock lost (31%, 48%)
Coincident     64-QAM victim, 64-QAM aggressor, SIR 0/10/20 dB              24%/2.1%/1.3% errors
Coincident     16-QAM victim, same                                          1.1%/0.06%/0.01% errors
Coincident     QPSK victim, same                                            0% at every ratio
============== ============================================================ ========================

The figures are ``dr2_preamble_convergence.png``, ``dr3_offset_cancellation.png``,
``dr1_phase_tracking.png`` and ``coincident_starts.png``.

The reconstruction converges within the preamble at equal power and keeps the
interference more than 20 dB down through the data at every aggressor offset,
because the decisions are rotated by the aggressor NCO phase.

6 Limitations
-------------

Acquisition measures the victim frequency and gain on samples that still carry
the aggressor. At equal power the cross-correlation of the two preamble
sequences over 32 symbols leaves up to 61 phase units per symbol of victim
offset and up to about 30% error on the victim gain. The victim FFE then has to track
an offset that it holds only up to about 10 to 20 units, and a 64-QAM victim at
equal power loses lock in about a quarter of the bursts of the workload and
convergence runs. This limits DR1 and DR2 for 64-QAM at equal power. QPSK and
16-QAM victims are hardly affected, and 64-QAM recovers from 10 dB on.

The 8-tap FFE at half a symbol has no leakage, so taps drift along the null of
the triangular pulse while they track a carrier offset. Over 4095 symbols this
drift can end in lost lock even at a residual offset that shorter bursts
tolerate.

Acquisition has no clip exclusion, so one full-scale sample in the aggressor
preamble moved the aggressor frequency estimate by 40 phase units in the model.
The clip run therefore clips data symbols only.

The demapper shifts toward minus infinity, so a distance between 0 and the
shift unit gives an LLR of 0, which counts as a sign error. For 64-QAM this
cuts the margin of every bit that is 0 from 56 to 24 decision units, and it
causes most of the 2% error rate of a 64-QAM victim without interference.

The model does not reproduce the pipeline timing, the clock gate or the output
FIFO, and it applies an update that is excluded for a clipped symbol over the
four symbols that the clipped samples stay in the delay line.
