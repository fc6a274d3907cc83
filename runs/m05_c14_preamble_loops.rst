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
either side. The 1,600 bursts of the trace below narrow that margin: delay 3
loses the burst of seed 10109 and delay 5 that of seed 6043. Gains held in
whole units lost 1 of 320 where two fraction bits lost none.

The built version is specified in section 6.1 of the design specification,
with its figures over 1,600 further bursts and every modulation pair. One
burst of those (seed 6043 of the uniform 64-QAM set at 0 dB) is still lost,
and its trace follows. The runs were made with throw-away copies of the model
and are not kept, except for the built version, which is the patched model
of release 1.2 (``eco/model.patch``).

Trace of the burst still lost (M06)
-----------------------------------

The uniform sets of section 6.1 of the design specification hold one burst
per seed, made and judged as below with the patched model on the path
(``PYTHONPATH=build/eco/src/model python3 -B``, which writes nothing there).
A burst is lost from 161 sign errors of its 3,216 bits. With seeds 6000 to
6319 the patched model loses 1 burst and release 1.1 loses 112, and with the
sets from seeds 7000, 8000, 9000 and 10000 (320 each) they lose 0 and 472,
which are the figures of that section (run M06a)::

    import channel, cci_exact, make_cases
    run = make_cases.Run("uniform", seed, 4000)
    fv, fa = run.rng.uniform(-40, 40), run.rng.uniform(-400, 400)
    burst = run.burst(0, 0, 100, 600, 2, 2, sir_db=0.0, fv=fv, fa=fa)
    samples, clips = make_cases.synthesize(run)
    llrs = cci_exact.run_words([burst], samples, clips)[id(burst)]["llrs"]
    bits = channel.data_bits(burst["vlevels"], 2)
    errors = make_cases.sign_errors(llrs, bits)

Seed 6043 gives 1,179 sign errors with the patched model and 1,307 with
release 1.1. The first wrong bit is at symbol 67, and 1,139 of the errors
lie after symbol 127.

Most of the burst is ordinary. Acquisition gives a victim step of 42 for an
offset of -6.8 (48.8 high, against 42 rms over the 320 bursts, of which
bursts up to 110 off decode) and an aggressor step of -162 for -163.1. No
sample is clipped and no value saturates. The cleaned samples stay within
142 q and the FFE output within 517 q. The phase-0 gains start at 55 + 38j,
which carries the leak of case C14, and lie within 1.5 units of the victim
gain (64 units) from symbol 48 to 63. The residual interference over the
data is -26.1 dB, against a median of -27.1 dB (79 of the 320 bursts are
worse). With the equalizer's data decisions taken from the sent levels, the
burst gives 6 sign errors. Acquisition, the gain fit, the cancellation and
the word lengths are therefore not the cause, and the loss lies in the
decisions.

The burst is lost at the hand-over from the preamble to data. The NCO brings
its step from 42 to -6 by symbol 57 and hunts around the offset, and its last
updates leave it at 14, which is 20.8 units per symbol high. While the NCO
moves, its phase steps hold the cleaned preamble on its reference. From
symbol 16 to 63 the phase at the equalizer input, averaged over 8 symbols,
therefore moves by less than 5 degrees while the step error swings between 1
and 53 units, and the victim phase loop of section 7 cannot see the offset
to come. The loop's frequency ends the preamble at +14, driven by the
hunting, while from symbol 67 on the input turns by -20.8 units per symbol.
The loop must then move its frequency by 34.8 units on data alone. It never
does, and its frequency stays between +2 and +22 to the end of the burst.
The output turns steadily (96 degrees by symbol 584), and the decisions
fail. This is neither a cycle slip nor a false lock of the NCO, and the
reference fit does not diverge.

The same holds over the set. At the end of the preamble the loop's frequency
has a correlation of -0.20 with the residual that the NCO leaves, so it
widens the pull-in that data need (14.1 units rms against 11.3 for the
residual alone). Burst 6043 needs the third largest pull-in of the 320, and
39 of the 1,600 bursts need more than 30 units (largest 45.9, seed 8243,
which decodes with 17 errors). To measure the pull-in itself, the loop's
frequency at symbol 64 was set at a chosen distance from each burst's
residual (run M06c). The following table gives the bursts of seeds 6000 to
6319 lost at each distance. Burst 6043 alone decodes from -30 to +45 and is
lost from -35 down and at +50.

===========================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Distance (units per symbol)  -45  -40  -35  -30  -25  +25  +30  +35  +40  +45
===========================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Lost of 320, release 1.2       8    5    3    1    1    0    2    5    5   13
Lost of 320, candidate         7    2    1    0    0    0    2    1    3    9
===========================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

A pull-in of 35 to 40 units thus loses about 1 to 2% of the bursts at 0 dB.
Of the 1,600 bursts, 13 need 35 units or more, so one loss in a set of this
size is within expectation, and near this edge the outcome depends on the
realization, as in design review case C15. The variants of burst 6043 in the
following table were run in a copy of the patched model (run M06b). The
residual is the victim offset less the NCO step from symbol 67 on.

============================================  ========  =========  ===========
Variant of burst 6043                         Residual  Frequency  Sign errors
                                                        into data
============================================  ========  =========  ===========
Release 1.2 as specified                         -20.8        +14        1,179
Release 1.1 (no fit, step from acquisition)      -48.8         -4        1,307
Data decisions from the sent levels              -20.8        +14            6
Loop frequency set to the residual at 64         -20.8        -21           10
Loop frequency cleared at symbol 64              -20.8          0           14
NCO step set to the true offset from 67           +0.2        +14           10
Acquisition given the true victim step           -11.8        +12           10
Phase-0 gains held at the victim gain             +7.2        +28            8
NCO updates three symbols late                   -12.8         +9            5
NCO updates five symbols late                    -20.8         +8          913
============================================  ========  =========  ===========

Every change at the hand-over moves the outcome of the bursts near the edge,
so a change was kept only if it lost no burst of any set. The following
table gives the changes of the victim loop and the NCO that were run over
the 1,600 uniform bursts and the eight reseeded convergence runs (run M06d).
The candidate clears the loop's frequency at symbol 64 and doubles its
integral step (2 units) for symbols 64 to 127.

=======================================  =============  ==========  ===========
Change                                   Lost of 1,600  Lost of 96  Pull-in rms
                                                                    and largest
=======================================  =============  ==========  ===========
None (release 1.2)                       1 (6043)       0           13.9, 45.9
Loop frequency cleared at symbol 64      1 (7115)       0           12.0, 43.9
NCO updates three symbols late           1 (10109)      0           14.3, 45.4
Integral step 2 for symbols 64 to 127    1 (9180)       0           13.9, 45.9
Both of the two above (candidate)        0              0           12.0, 43.9
=======================================  =============  ==========  ===========

Bursts 7115, 10109 and 9180 need pull-ins of 7, 9 and 10 units. With release
1.2, burst 7115 is lost at forced distances of +3, +5, +7, -20, +20 and +30
units and decodes at 0, so the single changes only trade one burst near the
edge for another. The candidate also loses none of the 1,080 uniform and 432
edge bursts of every modulation pair, and burst 6043 gives 14 sign errors
with it. On the twelve bench runs its sign errors stay close to the patched
model's, with 154 in place of 120 in run workload (1.4% at most in one
burst), 15 in place of 21 in run convergence and 0 in the long run's sweep
bursts. The candidate changes the victim equalizer of section 7 and is not
part of release 1.2, so in this release the burst stays lost. The loss is a
limit of the hand-over between the two loops as specified, and not a fault
of the model, which follows sections 6.1 and 7 in this burst.

The runs were made in a throw-away folder (``build/h_6043``), which is not
kept. The sets are the generator above over their seeds, and each variant
changes ``exact_front.py`` or ``cci_exact.py`` in a copy of the patched
model. The candidate was not written in RTL or run on the bench, the forced
pull-in was measured only on the 64-QAM set at 0 dB, and the 160-burst NCO
figures of section 6.1 were not rerun. Losing no burst of 1,600 against one
does not by itself separate the candidate from release 1.2, so the forced
pull-in table is the evidence for its margin.
