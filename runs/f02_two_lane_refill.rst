.. ===========================================================================
.. f02_two_lane_refill.rst : queue refills of two lanes on one table
.. ===========================================================================

F02: queue refills of two lanes on one descriptor table
=======================================================

The interface specification, section 3.4, gives each lane one refill every
two cycles, and its bounds for a start behind late descriptors rest on that
rate. With ``LANES`` = 2 the scheduler serves all eight queues from one
prefetch engine at one descriptor every two cycles, so a lane gets half the
stated rate whenever both lanes refill together. The new refill bench
(``make refill``, commit 7aa5514) shows the loss. This record also shows
that the rate cannot be reached on one single-port table, so no RTL change
was committed and the two-lane run stays a failing case.

1 Cause
-------

The descriptor table is one ``cci_sram_1p`` (256 words of 32 bits) with one
access per cycle, and a descriptor is two words. The port can therefore
deliver at most one descriptor every two cycles to the whole block,
however the fetches are arranged. One descriptor every two cycles for each
of two lanes needs two reads per cycle, twice what the port gives.

The two cases of the bench make the shortfall concrete:

* Pair case. Each queue holds two descriptors of frame 0 with starts 410
  and 411, both late at count 0 of frame 1, and behind them a start at
  count 3 (``vlen`` 128). With one lane the four heads take 8 reads, which
  fit before count 3 of the last carrier. With two lanes the eight heads
  take 16 reads, and only five of the eight heads arrive in time.
* Full case. Each queue holds 18 descriptors of frame 0 beyond its end, and
  a start at count 60 (``vlen`` 200) is sent at frame 1. Each lane must read
  68 descriptors (136 words) before its last start, and the link must write
  the eight new descriptors (16 words). The two lanes need 288 port cycles,
  while count 60 of the last carrier comes 243 cycles after count 0 of the
  first.

Per-lane prefetch engines that take turns on the one port keep the same
total rate, so they cannot mend the fault. A run of that arrangement lost
more starts than the present engine (table below), because the two words of
a descriptor are then read two cycles apart and each head arrives later.

2 Runs
------

The runs were made at commit 7aa5514, whose scheduler is that of f8f5da4.
The prototypes are throw-away copies in ``build/proto`` and are not
committed. The per-lane engine copy adds a gap state to the fetch, so that
lane l reads only in cycles of its own parity. The per-lane table copy
places one ``LANES`` = 1 scheduler for each lane behind a link demultiplexer
that routes word 0 by its lane bit and word 1 after it.

The following table lists the runs.

=====  =====================================  =========  ==================================================
Run    RTL                                    Top        Outcome
=====  =====================================  =========  ==================================================
F02a   7aa5514                                one lane   pass, every start kept (8 and 72 late)
F02b   7aa5514                                two lanes  fail: 3 of 8 starts at count 3 and 8 of 8 at
                                                         count 60 lost
F02c   copy, one engine per lane, lanes       two lanes  fail: 4 of 8 at count 3 and 8 of 8 at count 60
       alternating on the one port                       lost
F02d   copy, one table and one engine per     two lanes  pass, every start kept (16 and 144 late)
       lane
F02e   copy with one read every other cycle   one lane   fail: 2 of 4 at count 3 and 4 of 4 at count 60
       (a fetch every four cycles)                       lost
=====  =====================================  =========  ==================================================

F02e gives the one-lane top a bad input, a scheduler at half the rate, and
shows that its checks fail on it. F02d shows that the bench's expected
counts are met once each lane has a port of its own.

The counts before and after are compared below.

=========================  =============  ===============  ===============
Figure, two lanes          f8f5da4        Engine per lane  Table per lane
=========================  =============  ===============  ===============
Pair, starts kept          5 of 8         4 of 8           8 of 8
Pair, ``LATE_COUNT``       19 (16 due)    20               16
Full, starts kept          0 of 8         0 of 8           8 of 8
Full, ``LATE_COUNT``       152 (144 due)  152              144
=========================  =============  ===============  ===============

Lines from the logs:

.. code-block:: text

   F02a  pair: 1 lane(s), 8 late descriptors, every start kept
         full: 1 lane(s), 72 late descriptors, every start kept
         REFILL PASS 1 lane(s)
   F02b  REFILL FAIL pair: lane 0 carrier 3 gives 0 of 64 soft words and 0 last words
         REFILL FAIL pair: lane 1 carrier 2 gives 0 of 64 soft words and 0 last words
         REFILL FAIL pair: lane 1 carrier 3 gives 0 of 64 soft words and 0 last words
         REFILL FAIL pair: LATE_COUNT reads 19, expected 16
         REFILL FAIL full: lane 0 carrier 0 gives 0 of 136 soft words and 0 last words
         (and the other seven carriers)
         REFILL FAIL full: LATE_COUNT reads 152, expected 144
         REFILL FAIL 2 lane(s), 13 errors
   F02c  REFILL FAIL pair: LATE_COUNT reads 20, expected 16
         REFILL FAIL full: LATE_COUNT reads 152, expected 144
         REFILL FAIL 2 lane(s), 14 errors
   F02d  pair: 2 lane(s), 16 late descriptors, every start kept
         full: 2 lane(s), 144 late descriptors, every start kept
         REFILL PASS 2 lane(s)
   F02e  REFILL FAIL pair: LATE_COUNT reads 10, expected 8
         REFILL FAIL full: LATE_COUNT reads 76, expected 72
         REFILL FAIL 1 lane(s), 8 errors

Each run takes about one second in the simulator. The runs were started as
follows, from the worktree's root, with the options of the project's own
simulation (``SIM_OPTIONS``).

.. code-block:: text

   F02a  make refill (one_lane.log)
   F02b  make refill (two_lanes.log)
   F02c  the simulator, seed 1, top cci_refill_two_lanes_tb, -f build/proto/alt/files.f,
         tb/cci_refill_tb.sv
   F02d  the same with -f build/proto/split/files.f
   F02e  the same as F02c with top cci_refill_tb

3 Result and what was not checked
---------------------------------

The scheduler was left unchanged. From 7aa5514 to release 1.3 the
two-lane run failed and stayed in as a listed miss: ``make refill`` required
the one-lane run to pass, and accepted the two-lane failure only while
``signoff/pending`` listed it (``cci_refill_two_lanes``). The design review lists the case as G2 and G10. At 7aa5514 the
interface cases and their bad case, the review bench and the four-state
check pass, and so do sign-off's lock, design and bench checks (16 of 16
bench items, ``bench_throughput_msym_s`` = 160). The built block
has one lane, where the bench passes. A mend needs a second port for the
second lane, for example one table and one prefetch engine per lane as in
F02d, which adds one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` at ``LANES`` = 2
(0.0495 mm2, 128 of its 256 words used) and leaves ``LANES`` = 1 as it is.
That departs from the single descriptor table of the design specification,
section 9. The other way is to state in the interface specification,
section 3.4, that at ``LANES`` = 2 the rate is shared by both lanes, with
bounds for that case.

The interface specification, section 3.4, now takes that way: the rate is
the block's and a third column gives the two-lane bounds. Run record F04
checks them with the same bench, which no longer fails.

The following were not checked:

* The prototypes of F02c and F02d ran the refill bench only, not the
  interface cases, the review bench or sign-off's bench.
* The refill bench runs both lanes in one carrier order and one descriptor
  order. The pair case lost lane 0 carrier 3 and lane 1 carriers 2 and 3,
  and another descriptor order can lose other carriers.
* The bounds of section 3.4 for one lane were not swept again here.
