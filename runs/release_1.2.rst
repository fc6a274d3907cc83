.. ===========================================================================
.. release_1.2.rst : release 1.2 of the cci block
.. ===========================================================================

Release 1.2
===========

Release 1.2 is built from commit e0fa7d8, whose scripts made the ECO
layouts that the sign-off runs S21 and S22 judged (the earlier layouts and
their runs are in run records E01, S16 and S17, and E02, S18 and S19). It
fixes design review case C14 as a functional ECO on the routed layouts of
release 1.1 (R16, R16s), which stay as they are. The fix, the
preamble-directed phase-0 reference and victim NCO of the reconstruction,
is specified in section 6.1 of the design specification and chosen on the
model (run record M05). The patches in ``eco/`` change ``cci_recon`` in the
RTL, add the divider assertion of case C13, and change the model and one
bench run. ``make eco1`` and ``make strip-eco1`` build the levels
``cci_eco1`` and ``cci_strip_eco1`` from the routed databases (run records
E01 to E03).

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
time and alone, on the layouts of commit e0fa7d8 (S21, then S22).
``cci_eco1`` ends SIGNOFF PASS with 30 checks passed. ``cci_strip_eco1``
ends SIGNOFF PASS as well (30 checks, frozen placement against R16s
included, setup +0.030 ns, hold +0.073 ns). Both runs prove the ECO netlists
equal to the patched synthesis register by register (equiv) and pass the
frozen check against R16 and R16s with only the removed cells excepted. The
figures against release 1.1 are listed in the following table.

======================  ================  ================  ================
Figure                  R16 (S14)         ``cci_eco1``      ``cci_strip_eco1``
======================  ================  ================  ================
Verdict                 PASS              PASS (S21)        PASS
Setup, func, slow       +0.215 ns         +0.053 ns         +0.030 ns
Setup, shift, slow      +2.396 ns         +2.395 ns         +1.952 ns
Hold, fast              +0.072 ns         +0.077 ns         +0.073 ns
Clock slew, typical     -                 90.4 ps           122.9 ps
Clock skew (figure)     0.259 ns          0.932 ns          0.737 ns
IR drop, worst rail     0.239%            0.239%            0.234%
Power, workload         258.8 mW          275.8 mW          284.6 mW
Cells added, removed    -                 22,011, 14,819    21,955, 14,941
Cells moved, resized    -                 0, 0              0, 0
Nets rerouted (flow)    -                 24,604            24,512
Frozen check            -                 pass              pass
equiv, rtl              pass, pass        pass, pass        pass, pass
clocks                  pass              pass              pass
drc (main), lvs         pass              pass              pass
Coverage                99.78%            99.79%            99.79%
Mutants, control        26/30, 18/20      27/30, 18/20      27/30, 18/20
======================  ================  ================  ================

Sign-off counts 40,759 and 41,263 rerouted nets where the flow's report
counts the nets that the ECO touched (24,604 and 24,512); sign-off's count
also holds nets whose wires changed only because a neighbour was rerouted.
The clock skew figure is the spread of clock arrivals; it includes the
useful skew that the ECO gives late registers on purpose.

From the reports:

.. code-block:: text

   S21  PASS  slack    setup/func/slow_1p08V_125C: 0.052998 ns, g_lane[0].u_lane.u_recon.window[6]
                       to g_lane[0].u_lane.u_recon.estimate_x1_i[47]
   S21  PASS  slack    hold/func/fast_1p32V_m40C: 0.076532 ns, reg_wdata[15] to u_regs.wdata_port[15]
   S21  PASS  equiv    registers: 15831 of 15831 registers' next states proved equal to the
                       synthesised netlist
   S21  PASS  frozen   placement: 0 changes (frozen.except allows 14819 changes)
   S21  PASS  rtl      not a full proof: 1470 of 50471 compare points rest on 20000 random cycles
   S21  SIGNOFF PASS cci_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   S22  PASS  slack    setup/func/slow_1p08V_125C: 0.030122 ns, g_lane[0].u_lane.u_recon.track_carrier[1]
                       to g_lane[0].u_lane.u_recon.gain_i[3]
   S22  PASS  slack    hold/func/fast_1p32V_m40C: 0.072702 ns, reg_wdata[15] to u_regs.wdata_port[15]
   S22  PASS  equiv    registers: 15831 of 15831 registers' next states proved equal to the
                       synthesised netlist
   S22  PASS  frozen   placement: 0 changes (frozen.except allows 14941 changes)
   S22  PASS  rtl      14365 of 15831 registers proved, the rest on 64 random runs of 20000 cycles
   S22  SIGNOFF PASS cci_strip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

3 Release checks
----------------

The project's scripts on the ECO layouts of commit e0fa7d8: the route check
passes on both (flow setup +0.193 and +0.168 ns on the router's nominal
extraction); the scan shift simulation passes through all 16 chains of both
(15,831 flops); the four-state reset check of the patched RTL passes (CI);
the frozen ``except`` lists equal the removed cells of ``eco_changes.rpt``
(``make eco1-except-check``, ``strip-eco1-except-check``), and that check's
bad case fails. The two-step equivalence proof of the final netlists against
the patched RTL: both equivalent (``make eco1-equiv``: synthesis step 75 s,
layout step 21 s; ``strip-eco1-equiv``: 88 s and 24 s; run E08), and the
first level's proof is in CI. The same proof with ``test_mode`` held at 1
and ``scan_en`` at 0 (``make eco1-equiv-test-mode``,
``strip-eco1-equiv-test-mode``): equivalent on both (133 s and 26 s; 79 s
and 21 s), so the test-mode reset path of both ECO netlists is proved. The
project's clock check fails on both: the clk_core register spread is 0.944
and 0.724 ns (limit 0.35 ns), the intended useful skew of 126 and 87 delay
cells, and on the first level two SRAM leads lie outside the window (0.639
and 0.610 ns against 0.40 to 0.60). Utilization is about 61.7%
placed-equivalent in the first outline (target 60%) and about 67.0% in the
second (target about 66%). All four misses are listed in
``signoff/pending``, with the causes that run record E04 found: the changed
unit's registers arrive 0.176 ns later at the median on the first level
because its new flops load its own leaves, the spread without the
useful-skew registers is 0.295 and 0.393 ns, the SRAMs moved with their own
units' registers, and only 43,471 um2 of the added logic has more than 0.5
ns of setup slack against about 65,000 um2 that the 60% target would
remove.

Hand-off views were built and checked for the first ECO level's layout of
commit e0fa7d8 (V16): each corner's timing view in a session of its own,
SPEF by OpenROAD as sign-off extracts (1,382.39 pF at max RC, sign-off's
figure for the slow corner); against flat timing the inputs are within 0.004
ns, and the outputs up to 0.154 ns pessimistic under the project's
constraints (within 0.005 ns under the stand-alone SDC). The second level's
views (V16s) pass alike: 1,688.05 pF at max RC, sign-off's figure; inputs
within 0.004 ns, outputs up to 0.154 ns pessimistic (within 0.006 ns under
the stand-alone SDC). The strict antenna deck passed on both ECO GDS files
of commit e0fa7d8, with no gate over a ratio of 200 (V15, 58.6 minutes;
V15s, 63.1 minutes; two threads each, beside CI trial C08).

The kit's whole DRC deck with its extra rules ran to completion on both ECO
GDS files of commit e0fa7d8 (D05, 285.3 minutes; D05s, 271.5 minutes). Each
found 512 ``metal1_pin_Offgrid`` and 6 ``M2.c1`` markers, the counts of D01,
and every one of the 518 matches a marker of the kit macros alone, as placed
in the same outline, by rule, cell and shape (``make eco1-drc-compare``,
``strip-eco1-drc-compare``, against D06 and D06s). No marker lies in the
block's own cells or wiring (run record E04, section 3). On release 1.1's
GDS files the main deck of D07 and D07s found the same 512 markers at the
macros' places. D07's extra-rule table was still running when this
release landed, and D07s was stopped in its extra-rule table after 75
minutes to keep memory for D05, so the extra rules on release 1.1's GDS rest
on D01, D01s and D02 as before.

4 Rebuilding release 1.1
------------------------

``make final`` and ``make strip`` rebuilt R16 and R16s on this machine from
the frozen scripts and RTL before the ECO started from them. The SHA-256 of
the rebuilt files are::

   68e4d8df5d094bf5724e358e3217210bfa03bfd0b41c305f89ae4390bee858c5  build/cci/synth.v
   3a1ba962f5125a5bec0bba66b86f262cfb519b0862a80df32b072e0348d43e6d  build/cci/final.def
   1328d394d49d05f02220bfff22463c77fb56c58505890f58b568adbfa245b68e  build/cci_strip/final.def

On the new machine of the third pass (run record E03), ``make final`` and
``make strip`` gave the same three hashes again, and the ECO started from
those databases.

S14 and S15 did not keep the hashes of their inputs in the repository, so
the rebuilt files could not be compared with them byte for byte. The ECO's
synthesis of the frozen RTL (``make eco-frozen-check``, in CI since C06)
gives R16's ``synth.v`` byte for byte, and both ECO layouts came out of two
builds each with the same ``final.def`` (run record E02). The frozen
checks of S16 to S22 compare the ECO layouts with these rebuilt databases.

5 Not run or open
-----------------

* Utilization over target on both outlines: about 61.7% placed-equivalent
  in the first (target 60%) and about 67.0% in the second (about 66%). No
  resizing of the ECO's cells reaches it (E04, section 2).
* The project's clock check on both ECO layouts: register spread 0.944 and
  0.724 ns against a limit of 0.35 ns (0.295 and 0.393 ns without the
  useful-skew registers), and two SRAM leads of the first level 0.01 to
  0.04 ns outside the window, measured from a register mean that the changed
  unit raised (E04, section 1).
* The extra-rule table of the whole DRC deck on release 1.1's GDS files (D07
  still running at landing, D07s stopped); their main decks found only the
  512 kit markers, at the macros' places.
* One model burst of 1,600 still lost (seed 6043): traced (M06), a pull-in
  on data at the edge of the victim phase loop; the model change that
  removes it is not part of this release.
* CI took 35.3 minutes with three jobs beside one DRC process (C10), over
  the 30 minutes aimed at.
