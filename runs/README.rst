.. ===========================================================================
.. README.rst : table of the cci layout and verification runs
.. ===========================================================================

Runs
====

1. Run table
------------

Each row is one run of the flow on the full-size design, with ``LANES`` = 2
up to R09 and ``LANES`` = 1 from R10. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and 0.2 ns setup uncertainty, on the flow's own
nominal extraction; hold is at the fast corner from R11 on and at the slow
corner before. Ovfl counts congested gcell edges at global route. A dash
means that the stage was not reached, so the figure does not exist.

=====  ===========  ==================  =========  ==========  ========  ========  =====  ===========  ===========
Run    Commit       Stage reached       Cells      WNS (ns)    TNS (ns)  Hold      Ovfl   Router DRC   Std area
=====  ===========  ==================  =========  ==========  ========  ========  =====  ===========  ===========
R01    before       synthesis           459,379    -6.2 est.   -         -         -      -            5.88 mm2
       107770a
R02    before       floorplan, plan     418,655    -2.94 est.  -         -         -      -            5.46 mm2
       107770a      outline
R03    107770a      placement, no       303,379    -4.388      -986.5    -         -      -            4.43 mm2
                    setup repair
R04    dc65b2c      placement with      326,487    -0.022      -0.030    -         -      -            4.64 mm2
                    setup repair
R05    dc65b2c      scan stitching      327,340    -0.373      -15.7     -         -      -            -
R06    dc65b2c      clock tree          334,465    -0.237      -5.89     -         -      -            -
R07    dc65b2c      global route        334,465    -1.995      -53.5     -0.895    630    -            4.75 mm2
R08g   9293626      global route with   339,428    -2.667      -68.0     +0.097    2,326  -            -
                    repair
R09    98f392d      placement (CI on a  327,453    +0.174      0.000     -         -      -            4.65 mm2
                    clean checkout)
R10b   bee4b9d      placement, one      163,234    +0.160      0.000     -         188    -            2.33 mm2
       (trial       lane, one-column
       flow)        bank
R11    bee4b9d      routed and          165,969    -0.026      -0.19     +0.036    411    0            2.38 mm2
       (trial       repaired
       flow)
R12    850455d      routed and          165,998    +0.104      0.000     +0.050    18     0            2.35 mm2
                    repaired
R13    dc492d7      routed and          164,267    +0.250      0.000     +0.037    19     0            2.35 mm2
                    repaired, frozen
                    outline
R13s   dc492d7      second outline,     164,354    +0.153      0.000     +0.067    103    0            2.33 mm2
                    routed and
                    repaired
R14    5e1590d      routed and          164,267    +0.344      0.000     +0.037    19     0            2.35 mm2
                    repaired, repair
                    aimed 0.3 ns high
R14s   5e1590d      second outline,     166,412    +0.363      0.000     +0.069    103    0            2.38 mm2
                    as R14
R14k   4bfd589      trial on 850455d    -          +0.328      0.000     +0.057    -      0            -
       (trial       RTL: no logic
       flow)        rebuilding, hold
                    margin 60 ps
R14ks  4bfd589      second outline,     -          +0.329      0.000     +0.071    -      0            -
       (trial       as R14k, chains of
       flow)        the first
R15    efc67e7      routed and          171,573    +0.378      0.000     +0.075    14     0            2.43 mm2
                    repaired, review
                    fixes
R15s   efc67e7      second outline,     173,154    +0.351      0.000     +0.067    368    0            2.44 mm2
                    as R15
R16    b14b970      routed and          161,601    +0.305      0.000     +0.078    4      0            2.36 mm2
                    repaired, F1, C13,
                    area recovery
R16s   b14b970      second outline,     162,329    +0.290      0.000     +0.078    236    0            2.37 mm2
                    as R16
R17    1870484      ECO of release      166,210    +0.235      0.000     +0.056    -      0            2.43 mm2
                    1.2 on R16 (E01)
R17s   1870484      ECO on R16s         166,587    -2.540      -91.770   +0.078    -      0            2.44 mm2
R18    25dd5ee      routed and          164,130    +0.308      0.000     +0.071    90     0            2.42 mm2
                    repaired, release
                    1.3 RTL, 5 um
                    margin
R18s   25dd5ee      second outline,     169,329    +0.280      0.000     +0.110    290    0            2.47 mm2
                    as R18
=====  ===========  ==================  =========  ==========  ========  ========  =====  ===========  ===========

The verification runs are listed below. The names E01 to E03 stand for two
series: the early and equivalence runs up to release 1.1, and the passes of
the release 1.2 ECO (from E01 at commit 1870484 on); the commit tells them
apart, and the ECO records in section 2 name the ECO passes. F01 likewise
names a frozen check of release 1.1 (efc67e7) and the FFE rounding runs of
release 1.3 (b6edfc0).

=====  ===========  ==========================================  ===========================================
Run    Commit       Check                                       Outcome
=====  ===========  ==========================================  ===========================================
B01    107770a      bench, eleven runs, simulator               8 pass; modulations, convergence, workload
                                                                fail on sign errors
B02    dc65b2c      sign-off lock, design, bench                pass, 15 of 15 items,
                                                                ``bench_throughput_msym_s`` = 320
M01    dc65b2c      sign-off mutants                            16 of 30 caught (bar 26), control 15 of 20
                                                                (bar 14)
M02    b69ca67      sign-off mutants, clean checkout (CI)       18 of 30 caught (bar 26), control 16 of 20
                                                                (bar 14); whole CI run 14.5 minutes
E02    dc65b2c      equivalence, R04 placed netlist to RTL      equivalent (exit 0), 93 s
E03    98f392d      equivalence, R09 placed netlist to RTL      no answer (exit 2) after 840 s, and again
                                                                with a 1,800 s budget: 81 points of the
                                                                victim feedback sum undecided
E01    dc65b2c      sign-off early on the R04 placement         partial: lock, sdc, constrained and
                                                                exceptions pass
E04    5cdb9f2      equivalence, R13 final netlist to RTL in    equivalent (exit 0): RTL to synthesis 38 s,
                    two steps                                   synthesis to layout 2 s; bad copy exit 1
V01    5cdb9f2      scan shift simulation, R13 final netlist    pass, 16 chains (15 x 988 or 989 flops,
                                                                1 x 73); chain 6 cut is rejected
V02    5cdb9f2      strict antenna deck on the R13 GDS          pass, no gate over a ratio of 220 and none
                                                                over 200 (35.5 min)
S01    b8a882d      whole sign-off, R12, extra DRC rules        fail: setup -0.048 ns, 3 scan_in ports
                                                                without buffer, mutants run error; drc
                                                                and lvs pass
S02    5cdb9f2      whole sign-off, R13                         fail on record only; mutants and goals
                                                                open; all else passes
S03    5cdb9f2      whole sign-off, R13, --record               killed by the system for memory after
                                                                11 minutes, while S04 ran beside it
S04    5cdb9f2      whole sign-off, second outline R13s,        fail: setup -0.097 ns on a scheduler path;
                    --record                                    mutants judged before the pending row
                                                                named the second outline
S05    5e1590d      whole sign-off, R14, --record               fail on rtl only (1,259 registers left
                                                                unmatched, listed as a fault of the
                                                                command); mutants and goals open;
                                                                setup +0.186 ns, hold +0.032 ns
S06    5e1590d      whole sign-off, second outline R14s,        as S05 (1,265 registers); setup
                    --record                                    +0.188 ns, hold +0.069 ns
S07    5e1590d      rtl check alone on R14, nothing else        fail, the same 1,259 registers and 46
                    running                                     macro inputs as in S05, so the result
                                                                does not follow the machine's load
S08    d274b5b      rtl check alone, element names of array     fail, 1,259 registers and 46 macro inputs;
                    bits                                        5,940 RTL bits and 5,896 flops unpaired
S09    d274b5b      rtl check alone, flat names of array bits   pass, 7 of 7 items (717 s)
                    (synthesis change of 489f302)
B03    efc67e7      sign-off lock, design, bench, coverage      pass; every soft word of 12 runs equal to
                                                                the bit-exact model (53,739 words)
M03    efc67e7      sign-off mutants                            26 of 30 caught (bar 26), control 17 of 20
E05    efc67e7      equivalence, R15 final netlist to RTL       equivalent (exit 0): 39 s and 2 s
V04    efc67e7      views and view check, R15                   pass; inputs within 0.008 ns of flat
                                                                timing, outputs up to 0.166 ns lower
V04s   efc67e7      views and view check, R15s                  pass; inputs within 0.003 ns, outputs up
                                                                to 0.148 ns lower
V05    efc67e7      scan shift simulation, R15 final netlist    pass, 16 chains (15 x 1,015 or 1,016
                                                                flops, 1 x 73)
F01    efc67e7      frozen check alone, R15s against R15        pass, 3 of 3 items (ports, pin order,
                                                                logic)
S10    efc67e7      whole sign-off, R15, --record               SIGNOFF PASS, 29 checks; setup +0.230 ns,
                                                                hold +0.068 ns, IR 0.181% (263.0 mW)
S11    efc67e7      whole sign-off, second outline R15s,        SIGNOFF PASS, 30 checks (frozen included);
                                                                setup +0.208 ns, hold +0.066 ns, IR
                                                                0.188% (269.7 mW)
                    --record
S12    bfe2f8c      make signoff from a clean checkout:         SIGNOFF PASS, figures equal to S10 but for
                    both outlines built, own checks, whole      the bench's simulation time; own checks
                    sign-off of the first outline               pass (utilization open)
S13    bfe2f8c      the same run's second-outline sign-off,     killed for memory beside the release
                    then its command again alone                checks; again alone: SIGNOFF PASS, figures
                                                                equal to S11 but for simulation time
V06    efc67e7      strict antenna deck on the R15 GDS          pass, no gate over a ratio of 200
                                                                (35.1 min)
V06s   efc67e7      strict antenna deck on the R15s GDS         pass, no gate over a ratio of 200
                                                                (37.3 min)
D01    efc67e7      kit's whole DRC deck with extra rules on    fail: 512 metal1_pin_Offgrid (off-grid
                    the R15 GDS (make check-drc-extra)          Metal1 pin shapes), 6 M2.c1; 137 min
D01s   efc67e7      the same on R15s                            fail, the same 512 and 6; 118 min
C01    5cdb9f2      CI on a clean checkout                      pass, 10.5 minutes
C02    bfe2f8c      CI on a clean checkout (make ci, with the   pass, 13.3 minutes
                    views and the review bench)
C03    b14b970      CI on a clean checkout (make ci)            pass, 17.6 minutes, beside S15
B04    b14b970      bench, twelve runs in Verilator, with the   pass, 56,730 words equal to the model; mac
                    refill case F1 and the +-400 bursts         with the former scheduler fails (burst 34)
M04    b14b970      the seven survivors of M03, each applied    none caught by the twelve runs; 7, 10, 19,
                    by hand to a copy of the RTL                93 not visible at a port, 101, 111
                                                                equivalent, 30 needs a bench change
D02    87f20fd      kit's whole DRC deck on the R15 macros      fail: 512 metal1_pin_Offgrid, 4 M2.c1,
                    alone, as placed (make check-drc-macros)    all in the kit's SRAM cells; 6.5 min
E06    b14b970      equivalence, R16 final netlist to RTL       equivalent (exit 0): 97 s and 16 s
V07    b14b970      views and view check, R16                   pass; inputs within 0.002 ns of flat
                                                                timing, outputs up to 0.103 ns lower
V07s   b14b970      views and view check, R16s                  pass; inputs within 0.003 ns, outputs up
                                                                to 0.143 ns lower
V08    b14b970      scan shift simulation and four-state reset  pass, 16 chains (15 x 1,016 or 1,017
                    check, R16 final netlist                    flops, 1 x 73); reset check pass
S14    b14b970      whole sign-off, R16, --record               SIGNOFF PASS, 29 checks; setup +0.215 ns,
                                                                hold +0.072 ns, IR 0.239% (258.8 mW)
S15    b14b970      whole sign-off, second outline R16s,        SIGNOFF PASS, 30 checks (frozen included);
                                                                setup +0.153 ns, hold +0.073 ns, IR
                                                                0.232% (267.1 mW); a first attempt was
                                                                killed for memory beside D03 and D03s
                    --record
D03    b14b970      kit's whole DRC deck with extra rules on    not finished: stopped after 3 h 17 min in
                    the R16 GDS (make check-drc-extra)          the extra-rule deck, for the ECO runs
D03s   b14b970      the same on R16s                            not finished, as D03
V09    b14b970      strict antenna deck on the R16 GDS          pass, no gate over a ratio of 200
                                                                (44.2 min, beside three other checks)
V09s   b14b970      strict antenna deck on the R16s GDS         pass, no gate over a ratio of 200
                                                                (44.8 min)
M05    736a06a      model runs choosing the fix of case C14     38 of 96 lost before, 0 after; 1,600
                    (eco/model.patch)                           uniform bursts 584 -> 1 lost
V10    e37301e      views' SPEF by OpenROAD against sign-off's  0.000% in total, 0.001% a net at most
                    extraction, R16                             (the router's extraction: +3.4%)
E07    58c1a40      equivalence of the R16 final netlist with   equivalent (59 s and 2 s); its bad case,
                    test_mode at 1 (make equiv-test-mode)       bypass tied off, fails (exit 1)
B05    736a06a      sign-off bench, coverage and mutants on     pass: 12 runs word for word, 99.79% /
                    the patched sources                         99.50%, 27/30, 18/20 (mutant 30 caught)
E01    1870484      ECO of release 1.2 on R16 and R16s (make    cci_eco1: setup +0.235 ns, hold +0.056 ns
                    eco1, make strip-eco1)                      (flow), router DRC 0; cci_strip_eco1:
                                                                setup -2.540 ns (flow)
S16    1870484      whole sign-off, cci_eco1, --record          FAIL: equiv (80 registers undecided) and
                                                                clocks (slew 178.9 ps); 28 passed; setup
                                                                +0.065 ns, hold +0.011 ns, IR 0.239%
S17    1870484      whole sign-off, cci_strip_eco1, --record    FAIL: equiv (80 registers undecided),
                                                                clocks (slew 476.5 ps), setup -3.090 ns
                                                                open; 27 passed; hold +0.073 ns
V11    1870484      views and view check, cci_eco1 (make views  pass; inputs within 0.004 ns of flat
                    check-views BUILD_DIR=build/cci_eco1)       timing, outputs up to 0.091 ns lower
V12    1870484      strict antenna deck on the cci_eco1 GDS     pass, no gate over a ratio of 200
                                                                (43.0 min)
C04    9947a71      CI on a clean checkout (make ci with the    pass, 28.2 minutes, beside S16
                    first ECO level)
C05    1870484      CI on a clean checkout                      pass, 30.4 minutes, beside S16 and S17
E02    3bde933      second pass of the ECO (make eco1, make     cci_eco1: setup -0.045 ns, hold +0.080 ns
                    strip-eco1), after trials in build/trial    (flow); cci_strip_eco1: setup -0.278 ns;
                                                                router DRC 0 on both
S19    3bde933      whole sign-off, cci_strip_eco1, --record    FAIL: setup -0.617 ns (open), recovery
                                                                -0.032 ns, clock slew 287.6 ps; equiv 81
                                                                undecided (open); 27 passed; hold +0.073
S18    3bde933      whole sign-off, cci_eco1, --record          OPEN: setup -0.175 ns and equiv 80
                                                                undecided, both listed; 28 passed; clock
                                                                slew 64.4 ps, hold +0.057 ns, IR 0.239%
C06    e113be7      CI on a clean checkout (make ci with the    pass, 27.7 minutes, beside S18
                    cone and except checks)
V13    3bde933      views and view check, cci_eco1              pass; inputs within 0.004 ns of flat
                                                                timing, outputs up to 0.153 ns lower
V13s   3bde933      views and view check, cci_strip_eco1        pass; inputs within 0.004 ns of flat
                                                                timing, outputs up to 0.132 ns lower
V14    3bde933      strict antenna deck on the cci_eco1 GDS     pass, no gate over a ratio of 200
                                                                (38.1 min, two threads, beside D04)
V14s   3bde933      strict antenna deck on the cci_strip_eco1   pass, no gate over a ratio of 200
                    GDS                                         (41.0 min, two threads, beside D04)
D04    3bde933      kit's whole DRC deck with extra rules on    fail: 512 metal1_pin_Offgrid and 6 M2.c1,
                    the cci_eco1 GDS (14 parts)                 the kit SRAM markers of D01; 156.9 min
D04s   3bde933      the same on the cci_strip_eco1 GDS (12      not finished: the same 37 groups, 512
                    parts)                                      metal1_pin_Offgrid only; extra-rule table
                                                                stopped unfinished
C07    b37c08c      CI on a clean checkout                      pass, 29.3 minutes, beside D04 and D04s
S20    d17e74c+     whole sign-off, cci_eco1, --record, on a    FAIL only on a pending row that no longer
                    trial build of the third pass (skew and     applied (equiv); equiv pass (480 s),
                    repair on the nominal file)                 setup -0.197 ns, hold +0.077 ns; not a
                                                                release run
E03    e0fa7d8      third pass of the ECO (make eco1, make      on sign-off's parasitics in the flow:
                    strip-eco1 on a rebuilt machine), after     cci_eco1 setup +0.052 ns, hold +0.075 ns;
                    trials in build/trial                       cci_strip_eco1 +0.029 ns, +0.074 ns;
                                                                router DRC 0 on both
S21    e0fa7d8      whole sign-off, cci_eco1, --record          SIGNOFF PASS, 30 checks; setup +0.053
                                                                ns, hold +0.077 ns, IR 0.239%, power
                                                                275.8 mW, frozen pass (14,819 excepted)
S22    e0fa7d8      whole sign-off, cci_strip_eco1, --record    SIGNOFF PASS, 30 checks; setup +0.030
                                                                ns, hold +0.073 ns, IR 0.234%, power
                                                                284.6 mW, frozen pass (14,941 excepted)
E08    37969b0      own two-step proofs of both ECO netlists    equivalent: eco1 75 s and 21 s, strip
                    against the patched RTL, and with           88 s and 24 s; test mode 133 s and 26 s,
                    test_mode at 1 (make eco1-equiv, ...)       79 s and 21 s
V16    e0fa7d8      views and view check, cci_eco1              pass; inputs within 0.004 ns of flat
                                                                timing, outputs up to 0.154 ns lower
V16s   e0fa7d8      views and view check, cci_strip_eco1        pass; inputs within 0.004 ns of flat
                                                                timing, outputs up to 0.154 ns lower
V15    e0fa7d8      strict antenna deck on the cci_eco1 GDS     pass, no gate over a ratio of 200
                                                                (58.6 min, two threads, beside C08)
V15s   e0fa7d8      strict antenna deck on the cci_strip_eco1   pass, no gate over a ratio of 200
                    GDS                                         (63.1 min, two threads, beside C08)
C08    0cc1c7f      CI on a clean checkout (make ci with the    pass, 54.7 minutes, beside V15, V15s,
                    ECO's extraction rounds and eco1-equiv)     V16, V16s and E08; its cci_eco1
                                                                final.def equals the local build
M06    cb37793      trace of the model burst still lost (seed   not a model fault: NCO ends the preamble
                    6043), patched model in a throw-away copy   20.8 units a symbol high and the victim
                    (record M05, section M06)                   loop must pull in 34.8 units on data; a
                                                                section 7 change loses 0 of 1,600 on the
                                                                model, not in release 1.2
M07u   cb37793      mutant 102 against the unit, 400,000        equal in every cycle; control copy fails
                    random cycles, acq compared in every cycle  (367,677 cycles differ)
                    (record M07)
M07b   cb37793      the twelve ECO bench runs on a copy with    12 of 12 pass, acq traces equal to the
                    mutant 102                                  unmutated run's; control fails 12 of 12
M07f   cb37793      formal miter of the unit with mutant 102    factors equal wherever valid (proved);
                    (k-induction, depth 12)                     products and results argued; mutant 102
                                                                equivalent
I1     ea38f9e      interface cases of review case E7 on the    pass: 72 and 144 late descriptors all
                    patched RTL (make eco-interface, eco-       counted, STATUS clear and step-write
                    interface-bad)                              outcomes as stated; bad case fails (1
                                                                error)
K01    176ed38      clock arrivals of cci_eco1 against R16      every register 0.022 ns later or more, the
                    (make eco1-clock-shift)                     changed unit 0.176 ns (median); spread
                                                                without the 80 useful-skew registers 0.295
                                                                ns
K01s   176ed38      the same, cci_strip_eco1 against R16s       changed unit 0.050 ns later (median);
                                                                spread without the 65 useful-skew registers
                                                                0.393 ns
A01    098820f      added area of cci_eco1 by origin and setup  248,469 um2 added, 149,024 removed; patch
                    slack (make eco1-area)                      and repair logic with over 0.5 ns of slack
                                                                43,471 um2
A01s   098820f      the same, cci_strip_eco1                    254,704 um2 added, 153,362 removed; logic
                                                                with over 0.5 ns of slack 42,624 um2
D06    10d79fe      kit's whole DRC deck on the R16 macros      512 metal1_pin_Offgrid and 4 M2.c1, all in
                    alone, as placed (make check-drc-macros),   the kit's SRAM cells; 12.1 min
                    the reference of drc-compare
D06s   10d79fe      the same on the R16s macros                 the same 512 and 4; 14.2 min
C09    f3446df      CI on a clean checkout (make -j3 --output-  pass, 53.0 minutes, beside D05 and D05s;
                    sync=target ci)                             cci_eco1 final.def equals the local build
                                                                (cae3cfc0...)
D05    e0fa7d8      kit's whole DRC deck with extra rules on    fail on kit markers only: 512
                    the cci_eco1 GDS (make check-drc-extra, 6   metal1_pin_Offgrid and 6 M2.c1, all 518
                    parts), compared (make eco1-drc-compare)    matched with D06's places; 285.3 min
D05s   e0fa7d8      the same on the cci_strip_eco1 GDS,         the same 512 and 6, all matched; 271.5 min
                    compared with D06s
D07    b14b970      kit's whole DRC deck with extra rules on    main deck: 512 metal1_pin_Offgrid, all
                    the R16 GDS (rebuilt, 6 parts)              matched with D06; extra-rule table still
                                                                running at landing
D07s   b14b970      the same on the R16s GDS (4 parts)          main deck: the same 512, all matched with
                                                                D06s; stopped in the extra-rule table after
                                                                75 min, for memory
C10    20a1a88      CI on a clean checkout (make -j3 --output-  pass, 35.3 minutes, beside D07's extra-rule
                    sync=target ci, with drc-compare-bad)       table only; cci_eco1 final.def equals the
                                                                local build (cae3cfc0...)
F02a   7aa5514      refill bench, one lane (make refill)        pass, every start kept (8 and 72 late)
F02b   7aa5514      refill bench, two lanes (make refill)       fail: 3 of 8 starts at count 3 and 8 of 8
                                                                at count 60 lost; both lanes share one
                                                                refill every two cycles
F02c   7aa5514      the same on a copy with one engine per      fail: 4 of 8 and 8 of 8 lost, the port's
                    lane, lanes alternating on the one port     total rate is unchanged
F02d   7aa5514      the same on a copy with one table and one   pass, every start kept (16 and 144 late)
                    engine per lane
F02e   7aa5514      one-lane refill bench on a copy that        fail: 2 of 4 and 4 of 4 lost
                    fetches every four cycles
F01    b6edfc0      bench runs ffe_shift_1 to 3 on the RTL      before: 552, 382 and 569 of 631 words
                    before and after the rounding fix           differ; after: all equal to the model
F03    8528cdf      reset-path listing of the elaborated RTL    before: 9 paths across reset domains, fail;
                    before and after the handshake fix (make    after: none unlisted, pass; reset-paths-bad
                    reset-paths)                                fails on the old scheme
S23    25dd5ee      whole sign-off, R18, --record               FAIL on ir alone: the supply feed points
                                                                lay on the straps of the 15 um margin; 28
                                                                checks passed, setup +0.161 ns, hold +0.064
                                                                ns
S24    8c08c58      whole sign-off, R18s, --record              SIGNOFF PASS, 30 checks (frozen against R18
                                                                included); setup +0.156 ns, hold +0.092 ns,
                                                                IR 0.200%, power 273.2 mW
S25    8c08c58      whole sign-off, R18, --record, as S23       SIGNOFF PASS, 29 checks; setup +0.161 ns,
                    with the new feed points                    hold +0.064 ns, IR 0.151%, power 266.9 mW
V18    25dd5ee      strict antenna deck on the R18 GDS          pass, no gate over a ratio of 200 (54.9
                                                                min, beside S24 and S25)
V18s   25dd5ee      strict antenna deck on the R18s GDS         pass, no gate over a ratio of 200 (61.2
                                                                min, beside S25 and C11)
E09    25dd5ee      own two-step proof of the R18 final         equivalent: 61 s and 3 s; test mode 53 s
                    netlist, and with test_mode at 1            and 3 s
V17    25dd5ee      views and view check, R18                   pass; inputs within 0.010 ns of flat
                                                                timing, outputs up to 0.117 ns lower
V17s   25dd5ee      views and view check, R18s                  pass; inputs within 0.003 ns of flat
                                                                timing, outputs up to 0.147 ns lower
V19    25dd5ee      scan shift simulation, R18 final netlist,   pass, 16 chains (15 x 1,051 or 1,052 flops,
                    pin comparison R18 and R18s                 1 x 73); pins identical, north order kept
C11    30de12f      CI on a clean checkout (make -j3 --output-  pass, 14.7 minutes, beside the strict
                    sync=target ci), release 1.3                antenna deck on R18s; final.def equals the
                                                                local build (a91a5459...)
C12    ec34a18      CI on a clean checkout, with review-bad     pass, 13.0 minutes, machine otherwise idle;
                                                                final.def equals the local build
I2     25dd5ee      interface, refill, review, four-state,      pass; the two-lane refill run fails, listed
                    divider, vectors and reset-path checks      (cci_refill_two_lanes)
                    with bad cases
F04a   fb1ce2f      refill bench, one lane, eight orders a      REFILL PASS, 74 cases, every start kept at
                    case (make refill)                          the bounds of columns 1 and 2
F04b   fb1ce2f      refill bench, two lanes (make refill)       REFILL PASS, 106 cases, every start kept at
                                                                the bounds of columns 1 to 3
F04c   fb1ce2f      two-lane bench on a scheduler copy with     REFILL FAIL as required, 51 errors; full
                    one fetch every three cycles (make          case still kept
                    refill-bad)
F04d   fb1ce2f      one-lane bench on a copy without the head   REFILL FAIL as required, 4 errors (burst
                    priority (make refill-bad)                  case)
F04e   fb1ce2f      earliest kept start over 48 orders (make    every bound reached but column 3 at k = 3
                    refill-measure)                             (w+6 of w+7)
F04f   0b15773      eight refill bounds in 500 orders each      every start at a bound kept; every bound
                    (make refill-probe)                         needed in some orders (column 3: 10 of 500
                                                                each)
F04g   0b15773      probe of column 3, k = 3, on F04c's         REFILL FAIL as required, start at the bound
                    scheduler copy                              lost in 11 of 40 orders
C13    ab19fb6      CI on a clean checkout, with the refill     pass, 13 minutes, beside the kit's whole
                    bounds and refill-bad                       DRC deck on both release 1.3 GDS files;
                                                                final.def equals the local build
                                                                (a91a5459...)
S26    1518efa      make signoff on a clean checkout: both      own checks pass; final.def of both outlines
                    outlines built, own checks, whole sign-off  equal to the local builds (a91a5459...,
                    of the first outline                        0d6759a5...); sign-off killed for memory
                                                                beside the whole DRC decks after 19 checks,
                                                                all passed (lock to power), before drc and
                                                                lvs; no verdict
D08    25dd5ee      kit's whole DRC deck with extra rules on    fail on kit markers only: 512
                    the R18 GDS (make check-drc-extra, 6        metal1_pin_Offgrid and 6 M2.c1, all 518
                    parts), compared (make drc-compare)         matched with D09; 186.5 min
D08s   25dd5ee      the same on the R18s GDS, compared with     the same 512 and 6, all matched; 179.2 min
                    D09s
D09    25dd5ee      kit's whole DRC deck on the R18 macros      512 metal1_pin_Offgrid and 4 M2.c1, all in
                    alone, as placed (make check-drc-macros)    the kit's SRAM cells; 7.8 min
D09s   25dd5ee      the same on the R18s macros                 the same 512 and 4; 9.4 min
S27    1518efa      make signoff on a clean checkout (both      SIGNOFF PASS, 30 checks (record included:
                    outlines built again, own checks), whole    figures equal to S25's); setup +0.161 ns,
                    sign-off of the first outline               shift +2.130, hold +0.064, IR 0.151%, 266.9
                                                                mW
S28    1518efa      the same make call, whole sign-off of the   SIGNOFF PASS, 31 checks (frozen against
                    second outline                              R18, record); setup +0.156 ns, shift
                                                                +0.981, hold +0.092, IR 0.200%, 273.2 mW;
                                                                make signoff 59 min
C14    ec9ea37      CI on a clean checkout, with                pass, 10 minutes, machine otherwise idle;
                    refill-probe's bench and the D08 and        final.def equals the local build
                    S27/S28 records                             (a91a5459...)
F05a   c222151      bench run aggr_start on the RTL (make       BENCH PASS, 16 bursts, 1,190 words equal
                    bench-extra)                                to the model
F05b   c222151      RTL copy with cleared entry z[4] loaded     15 earlier runs pass; aggr_start fails
                    with 1, every bench run (make               (first mismatch burst 2, word 1; bench
                    line-clear-bad runs aggr_start)             stops at 12 failures)
F05c   c222151      model with one cleared entry left at        aggr_start: 16 of 16 bursts for z[4], z[5]
                    +-1 or +-1j (make line-clear-probe)         and negative z[6], z[7]; others: mac only,
                                                                negative values, 4 to 7 of 47 bursts
F05d   c222151      sign-off lock, design, bench, coverage,     pass, 16 bench runs, 99.79% / 99.50%,
                    mutants (make bench)                        27/30, 18/20; 4.4 min
S29    6f3eee7      make signoff on a clean checkout (both      SIGNOFF PASS, 30 checks, 16 bench runs;
                    outlines built again, own checks), whole    final.def a91a5459... and 0d6759a5... as
                    sign-off of the first outline               released; setup +0.161 ns, shift +2.130,
                                                                hold +0.064, IR 0.151%, 266.9 mW; 99.79% /
                                                                99.50%, 27/30, 18/20
S30    6f3eee7      the same make call, whole sign-off of the   SIGNOFF PASS, 31 checks; setup +0.156 ns,
                    second outline                              shift +0.981, hold +0.092, IR 0.200%,
                                                                273.2 mW; make signoff 69.6 min
C15    4764133      CI on a clean checkout, with aggr_start     pass, 11.4 minutes, machine otherwise
                    and line-clear-bad                          idle; final.def equals the local build
                                                                (a91a5459...)
=====  ===========  ==========================================  ===========================================

2. Records
----------

The runs that decided something have a short record each:

* ``r01_first_synthesis.rst``: R01 and R02, the size of the design and the outline.
* ``r03_placement_repair.rst``: R03 and R04, setup at placement.
* ``b01_bench_integration.rst``: B01 and B02, the integrated bench.
* ``m01_mutants.rst``: M01, the mutants check.
* ``r05_clock_tree_global_route.rst``: R05 to R07, stitching, the clock tree and global route.
* ``r08_tree_and_route_repair.rst``: R08, SRAM clock leads and repair at global route.
* ``r10_one_lane_route.rst``: R10 to R13, one lane, the one-column bank, routing and the frozen outline.
* ``s01_whole_signoff.rst``: S01 to S06, the whole sign-off runs.
* ``r15_review_closure.rst``: R14k to R15s and S08 to S11, the flow changes
  for the late outline, the rtl check, the review fixes and the re-closed
  outlines.
* ``r16_release_1_1.rst``: R16 and R16s, the area recovery and the layouts of
  release 1.1.
* ``release_1.1.rst``: release 1.1, its sign-off and release checks.
* ``m05_c14_preamble_loops.rst``: M05, the model runs that chose the fix of case C14,
  and M06, the trace of the burst that is still lost.
* ``e01_release_1_2_eco.rst``: E01, S16 and S17, the ECO of release 1.2.
* ``e02_release_1_2_eco_pass2.rst``: E02, S18 and S19, the second pass of the ECO.
* ``e03_release_1_2_eco_pass3.rst``: E03, S20 to S22, the third pass of the ECO.
* ``m07_mutant_102.rst``: M07, surviving mutant 102 of the ECO level, equivalent.
* ``e04_release_1_2_release_checks.rst``: E04, K01, A01, D05 to D07 and C09,
  the release checks of the signed-off ECO layouts.
* ``release_1.2.rst``: release 1.2, its sign-off and what was not run.
* ``f02_two_lane_refill.rst``: F02, queue refills of two lanes on one
  descriptor table.
* ``f01_ffe_rounding.rst``: F01, the FFE update rounding at step shifts of 13
  to 15.
* ``f03_register_reset.rst``: F03, resets in the perform cycle of a register
  access, and the reset-path listing.
* ``r18_release_1_3.rst``: R18 and R18s, the area settings, the core margin
  and the layouts of release 1.3.
* ``release_1.3.rst``: release 1.3, its sign-off and what was not run.
* ``f04_refill_bounds.rst``: F04, the refill bounds of the interface
  specification, section 3.4, with the table's rate shared by the block.
* ``d08_release_1_3_drc.rst``: D08 and D09, the kit's whole DRC deck with
  its extra rules on the release 1.3 GDS files, matched with the macros'.
* ``f05_line_clear.rst``: F05, the aggressor delay line's clearing at a
  burst start, seen at the soft words by bench run aggr_start.
