.. ===========================================================================
.. r01_first_synthesis.rst : first full synthesis and the outline
.. ===========================================================================

R01, R02: first full synthesis
==============================

The first synthesis of the complete RTL gave 459,379 cells and 35,303
registers, 5.88 mm2 of standard cells against the plan's 1.9 mm2, and its
own estimate missed the 6.25 ns clock by 6.2 ns. A second synthesis after the
first unit fixes (R02) gave the figures below.

.. code-block:: text

   cells 418655
   registers 35479
   area 7240673.336
   worst slack -2.9400

In the planned outline (2,878 x 1,799 um) the standard cells needed 172% of
the core less macros and keep-out. The unit syntheses showed where the area
lay, per lane:

=========================  ============  ===========  ==========
Unit                       First pass    Reworked     Plan
=========================  ============  ===========  ==========
Victim equalizer           78,524        41,753       15,000
Aggressor demodulator      40,505        32,043       14,000
Reconstruction             49,577        35,137       6,000
Acquisition                16,210        13,966       5,000
=========================  ============  ===========  ==========

The cause is the plan's unit estimate. Each lane carries two 8-tap T/2
complex FFEs that take one symbol per clock, which is 32 real multiplies per
clock each, and the tap contexts of four carriers sit in flops. The rework
kept the function and cut what did not serve it: sign-data LMS on both FFEs,
12-bit tap by 10-bit sample products reduced in carry-save form, a sign-data
update in the reconstruction, narrower rotators and fewer product registers.

The synthesis at commit dc65b2c gives 294,784 cells (29,365 registers,
3.99 mm2 of standard cells). The outline was derived again from that area by
the plan's rule (60% of the core less macros and keep-out, 1.6:1, 15 um core
margin): 3,974 x 2,495 um. The planned size is corrected to about 330,000
placed cells. Area reduction remains open work.
