.. ===========================================================================
.. README.rst : patches and vectors of release 1.2
.. ===========================================================================

Release 1.2 patches
===================

Release 1.2 changed the design as a functional ECO on the routed layouts of
release 1.1. From release 1.3 on, the patches below are part of the RTL,
testbench, model and vectors of the tree, so they no longer apply to it, and
the Makefile no longer includes the ECO rules. They run at commit 7598199,
where ``make eco-src`` applies them, in name order, to copies in
``build/eco/src``. The ECO levels ``cci_eco1`` and
``cci_strip_eco1``              are built and signed off from those copies
(``eco/design.json``).

The files are listed in the following table.

==============================  ==================================================================
File                            Content and reason
==============================  ==================================================================
``rtl.patch``                   Reconstruction: preamble-directed phase-0 reference gains and
                                victim NCO (case C14, design specification section 6.1)
``divider_check.patch``         Acquisition divider: assertion that no divisor is loaded during
                                a division (the held divisor of case C13)
``model.patch``                 Reference model of section 6.1, the cleaning phase kept for the
                                figures, and the single run at a DFE step shift of 6
``tb.patch``                    Testbench: the single run writes ``MU_VICTIM`` = 0x0633 before
                                its stream, so a DFE step shift below 7 is exercised in traffic
``cases/``                      Vectors written by the patched model (generated, see its README)
``figures/cancellation.png``    Figure of the patched model's ``figures.py`` (generated)
``design.json``                 Design description of the patched sources for sign-off
==============================  ==================================================================

The single run's 16-QAM burst does not keep lock at the DFE step shift of 6
(296 of 556 sign errors), which the model gives exactly as well. The run
exists to reach the low bits of the DFE gradient, which the reset shift of
11 drops.
