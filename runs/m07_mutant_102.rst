.. ===========================================================================
.. m07_mutant_102.rst : surviving mutant 102 of the first ECO level
.. ===========================================================================

M07: mutant 102 of ``cci_eco1``
===============================

Sign-off's mutants check on ``cci_eco1`` (S21) left mutant 102 of the
control draw alive. It inverts the write condition of ``phasor_sin`` in the
acquisition unit (``cci_acquire.sv`` line 603, which release 1.2 does not
patch), so that the sine phasors are written in every cycle except multiply
cycles 2 to 5. It is the mutation that M04 listed as 101 at line 475 of
efc67e7 and judged equivalent by reading. The aggressor dividend table of
the C13 fix moved it to line 603. This record gives the argument cycle by
cycle and the runs that confirm it. The mutant is equivalent at the unit's
output, so no vector and no bench change can catch it, and none was made.

1 Cause
-------

Cycle n below is the cycle in which ``multiply_cycle`` holds n with
``multiply_busy`` high. The hand-over in cycle -1 loads ``rotation`` and
clears ``multiply_cycle`` (lines 568 to 572). All line numbers are those of
the patched ``cci_acquire.sv``.

1. ``rotation`` changes only on ``hand_over``, which needs
   ``multiply_busy`` low (line 216), so it holds from cycle 0 to cycle 34.
2. The table reads ``rotation[multiply_cycle[1:0]]`` (line 591) with a
   latency of 2, so in every cycle n of 2 or more ``table_sin`` is the sine of
   entry (n - 2) mod 4 of the current rotation.
3. Unmutated, entry k is written in cycle 2 + k (lines 603 to 605). The
   mutant skips cycles 2 to 5 and writes entry (n - 2) mod 4 in every other
   cycle. From cycle 6 on it writes the same value that the unmutated unit
   wrote in cycles 2 to 5, because of items 1 and 2, so entry k is equal in
   both from cycle 7 + k to cycle 34. Outside that window the mutant holds
   other values: while idle it writes entry 1 (``multiply_cycle`` rests at
   35), and in cycles 0 and 1 it writes entries 2 and 3 from the previous
   rotation.
4. ``phasor_sin`` is read only into ``factor_b`` (line 669). A factor
   reaches ``acq`` only through ``factor_valid``, which is ``operation_on``
   (cycles 6 to 29), then ``pair_valid`` (line 727), and the results are
   written only on ``pair_valid`` (lines 757 and 764). The held product of an
   odd gain operation is the product of the even operation just before it.
5. The sine reads of valid operations come no earlier than cycle 7 + k for
   entry k (table below), so every valid product and every result is the
   unmutated one.

The following table gives the write cycles and the first valid read of each
entry.

=====  ===========  ==================  =====================================
Entry  Unmutated    Mutant, equal from  First sine read (operation, cycle)
=====  ===========  ==================  =====================================
0      cycle 2      cycle 7             gain operation 1, cycle 7
1      cycle 3      cycle 8             gain operation 17, cycle 23
2      cycle 4      cycle 9             tap operation 21, cycle 27
3      cycle 5      cycle 10            tap operation 23, cycle 29
=====  ===========  ==================  =====================================

The mutant does change ``factor_b``. The factor loaded in cycle 3 reads
entry 2, because the operation count wraps to 29 there, and after a reset
the factor loaded in cycle 5 reads entry 3. Both carry ``factor_valid`` low,
and their products never reach a pair sum. ``acq`` is the unit's only
output, so no soft word, register read or other port can differ, for legal
or illegal stimulus and for a core reset in any cycle. Only the layout's
scan chains, which shift the register out directly, would show it. The RTL
ties ``scan_out`` low, and sign-off mutates the RTL.

2 Runs
------

The mutant was applied by hand to a copy of the patched source, with the
phasor block split into one process for the cosine, unchanged, and one for
the sine with the inverted condition. A control copy inverts the cosine
condition instead. Entry 0 of the cosine is read in cycle 6, one cycle
before the mutant rewrites it, so the control must be caught by every check
below. The harness files and logs are in ``build/h_mut`` and are not
committed.

The following table lists the runs, made at commit cb37793.

=====  ===============================================  =====================================================
Run    Check                                            Outcome
=====  ===============================================  =====================================================
M07u   unit against the mutated unit, same random       mutant: ``acq`` equal in every cycle (400,000 cycles,
       stimulus, 400,000 cycles, ``acq`` compared in    3,460 to 3,505 jobs, 4 to 13 resets, seeds 1 to 3 in
       every cycle                                      the simulator and seed 1 in Verilator), about 1 s a
                                                        run; control fails (367,677 cycles differ)
M07b   the twelve ECO bench runs on the mutated copy,   mutant: 12 of 12 BENCH PASS, every soft word equal to
       with a trace of ``acq`` at each change, in the   the model, traces equal to the unmutated run's in all
       simulator                                        12 (3,083 changes); 24 s. Control: 12 of 12 fail
M07f   formal, two-copy miter of the unit with every    mutant: induction step of depth 12 passes (yices,
       register exposed but the product pipeline,       2.9 min) and the first 12 cycles from reset pass
       k-induction                                      (signal correspondence and BMC, 41 s). Control:
                                                        induction fails on ``factor_b`` in cycle 7
=====  ===============================================  =====================================================

Lines from the logs:

.. code-block:: text

   M07u  variant cci_acquire_m102: 400000 cycles, 13 resets, 3467 jobs, 3465 result sets
         phasor_sin apart in 306308 cycles, phasor_cos apart in 0 cycles
         sine read apart in 0 operations, factor_b apart in 3476 cycles, valid pair sums apart in 0
           factor_b apart after multiply cycle 4: 3462
           factor_b apart after multiply cycle 6: 14
         acq compared in every cycle, 0 mismatches
         COMPARE PASS
   M07u  variant cci_acquire_cos: 400000 cycles, 13 resets, 3467 jobs, 3465 result sets
         sine read apart in 0 operations, factor_b apart in 6374 cycles, valid pair sums apart in 2897
           factor_b apart after multiply cycle 7: 2898
         acq compared in every cycle, 367677 mismatches
         COMPARE FAIL
   M07b  workload     exit 0    3.2 s  14272 words compared with the model, 0 mismatches  BENCH PASS
         full_scale   exit 0    1.6 s  1738 words compared with the model, 0 mismatches  BENCH PASS
         workload.acq equal  (and the other eleven traces)
   M07f  engine_0 (smtbmc --induction yices) returned pass for induction
         m102_miter : i/o =  115/   70  lat = 3170  and =  62041  lev = 41   (before scorr)
         m102_miter : i/o =  115/   70  lat = 1044  and =  16146  lev = 42   (after scorr)
         No output asserted in 12 frames.
   M07f  control: failed assertion miter_cci_acquire_cos.v:234 (good_factor_b == test_factor_b),
         factor_operation 0, multiply_cycle 7

"After multiply cycle 4" counts a factor loaded in cycle 3, because the
harness samples after the clock edge.

The miter of M07f compares both copies register by register, except
``partial_high``, ``partial_low``, ``product``, ``held_product`` and
``pair_sum``, because a first miter that also compared them and the results
had not finished its base case after 15 minutes. It proves ``factor_b``
equal wherever ``factor_valid`` is high, every entry of either phasor equal
from cycle 7 + k to cycle 34, and every other register equal, in every state
reachable from reset. The step from
equal valid factors to equal results is item 4 of section 1, which reads the
same code in both copies. Undefined constants were set to 0 in both copies
and the case tables were mapped to logic before the proof. sby reports the
induction task on its own as UNKNOWN. The base case was run in ABC on the
model that sby writes, because sby's own base-case engines had reached only
step 7 to 9 of 12 after 10 to 15 minutes. A proof of the outputs
alone (``acq`` of both copies) by property-directed reachability was stopped
undecided after 25 minutes.

The runs were started as follows, from ``/work/main`` unless a folder is
given. The simulator ran with the options of the project's own simulation
(``SIM_OPTIONS``) and one or two threads.

.. code-block:: text

   M07u  (build/h_mut/unit) the simulator, seeds 1 to 3, top acq_compare_tb, files.f,
             +define+VARIANT=cci_acquire_m102 (or _cos), cci_acquire_m102.sv, acq_compare_tb.sv
         (build/h_mut/unit) verilator --binary --timing -j 2 -Wno-fatal --top-module acq_compare_tb
             -Mdir vl_m102 -f files.f (the same defines and files) -o sim
             && vl_m102/sim +verilator+seed+1 +verilator+rand+reset+1
   M07b  build/h_mut/run_bench.sh build/h_mut/full/files.f build/h_mut/full/bench_m102
         build/h_mut/run_trace.sh build/h_mut/files_eco.f build/h_mut/trace/good
         build/h_mut/run_trace.sh build/h_mut/full/files.f build/h_mut/trace/m102
             (each of the twelve runs: the simulator, seed 1, tops cci_tb and acq_trace,
             +test=RUN +cases=eco/cases +period_ns=6.25), then cmp of each trace
   M07f  (build/h_mut/formal) yosys -q expose_cci_acquire.ys (and _m102, _cos),
             python3 make_miter.py cci_acquire_m102, sby -f induct_m102.sby induction,
             yosys-abc -c 'read_aiger m102_miter.aig; fold; strash; scorr -v; bmc3 -F 12 -v'

3 Result and what was not checked
---------------------------------

Mutant 102 is equivalent and stays a survivor of the control draw, as 101
of M04 did. The control draw of S21 (18 of 20 caught, bar 70%) is not
affected. No test, vector or patch was added, because a check that cannot
fail on this mutant would prove nothing.

The following were not checked:

* The whole design was not compared cycle by cycle with the mutated copy,
  only the bench's soft words and the unit's ``acq`` in M07b.
* The bench on the mutated copy was run in the simulator only. Sign-off's
  own mutant run is a Verilator build of the workload run (BENCH PASS,
  14,272 words, 0 mismatches, S21).
* The formal proof stops at the valid factors. That the product pipeline
  passes only valid products into the results rests on reading it and on
  M07u, where no valid pair sum differed.
* The layout netlist with the mutant and its scan shift were not run.
