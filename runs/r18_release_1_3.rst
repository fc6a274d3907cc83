.. ===========================================================================
.. r18_release_1_3.rst : new layouts of both outlines for release 1.3
.. ===========================================================================

R18: the layouts of release 1.3
===============================

1 Cause
-------

Release 1.3 lays out both outlines again from the RTL that holds the
reconstruction change of section 6.1 (case C14, until then an ECO patch),
the FFE update rounding (run record F01) and the reset scheme of the
register handshake (run record F03). The RTL change of section 6.1 adds 510
registers and their cones, so the release settings of R16 placed the first
outline at 60.8% against the 60% that set the outline (floorplan check), and
the die area is a locked goal. The scan flops alone take 32,400 um2 of the
growth.

2 Attempts
----------

Each attempt was judged at placement with the floorplan check's utilization
and the placement estimate of setup at the slow corner, and the promising
ones after the routed repair. Attempts A to G ran on the RTL with the change
of section 6.1 alone (commit 21ccd60); the RTL mends of F01 and F03 add 13
registers, which the last rows carry.

==========================================  ============  ======  ==========  =================
Attempt                                     Placed um2    Util.   Setup,      After routed
                                                                  placement   repair
==========================================  ============  ======  ==========  =================
R16 settings                                2,342,496     60.8%   +0.012      +0.336 ns
Synthesis margin 0                          2,338,910     60.7%   +0.146      not run
Synthesis buffers removed before placement  2,335,646     60.7%   +0.147      not run
Both, and maximum synthesis effort          2,340,391     60.8%   +0.165      not run
Both, and synthesis for the area goal       2,327,434     60.4%   +0.149      +0.240 ns, FIFO
                                                                              lead 0.629 ns
As above, synthesis margin -0.2 ns          2,331,114     60.5%   +0.145      not run
As above (margin 0), slew and capacitance   2,334,129     60.6%   +0.145      not run
margins 0
Area goal, RTL with all mends, margin       not kept      60.7%   +0.148      +0.265 ns
15 um
As above, core margin 10 um                 2,337,292     60.0%   +0.145      not run
As above, core margin 5 um (R18)            2,334,917     59.3%   +0.146      +0.308 ns
==========================================  ============  ======  ==========  =================

Synthesis for the area goal also builds the balanced netlist and keeps the
smaller one, and gave the largest saving (8,200 um2 placed). Removing the
synthesis buffers before placement saved about 7,000 um2 after repair_design
had buffered the placed nets again. Maximum effort placed larger than high
effort, and a negative margin or repair margins of 0 gave nothing that the
placement noise of about 0.2 points does not cover. Without the register
keep policy synthesis would join 225 registers (14,200 um2 synthesized),
but sign-off's rtl check pairs registers by name, so the policy stays.

Those settings still left the final RTL at 60.7%. No ring or other
structure lies between core and die, and the 15 um core margin of the
outline's derivation kept only the edge pins' wires clear. At 5 um the rows
gain 97,000 um2 (3.936 against 3.839 mm2 free), the first outline places at
59.3%, and the pins, keep-out and macro rules still hold. The die stays
2,824 x 1,765 um. The margin and the outline figures are in design
specification section 13.1.

A trial that lowered the SRAM clock lead aim from 0.50 to 0.47 ns put two
victim buffer SRAMs 0.03 ns below the window of the clock check at the
routed layout, because the leads move by up to 0.07 ns between the tree
stage, where they are trimmed, and the routed repair. The aim stays 0.50 ns.

3 Result
--------

Both outlines were built from one commit with ``make final gds
check-floorplan check-route check-clock`` and ``make strip``; a second build
of the first outline from an empty folder gave the same ``final.def`` byte
for byte (sha256 a91a5459a349a38e...).

The figures of both outlines are listed in the following table, against
release 1.1's R16 and R16s. Sign-off figures come from S25 and S24.

======================================  =============  =============  =============
Figure                                  R16            R18            R18s
======================================  =============  =============  =============
Synthesized cells                       144,989        147,853        147,853
Registers                               15,321         15,844         15,844
Placed utilization (floorplan check)    59.1%          59.3%          64.3%
Routed and repaired cells               161,601        164,130        169,329
Routed cell area                        2.356 mm2      2.424 mm2      2.473 mm2
Setup, slow, func (flow)                +0.305 ns      +0.308 ns      +0.280 ns
Hold, fast (flow)                       +0.078 ns      +0.071 ns      +0.110 ns
Congested gcell edges at global route   4              90             290
Router violations                       0              0              0
Setup, slow, func (sign-off)            +0.215 ns      +0.161 ns      +0.156 ns
Hold, fast (sign-off)                   +0.072 ns      +0.064 ns      +0.092 ns
Clock check: spread, SRAM leads         0.219 ns,      0.285 ns,      0.223 ns,
                                        0.450-0.582    0.415-0.544    0.456-0.583
Power, workload (sign-off)              258.8 mW       266.9 mW       273.2 mW
======================================  =============  =============  =============

The floorplan, route and clock checks pass on both outlines, the pin
comparison passes, the final netlist of R18 is proved equal to the RTL in
both steps (61 s and 3 s) and with ``test_mode`` held at 1 (53 s and 3 s),
and the scan shift simulation passes on all 16 chains (run V19). The first
outline keeps about 27,000 um2 (0.7 points) below the 60% target. Sign-off's
hold at the fast corner is 7 ps below the flow's own on R18 (+0.064 against
+0.071 ns), within the 60 ps margin that the repairs aim at.
