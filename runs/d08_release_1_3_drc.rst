.. ===========================================================================
.. d08_release_1_3_drc.rst : the kit's whole DRC deck on the release 1.3 GDS
.. ===========================================================================

D08: whole DRC deck with extra rules on the release 1.3 layouts
===============================================================

Sign-off runs the kit's DRC deck without its extra rules
(``extra_rules = false``). This record gives the release check with every
rule table of the kit's deck, the extra rules among them and density left
out, on the GDS files of both release 1.3 outlines (R18, R18s), and the
comparison of every marker with those of the kit macros alone.

1 Inputs
--------

Each GDS was merged again by make from the routed DEF of the release,
``final.def`` sha256 a91a5459... (R18) and 0d6759a5... (R18s), the files
that sign-off runs S25 and S24 read and that the clean checkout of run S26
built again. Two merges of the same DEF differ only in the date fields of
the library and structure header records (1 BGNLIB and 382 BGNSTR records of
the first outline's file, compared record by record), so the checked GDS
holds the layout that sign-off judged.

The core margin went from 15 to 5 um in release 1.3, so the macros sit
elsewhere than in R16, and the reference runs D06 and D06s of release 1.2 do
not apply. D09 and D09s run the same deck on the kit macros alone, as
placed in R18 and R18s (``make check-drc-macros``).

2 Runs
------

The two whole-deck runs went side by side with six parts each (``make
THREADS=6 check-drc-extra``), beside CI trial C13, the refill runs of F04
and the interrupted sign-off run S26. As before, the extra-rule table is a
single process and took most of the time (9 to 10 GB each).

=====  ==================  ===================================  ==================
Run    GDS                 Markers                              Wall time
=====  ==================  ===================================  ==================
D08    R18 (cci)           512 metal1_pin_Offgrid, 6 M2.c1      186.5 min
D08s   R18s (cci_strip)    512 metal1_pin_Offgrid, 6 M2.c1      179.2 min
D09    R18 macros alone    512 metal1_pin_Offgrid, 4 M2.c1      7.8 min, 3 parts
D09s   R18s macros alone   512 metal1_pin_Offgrid, 4 M2.c1      9.4 min, 3 parts
=====  ==================  ===================================  ==================

3 Comparison
------------

``make drc-compare`` (first outline) and ``make OUTLINE=strip
BUILD_DIR=build/cci_strip drc-compare`` match every marker of D08 and D08s
with one of D09 and D09s by rule, cell and shape. Both end as follows.

::

    rule                      layout  matched  reference
    M2.c1                          6        6          4
    metal1_pin_Offgrid           512      512        512
    matched  M2.c1                        6 in RM_IHPSG13_2P_ROWDEC6
    matched  metal1_pin_Offgrid         512 in RM_IHPSG13_1P_256x32_c2_bm_bist
    1 reports, 518 markers, 518 matched, 0 without a reference marker
    DRC COMPARE PASS

The 512 ``metal1_pin_Offgrid`` markers are a Metal1 pin shape 1 nm off grid
in ``RM_IHPSG13_1P_BLDRV``, 128 placements in each 1P macro. The deck
reports the two Via1 cuts of the 2P macro's row decoder
(``RM_IHPSG13_2P_ROWDEC6``) once for each orientation of that cell in the
layout, so the block shows 6 where the macros alone show 4, at the same two
places of the cell. No marker lies in the block's own cells or wiring. The
deck still fails on the kit's macros, so the pending rows
``cci_drc_extra`` and ``cci_strip_drc_extra`` stay, with these figures.

4 Not checked
-------------

* Density, which the chip's fill settles, was left out.
* The comparison matches markers against the kit macros placed alone; it
  does not judge whether the kit's markers matter for the macros' function.
