.. ===========================================================================
.. e03_release_1_2_eco_pass3.rst : third pass of the release 1.2 ECO
.. ===========================================================================

E03: third pass of the release 1.2 ECO
======================================

Run record of the ECO stages as changed after the sign-off runs S18 and S19
(run record E02), and of the layouts that the sign-off runs S21 and S22
judged. The RTL patch, the model, the bench and the synthesis of the patched
RTL are those of E02; the changes are in ``scripts/eco_cones.py``,
``flow/eco.tcl``, the new ``flow/eco_spef.tcl`` and ``flow/eco.mk``. Trial
runs were made in folders under ``build/trial`` and are not committed.
Figures marked "flow" are the stages' own reports; "sign-off parasitics"
are the stage's timing on the SPEF that sign-off's extractor writes for the
layout at that moment (section 2).

1 What S18 and S19 left open, and the causes found
---------------------------------------------------

=====================================  =========================================================
Miss (S18, S19)                        Cause found in this pass
=====================================  =========================================================
equiv: 80 ``estimate_x1`` registers    the patched synthesis builds the estimate sums with other
undecided on both levels               gates than release 1.1, because their operators' fan-out
                                       cone now reaches the new G1 and G2 registers: with G1 and
                                       G2 cut from a copy of the patched RTL, synthesis followed
                                       4 of the 6 largest sum operators of release 1.1, and none
                                       with them (section 4). No setting found reproduces the
                                       old gates; the cones are now rebuilt
flow read setup 0.13 to 0.34 ns        two causes, both in the flow's timing, not in sign-off's:
better than sign-off                   (1) the platform's RC script sets every via's resistance
                                       in the database to 0.002 ohm (the technology LEF and
                                       sign-off give 20 ohm for Via1 to Via4); (2) sign-off times
                                       the slow corner at 1.12 times the extracted capacitance
                                       and the fast corner at 0.88 times (its max and min RC), and
                                       the flow at the nominal capacitance. On the S18 layout the
                                       router's timing read -0.045 ns, -0.060 ns with the vias'
                                       resistance, and -0.175 ns on sign-off's SPEF, which is
                                       sign-off's figure to the picosecond
setup on the reference sums            the new phase-0 sums took release 1.1's carrier decode by
(``ref_i``, ``ref_q``)                 value; the buffers that isolated and repaired those start
                                       nets slowed the unchanged reference paths through them
clock slew of new flops, second        new flops hung on a start leaf within reach of their first
outline (287.6 ps)                     sites, which the placer then moved hundreds of um away
=====================================  =========================================================

2 Changes
---------

Vias. ``flow/eco.tcl`` keeps the technology LEF's via resistances across the
platform's RC script. The release 1.1 flow (R16, R16s) is left as it was
built; its repair aimed 0.30 ns above the clock, which covered the gap.

Rebuilt cones. The reference sums of stage P1 and the sixteen-product
estimate sums are rebuilt whole from the patched synthesis, with no layout
net inside them (``ECO_BARE``, ``ECO_STRIP_BARE``; ``scripts/eco_cones.py
--bare``). So that the rebuilt cones keep the start layout's placement where
they can, ``eco_cones.py --hints`` pairs each new gate whose output carries
the value of a start gate's output, or its complement, on every pattern with
that gate; the flow starts the new gate on that gate's site, which the sweep
frees, and keeps it there while the placer spreads the gates without a hint
(5,972 of 16,560 cone gates in the first outline). Sign-off's equiv proves
the rebuilt cones (101 s on the first trial that had them).

Clock and reset pins of new flops. After placement, a new flop whose clock,
scan enable or reset net is driven by a start buffer beyond
``ECO_LEAF_REACH`` is hung again from its placed site (20 pins in the first
outline, 20 in the second).

Repair on sign-off's parasitics. After the routed repairs, each round writes
the layout, extracts it with the extractor that sign-off runs
(``flow/eco_spef.tcl``, ``ECO_EXTRACTOR`` in ``tools/tools.mk``), scales the
capacitance as sign-off's corners do, and times both corners on those files.
Where setup or hold falls short of its aim, the round repairs on the
nominal file: a register whose data arrive late while its outputs have room
takes its clock through a delay cell of its own (a useful skew of up to
0.3 ns, aim 0.05 ns), then setup (aim 0.25 ns) and hold of the new cones
are repaired with the start cells held, and the changed nets are routed. A
round that leaves setup or hold worse on the corner files is taken back with
its wiring (``begin_trial``, ``end_trial -undo``). After three rounds, one
step of useful skew is judged on the corner files themselves: the paths
that only the factor of 1.12 breaks pass on the nominal file, so the rounds
never skew them. What the skew leaves short is repaired on the corner files
with the start cells held (margin 0.03 ns), hold is repaired on them, the
changed nets are routed, and the step is measured on a new extraction and
taken back if it left either corner worse. ``eco_spef.rpt`` in the level's
folder lists every round and the step.

Checks. The cone identity check and its bad case are retired, since the
estimate cones are no longer release 1.1's gates; sign-off's equiv judges
them.

3 Trials
--------

Setup at the slow corner of the first outline. The trials up to h5 timed the
rounds on the nominal capacitance (before cause 2 was found), so their
figures read about 0.25 ns better than sign-off; within the column they
compare.

======  ========================================  ==============  ==============
Trial   Settings (on top of E02's)                 Routed (flow)   Rounds
======  ========================================  ==============  ==============
n2      vias restored, rounds                      -0.308          -0.281, -0.324,
                                                                   -0.301
r1      n2 + reference cones rebuilt               +0.210          +0.235 (met)
h1      estimate rebuilt with hints, reference     -0.610          -
        bits 14 only
h2      h1 + repair margins 1.0 and 0.6 ns         -0.763          -
h3      r1 + estimate rebuilt with hints           -0.281          -0.221, -0.208,
                                                                   -0.209
h4      r1 + estimate rebuilt from anchored nets   -1.120          -0.994, -0.981,
                                                                   -0.988
h5      h3 + useful skew in the rounds             -0.281          -0.221, -0.086,
                                                                   +0.027
======  ========================================  ==============  ==============

Sign-off judged the layout of h5's settings built in place (S20, not
recorded as a release run): equiv passed, and setup read -0.197 ns on a
start path that the new gain write loads (``victim_sym[51]`` to
``gain_q[89]``), where the rounds had read +0.061 ns on the nominal
capacitance; that difference led to cause 2.

Rounds on sign-off's corner files. Once cause 2 was found, the rounds read
the two corners' files (capacitance times 1.12 and 0.88) and the skew and
repairs were tried on them; the figures below are sign-off's parasitics.
Trials e1x to s2 started from the layout of the trial before where the
column says so (scripted steps on the routed database, in ``build/trial``).

======  ==========================================  =====================================
Trial   Settings                                    Setup on sign-off's parasitics (ns)
======  ==========================================  =====================================
f1      skew and repair on the corner files         -0.462, -0.576 (taken back)
f2      skew and repair aimed at 0.30 ns on the     -0.462, -0.523 (taken back)
        nominal file
e1x     skew aimed at 0.05 ns and repair at 0.25    -0.462, -0.454, -0.192, -0.192,
        ns on the nominal file (commit dd59f29)     -0.192
t3      e1x's layout + one step of useful skew      +0.020 (74 delay cells), hold
        judged on the corner files (aim 0.02 ns)    +0.011 ns on four scan inputs
b       skew on the corner files as the first       -0.462, -0.476 (taken back): the
        step of every round                         rounds end at -0.462
s1      second outline, e1x's settings + the skew   -0.386, -0.220, -0.229 (taken back);
        step on the corner files (57 cells)         skew step -0.220: three endpoints
                                                    left, the worst a new gate driving
                                                    89 fF of wire into ``gain_i[32]``
s2      s1's layout + setup repair on the corner    +0.031, hold +0.074 (10 cells
        files with the start cells held (margin     resized, 63 hold buffers)
        0.03 ns) and hold repair
======  ==========================================  =====================================

The final stages (section 5) run three rounds as e1x, then the skew step
of t3 (aim 0.05 ns) and the setup repair of s2, with hold repaired on the
corner files.

Second outline. Without the estimate rebuilt, its reference paths stayed
0.75 to 0.94 ns short on the nominal rounds (trials ns2, rs1, rs2); with
both cones rebuilt and hinted (trial hs1) it routed at -0.061 ns and reached
+0.015 ns on the nominal rounds.

4 Synthesis of the estimate sums
--------------------------------

``synthesize -like`` follows an operator only where it leads to the same
registers. Copies of the patched RTL synthesized with the frozen choices
gave:

==============================================  ===================  ==============
Copy                                            Operators followed   Largest sums
==============================================  ===================  ==============
frozen RTL with a line added (line numbers)     355 of 355           6 of 6
frozen RTL with the pilot fields in ``meta_t``  355 of 355           6 of 6
patched RTL without G1 and G2                   311 of 355           4 of 6
patched RTL with the phase-0 sums as in 1.1     282 of 363           0 of 6
patched RTL (the release 1.2 synthesis)         277 of 372           0 of 6
==============================================  ===================  ==============

Mapping release 1.1's entries of the estimate operators onto the new ones
by shape, in a copy of the choices file, had 281 and 345 operators followed,
but the estimate cones still shared only 925 of 12,614 gates (7%) with
release 1.1 by structure: the gates come out otherwise after the operators
are built. A stronger proof of S18's own miter of the 80 points (yosys-abc
``iprove``, and ``&fraig`` and ``&sat`` at 1,000,000 and 2,000,000
conflicts) had not ended after 50 minutes each. A rewrite of the G2 gain
steps and of the phase-0 sums as single sums of inverted terms kept the
synthesized depth (22 and 28 levels) and was not taken into the patch.

5 Results
---------

The final layouts were built by ``make eco1`` and ``make strip-eco1`` at
commit e0fa7d8 on a new machine, after ``make final`` and ``make strip``
had rebuilt R16 and R16s with the ``final.def`` hashes of release 1.2's
note (section 4 there). SHA-256 of the ECO layouts: ``cae3cfc09282...``
(``cci_eco1``) and ``36c6ecb73762...`` (``cci_strip_eco1``).

Rounds and skew step (``eco_spef.rpt``; setup at the slow corner and hold at
the fast corner on sign-off's parasitics, ns):

==========================  ===================  ===================
Step                        ``cci_eco1``         ``cci_strip_eco1``
==========================  ===================  ===================
Round 1                     -0.462 / +0.072      -0.386 / +0.074
Round 2                     -0.454 / +0.075      -0.220 / +0.074
Round 3                     -0.192 / +0.075      -0.229 (taken back)
Skew step                   +0.052 / +0.075      +0.029 / +0.074
Delay cells (rounds, step)  47, 79               30, 57
==========================  ===================  ===================

======================================  =================  =================
Figure                                  ``cci_eco1``       ``cci_strip_eco1``
======================================  =================  =================
Whole sign-off                          PASS (S21)         PASS (S22)
Setup, func, slow (sign-off)            +0.053 ns          +0.030 ns
Hold, func, fast (sign-off)             +0.077 ns          +0.073 ns
Setup, shift, slow (sign-off)           +2.395 ns          +1.952 ns
Clock slew, typical (sign-off)          90.4 ps            122.9 ps
Clock skew (sign-off figure)            0.932 ns           0.737 ns
IR drop, worst rail                     0.239%             0.234%
Power, workload                         275.8 mW           284.6 mW
Cells added, removed (flow)             22,011, 14,819     21,955, 14,941
Start cells moved, resized              0, 0               0, 0
Repair cells of the ECO                 11,507             14,579
Nets rerouted (flow)                    24,604             24,512
Cell area (flow)                        2,455,244 um2      2,471,374 um2
Utilization, placed-equivalent          about 61.7%        about 67.0%
Router violations, antenna              0, 0               0, 0
Project clock check                     fail: spread       fail: spread
                                        0.944 ns, two      0.724 ns
                                        SRAM leads
======================================  =================  =================

The useful skew moves clock edges on purpose, so the project's clock check,
whose register-spread limit of 0.35 ns was set for release 1.1's balanced
tree, fails on both levels (listed); sign-off's clocks and slack checks
pass on the first level. The placed-equivalent utilization is release
1.1's placed figure plus the ECO's added cell area over the free core area.

6 Not run or open
-----------------

* Run on these netlists and passed: the two-step equivalence proof against
  the patched RTL (``make eco1-equiv``: synthesis step 75 s, layout step
  21 s, both equivalent; ``strip-eco1-equiv``: 88 s and 24 s), the same
  with ``test_mode`` at 1 and ``scan_en`` at 0 (133 s and 26 s; 79 s and
  21 s), and the scan shift simulation of all 16 chains (15,831 flops) on
  both.
* The kit's whole DRC deck with its extra rules on these GDS files was not
  run (each takes over two and a half hours and may not run beside a whole
  sign-off run).
* Run and passed on these layouts: hand-off views and their check (V16,
  V16s) and the strict antenna deck (V15, V15s).
