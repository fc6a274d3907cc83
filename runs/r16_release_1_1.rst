.. ===========================================================================
.. r16_release_1_1.rst : area recovery, F1 and C13, and the R16 layouts
.. ===========================================================================

R16: area recovery and the layouts of release 1.1
=================================================

1 Cause
-------

After the review fixes of R1 to R5 the frozen outline held 3.9% more cells,
and R15 placed at 61.3% against the 60% that set the outline (66.6% against
about 66% in the second outline). The die area is a locked goal, so the
area had to come out of the flow. An area breakdown of R15 by cell class
gave the following shares of the placed cell area (2,358,731 um2).

=================================  ========  ==========  ======
Class                              Cells     Area (um2)  Share
=================================  ========  ==========  ======
Logic                              112,876   1,130,063   47.9%
Scan flops                         15,309    973,186     41.3%
Synthesis buffers and inverters    23,480    141,540     6.0%
Design repair buffers              8,306     65,035      2.8%
Setup repair buffers               3,842     29,468      1.2%
Tie cells                          2,433     17,658      0.7%
Port buffers and the rest          203       1,782       0.1%
=================================  ========  ==========  ======

Scan flops cannot shrink, and sizing every cell down to its smallest drive
would have saved only 28,700 um2. Of the design repair buffers, 37,000 um2
are the fanout trees of the reset behind the test-mode mux and of
``scan_en``, close to the least that the fanout limit of 8 allows. The
synthesis margin of 0.7 ns made synthesis miss its clock by 0.22 to 0.31 ns,
so every cone was built and sized for speed, while the R15 worst path
(reconstruction X1, ``h_x1_i`` to ``estimate_x1_q``, +0.378 ns) owed its
delay to an ``inv_1`` driving six loads at 0.505 ns slew, which repair after
placement sizes up cheaply. About 2,400 of the 2,433 tie cells sat one per
SRAM BIST, mask or spare data pin.

2 Attempts
----------

Each attempt was judged at placement, with slow-corner setup from the
placement estimate and utilization from the floorplan check. The RTL moved
during the attempts (refill fix F1, then the acquisition fix C13), and each
row names its RTL.

========================================  ==========  ==========  =========  ============
Attempt                                   RTL         Placed um2  Util.      Setup (ns)
========================================  ==========  ==========  =========  ============
R15 settings                              F1          2,352,829   61.1%      +0.183
Synthesis margin 0.4 ns                   F1          2,353,273   61.1%      +0.183
Synthesis margin 0.2 ns                   F1          2,326,903   60.4%      +0.182
R15 settings                              F1, C13     2,347,752   61.0%      not read
Margin 0.2 ns, shared SRAM ties, slack    F1, C13     2,308,650   60.0%      +0.160
to area in placement repair
As above, synthesis margin 0.0 ns         F1, C13     2,295,143   59.6%      +0.140
As above (0.2 ns), synthesis at high      F1, C13     2,277,306   59.1%      +0.153
effort
========================================  ==========  ==========  =========  ============

A margin of 0.4 ns gave nothing, because layout repair spent back what
synthesis saved. At 0.0 ns the area moved into the clock tree stage, and
the final repair missed its aim of 0.3 ns (+0.247 ns), so 0.2 ns is kept,
the lowest margin at which the synthesis estimate still meets the clock.
Shared ties save 1,981 tie cells (14,600 um2): up to eight adjacent pins of
one SRAM bus share one tie, whose net is kept from repair, since
repair_design otherwise splits it again. Letting placement repair spend
slack beyond its aim on area saved 18,000 um2; the setting is stored in the
database, and when the later stages inherited it the final setup fell to
+0.255 ns, so it is cleared before the placed database is written.
Synthesis at high effort builds the netlist twice and keeps the smaller
(-62,800 um2 synthesized, -31,300 um2 placed).

3 Result
--------

Both outlines were built from commit b14b970 with ``make final gds
check-floorplan check-route check-clock``, ``make strip`` and ``make
check-pins`` (7.7 minutes for both). The second outline takes the first
outline's chain order, so the frozen check of its sign-off holds it to R16.

======================================  =============  =============  =============
Figure                                  R15            R16            R16s
======================================  =============  =============  =============
Synthesized cells                       153,031        144,989        144,989
Registers                               15,309         15,321         15,321
Placed utilization (floorplan check)    61.3%          59.1%          64.1%
Routed and repaired cells               171,573        161,601        162,329
Routed cell area                        2.425 mm2      2.356 mm2      2.370 mm2
Setup, slow, func (flow)                +0.378 ns      +0.305 ns      +0.290 ns
Hold, fast (flow)                       +0.075 ns      +0.078 ns      +0.078 ns
Congested gcell edges at global route   14             4              236
Router violations                       0              0              0
Power, workload (sign-off, estimate)    263.0 mW       258.8 mW       267.1 mW
======================================  =============  =============  =============

The power of R15s was 269.7 mW (S11). The figures of R15 come from S10 and
the flow, those of R16 and R16s from the flow and S14 and S15.
The floorplan, route and clock checks pass on both outlines, the pin
comparison passes, equivalence of the final netlist to the RTL passes in
both steps (97 s and 16 s), the scan shift simulation passes on all 16
chains and the four-state reset check passes. The layout keeps about
33,000 um2 (0.9 points) below the 60% target, which further RTL growth can
use up. The shared tie nets carry a warning from repair that they hold many
pins; no limit is broken.
