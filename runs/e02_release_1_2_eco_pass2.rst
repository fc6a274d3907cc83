.. ===========================================================================
.. e02_release_1_2_eco_pass2.rst : second pass of the release 1.2 ECO
.. ===========================================================================

E02: second pass of the release 1.2 ECO
=======================================

Run record of the ECO stages as changed after the sign-off runs S16 and S17
(run record E01), and of the layouts that the sign-off runs S18 and S19
judged. The RTL patch, the model and the bench are those of E01; the
changes are in the synthesis of the patched RTL, in
``scripts/eco_cones.py``, ``flow/eco.tcl`` and ``flow/eco.mk``. Figures
marked "flow" are the stages' own reports; trial runs were made in folders
under ``build/trial`` with the settings named, and are not committed.

1 What S16 and S17 left open, and the causes found
---------------------------------------------------

=====================================  =========================================================
Miss (S16, S17)                        Cause found in this pass
=====================================  =========================================================
equiv: 80 ``estimate_x1`` registers    the patched synthesis builds the sixteen-product estimate
undecided                              sums of the reconstruction with other gates than release
                                       1.1, although their RTL is unchanged; the layout keeps
                                       release 1.1's gates, and no proof pairs the two structures
clocks: slew of new flops (178.9 ps,   copied leaf buffers stood where their flops' first sites
476.5 ps)                              were, before placement moved the flops up to 520 um
                                       apart; and the setup repairs sized copied leaves down to
                                       move clock edges
setup, second outline (-3.090 ns)      the phase-1 reference sums, whose function the patch does
                                       not change, were rebuilt because two pilot registers moved
                                       into the pipeline word; buffers that the repairs put on
                                       start nets then slowed them
hold, first outline (+0.011 ns)        scan and data links between start flops whose clock
                                       branches the new leaves load; the hold repair held start
                                       drivers and could not buffer their outputs
=====================================  =========================================================

2 Changes
---------

Synthesis. ``tools/eco_synth.tcl`` runs the release's script unchanged. It
synthesizes the frozen RTL once more and writes the operator choices of that
run (``report_choices``); the netlist of that run is R16's ``synth.v`` byte
for byte (sha256 ``68e4d8df5d09...``, ``make eco-frozen-check``). The
patched RTL is then synthesized with ``synthesize -like`` on those choices:
277 of 372 operators are built as release 1.1 built them, the changed cones
shrink from 4,062 to 3,466 gates, and the netlist is 11,740 um2 smaller than
without them. The estimate sums still come out otherwise (below).

Cones. ``scripts/eco_cones.py`` now pairs an added register with a removed
one where their clock, reset and next state agree on every pattern, and
keeps the layout's flop: the pilot bits that moved into the pipeline word
(``meta_p0[25]`` to ``meta_p0[28]``) keep the flops ``pilot_p0`` and
``pilot_next_p0``, and 26 registers of the phase-1 reference sums are no
longer changed (168 changed registers against 194). New options rebuild the
cones of named registers from the new netlist (``--rebuild``, with the
layout's nets taken only where a net's whole input cone is paired, or
``--bare`` with none).

A net taken from the layout by value can agree on every pattern and still
differ. Sign-off's equiv found two: bit 14 of the phase-1 reference sums is
the top bit of a 15-bit sum in the patched RTL, and had been joined to
release 1.1's bit 13 of the 14-bit sum. The two differ only where all four
acquisition gains are -2048. Both registers (``ref_i[14]``, ``ref_q[14]``)
are now rebuilt (``ECO_REBUILD`` in ``flow/eco.mk``).

Placement and isolation. The isolation of new loads is decided after the
dead cones are removed, and only where start loads remain (1,374 buffers on
the first trials of a rebuilt estimate, 74 now). A start driver of one
output can be copied for the new loads instead of buffered, where its input
nets have room below the fanout limit (``ECO_ISOLATE_CLONE``: the first
outline uses buffers, the second copies, by the trials of section 4). The
placer density for the new cells is 0.6.

Clock. Each copied leaf buffer goes to the centre of its sinks after
placement, and is sized by the span of its sinks (at least a 4x buffer, an
8x above 60 um, a 16x above 150 um). After the last repair, any copied clock
leaf whose sinks see more than 0.19 ns of slew at the slow corner is sized
up again and its nets are routed anew (0 on the final layouts).

Hold. After the routed repair, hold is repaired twice: on the patch's nets
to ``ECO_HOLD_MARGIN`` (0.1 ns), then on every net to the release's own
``HOLD_MARGIN`` (0.06 ns), with start cells locked in place but not marked
dont_touch, since a held driver took no hold buffer on its output.

Frozen table. ``scripts/eco_except.py`` writes the ``except`` list of each
ECO level's ``[frozen]`` table from the removed lines of its
``eco_changes.rpt`` and checks it (``make eco1-except-check``; the bad case
``make eco-except-bad`` drops one name and must fail).

3 Equivalence of the unchanged estimate sums
--------------------------------------------

=============================================  ==================  ==========================
Trial (first outline)                          Sign-off equiv      Setup, slow (flow)
=============================================  ==================  ==========================
S16 layout, synthesis without choices          80 undecided        +0.235 ns
choices followed, estimate kept (run 2)        80 undecided, 2     +0.093 ns
                                               differ (2,190 s)
choices followed, estimate cones rebuilt       2 differ, the rest  -0.304 placed,
(16,120 cone gates, density 0.6)               proved (272 s)      -0.658 ns routed
=============================================  ==================  ==========================

The two that differ are the bits of section 2, now rebuilt. A rebuilt
estimate is proved, but its 12,000 new gates lose 0.66 ns on the routed
layout, where the layout's own cones pass; anchored rebuilds (13,754 and
14,384 gates) did no better in placement. Of the 12,279 nets of the patched
synthesis's estimate cones, 5,731 carry a value that some net of release
1.1's synthesis carries, with the choices followed, and 5,760 of 12,637
without: the structures differ through most of the sums.

The final layouts therefore keep release 1.1's gates for these sums, and
sign-off's equiv leaves them undecided (section 5). ``scripts/cone_identity.py``
stands in for them: it traces the cone of each ``estimate_x1`` register in
R16's final netlist and in the ECO netlist, through buffers and inverter
pairs, and passes only if both hold the same gates by name, with the same
logic cell and the same connections (``make eco1-cones``,
``strip-eco1-cones``; the bad case ``make eco-cones-bad`` changes one gate
and must fail). Those cones were proved equal to release 1.1's RTL in R16's
sign-off (S14 equiv and rtl) and in its own two-step proof (E06), and the
patch changes neither their RTL nor the registers that feed them.

4 Trials of the placement and isolation
---------------------------------------

Slow-corner setup of the flow, placed and routed with repair. Each trial
follows from the path of the one before it.

=============================================  ==================  ==================
Trial                                          First outline       Second outline
=============================================  ==================  ==================
choices, matched pilots, isolation after the   +0.294 / +0.093     +0.103 / -0.069
sweep, leaves at their sinks' centre
bits 14 rebuilt bare, leaves sized and held    -0.182 / -0.957     -0.377 / -1.061
bits 14 rebuilt (anchored), leaves free,       +0.203 / -0.361     -0.768 / -1.073
slew fixed after the repairs
copies of start drivers, density 0.8           +0.242 / -0.550     -
copies of start drivers, density 0.6           +0.241 / -0.267     -0.236 / -0.857
copies where the input nets have room          +0.416 / -0.133     +0.603 / -0.278
buffers, density 0.6                           +0.432 / -0.045     -
buffers, isolated start nets held              +0.241 / -0.053     +0.407 / -0.715
copies, isolated start nets held               +0.308 / -0.125     -
=============================================  ==================  ==================

The first row met timing on the first outline with copied leaves too weak
for their sinks, which the setup repairs were free to resize: sign-off read
setup +0.003 ns and 192.2 ps of clock slew on 17 flops (limit 150), and the
row carried the two wrong bits of section 2. The leaves are now sized by the
span of their sinks and checked for slew after the last repair.

In the final settings, the worst paths of both outlines in the flow are
unchanged phase-1 reference paths (``ref_i[13]``, ``ref_q[13]``), start
logic that the carrier decode shares with the new phase-0 sums: the buffer
that isolates the new loads, and buffers that the repairs put on the start
net behind it, add about 0.4 ns to a path that had 0.15 to 0.2 ns in R16.
On every trial the routed layout lost 0.2 to 0.9 ns against the placement
estimate.

5 Results
---------

The final layouts were built by ``make eco1`` and ``make strip-eco1`` at
commit 3bde933. Each was built twice, in its own folder and in a trial
folder, with the same ``final.def`` byte for byte (sha256 ``5a5b8e4b3c3d...``
and ``79a17ed81e41...``).

======================================  =============  =============
Figure                                  ECO1 (R16)     ECO1s (R16s)
======================================  =============  =============
Registers changed, added, matched       168, 510, 4    168, 510, 4
Cone cells from the patched netlist     3,994          3,997
Isolation made: buffers, copies         74, 0          23, 38
Cells added, removed (flow)             6,485, 1,067   6,554, 1,062
Start cells resized or moved            0              0
Routed cell area (flow)                 2.440 mm2      2.453 mm2
Added to the start's cell area          84,698 um2     82,829 um2
Setup, slow, placed cones (flow)        +0.432 ns      +0.603 ns
Setup, slow, func (flow)                -0.045 ns      -0.278 ns
Setup, slow, func (sign-off)            -0.175 ns      -0.617 ns
Recovery, slow (sign-off)               met            -0.032 ns
Hold, fast (flow / sign-off)            +0.080 /       +0.078 /
                                        +0.057 ns      +0.073 ns
Clock slew, typical (sign-off)          64.4 ps        287.6 ps
Sign-off verdict                        OPEN (S18)     FAIL (S19)
======================================  =============  =============

On both layouts sign-off's frozen check passes: ports, pins, pin order and
outline unchanged, no start cell moved or resized, and the removed cells
exactly those that ``except`` lists.

The first level's worst sign-off paths run from the new G1 error register
to the gain steps of G2 (``ref_error_g1_i[0]`` to ``track_step_q[21]``) and
into the reference sums; the second level's from ``track_carrier`` to the
gain registers. Sign-off reads 0.13 and 0.34 ns less setup slack than the
flow on these layouts (0.17 ns on S16).

The second level's 24 clock pins over the slew limit belong to new gain
flops that hung on a start leaf (``clkbuf_leaf_978__000623_``, a 2x
buffer) within reach of their first sites, which the placer then moved far
from it; the flow's slew step sizes copied leaves only. Its recovery miss is
on the core reset: release 1.1's reset tree is a chain of about twenty slew
buffers, and a copied reset leaf and four repair buffers now sit in it.
Hanging the new flops after placement would remove both causes.

6 Open
------

* equiv: 80 estimate registers undecided on both levels, and ``ref_i[10]``
  on the second, whose carrier decode loads the repairs moved between
  equivalent start drivers (not traced further).
* Setup on both levels, recovery and clock slew on the second.
* Utilization of the first outline (about 61.3% against 60%), and the
  project's clock check of the first (register skew 0.390 ns, two SRAM leads
  at 0.635 and 0.605 ns).
