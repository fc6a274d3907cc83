==========================
Sassuolo-CCI design review
==========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets, and only faults
with a failing case were kept (DR1 to DR11). Cases C1 to C6 were found after
that review, and since their fixes change the architecture they were treated
in the same way. Cases C7 to C10 were found by the bench and the flow after
the RTL was written. The reading of the design at RTL freeze, which gave
cases R1 to R5, covered their fixes as built. A second reading of the
architecture after the fixes of R1 to R5, C11 and C12 gave cases F1 to F3.
Every fix is part of the design and interface specifications.

The last column of the first table gives the results at commit dc65b2c, when
the eleven bench runs of that time, synthesis, placement run R04 and the
floorplan check on R04 had been run, and the clock tree and routing had not.
The results on later layouts are given in the tables that follow it. The
findings are listed in the following table.

=====  ============================================  =========  ================================================  ================================================
Case   Failing case                                  Severity   Fix, or reason for none                           Run and result
=====  ============================================  =========  ================================================  ================================================
DR1    The aggressor phase loop (sine table and      serious    The NCO runs open loop from acquisition's phase   Bench run long passes (319 sign errors, bound
       derotator, slicer, phase detector and NCO                and frequency, the derotator takes two            994), but at a residual victim offset of 3.5
       add) needs about 23 ns of logic against four             feed-forward stages, and the tap loop F1, F2, S,  units, not the largest that acquisition can
       5.0 ns stages.                                           U tracks the remaining drift.                     leave. R04: F1 to U meet, worst slack -0.022 ns
                                                                                                                  is in reconstruction X1. No clock tree yet.
DR2    The reconstruction error holds the whole      serious    During the victim preamble the known preamble,    Bench run convergence passes. The model's figure
       victim signal. At equal power the estimate               scaled by the victim gain and phase, is removed   at symbol 63 rests on the model's arithmetic and
       needs about 460 symbols to leave the                     from the error. Preamble and data steps differ.   step values, not the RTL's.
       interference 20 dB down.
DR3    Decisions are phase-free points, so the       moderate   The loop works in the aggressor's frame, turned   Bench run convergence (aggressor offsets -300 to
       aggressor's offset never reaches the                     by the delayed aggressor NCO phase.               +300 units) passes.
       estimate (16 dB left after 1,000 symbols at
       1 kHz).
DR4    The buffer word is full, so the clip flags    moderate   The input stage limits samples to -127..127 and   Bench run clip passes. Its clipped symbols lie
       cannot pass it, and a flop store would cost              codes the flag in the word itself (coding         in data only, because acquisition has no clip
       2,048 flops per lane.                                    revised in C1).                                   exclusion.
DR5    A soft-word spacing above one overflows the   moderate   Spacing dropped. Each carrier has 64 FIFO words   Bench run workload passes at 320 Msym/s. The
       output FIFO in any long burst.                           as two halves, sent as contiguous blocks at one   FIFO holds under the rule of use of the
                                                                word per cycle.                                   interface specification, section 4.2.
DR6    Lane 1's output FIFO and east pins lay in     serious    Every macro and every west, east and south pin    Floorplan check on R04 passes its macro and pin
       the north strip that the second outline                  lies at or below y = 2,315 um in both outlines.   items, highest macro top at 2,315.00 um. Second
       removes.                                                 Only north pins follow the north edge.            layout and pin comparison not run.
DR7    A core reset just after the core              serious    Held address, write data and read data sit in     Bench runs reset_core, reset_reg and reset_both
       acknowledges still raises reg_ack, and a                 flops without reset. An access that the core has  pass.
       reset while the held address or data are                 performed completes with its result.
       sampled can write a wrong register.
DR8    When a lane's last burst ends, its clock      moderate   The lane gate stays open for 64 cycles after the  Bench run single passes.
       gate closes with symbols still in the                    buffers go idle.
       pipeline.
DR9    Utilization as cells and macros over the      serious    Utilization is cell area over the core less       Floorplan check on R04: 59.0% of 7.858 mm2,
       core gives 63.9% in the second outline, not              macros and keep-out. The outline was set again    pass. Second outline not built. At the R04 cell
       66%.                                                     from measured area, 3,974 x 2,495 um.             area it runs at 63.8%.
DR10   The south pins and the clock entry sat under  moderate   South pins between x = 1,750 and 2,140 um, with   Floorplan check on R04 passes its pin item
       the lane 0 bank, which blocks Metal1 to                  clk_core at their west end.                       (clk_core at x = 1,750.08 um).
       Metal3, so the ports could not be registered
       at the edge.
DR11   The estimate carried 4,000 clock and repair   moderate   The estimate carries about 10,000 clock,          Synthesis 294,784 cells, R04 326,487 cells,
       cells, but fanout 8, 4,682 tied SRAM inputs              scan-enable, tie and hold cells.                  far above the whole estimate (C8). Clock tree
       and hold on about 900 SRAM inputs need more.                                                               and hold buffers not built yet.
C1     The clip marker replaced a real sample with   moderate   A clipped word keeps the top six bits of all      Bench run clip passes.
       -127, so clipped symbols disturbed the FFE.              four samples and marks byte 0 with -128. The
                                                                samples are expanded after the read.
C2     No unit removed the victim's carrier offset   serious    Acquisition measures the victim offset. A victim  Bench run convergence (victim offset on every
       (40 kHz at 40 Msym/s leaves about 7 degrees              NCO in the reconstruction turns the preamble      burst) passes.
       of lag in the taps).                                     reference and derotates the cleaned samples
                                                                ahead of the victim FFE.
C3     With one preamble for both bursts,            serious    Two preambles with low cross-correlation. The     Bench run convergence passes, but it judges 5 of
       coincident starts drove the cross-sector                 descriptor's psel gives the victim one and the    its 16 bursts by word count alone (the model
       estimate to zero.                                        aggressor the other.                              loses lock there), and the other bounds allow
                                                                                                                  three times the model's errors, so a partial
                                                                                                                  loss of the estimate could still pass.
C4     An aggressor that starts inside victim data   moderate   The MAC map pairs only bursts that start on the   By construction only. No run can present the
       cannot be trained within the preamble.                   same symbol, and the descriptor has no offset     case, and the passing convergence run adds
                                                                field.                                            nothing to it.
C5     The residual phase that the aggressor FFE     moderate   Open. The data-phase update tracks it. Remedy     Still open. Bench run long passes with 319 sign
       absorbs does not reach the reconstruction,               not built: take the residual phase from the       errors against its bound of 994, at a residual
       so the cross-sector taps track the drift                 aggressor FFE's main tap and add it to the        offset of 3.5 units, not the largest that
       with the victim signal in their error.                   decision rotation.                                acquisition can leave.
C6     No rule tied a descriptor to a frame.         serious    A 4-bit frame number counted from the first       Bench runs mac and reset_core pass.
                                                                smp_frame after a core reset. Late descriptors
                                                                are discarded and counted, and no burst starts
                                                                before smp_frame sets time zero.
C7     The victim FFE adapted by sign alone, far     serious    A decision-directed carrier-phase loop per        Bench runs modulations, convergence and workload
       slower than a proportional update, so it                 carrier turns the FFE output back before the      pass (10, 4,134 and 15,803 sign errors). Not
       could not follow the residual victim offset              feedback subtraction. The FFE step is rounded,    reviewed yet. The model has no phase loop, so
       that acquisition leaves at equal power. Runs             and the reconstruction's preamble shift is 3.     its bounds do not reflect this fix.
       modulations, convergence and workload
       failed on sign errors (B01).
C8     The first full synthesis gave 459,379 cells   serious    DSP units reworked (sign-data updates, 12 x 10    R04: 326,487 cells, 59.04% utilization, worst
       against the planned 105,000, and the cells               products in carry-save form, narrower rotators).  setup slack -0.022 ns. Not reviewed yet.
       needed 172% of the planned outline (R01,                 Planned size corrected to about 330,000 cells
       R02).                                                    and the outline derived again from measured
                                                                area.
C9     The two-column buffer banks made one          serious    One lane (C8, below the 150,000 cells that        R13: 19 congested edges, router clean. Not
       column's read data cross the other column's              sign-off fits), and one column of four facing     reviewed yet.
       channel, and 2,326 gcell edges overflowed                pairs, so every channel opens west to the
       at global route (R08g).                                  sample registers and east to the lane logic.
C10    After routing, setup missed by 0.150 ns from  moderate   The window is selected one cycle ahead with a     S02: setup +0.144 ns at the slow corner. Every
       the carrier field of meta_p5 through the                 write-through of the same carrier's decision      bench run gives the sign-error counts it gave
       four-way history select into the X1                      (commit 850455d).                                 before. Not reviewed yet.
       products (R11).
=====  ============================================  =========  ================================================  ================================================

The results at RTL freeze, on the routed layouts R13 and R13s and the whole
sign-off run S02 (commit 5cdb9f2, ``LANES`` = 1), are listed in the following
table for every case whose test or run has moved on since dc65b2c.

=====  ============================================================================================
Case   Test or run and result at RTL freeze
=====  ============================================================================================
DR1    Bench run long passes. S02: setup +0.144 ns at the slow corner, worst path in the
       reconstruction's X1, none in the aggressor loop.
DR2    Bench run convergence passes, with four 16-QAM bursts at equal power through a
       late-echo channel judged burst by burst (0 sign errors).
DR5    Bench run workload passes at 160 Msym/s, one lane.
DR6    Second outline built (R13s). Highest macro top 1,485 um, highest west pin 950 um,
       highest east pin 292 um, all below the kept top of 1,629 um. Pin comparison of the two
       layouts passes: west, east and south pins identical, north pins in the same order.
DR9    Floorplan check on R13: 59.5% placed (60% target). Second outline 64.1% placed, 65.8%
       routed.
DR10   Floorplan check on R13 passes its pin item; ``clk_core`` at x = 1,750 um.
DR11   One lane: 147,279 cells synthesized, 164,267 routed and repaired, of which about 17,000
       are clock, hold, tie and repair cells.
C3     Bench run convergence passes; its 64-QAM bursts at equal power are judged by word
       count and a run-wide sign-error limit, because the RTL and the model lose lock on
       different bursts.
C5     Still open. Bench run long passes.
C7     Bench runs modulations, convergence and workload pass. The model still has no phase loop.
C8     ``LANES`` = 1. S02 passes every check but mutants (open) and the throughput goal (open).
=====  ============================================================================================

The later layouts R14 and R14s, whose last repair aims 0.3 ns higher, give the
same results in sign-off runs S05 and S06, with setup slack of +0.186 ns and
+0.188 ns at the slow corner. Their rtl check fails on registers it leaves
unmatched, which the run records treat as a fault of the command.

The floorplan check on R04 passes all nine items. Its scan-flop item first
failed 17,696 scan flops because it followed the enable tree through buffers
only, and setup repair had put inverter pairs into that tree. The check now
follows the polarity through both cell kinds and finds every scan flop on a
true copy of ``scan_en``.

One further budget point was not a fault. The derotator was first counted at
5.4 to 5.8 ns against a 5.0 ns stage, within the error of a gate count, and it
now has two stages. Placement R04 shows no failing path in it.

Cases R1 to R5 were found by reading the design and interface specifications
as they stood at RTL freeze, with the fixes of C2, C3, C5 to C10 as built.
Nothing was run in that reading. Each case was first shown with a directed
run on the frozen RTL, then fixed at its cause, and the run repeated. The
reading also found the following to hold, and they were left alone: the C7
loop delay and pull-in, the four-cycle DFE loop, the victim NCO, the
cross-correlation of the two preambles, the reconstruction's preamble
convergence, the C9 pin counts and floorplan coordinates, the port budgets and
the SRAM read path, the FIFO rule and latency, the C10 carrier match and the
scan chain total. Cases C11 and C12 were found while the reference model was
made bit-exact. The review runs ``phase_drift`` and ``burst_change`` are those
of ``make review``, and the bench runs are judged word by word against the
model. The cases are listed in the following table.

=====  ============================================  =========  ================================================  ================================================
Case   Failing case                                  Severity   Fix, or reason for none                           Run and result
=====  ============================================  =========  ================================================  ================================================
R1     The aggressor FFE's sign-data update has a    serious    A decision-directed phase loop per carrier        Review run phase_drift (four 4,095-symbol bursts,
       dead zone (no tap moves below 128 q of                   steers the aggressor NCO (steps of 64 and 1       2.5 units a symbol of residual from symbol 64):
       error sum), so the taps cannot follow a                  phase units, section 5). The taps no longer       aggressor decision errors 3,248, 1,452 and 1,785
       residual aggressor offset, and 64-QAM                    need to rotate. A data shift of 3 alone fixed     on the 64-QAM and 16-QAM carriers before, 0 on
       decisions are lost from about symbol 625                 the decisions but left the cancellation at        every carrier after.
       at 2.5 units a symbol.                                   -0.4 dB by the end of the burst.
R2     The reconstruction's data update never fires  serious    Through R1 and C5: the NCO phase that goes with   Review run phase_drift: 0 reconstruction updates
       after the preamble, so the frozen estimate               each decision to the reconstruction now           after symbol 63 before and after. Cancellation in
       falls behind the aggressor's residual                    follows the aggressor, so the estimate's frame    the last 256 symbols 8.0 to 16.1 dB before,
       drift.                                                   holds still.                                      21.4 to 24.8 dB after, and at least 20.7 dB in
                                                                                                                  every block of every burst.
C5     The residual phase that the aggressor FFE     moderate   Fixed at its cause by the loop of R1.             As R2, on the longest burst at the largest
       absorbs is not passed to the                                                                               residual that acquisition leaves in the model.
       reconstruction.
R3     The 10-bit victim FFE output clips a 64-QAM   serious    The FFE output keeps 12 bits and the first        Three sweep bursts in bench run long (residual
       corner that the phase loop has not yet                   saturation is on the equalizer output x, after    61, -61 and 30 units, 0.1 echo, no interference)
       turned back, so both lower levels are wrong              derotation and feedback (sections 3 and 7).       held to 0 sign errors: 41, 49 and 52 before, 0
       with no noise after a 0.1 echo.                                                                            after. The same sweep without noise gave 198
                                                                                                                  before.
R4     At a burst change the reconstruction window   moderate   Each decision carries a tag of its burst and      Review run burst_change (QPSK to 64-QAM and back,
       held the next burst's first decision and the             its own burst's modulation, and a window entry    first bursts of 128, 129, 130 and 300 symbols):
       previous burst's last two.                               from another burst is 0 (section 6).              36 window faults before, 0 after. The last two
                                                                                                                  cleaned symbols of a burst now reach 7.8 to
                                                                                                                  14.0 dB. The case's further claims (the last
                                                                                                                  symbol decided with the next burst's taps, the
                                                                                                                  start record at 128 to 130 symbols) did not
                                                                                                                  hold: both were right on the frozen RTL.
R5     A late discard uses up one word's             moderate   Each queue holds its head and the next            Bench run mac: a start at count 0 behind a head
       comparison, so a valid start behind late                 descriptor in flops, and a late head hands its    past the frame end, and a start at count 2
       heads can be lost.                                       word to the next (interface specification,        behind three stale heads, were lost before and
                                                                section 3.4).                                     are taken after.
C11    The aggressor delay line was not cleared at   minor      A burst start clears the six older entries and    Every bench run is exact against the model, which
       a burst start, so decisions 0 and 1 of a                 their clip flags (section 5).                     clears them too. Bench run aggr_start (aggressor
       burst saw the words before it, turned by an                                                                preamble shift 0, first aggressor symbol off the
       NCO phase that stands still while the lane                                                                 air) shows a value left in a cleared entry at the
       clock is stopped.                                                                                          soft words: a copy of the RTL that leaves 1 in one
                                                                                                                  entry fails it and passes every other run (make
                                                                                                                  line-clear-bad, run record F05).
C12    An idle input cycle can leave a read slot     minor      None in the RTL. The interface rules already      A run with idle cycles differed from the model in
       empty inside a burst, and the delayed                    exclude idle cycles once the stream runs, and     8 to 12 of 93 words, on the frozen RTL too. It is
       updates, which count carrier periods, then               the interface specification now says so and       not in the bench, since its stimulus breaks the
       reach one symbol early.                                  that such a burst's results are not defined.      interface rules.
=====  ============================================  =========  ================================================  ================================================

After these fixes both outlines were routed again (R15 and R15s, commit
efc67e7) and passed whole sign-off runs S10 and S11. Every bench run is now
judged word by word against the bit-exact model, which includes the victim
phase loop, so the word-count judgement of C3 and the missing phase loop of
C7 in the table at RTL freeze no longer apply. The results of the cases whose
runs moved on are listed in the following table.

=====  ============================================================================================
Case   Test or run and result after the review fixes
=====  ============================================================================================
DR1    Bench run long passes word for word. S10: setup +0.230 ns at the slow corner.
C3     Bench run convergence passes word for word, 6,040 words.
C5     Closed by R1 (review run phase_drift, at least 20.7 dB of cancellation in every block).
C7     Bench runs modulations, convergence and workload pass word for word against the model's
       phase loop.
C8     ``LANES`` = 1. S10 and S11 pass every check; throughput 160 Msym/s against the goal of
       159.5.
C9     R15: 14 congested gcell edges, router clean. R15s: 368, router clean.
C10    S10: setup +0.230 ns, S11: +0.208 ns at the slow corner.
=====  ============================================================================================

Cases F1 to F3 were found by the second reading of the architecture, and
case C13 while the figures for F2 were made. F1 and C13 change the RTL, and
both outlines were built again from the changed RTL (section 16 of the design
specification). The cases are listed in the following table.

=====  ============================================  =========  ================================================  ================================================
Case   Failing case                                  Severity   Fix, or reason for none                           Run and result
=====  ============================================  =========  ================================================  ================================================
F1     The shared table refill served queues in      moderate   A queue without a pending descriptor is refilled  Bench run mac holds the case in all four write
       rotation, so when carriers 0 to 3 reached a              ahead of every queue that waits only for its      orders (frames 6 to 9). The former scheduler
       frame start in that order and carrier 3 had              second descriptor, and within each kind the       loses carrier 3's start in frame 6 (burst 34);
       lost two stale descriptors, its start at                 oldest request goes first. The interface          the fixed one starts all four, and every run
       count 2 was found late and discarded.                    specification, section 3.4, gives the bound for   passes word for word. The case generator stops
                                                                queues that refill alone and together.            when an expected start is missing.
F2     The aggressor phase loop closes in 16         moderate   None. Section 8.1 of the design specification     Model run ``phase_loop``: largest residual after
       cycles, against the four cycles that the                 reads the four-cycle rule as binding the tap      acquisition 5.4 units a symbol, phase error in
       requirements ask of the aggressor's                      loop, whose reason is convergence within the      the preamble within 522 units, hunting 140 to
       decision feedback.                                       preamble, and now gives the phase loop's          167 units rms, no 64-QAM decision error up to a
                                                                figures, which show neither cost.                 residual of 96 units, hold range 195 units.
F3     Stale figures: section 12 gave the chains of  minor      Each figure is given once (chains in section      Read against the release 1.1 layouts.
       the frozen RTL, section 1 named 850455d as               15.7, registers in section 2.1), and section 1
       the frozen RTL, and this document's opening              names the commit of the released layouts. The
       said that C7 to C10 had no review and that               opening above is brought up to date.
       routing had not been run.
C13    Acquisition sums the preamble without         serious    The divider's dividend comes from a table of      Model, four 4,095-symbol 64-QAM bursts per
       derotation, so at large aggressor offsets                106 entries indexed by the measured phase step,   offset: aggressor decision errors 364, 1,883,
       the sum is short (0.77 of its size at 400                which scales the reciprocal by the sum's loss     4,527 and 4,625 at +300, +350, +400 and -400
       units a symbol) and the initial aggressor                (within 0.30% over +-420 units, section 4.2).     before, 0 after. Bench run convergence holds
       tap up to 1.30 times too large. 64-QAM                                                                     four 64-QAM bursts at +-400 at equal power,
       decisions then fail from about 300 units.                                                                  judged word for word.
=====  ============================================  =========  ================================================  ================================================

Case C14 was found while the poorest bursts of the convergence run were
traced in the model, and release 1.2 fixes it as a functional ECO on both
layouts (section 6.1 of the design specification). Case C15 is the trace of
one burst of the model's figure grid that changed with C13. The cases are
listed in the following table.

=====  ============================================  =========  ================================================  ================================================
Case   Failing case                                  Severity   Fix, or reason for none                           Run and result
=====  ============================================  =========  ================================================  ================================================
C14    At 0 dB the aggressor's preamble leaks into   serious    Acquisition is kept. During the victim preamble   Model, 64-QAM victim at 0 dB: eight reseeded
       the victim's acquisition sums. The victim                the reconstruction fits the phase-0 reference     convergence runs 38 of 96 bursts lost before,
       frequency is then up to 101 units a symbol               gains to the cleaned samples and steers the       0 after; 1,600 bursts with both offsets uniform
       off and the gains are wrong, so the                      victim NCO by the reference's phase error, with   (64-QAM aggressor) 584 lost before, 1 after
       reference trains the cross-sector taps on a              updates four symbols late (section 6.1 of the     (seed 6043, traced, open); every pair and     
       remainder of the victim preamble and the                 design specification).                            ratio, 1,512 bursts, 69 lost before, 0 after.
       victim phase loop, which pulls in about 27                                                                 Convergence run bursts 6 and 12: 1,194 and
       units, loses 64-QAM bursts. A frequency                                                                    1,696 of 3,456 sign errors before, 0 and 6
       given exactly leaves 8 of 96 lost, so the                                                                  after. Bench on the patched RTL: see the
       gains matter as much.                                                                                      release 1.2 record.
C15    One burst of the figure grid (64-QAM          minor      None, not a fault. Acquisition leaves -34.4       Model trace: one LSB of ainit decides the
       victim, QPSK aggressor, 10 dB, seed 1017)                units a symbol of victim offset there, at the     outcome (-4784 gives 10 sign errors, -4785
       rose from 40 to 1,190 sign errors with the               edge of the victim phase loop's pull-in, so the   gives 1,190), and over 232 ainit values both
       C13 fix.                                                 outcome flips on the smallest change (case C14).  models lose 20 to 50% of runs. Over seeds 1000
                                                                                                                  to 1063 the old model lost five 64-QAM/64-QAM
                                                                                                                  bursts at 10 dB and the new one none. With the
                                                                                                                  C14 fix the burst has no sign error.
=====  ============================================  =========  ================================================  ================================================

Before the RTL change of release 1.2, the changed sections of the design and
interface specifications were read against the requirements alone, with
concrete cases worked through the fix, the refill order of F1 and the
dividend table of C13, as for the first review. Cases E1 to E7 are its
findings.

=====  ============================================  =========  ================================================  ================================================
Case   Failing case                                  Severity   Fix, or reason for none                           Run and result
=====  ============================================  =========  ================================================  ================================================
E1     The victim's division waits for the           serious    None, not a fault. The aggressor burst starts on  Read against interface section 3.2.
       aggressor's angles, so an aggressor that                 the victim burst's first symbol (interface
       starts 70 symbols after its victim leaves                section 3.2), so both preambles end in the same
       vinit late.                                              word.
E2     Section 7 gave the FFE output as (sum c'_k    serious    Text fixed: the shift is 9, and c'_k and z_k are  Bench, 12 runs on the patched RTL: every soft
       z_k) >>> 11 with z_k in input steps, which               defined in section 7. The model and the RTL       word equal to the model.
       makes vinit four times too small.                        already computed this.
E3     The updates of symbols 60 to 62 land at       minor      Text fixed: they are applied.                     Bench runs with preambles: every soft word
       symbols 64 to 66, and the text did not say                                                                 equal to the model, which applies them.
       whether they apply.
E4     The stages of the new loop were not named.    minor      Stages G1 and G2 added to section 8.1.            Read.
E5     Interface section 2.2 did not list the new    minor      Listed there.                                     Read.
       delayed updates among those that count
       carrier periods.
E6     The victim's sum loss at 40 units a symbol    minor      Text fixed (0.25%), and section 6.1 states how    Model: 0 of 96 and 0 of 1,280 lost with the
       is 0.2507%, not at most 0.24%. The NCO                   the victim phase loop, which runs through the     residuals of section 6.1.
       leaves up to 36 units at symbol 64, above                preamble too, holds the residuals.
       the phase loop's 27-unit pull-in.
E7     Interface: the outcome is not stated for      minor      Outcomes stated in interface section 7 for        make interface (run I1) passes. All 72 late
       many late events in one frame start, a                   several late descriptors at one frame start, a    descriptors of one lane and 144 of two lanes are
       STATUS clear that meets a new late event,                STATUS clear against a new count and a step-size  counted, the last count of the first rotation 4
       and a register write in the cycle of a                   write near a burst start, as read from the        (one lane) and 12 (two lanes) cycles later than
       burst start.                                             patched RTL. No count is lost and no write        a lone count. STATUS[0] stays set for a count 0,
                                                                half-applies, so no fault remains. A step         1 or 2 cycles after the clear and is cleared for
                                                                register is taken when the burst's first symbol   a count 1, 2 or 35 cycles before it. Each step
                                                                reaches its unit, 516 to 542 cycles after the     register applies to the burst when written 1
                                                                sample port takes the first word.                 cycle before its take, or in the cycle of the
                                                                                                                  first word or one cycle either side, and from
                                                                                                                  the next burst when written 0 or 1 cycle after
                                                                                                                  its take. make interface-bad fails as
                                                                                                                  required on a planted register file whose clear
                                                                                                                  wins (1 error). STATUS[1] was not exercised.
=====  ============================================  =========  ================================================  ================================================

Release 1.3 corrects three faults of the delivered design, cases G1 to G3,
and lays both outlines out again. The changed sections of the design and
interface specifications (resets, FFE rounding and the refill rule) were then
read against the requirements alone, with concrete cases worked through
them, as for the first review. Cases G4 to G10 are its findings.

=====  ============================================  =========  ================================================  ================================================
Case   Failing case                                  Severity   Fix, or reason for none                           Run and result
=====  ============================================  =========  ================================================  ================================================
G1     The aggressor and victim FFE updates round    serious    Half steps and rounded sums formed in 16 bits in  Bench runs ffe_shift_1 to ffe_shift_3 (each FFE
       with a half step and sums of 14 and 15 bits,             both units, which holds every 14-bit term with    shift field at 13, 14 and 15): 552, 382 and 569
       so at step shifts of 14 and 15 the half step             the largest half step (design specification,      words differ on the old RTL, none after the fix
       overflows and the taps walk (16-QAM victim:              sections 5 and 7). The reconstruction's rounding  (run record F01). Sign-off coverage and mutants
       1,689 of 15,744 sign errors at an aggressor              already follows section 6.                        run them as an extra bench.
       shift of 15).
G2     With LANES = 2 all eight queues refill from   serious    Settled in the interface specification, section   make refill: both tops keep every start at every
       one table at one descriptor every two                    3.4: the rate is shared by all queues of the      column's bound in eight carrier orders a case
       cycles, so a start behind late descriptors               block, the lead time counts the refills of every  (74 and 106 cases), and refill-bad fails on a
       is lost where both lanes refill together                 queue of the block, and a third column gives the  scheduler at two thirds of the rate and on one
       (interface section 3.4 gave each lane that               bounds with all eight queues refilling. No RTL    without the head priority. In 500 more orders a
       rate).                                                   change: a descriptor is two words of the one      bound (make refill-probe) every start at the
                                                                single-port 256x32 table, so no design within     bound is kept and each bound of column 3 is
                                                                the requirements gives each lane the rate (run    needed in 10 orders (run record F04).
                                                                record F02).
G3     A reset asserted in the perform cycle of a    serious    The core side of the handshake takes both resets  make reset-paths: 9 paths across reset domains
       register access can cut perform inside the               at clk_core edges (two synchronizers that assert  before, none after; reset-paths-bad fails on the
       cycle at flops that it does not clear, so a              at an edge), and the read-data hold is taken      old scheme. Review run reset_perform and the
       write can be applied in part and a read can              again at the third edge where a core reset may    bench's reset runs pass (run record F03).
       return a mixed value.                                    have caught it (design specification, section
                                                                11.1).
G4     A core reset that falls up to three cycles    serious    Outcome stated: the reset reaches the handshake   Read. Review run reset_perform shows the write
       before the perform edge of a write leaves                at the second or third edge, and a write          performed and undone for a core reset one cycle
       the write performed into a register file                 performed before that edge is acknowledged and    before or in the perform cycle.
       that the reset already holds, and the write              undone by the reset, as a write performed just
       is acknowledged.                                         before the reset (interface section 6.2). No RTL
                                                                change.
G5     A register reset that falls after the         moderate   Outcome stated by the same rule: the phase at     Read. Review run reset_perform shows the access
       request's first synchronizer stage has                   the edge where the reset reaches the handshake    taken without reg_ack.
       sampled it still lets the core perform the               decides (interface section 6.2).
       access, where the table said cleared.
G6     The condition of the read-data hold's second  moderate   Both outcomes stated: such a read returns its     Review run reset_perform: a read whose capture
       load was not given, and a core reset just                result or its register's reset value, never a     is overwritten after the perform edge returns
       after a read's perform edge can return the               mix (interface section 6.2). The condition is     the reset value; make review-bad fails on a
       reset value or the result, by the                        given in design specification 11.1.               copy without the second load (run record F03).
       synchronizer's resolution.
G7     With clk_core stopped through the whole       moderate   clk_core must run for three cycles while either   Read. The bench's reset runs with stopped clocks
       pulse, the synchronizers that assert at an               reset is low (interface section 6.1).             run in test mode, where the synchronizers are
       edge never clear the core side of the                                                                      bypassed.
       handshake.
G8     Sections 11.1 and 11.2 gave different needs   minor      Text fixed: two edges in both, with one edge to   Read.
       for the new synchronizers and claimed the                spare at the minimum length.
       minimum length covers the need twice.
G9     Section 6 saturates the reconstruction error  minor      None. The RTL and the model follow section 6 as   Scratch run with MU_RECON = 0x0F0F: 631 of 631
       sum at 16 bits after the half step, so at                written, and the effect needs an error near       words equal to the model (run record F01).
       shifts of 15 to 17 a positive result rounds              2,048 q. A change of section 6 would change the
       to 0.                                                    function.
G10    Interface section 3.4 gives each lane one     moderate   Settled with G2: the third column of section 3.4  As G2.
       descriptor every two cycles and refill                   gives w, w+5, w+7 and w+9 for k = 1 to 4, and
       bounds that with LANES = 2 and both lanes                the sentence after the table holds for each
       refilling become w+5, w+7 and w+9 for k = 2              other queue of the block.
       to 4.
=====  ============================================  =========  ================================================  ================================================
