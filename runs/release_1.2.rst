.. ===========================================================================
.. release_1.2.rst : release 1.2 of the cci block
.. ===========================================================================

Release 1.2
===========

Release 1.2 is built from commit 3bde933, whose scripts made the ECO
layouts that the sign-off runs S18 and S19 judged (the earlier layouts of
commit 1870484 and their runs S16 and S17 are in run record E01). It fixes
design review case C14 as a functional ECO on the routed layouts of release
1.1 (R16, R16s), which stay as they are. The fix, the preamble-directed
phase-0 reference and victim NCO of the reconstruction, is specified in
section 6.1 of the design specification and chosen on the model (run record
M05). The patches in ``eco/`` change ``cci_recon`` in the RTL, add the
divider assertion of case C13, and change the model and one bench run.
``make eco1`` and ``make strip-eco1`` build the levels ``cci_eco1`` and
``cci_strip_eco1`` from the routed databases (run records E01, E02).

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
time and alone (S19, then S18). Neither is signed off. ``cci_eco1`` ends
SIGNOFF OPEN: all its checks pass but two, which ``signoff/pending`` lists.
Sign-off's equiv leaves 80 registers of the reconstruction estimate
(``estimate_x1``) undecided: their RTL is unchanged and the layout keeps
release 1.1's gates for them, while the patched synthesis builds the same
sums with other gates. Setup at the slow corner misses by 0.175 ns on 10
endpoints of the new gain steps and reference sums. ``cci_strip_eco1`` ends
SIGNOFF FAIL: setup -0.617 ns (listed), reset recovery -0.032 ns and clock
slew 287.6 ps on 24 pins (listed after the run), and equiv open on 81
registers. The figures against release 1.1 are listed in the following
table.

======================  ================  ================  ================
Figure                  R16 (S14)         ``cci_eco1``      ``cci_strip_eco1``
======================  ================  ================  ================
Verdict                 PASS              OPEN (S18)        FAIL (S19)
Setup, func, slow       +0.215 ns         -0.175 ns         -0.617 ns
Recovery, func, slow    met               met               -0.032 ns
Setup, shift, slow      +2.396 ns         +2.395 ns         +1.952 ns
Hold, fast              +0.072 ns         +0.057 ns         +0.073 ns
Clock slew, typical     -                 64.4 ps           287.6 ps
IR drop, worst rail     0.239%            0.239%            0.237%
Power, workload         258.8 mW          272.5 mW          280.9 mW
Cells added, removed    -                 6,485, 1,067      6,554, 1,062
Cells moved, resized    -                 0, 0              0, 0
Nets rerouted           -                 9,841             10,578
Frozen check            -                 pass              pass
equiv                   pass              80 undecided      81 undecided
rtl                     pass              pass              pass
clocks                  pass              pass              slew 287.6 ps
drc (main), lvs         pass              pass              pass
Coverage                99.78%            99.79%            99.79%
Mutants, control        26/30, 18/20      27/30, 18/20      27/30, 18/20
======================  ================  ================  ================

From the reports:

.. code-block:: text

   S18  OPEN  slack    setup/func/slow_1p08V_125C: -0.17498 ns, g_lane[0].u_lane.u_recon.ref_error_g1_i[0]
                       to g_lane[0].u_lane.u_recon.track_step_q[21]; 10 of 32119 endpoints miss
   S18  OPEN  equiv    error registers: 80 of 15831 registers' next states are undecided:
                       g_lane[0].u_lane.u_recon.estimate_x1_i[10] ... and 75
   S18  PASS  rtl      not a full proof: 1484 of 50471 compare points rest on 20000 random cycles
   S18  SIGNOFF OPEN cci_eco1 (not signed off): 28 passed; open: equiv, slack
   S19  FAIL  slack    recovery/func/slow_1p08V_125C: -0.032264 ns, u_core_reset.stage2
                       to g_lane[0].u_lane.u_demod.prev_phase[32]/RESET_B; 6 of 15790 endpoints miss
   S19  FAIL  slack    setup/func/slow_1p08V_125C: -0.61696 ns, g_lane[0].u_lane.u_recon.track_carrier[0]
                       to g_lane[0].u_lane.u_recon.gain_q[100]; 111 of 32119 endpoints miss
   S19  FAIL  clocks   slew/func/typ_1p20V_25C: 287.57 ps (at most 150),
                       g_lane[0].u_lane.u_recon.gain_q[26]/CLK; 24 of 15831 pins over
   S19  SIGNOFF FAIL cci_strip_eco1 (not signed off): 27 passed; failed: slack, clocks; open: equiv

3 Release checks
----------------

The project's scripts on the ECO layouts: the route check passes on both
with the setup misses listed; the scan shift simulation passes through all
16 chains of both (15,831 flops); the four-state reset check of the patched
RTL passes; the cone check shows the 80 estimate cones of each layout to be
the start layout's gates (11,236 and 11,246 gates), and its bad case fails;
the frozen ``except`` lists equal the removed cells of ``eco_changes.rpt``
(``make eco1-except-check``, ``strip-eco1-except-check``), and that check's
bad case fails. The clock check of the first level fails on the clk_core
register skew (0.390 ns, limit 0.35) and two SRAM leads (0.635 and 0.605 ns,
window 0.40 to 0.60). The two-step equivalence proof and the test-mode step
were not run again on these netlists, since their layout steps cannot close
on the estimate cones (E01). Utilization is about 61.3% placed-equivalent in
the first outline (target 60%) and about 66.4% in the second.

Hand-off views were built and checked for both ECO levels (V13, V13s):
each corner's timing view in a session of its own, SPEF by OpenROAD as
sign-off extracts; against flat timing the inputs are within 0.004 ns, and
the outputs up to 0.153 and 0.132 ns pessimistic under the project's
constraints (within 0.005 ns under the stand-alone SDC). The strict antenna
deck passed on both ECO GDS files, with no gate over a ratio of 200 (V14,
38.1 minutes; V14s, 41.0 minutes).

The kit's whole DRC deck with its extra rules ran to completion on the first
ECO level's GDS (D04, 156.9 minutes): 512 ``metal1_pin_Offgrid`` and 6
``M2.c1`` markers, the counts of D01, whose markers all lie inside the kit's
SRAM layouts (their places were not compared marker by marker). On the
second level's GDS (D04s) the 37 rule groups of the main deck found only the
512 ``metal1_pin_Offgrid`` markers, and the extra-rule table was stopped
unfinished when the session had to land. D03 and D03s on the release 1.1 GDS
were not repeated.

4 Rebuilding release 1.1
------------------------

``make final`` and ``make strip`` rebuilt R16 and R16s on this machine from
the frozen scripts and RTL before the ECO started from them. The SHA-256 of
the rebuilt files are::

   68e4d8df5d094bf5724e358e3217210bfa03bfd0b41c305f89ae4390bee858c5  build/cci/synth.v
   3a1ba962f5125a5bec0bba66b86f262cfb519b0862a80df32b072e0348d43e6d  build/cci/final.def
   1328d394d49d05f02220bfff22463c77fb56c58505890f58b568adbfa245b68e  build/cci_strip/final.def

S14 and S15 did not keep the hashes of their inputs in the repository, so
the rebuilt files could not be compared with them byte for byte. The ECO's
synthesis of the frozen RTL (``make eco-frozen-check``, in CI since C06)
gives R16's ``synth.v`` byte for byte, and both ECO layouts came out of two
builds each with the same ``final.def`` (run record E02). The frozen
checks of S16 and S17 compare the ECO layouts with these rebuilt databases.

5 Not run or open
-----------------

* Sign-off of both ECO levels: equiv undecided on the 80 unchanged estimate
  registers (81 on the second level), setup on both, and the second level's
  recovery and clock slew.
* Utilization of the first outline over 60%.
* The project's clock check of the first level (register skew, two SRAM
  leads).
* The extra-rule table of the kit's whole DRC deck on the second ECO GDS
  (D04s stopped unfinished), the marker-by-marker comparison of D04 with
  D01, and D03, D03s on release 1.1.
* One model burst of 1,600 still lost (seed 6043), not traced.
* Interface outcomes of design review case E7.
