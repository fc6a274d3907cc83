.. ===========================================================================
.. f05_line_clear.rst : the aggressor delay line's clearing at a burst start
.. ===========================================================================

F05: the aggressor delay line's clearing at a burst start
=========================================================

A burst start keeps only the start word in the aggressor delay line and
clears the older entries, so that the decisions of symbols 0 and 1 see
zeros in place of the words read before the burst (design specification,
section 5). At the read of symbol 1 the cleared entries are z[4] to z[7].
This record gives the run that shows a value left in a cleared entry at the
soft words, and why the runs before it did not. The RTL is that of release
1.3 (no change).

1 The fault
-----------

The fault is line 310 of ``rtl/cci_aggr_demod.sv`` with the start loading
``{40'sd1, window_i[1:0]}`` instead of ``{40'sd0, window_i[1:0]}`` into the
line: z[4] holds 1 in I at the read of symbol 1. There it meets tap 4,
which is 0 after the start, and its sign is that of 0, so symbol 1 sees no
change. At symbol 2 the entry is z[6] and meets tap 6, which has taken the
one update of symbol 0: the error of symbol 0 times the conjugate sign of
z[6] at symbol 1 (0, so +1 + 1j), shifted right by the preamble shift. At
the reset shift of 6 (5 in the mac run) the error of a well-acquired burst
is a few output steps, so the top 12 bits of tap 6, which the products use,
are 0 or -1. The planted 1 then moves the FFE sum by at most one of the 32
units of an output step, and the output changes only where the sum sits at
that one remainder. In the model this happened at symbol 2 of 5 of the 68
starts of the mac run and in no other run; the taps then differed for at
most eight symbols and no soft word changed. That is why the fault passed
every bench run.

2 The run
---------

Run ``aggr_start`` (``model/make_cases.py``, ``tests/cases/aggr_start``,
seed 117, 4,200 cycles) writes ``MU_AGGR`` = 0x0080 (preamble shift 0, reset
data shift) before the stream, and every aggressor burst keeps its first
symbol off the air in both sectors. The one update of symbol 0 then moves
each tap by the whole error of the missing symbol, which is the first
preamble level, -256 - 256j in both preambles, less the noise. Tap 6 holds
about -512 in I, -32 in its top 12 bits (-32 to -34 in the 16 bursts, from
the model's trace), so the planted 1 moves the FFE output at symbol 2 by one
step, and with the shift at 0 the difference grows through the taps and
the phase loop into the reconstruction. Each carrier carries four
back-to-back bursts of 150 and 200 symbols (QPSK, 16-QAM, 64-QAM and 16-QAM
victims against 16-QAM, 64-QAM, QPSK and 16-QAM aggressors), so that the
line holds the last burst's samples at every start but the first: 16
bursts, 1,190 words, at the default 20 dB. The design description holds
twelve runs, so the run is an extra bench run: ``make bench-extra`` in CI,
and sign-off's extra bench for coverage and mutants.

3 Runs
------

=====  ===========  ==========================================  ===========================================
Run    Commit       What                                        Result
=====  ===========  ==========================================  ===========================================
F05a   c222151      bench run aggr_start on the RTL (make       BENCH PASS: 16 bursts, 1,190 words equal to
                    bench-extra)                                the model, 0 sign errors in 7,104 bits
F05b   c222151      the planted copy of section 1 on every      the 15 earlier runs pass; aggr_start fails,
                    bench run (one-off loop; make               first mismatch burst 2, carrier 2, symbol
                    line-clear-bad runs aggr_start)             65 (word 1), and the bench stops at its
                                                                limit of 12 failures
F05c   c222151      model with one cleared entry left at +1,    aggr_start: 16 of 16 bursts differ for all
                    -1, +1j or -1j, every run (make             values in z[4] and z[5] and for -1 and -1j
                    line-clear-probe, 16 variants)              in z[6] and z[7] (941 to 1,035 of 1,190
                                                                words); other runs: only the mac run, -1
                                                                and -1j in z[4] to z[7], 4 to 7 of 47
                                                                bursts; +1 and +1j in z[6] or z[7]: no run
F05d   c222151      sign-off lock, design, bench, coverage and  pass: 16 bench runs (12 and 4 extra),
                    mutants (make bench)                        99.79% lines, 99.50% branches, mutants 27
                                                                of 30 and 18 of 20 (the survivors of S25);
                                                                4.4 min
=====  ===========  ==========================================  ===========================================

``make signoff`` on a clean checkout of commit 6f3eee7 (S29, S30), whose
sign-off configuration counts the run as an extra bench run, rebuilt both
layouts with the released ``final.def`` files and ended SIGNOFF PASS on both
outlines with the figures of S27 and S28; the bench check passed 16 runs.

A negative value left in any cleared entry turns the sign that the update
of symbol 0 takes for its tap, which the mac run's shift of 5 carries to the
soft words in a few bursts; the positive value of the fault does not. A
value of +1 or +1j in z[6] or z[7] changes nothing that an output can show:
those entries meet only taps that are 0, leave the line after symbol 1, and
their sign is that of 0.

4 Open
------

* The run shows the fault through one stimulus, a preamble shift of 0 and
  a missing first aggressor symbol. With the reset shift no run shows a
  positive value left in z[4] or z[5], for the reason of section 1.
* The probe plants one value of magnitude 1 in one entry; larger values
  and several entries were not probed. Every RTL fault run here is the one
  of section 1.
