==========================
Sassuolo-CCI design review
==========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets, and only faults
with a failing case were kept (DR1 to DR11). Cases C1 to C6 were found after
that review, and since their fixes change the architecture they were treated
in the same way. Every fix is part of the design and interface specifications. The findings are listed in the
following table, where "not run yet" marks a planned run without a result.

=====  ============================================  =========  ================================================  ==============================
Case   Failing case                                  Severity   Fix, or reason for none                           Covered by
=====  ============================================  =========  ================================================  ==============================
DR1    The aggressor phase loop (sine table and      serious    The NCO runs open loop from acquisition's phase   model and bench run long,
       derotator, slicer, phase detector and NCO                and frequency, the derotator takes two            slow-corner timing of F1 to U
       add) needs about 23 ns of logic against four             feed-forward stages, and the tap loop F1, F2, S,  after placement, not run yet
       5.0 ns stages.                                           U tracks the remaining drift.
DR2    The reconstruction error holds the whole      serious    During the victim preamble the known preamble,    model figure at the end of the
       victim signal. At equal power the estimate               scaled by the victim gain and phase, is removed   preamble, bench run
       needs about 460 symbols to leave the                     from the error. Preamble and data steps differ.   convergence, not run yet
       interference 20 dB down.
DR3    Decisions are phase-free points, so the       moderate   The estimate is rotated by the delayed aggressor  bench run convergence
       aggressor's offset never reaches the                     NCO phase, and the update by its conjugate.       (aggressor offsets), not run
       estimate (16 dB left after 1,000 symbols at                                                                yet
       1 kHz).
DR4    The buffer word is full, so the clip flags    moderate   The input stage limits samples to -127..127 and   bench run clip, not run yet
       cannot pass it, and a flop store would cost              codes the flag in the word itself (coding
       2,048 flops per lane.                                    revised in C1).
DR5    A soft-word spacing above one overflows the   moderate   Spacing dropped. Each carrier has 64 FIFO words   bench run workload (all
       output FIFO in any long burst.                           as two halves, sent as contiguous blocks at one   carriers at 64-QAM), not run
                                                                word per cycle.                                   yet
DR6    Lane 1's output FIFO and east pins lay in     serious    Every macro and every west, east and south pin    floorplan check, pin
       the north strip that the second outline                  lies below y = 1,661 um in both outlines. Only    comparison of the two layouts,
       removes.                                                 north pins follow the north edge.                 not run yet
DR7    A core reset just after the core              serious    Held address, write data and read data sit in     bench runs reset_core,
       acknowledges still raises reg_ack, and a                 flops without reset. An access that the core has  reset_reg, reset_both, not run
       reset while the held address or data are                 performed completes with its result.              yet
       sampled can write a wrong register.
DR8    When a lane's last burst ends, its clock      moderate   The lane gate stays open for 64 cycles after the  bench run single, not run yet
       gate closes with symbols still in the                    buffers go idle.
       pipeline.
DR9    Utilization as cells and macros over the      serious    Utilization is cell area over the core less       floorplan check on both
       core gives 63.9% in the second outline, not              macros and keep-out, 60% and 66.5%. The outline   layouts, not run yet
       66%.                                                     is set again at RTL freeze.
DR10   The south pins and the clock entry sat under  moderate   South pins between x = 1,750 and 2,140 um, with   floorplan check of pin edges,
       the lane 0 bank, which blocks Metal1 to                  clk_core at their west end.                       not run yet
       Metal3, so the ports could not be registered
       at the edge.
DR11   The estimate carried 4,000 clock and repair   moderate   The estimate carries about 10,000 clock,          cell counts at first synthesis
       cells, but fanout 8, 4,682 tied SRAM inputs              scan-enable, tie and hold cells.                  and after placement, not run
       and hold on about 900 SRAM inputs need more.                                                               yet
C1     The clip marker replaced a real sample with   moderate   A clipped word keeps the top six bits of all      bench run clip, not run yet
       -127, so clipped symbols disturbed the FFE.              four samples and marks byte 0 with -128. The
                                                                samples are expanded after the read.
C2     No unit removed the victim's carrier offset   serious    Acquisition measures the victim offset. A victim  model, bench run convergence
       (40 kHz at 40 Msym/s leaves about 7 degrees              NCO in the reconstruction turns the preamble      (victim offset on every
       of lag in the taps).                                     reference and derotates the cleaned samples       burst), not run yet
                                                                ahead of the victim FFE.
C3     With one preamble for both bursts,            serious    Two preambles with low cross-correlation. The     bench run convergence, judged
       coincident starts drove the cross-sector                 descriptor's psel gives the victim one and the    on the data, not run yet
       estimate to zero.                                        aggressor the other.
C4     An aggressor that starts inside victim data   moderate   The MAC map pairs only bursts that start on the   by construction (descriptor
       cannot be trained within the preamble.                   same symbol, and the descriptor has no offset     format), bench run
                                                                field.                                            convergence, not run yet
C5     The residual phase that the aggressor FFE     moderate   Open. The data-phase update tracks it. Remedy     bench run long, at the end of
       absorbs does not reach the reconstruction,               not built: take the residual phase from the       the longest burst, not run yet
       so the cross-sector taps track the drift                 aggressor FFE's main tap and add it to the
       with the victim signal in their error.                   decision rotation.
C6     No rule tied a descriptor to a frame.         serious    A 4-bit frame number counted from the first       bench runs mac (late and
                                                                smp_frame after a core reset. Late descriptors    next-frame descriptors),
                                                                are discarded and counted, and no burst starts    reset_core, not run yet
                                                                before smp_frame sets time zero.
=====  ============================================  =========  ================================================  ==============================


One further budget point was not a fault. The derotator was first counted at
5.4 to 5.8 ns against a 5.0 ns stage, within the error of a gate count, and it
now has two stages. The first synthesis settles it.
