.. ===========================================================================
.. release_1.2.rst : release 1.2 of the cci block
.. ===========================================================================

Release 1.2
===========

Release 1.2 is built from commit 1870484, whose scripts made the ECO
layouts and the sign-off runs S16 and S17. It fixes design review case C14 as a
functional ECO on the routed layouts of release 1.1 (R16, R16s), which stay
as they are. The fix, the preamble-directed phase-0 reference and victim NCO
of the reconstruction, is specified in section 6.1 of the design
specification and chosen on the model (run record M05). The patches in
``eco/`` change ``cci_recon`` in the RTL, add the divider assertion of case
C13, and change the model and one bench run. ``make eco1`` and ``make
strip-eco1`` build the levels ``cci_eco1`` and ``cci_strip_eco1`` from the
routed databases (run record E01).

1 Function
----------

On the model, the eight reseeded convergence runs that lost 38 of 96 64-QAM
bursts at 0 dB lose none, the convergence run's bursts 6 and 12 go from
1,194 and 1,696 to 0 and 6 sign errors of 3,456, and every modulation pair at
0, 10 and 20 dB loses no burst in 1,512 (69 before). One burst of 1,600 with
both offsets spread stays lost (seed 6043). The bench compares every soft
word of its twelve runs on the patched RTL with the patched model (B05,
S16), with coverage of 99.79% of lines and 99.50% of branches and 27 of 30
and 18 of 20 mutants caught, mutant 30 now among them. Release 1.1's RTL
and vectors still pass the locked bench unchanged, with its coverage and
mutants, in the CI trials C04 and C05 on clean checkouts.

The reading of the changed sections against the requirements gave cases E1
to E7 (design review): E2 to E6 fixed in the text, E1 not a fault, E7 open.

2 Sign-off
----------

Each ECO level was given a whole sign-off run with ``--record``, one at a
time (S16, S17). Neither is signed off. Sign-off's equiv check leaves 80
registers of the reconstruction estimate (``estimate_x1``) undecided on both:
their cones are unchanged by the patch and keep release 1.1's multiplier
structure in the layout, while the patched synthesis that equiv compares
with rebuilt them. The rtl check, which compares the final netlist with the
patched RTL, passes. The first level fails the clocks check on five new
flops with 178.9 ps of clock slew at the typical corner (limit 150 ps), and
passes every other check. The second level misses setup (run record E01).
The figures against release 1.1 are listed in the following table.

======================  ================  ================  ================
Figure                  R16 (S14)         ``cci_eco1``      ``cci_strip_eco1``
======================  ================  ================  ================
Verdict                 PASS              FAIL              FAIL
Setup, func, slow       +0.215 ns         +0.065 ns         -3.090 ns
Setup, shift, slow      +2.396 ns         +2.394 ns         +1.953 ns
Hold, fast              +0.072 ns         +0.011 ns         +0.073 ns
IR drop, worst rail     0.239%            0.239%            0.234%
Power, workload         258.8 mW          271.0 mW          279.4 mW
Cells added, removed    -                 6,239, 1,630      5,889, 1,631
Cells moved, resized    -                 0, 0              0, 0
Nets rerouted           -                 9,947             10,412
Frozen check            -                 pass              pass
equiv                   pass              80 undecided      80 undecided
rtl                     pass              pass              pass
clocks                  pass              slew 178.9 ps     slew 476.5 ps
drc (main), lvs         pass              pass              pass
Coverage                99.78%            99.79%            99.79%
Mutants, control        26/30, 18/20      27/30, 18/20      27/30, 18/20
======================  ================  ================  ================

From the reports:

.. code-block:: text

   S16  FAIL  clocks   fail slew/func/typ_1p20V_25C: 178.9 ps (at most 150),
                       g_lane[0].u_lane.u_recon.ref_line_q[13]$_DFF_PP0_/CLK; 5 of 15831 pins over
   S16  ERROR equiv    error registers: 80 of 15831 registers' next states are undecided:
                       g_lane[0].u_lane.u_recon.estimate_x1_i[10] ... and 75 more
   S16  PASS  rtl      not a full proof: 1459 of 50471 compare points rest on 20000 random cycles
   S16  SIGNOFF FAIL cci_eco1 (not signed off): 28 passed; failed: equiv, clocks
   S17  OPEN  slack    setup/func/slow_1p08V_125C: -3.0895 ns, g_lane[0].u_lane.u_recon.meta_p0[23]
                       to g_lane[0].u_lane.u_recon.ref_q[13]; 151 of 32119 endpoints miss
   S17  SIGNOFF FAIL cci_strip_eco1 (not signed off): 27 passed; failed: equiv, clocks; open: slack

3 Release checks
----------------

The project's scripts on the ECO layouts: the route check passes on the
first level and lists the second level's setup miss as open; the clock check
fails on the output FIFO's SRAM lead (0.624 ns against a window of 0.40 to
0.60 ns) on the first level; the scan shift simulation passes through all 16
chains of both; the four-state reset check of the patched RTL passes; the
two-step equivalence proof is equivalent in its synthesis step and leaves
the same 80 points undecided in its layout step. The test-mode equivalence
step (``make equiv-test-mode``) was run on R16's final netlist and is
equivalent, and its bad case fails as it must (E07); it was not run on the
ECO netlists, whose layout step does not close on the estimate cones. The
utilization is about 60.9% placed-equivalent in the first outline (target
60%) and about 66% in the second.

The strict antenna deck passed on the first ECO level's GDS (V12, 43.0
minutes, no gate over a ratio of 200), and was not run on the second's. The
kit's whole DRC deck with its extra rules was not run on the ECO GDS files,
because the machine could not hold them
beside the sign-off runs in the time left. The runs D03 and D03s on the
release 1.1 GDS were stopped unfinished after 3 h 17 min in the extra-rule
deck to free the machine for S16. The DRC statement therefore still rests
on D01, D01s and D02 (markers only inside the kit's SRAM layouts) and on the
sign-off drc check, which passes on the first ECO level.

4 Rebuilding release 1.1
------------------------

``make final`` and ``make strip`` rebuilt R16 and R16s on this machine from
the frozen scripts and RTL before the ECO started from them. The SHA-256 of
the rebuilt files are::

   68e4d8df5d094bf5724e358e3217210bfa03bfd0b41c305f89ae4390bee858c5  build/cci/synth.v
   3a1ba962f5125a5bec0bba66b86f262cfb519b0862a80df32b072e0348d43e6d  build/cci/final.def
   1328d394d49d05f02220bfff22463c77fb56c58505890f58b568adbfa245b68e  build/cci_strip/final.def

S14 and S15 did not keep the hashes of their inputs in the repository, so
the rebuilt files could not be compared with them byte for byte. The frozen
checks of S16 and S17 compare the ECO layouts with these rebuilt databases.

5 Not run or open
-----------------

* Sign-off of both ECO levels (equiv undecided on 80 unchanged registers;
  clock slew of five new flops; the second outline's setup).
* Utilization of the first outline over 60% by the patch's own area.
* Hold at the fast corner +0.011 ns on the first level, below the 32 ps aimed
  at.
* The whole DRC deck with extra rules on both ECO GDS files, the strict
  antenna deck on the second's, and D03, D03s on release 1.1.
* Hand-off views were built and checked for the first ECO level only (V11,
  inputs within 0.004 ns and outputs up to 0.091 ns pessimistic against
  flat timing), not for the second.
* One model burst of 1,600 still lost (seed 6043), not traced.
* Interface outcomes of design review case E7.
