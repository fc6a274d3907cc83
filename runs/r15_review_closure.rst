.. ===========================================================================
.. r15_review_closure.rst : review fixes, rtl check and the re-closed outlines
.. ===========================================================================

R15 and R15s: review fixes and the re-closed outlines
=====================================================

1 Flow changes ahead of the RTL
-------------------------------

The second outline must hold the logic of the first, so that the late change
of outline can be judged by sign-off's ``frozen`` check. On the 850455d RTL
the check failed with 4,879 logic changes, because each outline's repairs
rebuilt cones of logic on their own (cells named ``remap*``) and the stitch
stage chained the flops by the outline's own placement. All repairs now run
with ``set_opt_config -keep_logic 1``, and the second outline's stitch stage
takes the chain order of the first (``scan_order.txt``). The ``frozen``
check then passed 3 of 3 items (ports, pin order, logic).

Sign-off had read fast-corner hold up to 25 ps below the flow, so every
repair now aims 60 ps high instead of 30. The trial layouts on the 850455d
RTL are compared in the following table (flow figures, nominal extraction).

=================================  ==============  ==============  ==================================
Trial                              Setup (ns)      Hold fast (ns)  Clock check
=================================  ==============  ==============  ==================================
keep_logic, hold margin 30 ps      +0.308          +0.020          not judged
keep_logic, 60 ps, second outline  +0.329          +0.072          4 SRAM leads of 0.306 to 0.376 ns
lead trim as below, first outline  +0.328          +0.057          pass
lead trim as below, second         +0.329          +0.071          pass, leads 0.423 to 0.536 ns
=================================  ==============  ==============  ==================================

The SRAM leads of the second outline fell out of the 0.4 to 0.6 ns window
because the clock-tree stage trimmed them with the largest delay cell within
the excess plus the band, on nominal delays 10 to 40% below those measured on
the trial route (a ``dlygate4sd1`` counted as 0.22 ns gave 0.25 ns). Trimmed
groups landed at 0.42 ns and the routed extraction took four of them lower.
The delays are now those measured and the cell nearest to the excess is
taken.

2 The rtl check
---------------

Runs S08 and S09 ran the sign-off rtl check alone on layouts of the RTL of
commit d274b5b. The flop names carry the synthesis tag (``$_DFF_PP0_``), which
the check strips, so the tag was not the cause. Synthesis named the bits of
unpacked arrays by element, while the check's reading of the RTL counts them
over the whole array:

.. code-block:: text

   unmatched registers g_lane[0].u_lane.u_demod.tap_f1_i[0]
   only in the RTL: g_lane[0].u_lane.u_victim.ffe_i[496]
   only in the final netlist: g_lane[0].u_lane.u_victim.ffe_i[0][0][0]

With element names (S08) 5,940 RTL registers and 5,896 flops had no partner,
and the check failed on 1,259 registers and 46 macro inputs, as in S05 to
S07. The 11,836 registers "paired with none" of the earlier record are these
two lists together. With flat names (``read_rtl -arrays registers``, and the
equivalence reference named the same way) S09 passed 7 of 7 items in 717 s,
with 13,452 of 14,895 registers proved and 0 differences in 64 random runs.
The rtl check was therefore not a fault of the command, and its pending rows
are removed. Flat names also drop the index of the four one-bit lane ports.

3 Review fixes
--------------

The fixes of review cases R1 to R5 and C11 (design review) grew synthesis
from 147,279 to 153,031 cells and from 14,895 to 15,309 registers, and the
worst synthesis estimate moved from -1.568 to -1.425 ns (with the 0.7 ns
synthesis margin). The outline is kept, since its area is a locked goal.
Both outlines were rebuilt with the same scripts at commit e814f89 and close
with the flow's own stages, the last being the repair on the routed layout.

===========================  ==============  ==============
Figure                       R15 (``cci``)   R15s (``cci_strip``)
===========================  ==============  ==============
Cells, routed                171,573         173,154
Utilization, placed          61.43%          66.75%
Utilization, routed          63.16%          68.96%
Congested gcell edges        14              368
Setup, slow, flow            +0.378 ns       +0.351 ns
Hold, fast, flow             +0.075 ns       +0.067 ns
Router violations, antennas  0, 0            0, 0
clk_core register spread     0.205 ns        0.306 ns
SRAM leads                   0.457-0.575 ns  0.477-0.559 ns
===========================  ==============  ==============

Setup at global route of the second outline read +0.119 ns and after
detailed routing -0.516 ns on nominal extraction, and the repair on the
routed layout closed it. The congestion of the second outline lies at the
channel mouths of the bank and beside the descriptor table
(``doc/images/cci_strip_congestion.png``), and routing left no violation.
The utilization of both outlines is above the figures that set the outline,
and it stands in ``signoff/pending``. The frozen check on R15s against R15
passed 3 of 3 items. Equivalence (E05) took 39 s and 2 s, and the scan shift
simulation (V05) passed on all 16 chains.

4 Sign-off
----------

S10 (R15) and S11 (R15s) are the whole sign-off runs of commit efc67e7, one
at a time, with ``--record``. Both end SIGNOFF PASS. S11 includes the
``frozen`` check against R15. From the reports:

.. code-block:: text

   S10  PASS  slack        39 of 39 items passed
        PASS  rtl          7 of 7 items passed, 1214 s
              note: not a full proof: 1490 of 48905 compare points rest on 20000 random cycles
        PASS  mutants      2 of 2 items passed
              all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
              control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
        PASS  ir           drop/VDD 0.18142 % (at most 3), drop/VSS 0.16558 %
        PASS  drc          3 of 3 items passed
              note: the kit's extra rules were not run: decks.extra_rules is false
        PASS  lvs          11 of 11 items passed
        SIGNOFF PASS cci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   S11  PASS  frozen       3 of 3 items passed (0 changes each)
        SIGNOFF PASS cci_strip: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of both runs are compared below.

==============================  =================  =================
Figure                          S10 (R15)          S11 (R15s)
==============================  =================  =================
Setup, func, slow               +0.230 ns          +0.208 ns
Setup, shift, slow              +1.857 ns          +1.140 ns
Hold, fast (func and shift)     +0.068 ns          +0.066 ns
Hold, slow                      +0.252 ns          +0.238 ns
Hold, typical                   +0.137 ns          +0.131 ns
Clock skew, port skew           0.204, 0.129 ns    0.274, 0.132 ns
IR drop VDD / VSS               0.181 / 0.166%     0.188 / 0.139%
Power, workload                 263.0 mW           269.7 mW
Coverage, lines / branches      99.78 / 99.47%     99.78 / 99.47%
==============================  =================  =================

The flow's own setup read 0.148 ns (R15) and 0.143 ns (R15s) above
sign-off's, within the 0.3 ns that the final repair aims high, and hold at
the fast corner now keeps 66 to 68 ps, against 32 ps in S05. The kit's extra
DRC rules and the strict antenna deck are run apart from sign-off, as
release checks (D01, V06).
