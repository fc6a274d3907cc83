.. ===========================================================================
.. m05_c14_preamble_loops.rst : model runs that chose the fix of case C14
.. ===========================================================================

M05: victim reference and NCO on the cleaned preamble
=====================================================

Case C14 was reproduced on the bit-exact model of release 1.1 with the
convergence run's bursts and eight run seeds (103 to 110). A burst counts as
lost when more than 5% of its data bits leave with the wrong LLR sign, and 38
of the 96 64-QAM bursts at 0 dB were lost, as the case recorded. Bursts 6 and
12 of the bench's run gave 1,194 and 1,696 sign errors of 3,456.

The first runs separated the causes. Giving acquisition the true victim
frequency, with gains and initial tap formed from it consistently, left 8
lost, so the frequency is most but not all of the loss. The remaining bursts
had cleaned samples only 20 to 23 dB below the interference, against 23 to
28 dB for bursts that decoded, and equalizer decisions taken from the
transmitted symbols removed every loss, so those bursts fail on decision
errors at a poor cancellation. The cancellation is set in the preamble,
where the reference removes the victim preamble with acquisition's gains,
and these carry the same aggressor leak as the frequency. Steps of the
equalizer or of the reconstruction's data field did not help (31 to 95 of
96 lost over the values tried).

The table lists the candidates that were run on the same 96 bursts. The
first three were floating-point experiments in a copy of the model.

==================================================  ===========  ==============
Candidate                                            Lost of 96   Worst burst
==================================================  ===========  ==============
Release 1.1                                          38           1,699
Larger victim loop steps in the preamble (gear)      20 to 32     1,285 or more
Leak removed from acquisition's half sums, by the    10           1,312
aggressor's own correlation (frequency only)
The same, frequency and the phase-0 victim sums      0            42
Phase-0 reference gains fitted in the preamble       6 to 7       1,601
Gains fitted and victim NCO steered (one symbol)     0            10
Built: gains and NCO, bit-exact, four-symbol delay   0            12
==================================================  ===========  ==============

Removing the leak inside acquisition works as well, but it needs four more
correlation sums for each carrier (about 950 registers for the two lanes) and
a complex division by the aggressor sum within the 256-cycle budget. Fitting
the reference in the reconstruction uses the cleaned samples that already
exist there, needs no multiplier, and changes one unit. Fitting all four
gains served no better than the two phase-0 gains on 320 bursts, and a
detector on the reference's signs served as well as the full product.
Delays of 3 to 5 symbols gave 0 of 640 lost with a proportional step of 64
and an integral step of 4, so the RTL's delay of 4 symbols has margin on
either side. Gains held in whole units lost 1 of 320 where two fraction bits
lost none.

The built version is specified in section 6.1 of the design specification,
with its figures over 1,600 further bursts and every modulation pair. One
burst of those (seed 6043 of the uniform 64-QAM set at 0 dB) is still lost
and was not traced. The runs were made with throw-away copies of the model
and are not kept, except for the built version, which is the patched model
of release 1.2 (``eco/model.patch``).
