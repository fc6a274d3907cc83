.. ===========================================================================
.. m01_mutants.rst : the first mutants check
.. ===========================================================================

M01: mutants
============

The first mutants check ran on dc65b2c, once every bench run passed. It took
8 minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 482 s
         fail all: 53.333 % (at least 85), 16 of 30 caught (3 others proved equivalent)

The control draw passed with 15 of 20. The survivors of the whole-design
draw fall into three groups. Arithmetic bits in the FFE reduction, the DFE
update, the CORDIC and the sine table change the soft bits too little for
the bench's sign-error bounds. Constants in the clip-marker compare and the
demapper's saturation need samples and bits that the vectors do not contain.
Flops that lose their reset (the output FIFO's block flag, an SRAM read
enable) show only if a reset cuts an output block. The item is listed in
signoff/pending until the bench reaches them.

M02 repeated the check on a clean checkout of b69ca67, after new bench checks:
a full-scale run with samples near and at -128 inside the data, a core reset
that cuts an output block, and every writable register read back after a
core reset. The whole-design draw rose from 16 to 18 of 30 and control from
15 to 16 of 20. The remaining survivors either change nothing at the ports
under the specification's rules (a flop that clears itself in the first
cycle of any legal reset, a clock-gate term that only costs power, the
scheduler's prefetch order) or change the soft bits by less than the bounds
(arithmetic bits, the demapper's saturation from 14 to 15).
