.. ===========================================================================
.. release_1.0.rst : release 1.0 of the cci block
.. ===========================================================================

Release 1.0
===========

Release 1.0 (tag ``v1.0``) is commit bfe2f8c. From a clean checkout of it,
with an empty build folder, ``make signoff`` rebuilt both outlines to GDS,
ran the project's own checks and a whole sign-off run of each outline (runs
S12 and S13). Its figures equal those of S10 and S11 in the README: the
first outline's report differs from S10 only in the bench's simulation time
(2.079 s against 2.081 s), and the second outline's differs from S11 in
the same figure alone. In the release run the second outline's sign-off was
first killed by the system for lack of memory, because the release checks
below ran beside it. Its command was then run again alone on the same build
folder (S13) and passed. The lock item is not
applicable in a checkout outside the project's work area, where the locked
file is not at hand, and it passed in S10 and S11.

1 Signed off
------------

Both outlines end SIGNOFF PASS: ``cci`` (2,824 x 1,765 um, layout R15) and
``cci_strip`` (2,824 x 1,659 um, layout R15s, held to R15's ports, pin order
and logic by the frozen check). The hand-off set of each comes from ``make
views`` and passes ``make check-views``. The project's scripts pass: floorplan
(utilization open, below), route, clock, pin comparison, scan shift through
all 16 chains, four-state reset check, equivalence of the final netlist.

======================  ================  ================
Figure                  ``cci``           ``cci_strip``
======================  ================  ================
Setup, func, slow       +0.230 ns         +0.208 ns
Hold, fast              +0.068 ns         +0.066 ns
IR drop, worst rail     0.181%            0.188%
Power, workload         263.0 mW          269.7 mW
Throughput              160 Msym/s        160 Msym/s
Mutants, control        26/30, 17/20      26/30, 17/20
======================  ================  ================

2 Release checks
----------------

The strict antenna deck of ``make check-antenna`` passed on both layouts,
with no gate over a ratio of 200 (V06, 35.1 minutes, and V06s, 37.3
minutes). The kit's whole DRC deck with its extra rules (``make check-drc-extra``,
runs D01 and D01s) failed on both layouts with the same markers: 512 of
``metal1_pin_Offgrid`` (Metal1 pin shapes off the grid) and 6 of ``M2.c1``.
Neither cause has been analysed or fixed; the main rules pass in S10 to S13.

3 Open
------

* Utilization above the figures that set the outline: 61.3% placed against
  60% and 66.6% against about 66%, listed in ``signoff/pending``.
* The kit's extra DRC rules fail on both layouts (D01, D01s), not analysed.
* The other weaknesses are listed in section 5 of the README.
