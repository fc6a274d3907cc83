.. ===========================================================================
.. e01_release_1_2_eco.rst : functional ECO of release 1.2 on R16 and R16s
.. ===========================================================================

E01: functional ECO of release 1.2
==================================

1 Change
--------

Release 1.2 changes the reconstruction unit (``cci_recon``) by the patches
in ``eco/``, which ``make eco-src`` applies to a copy of the frozen sources.
The layouts R16 and R16s of release 1.1 stay as they are, and the change is
made on copies of their routed databases: ``make eco1`` writes
``build/cci_eco1`` from R16 and ``make strip-eco1`` writes
``build/cci_strip_eco1`` from R16s. Synthesis of the patched RTL with
``tools/synth.tcl`` and the release settings gives 149,151 cells and 15,831
registers, against 144,989 and 15,321 for release 1.1.

2 Method
--------

A whole synthesis names most gates anew even where the logic did not
change, so the changed cones cannot be found by comparing gate names or
structures. For a first, provisional patch of the victim
equalizer that changed 29 registers, 10,179 of the 15,321 register cones of
the two synthesized netlists differed in structure.
``scripts/eco_cones.py`` therefore compares the patched netlist with the
netlist of the routed start layout by function. Both are simulated on the
same 8,192 random words at every register output, macro output and input
port, drawn in eight parts with one densities from 1/16 to 15/16, so that
long carries turn over. A register whose next state differs is changed, a
register of the patched netlist that the layout lacks is added, and a flop
of the layout that the patched netlist lacks is removed.

The cone of each changed or added register is taken from the patched
netlist back to registers, macros and ports. Where a net of the cone has
the same value as a net of the layout on every word, the layout net is used
and the cone ends there, so long as that net stays within the fanout limit
of 8. The rest of the cone is added with the prefix ``eco1_``. The changed
D pins then leave their old nets, and every combinational cell that drives
nothing afterwards is removed, repair buffers included. Random simulation
can miss a difference that few words reach, which the equivalence proof of
the result catches. With uniform words the first run of the final patch
missed 16 bits of the phase accumulators ``psi_phase`` and ``psi_step``,
which the proof found and the weighted words no longer miss.

A synthesized leaf swapped in whole was not used. The block is flat, and
the changed registers read and feed the aggressor demodulator, the buffers
and the victim equalizer, so a leaf would have moved every port of
``cci_recon`` and its cells over the whole lane region.

``flow/eco.tcl`` edits the routed database with odb commands in an
incremental global route session. Added flops take the scan twin of their
cell. Their clock, reset and scan enable come from the nearest leaf of the
same net of their sibling flops that has room below the fanout limit, and
a copy of that leaf buffer is made where none has. A new leaf that arrives
0.08 ns or more ahead of the clk_core register mean gets a delay cell. New
flops go into the chains of their clock that are within 16 flops of the
shortest, ahead of their nearest member. Start nets whose worst path had
less than 0.6 ns of slack give their new loads a buffer of their own.

Every start cell is locked while the new cells are spread among them by
the placer and legalized. Both repairs before detailed routing and the
repair on the routed layout run with every start cell and untouched net
held, with extra setup uncertainty on the clock pins of the patched
registers, so that only the new cones are sized and buffered and no start
cell moves.

3 Results
---------

The following table gives the figures of the final runs, from the flow's
own reports and from the whole sign-off runs S16 and S17. Cells added include
the repair buffers, the new flops and fill.

======================================  =============  =============
Figure                                  ECO1 (R16)     ECO1s (R16s)
======================================  =============  =============
Registers changed, added, removed       194, 514, 4    194, 514, 4
Cone cells from the patched netlist     4,062          4,074
Nets taken from the layout              740            741
Cells added (flow)                      6,239          5,889
Cells removed                           1,630          1,631
Start cells resized or moved            0              0
Routed cell area                        2.430 mm2      2.442 mm2
Utilization, flow's figure              63.30%         68.91%
Setup, slow, func, placed cones (flow)  +0.451 ns      -1.426 ns
Setup, slow, func (flow)                +0.235 ns      -2.540 ns
Setup, slow, func (sign-off)            +0.065 ns      -3.090 ns
Hold, fast (flow)                       +0.056 ns      +0.078 ns
Hold, fast (sign-off)                   +0.011 ns      +0.073 ns
Router violations                       0              0
Run time (patch, route, repair)         about 4 min    about 5 min
======================================  =============  =============

Two faults of the first complete runs were fixed in the stages. A flop that
the patch removes joined its chain neighbours by a bare wire, and sign-off
read hold 4 ps short on such links where the two flops hang on different
clock branches, so a delay cell (``sg13g2_dlygate4sd1_1``) now takes the
removed flop's place on the chain. And the new flops and nets were written
with plain brackets beside the start layout's escaped ones, so sign-off's
DEF reading left 1,297 nets partly unextracted (its parasitics check failed
at every corner). Names now keep the escaped form, and the parasitics check
passes.

The second outline's setup moved from -0.570 ns to -2.540 ns between runs
whose only differences were the four delay cells and the names. The stages
are deterministic, so this is the flow's sensitivity on that outline, and it
shows that the second outline has no margin for the new cones in their
present form.

The flow's utilization counts the routed cells over the free core area, 2.3
points above the floorplan check's figure on R16 (61.36% against 59.1%).
The patched synthesis is 68,590 um2 larger than that of release 1.1, which
alone takes the first outline from 59.1% to about 60.9% on the floorplan
check's scale, and the routed ECO adds 75,207 um2 in all.

The frozen check of sign-off passes on both layouts (partial runs with
``--only frozen``): ports, pins, pin order and outline are unchanged, and
the placement changes are the removed cells that the ``except`` lists of
``signoff/cci_eco1.toml`` and ``signoff/cci_strip_eco1.toml`` name, taken
from the removed lines of ``eco_changes.rpt``. On the final layouts (S16, S17)
it counts 6,239 and 5,889 cells added, 1,630 and 1,631 removed, none resized
or moved, and 9,947 and 10,412 nets rerouted. The new cells themselves are no
change under ``placement``, and a pattern ``eco1_*`` in ``except`` fails as
a name that matches no change.

The scan shift simulation passes on all 16 chains of both layouts (1,037 to
1,053 flops on the clk_core chains). The route check passes on the first
outline. Its clock check fails on one SRAM lead only: the register mean of
clk_core moves from 1.706 to 1.762 ns, because leaves copied for the new
flops load the start buffers above them, and the output FIFO's lead grows
from 0.582 to 0.623 ns against the window of 0.4 to 0.6 ns. The clk_core
register spread is 0.273 ns against the limit of 0.35 ns.

4 Equivalence
-------------

``make eco1-equiv`` and ``make strip-eco1-equiv`` run the two-step proof of
``tools/equiv.sh`` against the patched sources. The step from the RTL to the
patched synthesis passes (56 s). The layout step finds no difference, and
leaves 80 compare points undecided after its budget: the D pins of the
reconstruction estimates ``estimate_x1_q``, cones of 3,600 to 14,600 gates.
Their RTL is not changed by the patch, and they stay as R16 and R16s built
them, so the layout step pairs the old synthesis' multiplier structure with
the new one. The budget of 1,800 s (``ECO_EQUIV_BUDGET``) left the same 80
points open as 480 s. Two further jobs were tried and left the same cones
open: the layout step with the stages of both syntheses as hints (900 s), and
one job from the RTL to the ECO netlist with both as hints (900 s, 83
points). The proof of the first release run (R16 against its synthesis,
and that synthesis against the RTL) covers these cones as laid out, and the
patched synthesis against the RTL covers them as synthesized, but no single
job of the proof closes on them.

The first run of the final patch, with uniform random words, missed 16
changed bits of ``psi_phase`` and ``psi_step``. The layout step named them
as different, and the weighted words of ``scripts/eco_cones.py`` find them.

5 Open
------

Neither ECO level is signed off (S16, S17). On both, sign-off's equiv
check leaves the 80 ``estimate_x1`` registers undecided, for the reason of
section 4, while its rtl check passes against the patched RTL. The first
outline's clocks check fails on the clock slew of five new flops of the
reference delay line (178.9 ps against 150 ps at the typical corner): the
leaf buffer copied for them stands beside its source leaf, 340 um from its
sinks, because copied leaves are placed before the flops they drive. Placing
each copied leaf at its sinks' centre after the flops are placed is the fix,
not yet made. Hold at the fast corner is +0.011 ns at sign-off, positive but
below the 32 ps that the release aims at.

The second outline misses setup (flow -2.540 ns, best seen -0.570 ns) on the
new reference path: the gain select, the four-term sum and the saturation of
stage P1 take one cycle, and the new cells find free sites further from
their cones than in the first outline. Placement margins of 0.4, 0.8 and
1.0 ns and placer densities of 0.8, 0.9 and 0.95 did not close it. A
register between the gain select and the sum would remove the path, but it
changes the RTL patch.

The first outline exceeds the 60% utilization of the specification by the
area of the patch itself (about 60.9% placed-equivalent). The SRAM lead of
the output FIFO is outside the window of the clock check (0.624 ns). The
kit's whole DRC deck with its extra rules was not run on the ECO GDS files,
and the strict antenna deck only on the first (V12, pass). The ECO databases keep the repair settings of
``tools/eco_repair.tcl`` stored in them, which a later repair on them would
inherit.
