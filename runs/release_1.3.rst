.. ===========================================================================
.. release_1.3.rst : release 1.3 of the cci block
.. ===========================================================================

Release 1.3
===========

Release 1.3 lays out both outlines again, R18 and R18s, from the scripts and
RTL of commit 25dd5ee, and signs them off with the supply feed points of
commit 8c08c58 (runs S24 and S25). The RTL holds the preamble-directed
reference and victim NCO of the reconstruction (design specification,
section 6.1, case C14), which release 1.2 had applied as an ECO patch, and
corrects two faults of the delivered design. The ECO levels of release 1.2
are no longer built; their scripts and patches stay in the tree and run at
commit 7598199.

1 Function
----------

The faults found in release 1.2 and their outcome are listed in the
following table (design review cases G1 to G3).

====  ===========================================  ==================================  ==========
Case  Fault                                        Outcome                             Record
====  ===========================================  ==================================  ==========
G1    FFE updates of the aggressor demodulator     mended: half steps and sums in 16   F01
      and the victim equalizer round wrongly at    bits; bench runs ffe_shift_1 to 3
      step shifts of 14 and 15                     fail on the old RTL, pass now
G2    with ``LANES`` = 2 a start behind late       not mended: the one single-port     F02
      descriptors is lost when both lanes          table gives one descriptor every
      refill together                              two cycles to the whole block; the
                                                   two-lane refill run is a listed
                                                   miss
G3    a reset in the perform cycle of a register   mended: the core side of the        F03
      access can apply it in part                  handshake takes both resets at
                                                   ``clk_core`` edges; reset-path
                                                   listing 9 paths before, 0 after
====  ===========================================  ==================================  ==========

The changed sections of both specifications were read again against the
requirements (cases G4 to G10). G4 to G8 are settled in the text, and G9
(one-sided rounding of the reconstruction error at shifts of 15 to 17, as
section 6 specifies) and G10 (the two-lane refill bounds, as G2) stay open.

The bench compares every soft word of its twelve runs and of the three FFE
step-shift runs with the model, with coverage of 99.79% of lines and 99.50%
of branches, and 27 of 30 and 18 of 20 mutants caught (survivors 93 and 102
as in release 1.2, records M04 and M07). The interface cases of section 7,
the refill cases with one lane, the reset-path listing, the review bench with
the new run ``reset_perform`` and the four-state reset check pass.

2 Sign-off
----------

Each outline was given a whole sign-off run with ``--record``, one at a
time. The first run of the first outline (S23) failed only its IR check,
because the supply feed points of ``signoff/cci_power.toml`` still lay on the
straps of the 15 um core margin. They were written again from the routed DEF
(``make power-sources``), and S25 repeated the whole run. The figures are
listed in the following table.

======================  ================  ================  ================
Figure                  R16 (S14)         R18 (S25)         R18s (S24)
======================  ================  ================  ================
Verdict                 PASS              PASS, 29 checks   PASS, 30 checks
Setup, func, slow       +0.215 ns         +0.161 ns         +0.156 ns
Setup, shift, slow      +2.396 ns         +2.130 ns         +0.981 ns
Hold, fast              +0.072 ns         +0.064 ns         +0.092 ns
Clock slew (figure)     -                 54.4 ps           69.2 ps
Clock skew (figure)     0.259 ns          0.272 ns          0.218 ns
Port skew (figure)      0.196 ns          0.142 ns          0.079 ns
IR drop, worst rail     0.239%            0.151%            0.200%
Power, workload         258.8 mW          266.9 mW          273.2 mW
Coverage                99.78%, 99.48%    99.79%, 99.50%    99.79%, 99.50%
Mutants                 26/30, 18/20      27/30, 18/20      27/30, 18/20
equiv, rtl, crossings   pass              pass              pass
Frozen against R18      -                 -                 pass
======================  ================  ================  ================

3 Release checks
----------------

Release checks outside sign-off were run on the layouts of commit 25dd5ee as
listed below.

============================  ==================================================  ==========
Check                         Result                                              Run
============================  ==================================================  ==========
Own two-step proof, R18       equivalent, 61 s and 3 s; with ``test_mode`` at 1   E09
                              53 s and 3 s
Scan shift, 16 chains         pass (15 x 1,051 or 1,052 flops, 1 x 73)            V19
Pin comparison                W, E and S pins identical, north order kept         V19
Floorplan, route, clock       pass on both outlines                               R18, R18s
checks
Hand-off views                pass; inputs within 0.010 and 0.003 ns of flat      V17, V17s
                              timing, outputs up to 0.117 and 0.147 ns lower
Strict antenna deck           no gate over a ratio of 200 on either GDS           V18, V18s
Interface, refill, review,    pass, the two-lane refill run a listed miss         I2
reset paths, four-state
CI on a clean checkout        pass in 14.7 and 13.0 minutes, ``final.def``        C11, C12
                              equal to the local build
============================  ==================================================  ==========

4 Not run or open
-----------------

The following were not run or stay open, each also in README section 5:

* The kit's whole DRC deck with its extra rules was not run on the release
  1.3 GDS files (over two hours each, and not beside a sign-off run). On
  every earlier GDS of the block it found only markers inside the kit's SRAM
  layouts (D02, D05, D06).
* The two-lane refill rate (G2, G10) is not met and stays a listed miss.
* G9 (one-sided rounding of the reconstruction error at shifts of 15 to 17)
  is as section 6 specifies and was not changed.
* The read-data hold's reload (G3) is exercised only by a review case that
  overwrites the captured value, and its timing rests on the reset tree and
  the minimum core reset.
* One model burst of 1,600 at 0 dB stays lost (seed 6043, M06).
* No gate-level simulation with delays, no ATPG and no memory test.
