.. ===========================================================================
.. f01_ffe_rounding.rst : FFE update rounding at step shifts 13 to 15
.. ===========================================================================

F01: FFE update rounding at large step shifts
=============================================

The aggressor FFE and the victim FFE rounded their sign-data updates wrongly
at the largest step shifts of ``MU_AGGR`` and ``MU_VICTIM``. The fix is in
commit b6edfc0, and the runs that show it were added in the commit after it.
Every figure below was taken on b6edfc0 and on its parent f8f5da4.

1 Cause
-------

The design specification rounds each update term as
(v + 2^(mu-1)) >>> mu (sections 5 and 7), and the shift fields take every
value from 0 to 15 (interface specification, section 5.2). The update terms
lie within +-4,880 in both units, so at a shift of 13 or more every term must
round to 0 and the taps must keep their starting values.

``cci_aggr_demod.sv`` formed the half step and the four rounded error sums of
stage S in 14 bits, and ``cci_victim_eq.sv`` formed its half step and sums in
15 bits. The half step of 2^14 at a shift of 15 does not fit in either. The
effect of each shift is given in the following table.

=====  ======================================  ======================================
Shift  Aggressor FFE (14 bits)                 Victim FFE (15 bits)
=====  ======================================  ======================================
13     sum overflows for a term of 4,096 or    exact
       more
14     half step becomes -8,192, a term gives  exact
       -1 for v >= 0 and 0 for v < 0
15     half step becomes 0, the shift floors   half step becomes -16,384, a term
       and every negative term gives -1        gives -1 for v >= 0 and 0 for v < 0
=====  ======================================  ======================================

The taps therefore walked by up to one LSB per symbol where they must stand
still, and the FFE products, which use the top 12 bits of each tap, moved
after 16 such steps.

2 Fix
-----

Both units now form the half step and the rounded sums in 16 bits, which hold
any 14-bit term plus a half step of 2^14 (at most 8,191 + 16,384 = 24,575).
The stepped values keep their 14 bits and the pipeline stages are unchanged.
The new expressions were compared with floor(v / 2^s + 1/2) for every 14-bit
term v and every shift s from 0 to 15 in a standalone Verilator harness, both
signs of the victim form included. None of the 262,112 cases differs, against
32,751 with the old widths.

The other roundings whose shift comes from a register were read against the
specification, and none needed a change:

* The reconstruction error (section 6) takes sh = mu + m up to 17, a half step
  of up to 2^16 in 22 bits, saturation to 16 bits after the half step and
  then the shift, exactly as section 6 writes it. A run of four bursts at
  0 dB with ``MU_RECON`` = 0x0F0F (shifts 15 to 17) gave 631 of 631 words
  equal to the model, and 631 mismatches when the register was left at its
  reset value. This run was not committed.
* The victim DFE step floors without a half step, as section 7 requires.
* The reference gain step (section 6.1) and the demapper use fixed shifts.

The reference model computes every rounding in Python integers. Its
``rounded_shift`` (victim FFE), the aggressor update and the reconstruction
error agree with floor(v / 2^s + 1/2) at every shift, and the model was left
unchanged.

3 Runs
------

The bench runs ffe_shift_1 to ffe_shift_3 write ``MU_AGGR`` and
``MU_VICTIM`` before the stream, so that each of the four FFE shift fields is
13 in one run, 14 in another and 15 in the third. Each carrier carries one
300-symbol burst at 10 dB, three of them with an aggressor and one without.
Sign-off takes at most twelve bench runs and ``design.json`` already lists
twelve, so the runs are made by ``make bench-extra``. The fault was shown by
running the same bench on a file list that points at the RTL of f8f5da4. A
copy of the bench without its stop after 12 failures gave the counts.

The runs on the RTL before and after the fix are compared in the following
table. Each run has 631 words.

===========  =========  ===========  ================================  ===========  ===========
Run          MU_AGGR    MU_VICTIM    First differing word              Mismatches   Mismatches
                                     (burst 2, word 0), RTL / model    f8f5da4      b6edfc0
===========  =========  ===========  ================================  ===========  ===========
ffe_shift_1  0x00ED     0x0BDF       0x04f7e70f / 0x08f7e70f           552          0
ffe_shift_2  0x00FE     0x0BED       0x0d1c5b6f / 0x0f1cd3af           382          0
ffe_shift_3  0x00DF     0x0BFE       0x3067a23a / 0x34879e39           569          0
===========  =========  ===========  ================================  ===========  ===========

Before the fix the three runs also had 2, 0 and 1 sign errors in 3,776 bits
against the model's 0. The fault was also modelled in a copy of the
reference model with the old widths, which gave the words of the old RTL
exactly in all three runs. Switching the fault on for one shift value and one
unit at a time gives the words that each field on its own puts wrong, listed
in the following table.

======================  ==================  ==================  ==================
Field                   Shift 13            Shift 14            Shift 15
======================  ==================  ==================  ==================
MU_AGGR preamble        ffe_shift_1: 0      ffe_shift_2: 375    ffe_shift_3: 420
MU_AGGR data            ffe_shift_3: 0      ffe_shift_1: 296    ffe_shift_2: 259
MU_VICTIM FFE preamble  ffe_shift_2: 0      ffe_shift_3: 0      ffe_shift_1: 497
MU_VICTIM FFE data      ffe_shift_1: 0      ffe_shift_2: 0      ffe_shift_3: 512
======================  ==================  ==================  ==================

Lines from the logs:

.. code-block:: text

   f8f5da4  BENCH FAIL ffe_shift_1: burst 2 carrier 2 symbol 64 (word 0): soft_data 0x04f7e70f, model 0x08f7e70f
            631 words compared with the model, 552 mismatches
            BENCH FAIL ffe_shift_2: burst 2 carrier 2 symbol 64 (word 0): soft_data 0x0d1c5b6f, model 0x0f1cd3af
            631 words compared with the model, 382 mismatches
            BENCH FAIL ffe_shift_3: burst 2 carrier 2 symbol 64 (word 0): soft_data 0x3067a23a, model 0x34879e39
            631 words compared with the model, 569 mismatches
   b6edfc0  4 bursts judged, 631 words, 0 sign errors in 3776 bits, limit 0, 1888 components checked
            631 words compared with the model, 0 mismatches
            BENCH PASS
   sign-off PASS  lock         2 of 2 items passed, 0 s
            PASS  design       14 of 14 items passed, 2 s
            PASS  bench        16 of 16 items passed, 62 s
            SIGNOFF PARTIAL cci (not signed off): 3 passed

The three runs take about 0.5 s each in the simulator and 0.03 s each in
Verilator. With the runs listed in ``design.json`` the design check failed
with "bench/runs: 15 runs (at most 12)", and the bench check passed all 15
runs in Verilator. ``make xcheck``, ``make review``, ``make interface`` and
``make bench-bad`` passed on the fixed RTL.

4 What was not checked
----------------------

* Sign-off's bench, coverage, mutant and gate-level checks do not run the
  three new runs, because of the limit of twelve runs.
* The aggressor overflow at a shift of 13 is not reached by any vector. It
  needs an update term of 4,096 or more, which needs an FFE output far from
  the training symbol in the preamble. The largest aggressor term is 56 in
  the workload run, 58 in the convergence run and 57 in the new runs, and
  the old RTL gives the specified words at a shift of 13 in all three runs.
* Synthesis, equivalence and the layout flow were not run on b6edfc0.
* The reconstruction check at shifts 15 to 17 is one uncommitted run. At
  sh = 15 and above the 16-bit saturation after the half step turns a
  positive error of 2^15 - 2^(sh-1) or more into 0, so the rounding is
  one-sided there. This is what section 6 specifies, and the RTL and the
  model agree on it. It needs a target more than about 2,048 q from the
  estimate.
