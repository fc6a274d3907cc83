.. ===========================================================================
.. release_1.1.rst : release 1.1 of the cci block
.. ===========================================================================

Release 1.1
===========

Release 1.1 is commit b14b970. Both outlines were built from it with the
flow's own stages, the repair on the routed layout last (runs R16 and R16s),
and each was given a whole sign-off run with ``--record``, one at a time
(S14 and S15). The release checks then ran on both final GDS files. Against
release 1.0 (bfe2f8c) it holds the descriptor refill fix of review case F1,
the acquisition gain fix C13, the area recovery of the flow, and the kit-macro
DRC run.

1 Signed off
------------

Both outlines end SIGNOFF PASS: ``cci`` (2,824 x 1,765 um, layout R16) and
``cci_strip`` (2,824 x 1,659 um, layout R16s, held to R16's ports, pin order
and logic by the frozen check). The hand-off set of each comes from ``make
views`` and passes ``make check-views`` (V07, V07s). The project's scripts
pass: floorplan (utilization included), route, clock, pin comparison, scan
shift through all 16 chains, four-state reset check, equivalence of the final
netlist (E06, V08).

======================  ================  ================
Figure                  ``cci``           ``cci_strip``
======================  ================  ================
Setup, func, slow       +0.215 ns         +0.153 ns
Setup, shift, slow      +2.396 ns         +1.953 ns
Hold, fast              +0.072 ns         +0.073 ns
Placed utilization      59.1%             64.1%
IR drop, worst rail     0.239%            0.232%
Power, workload         258.8 mW          267.1 mW
Throughput              160 Msym/s        160 Msym/s
Mutants, control        26/30, 18/20      26/30, 18/20
======================  ================  ================

From the reports:

.. code-block:: text

   S14  PASS  slack        39 of 39 items passed
        PASS  rtl          7 of 7 items passed, 1294 s
              note: not a full proof: 1477 of 48941 compare points rest on 20000 random cycles
        PASS  mutants      2 of 2 items passed
              all 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
              control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
        PASS  ir           drop/VDD 0.239 % (at most 3), drop/VSS 0.20142 %
        SIGNOFF PASS cci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   S15  PASS  frozen       3 of 3 items passed (0 changes each)
        PASS  slack        39 of 39 items passed
        PASS  ir           drop/VDD 0.23233 % (at most 3), drop/VSS 0.16225 %
        SIGNOFF PASS cci_strip: 30 passed; not applicable: rebuilt, levels, faults, record

2 Release checks
----------------

The strict antenna deck and the kit's whole DRC deck ran on both final GDS
after S15, four runs side by side with no sign-off run beside them. A first
attempt of the whole DRC deck beside S15 was killed for memory, together
with S15 itself, which was then run again alone.

The two runs on the second outline started at once in its build folder, and
their make calls raced on the stage stamps, so both rebuilt the second
outline from the floorplan on. The rebuilt ``final.def`` and ``synth.v``
have the same SHA-256 as the inputs that S15 recorded, and a third merge of
the GDS differs from the checked one only in the time stamps of its records,
so the checks saw the signed-off geometry. The DRC deck's extra-rule run
began to read the GDS while the second merge was still writing it; its load
completed with the same memory as an earlier load of the same layout.

The strict antenna deck of ``make check-antenna`` passed on both layouts,
with no gate over a ratio of 200 (V09, 44.2 minutes, and V09s, 44.8
minutes).

The kit's whole DRC deck with its extra rules (``make check-drc-extra``)
had not finished on the release 1.1 layouts when this record was written
(D03, D03s, each over two hours). On the R15 layouts (D01, D01s) it gave 512
``metal1_pin_Offgrid`` and 6 ``M2.c1`` markers, every one inside the kit's
SRAM layouts: a Metal1 pin shape 1 nm off the manufacturing grid in the 1P
macro's bit-line driver cell (placed 128 times), and two Via1 cuts in the 2P
macro's row decoder that the deck's deep mode flags depending on how many 2P
macros the layout holds. The macros are the same and placed alike in
release 1.1, and ``make check-drc-macros`` on them alone gives 512 and 4
(D02). The items stay open in ``signoff/pending`` without a waiver.

3 Open
------

* The kit's whole DRC deck fails on markers inside the kit's SRAM layouts
  (``signoff/pending``, rows ``cci_drc_extra`` and ``cci_strip_drc_extra``).
* Mutant 30 needs a bench change (``signoff/pending``, row
  ``cci_bench_dfe_shift``).
* A 64-QAM victim at 0 dB is lost when victim acquisition errs by more than
  about 30 units a symbol (design review, case C14).
* The other weaknesses are listed in section 5 of the README.
