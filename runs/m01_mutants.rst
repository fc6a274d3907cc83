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
