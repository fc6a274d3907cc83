.. ===========================================================================
.. f04_refill_bounds.rst : refill bounds of the block's shared table
.. ===========================================================================

F04: refill bounds with the table's rate shared by the block
============================================================

The interface specification, section 3.4, gives the descriptor table's rate,
one descriptor every two cycles, to all queues of the block, and its bound
table has three columns: one queue refilling alone, the four queues of one
lane refilling together, and the eight queues of two lanes refilling
together. The RTL is that of release 1.3 (no change). This record gives the
runs that check the bounds and the runs that measure how close they are.
Record F02 gives the cause: a descriptor is two words of the one
single-port 256x32 table, so the port serves one descriptor every two
cycles to the whole block.

1 Bench
-------

``tb/cci_refill_tb.sv`` (commit fb1ce2f; the probe mode from commit 0b15773)
runs, from a core reset each, the following cases with a frame 0 of 100
words. The k late descriptors of the queue under test are of frame 0 with
starts beyond its end, so they are late at count 0 of frame 1 (w = 0), and
its start lies behind them at the bound. Every frame 1 descriptor of the
plan must give its whole burst (64-QAM, ``vlen`` 128, 64 soft words),
``LATE_COUNT`` must equal the number of frame 0 descriptors,
``INVALID_COUNT`` must stay 0.

=======  ===========================================================
Case     Plan
=======  ===========================================================
alone    only the queue under test has descriptors (column 1)
lane     the other three queues of its lane each lose two and refill
         two (frame 1 starts 40 and 180); the other lane has none
         (column 2)
block    every other queue of the block loses two and refills two
         (column 3, two lanes only)
burst    k = 2 at w + 2; every other queue of the block starts a burst
         at count 0 and refills one (the sentence after the table)
pair     every queue of the block loses two, with a start at the same
         offset behind them (the worked example; the checking run has
         it with frames of 400 words)
full     every queue holds 18 late descriptors; the new start is sent
         at frame 1 and lies at count 60 with one lane and 120 with
         two (frames of 400 words)
=======  ===========================================================

Each case runs in several orders. Order 0 is the plain rotation 0, 1, 2, 3
in both lanes, in phase, with queue 0 under test. Each further order draws,
from a fixed seed, a carrier order for each lane, a phase of 0 to 3 cycles
between the lanes' rotations, and the queue under test. Frames start on the
four words of one rotation of each lane. The other refilling queues lose
two descriptors each, the most that the columns allow them.

2 Runs
------

=====  ====================================  ==========================================
Run    What                                  Result
=====  ====================================  ==========================================
F04a   ``make refill``, one-lane top, eight  REFILL PASS, 74 cases: every start kept
       orders a case                         at the bound of columns 1 and 2, burst,
                                             pair at w+3, full at count 60 (12 s)
F04b   ``make refill``, two-lane top         REFILL PASS, 106 cases: every start kept
                                             at the bound of columns 1, 2 and 3, burst,
                                             pair at w+5, full at count 120 (32 s)
F04c   ``make refill-bad``, rate: a copy of  REFILL FAIL, 51 errors: alone k=3 kept in
       the scheduler that starts a fetch     0 of 8 orders, lane k=4 in 3, block k=2
       only from idle (one fetch every       in 7, k=3 in 2, k=4 in 4, pair lost; full
       three cycles), two-lane top           at count 120 still kept
F04d   ``make refill-bad``, head: a copy     REFILL FAIL, 4 errors: burst kept in 6 of
       without the priority of a queue       8 orders; every other case passes
       without a head, one-lane top
F04e   ``make refill-measure``: earliest     table below; nine runs of one thread side
       kept start of each case over 48       by side, about 9 minutes
       orders, offsets 0 to 16
F04f   ``make refill-probe``: eight bounds   every start kept at its bound; each bound
       in 500 more orders each, one word     needed in some orders (second table);
       before the bound and, where lost, at  eight runs side by side, about 8 minutes
       the bound
F04g   the probe of column 3 at k = 3 on     REFILL FAIL as required: in 40 orders the
       F04c's scheduler copy (40 orders)     start at w+7 lost in 11 (22 errors)
=====  ====================================  ==========================================

The measuring run gives, for each case, the earliest start that is kept in
order 0 and the latest of these over the 48 orders drawn, against the
bound of section 3.4.

=========  ===  ===========  ============  ===========  ============  =======
Case       k    One lane:    One lane:     Two lanes:   Two lanes:    Bound
                order 0      latest        order 0      latest
=========  ===  ===========  ============  ===========  ============  =======
alone      1    w            w             w            w             w
alone      2    w + 2        w + 2         w + 2        w + 2         w + 2
alone      3    w + 2        w + 2         w + 2        w + 2         w + 2
alone      4    w + 4        w + 4         w + 4        w + 4         w + 4
lane       1    w            w             w            w             w
lane       2    w + 2        w + 3         w + 2        w + 3         w + 3
lane       3    w + 4        w + 5         w + 4        w + 5         w + 5
lane       4    w + 6        w + 6         w + 6        w + 6         w + 6
block      1    -            -             w            w             w
block      2    -            -             w + 2        w + 5         w + 5
block      3    -            -             w + 5        w + 6         w + 7
block      4    -            -             w + 7        w + 9         w + 9
burst      2    w + 2        w + 2         w + 2        w + 2         w + 2
pair       2    w + 3        w + 3         w + 5        w + 5         w + 3, w + 5
=========  ===  ===========  ============  ===========  ============  =======

Every bound is reached by some order drawn, except column 3 at k = 3,
where none of these 48 orders needed more than w + 6. A second lane that
refills nothing changes neither column 1 nor column 2, as section 3.4
states.

The probe (F04f, ``+order_seed=7``, orders 1 to 500 of that stream) then
ran each bound below in 500 more orders: a start one word before the bound,
and where that start was lost, a start at the bound. Every start at a bound
was kept, and every bound was needed in some orders, column 3 at k = 3
among them (w + 7 in 10 of 500). A first probe of that bound alone, in four
streams of 250 orders (seeds 11, 22, 33 and 44, not committed as a target),
needed w + 7 in 28 of 1,000 orders and kept every start there.

=========  ===  =========  ====================  ===================
Top        k    Case       Kept one word before  Kept at the bound
=========  ===  =========  ====================  ===================
one lane   2    lane       366 of 500 (w + 2)    134 of 134 (w + 3)
one lane   3    lane       366 of 500 (w + 4)    134 of 134 (w + 5)
one lane   4    lane       265 of 500 (w + 5)    235 of 235 (w + 6)
one lane   2    burst      0 of 500 (w + 1)      500 of 500 (w + 2)
two lanes  2    block      490 of 500 (w + 4)    10 of 10 (w + 5)
two lanes  3    block      490 of 500 (w + 6)    10 of 10 (w + 7)
two lanes  4    block      490 of 500 (w + 8)    10 of 10 (w + 9)
two lanes  2    burst      0 of 500 (w + 1)      500 of 500 (w + 2)
=========  ===  =========  ====================  ===================

The probe's failure path was seen once on the scheduler copy of F04c
(F04g).

The worked example with all eight queues losing two descriptors keeps
every start from w + 5 in every order drawn. At w + 3, five of the eight
starts were kept in order 0 (record F02, run F02b, at commit 7aa5514 with
the same scheduler), so a start at w + 3 or w + 4 is kept on some carriers
and not on others.

3 What was not checked
----------------------

* The orders are drawn, eight a case in CI, 48 in the measuring run and
  500 a bound in the probe, not enumerated. The probe covers eight of the
  bounds; columns 1 and 2 of the two-lane top and column 1 of the one-lane
  top rest on the 48 orders of the measuring run.
* k is at most 4, and the other refilling queues lose exactly two
  descriptors each; fewer losses load the table less.
* The full-queue case places its start well beyond the refill time: the
  scheduler with one fetch every three cycles still keeps it (F04c). It
  checks that starts behind full queues are kept, not the rate.
* The runs use the RTL with ``LANES`` = 1 and 2 in the simulator; the built
  block has one lane, and no two-lane netlist exists.
