.. ===========================================================================
.. e04_release_1_2_release_checks.rst : release checks of the ECO layouts
.. ===========================================================================

E04: release checks of the release 1.2 ECO layouts
==================================================

Run record of the checks made on the signed-off ECO layouts of commit
e0fa7d8 (S21, S22) after their sign-off. No layout was changed: the
``final.def`` files are those of S21 and S22 (sha256 ``cae3cfc0...`` and
``36c6ecb7...``), and R16 and R16s are those of S14 and S15 (``3a1ba962...``
and ``1328d394...``). The records of the model and the bench are M06 and
M07; this one covers the clock check, the utilization, the whole DRC deck
and CI.

1 Clock arrivals against the start layouts
-------------------------------------------

The project's clock check fails on both ECO layouts (``cci_eco1_clock``,
``cci_strip_eco1_clock``). To find where the arrivals moved,
``flow/clock_arrivals.tcl`` writes the clock arrival of every register and
SRAM pin of a layout, timed as in the final stage, and
``scripts/clock_shift.py`` compares an ECO layout with its start layout
register by register (``make eco1-clock-shift``, ``make
strip-eco1-clock-shift``). The following lines are from its report on the
first level (K01).

::

    clk_core: 15248 registers in both layouts, 510 added, 0 removed
    unit                                         registers     min  median     max
    g_lane[0].u_lane.u_victim                         3895   0.022   0.023   0.215
    g_lane[0].u_lane.u_recon                          3303   0.022   0.176   0.915
    g_lane[0].u_lane.u_demod                          3157   0.023   0.060   0.247
    g_lane[0].u_lane.u_acquire                        2471   0.024   0.034   0.088
    g_lane[0].u_lane.u_buffer                         1092   0.024   0.062   0.088
    u_sched                                            489   0.024   0.024   0.024
    register mean 1.706 -> 1.787 ns (+0.081)
    registers behind useful-skew cells 80, arrival 1.924 to 2.601 ns
    spread of the other 15678 registers 0.295 ns (1.657 to 1.952)
    g_lane[0].u_lane.u_fifo.u_ram.u_macro/A_CLK                    0.024      0.024
    u_sched.u_table.u_macro/A_CLK                                  0.024      0.056

Every register arrives at least 0.022 ns later than in R16, which points at
the tree's upper levels, loaded by the copied leaves and crossed by the
ECO's new wiring (not traced further). The
registers of the changed unit arrive 0.176 ns later at the median, since its
510 new flops hang on the leaves of its own gated branch, and 80 registers
arrive up to 0.9 ns later behind the 126 useful-skew delay cells. Without
those 80 the spread is 0.295 ns, inside the check's limit of 0.35 ns. The
SRAMs moved with the registers of their own units (the output FIFO 0.024 ns
against 0.024 ns, the descriptor table 0.024 ns against the scheduler's
0.024 ns), so their leads over their own read and write registers are those
of R16. Their leads in the check grow because the check measures them from
the mean of all registers, which the changed unit raised by 0.081 ns. On
the second level (K01s) the changed unit moved 0.050 ns at the median, the
rest 0.017 ns or more, and the spread without the 65 registers behind its 87
useful-skew cells is 0.393 ns, over the limit. The SRAM leads stay in the
window there.

=====================================  ============  ============  ============  ============
Figure                                 R16           cci_eco1      R16s          cci_strip
                                                                                 _eco1
=====================================  ============  ============  ============  ============
Register spread (ns)                   0.219         0.944         0.281         0.724
Spread without useful-skew registers   0.219         0.295         0.281         0.393
Output FIFO lead (ns)                  0.582         0.639         0.528         0.566
Descriptor table lead (ns)             0.552         0.610         0.492         0.530
Register mean (ns)                     1.706         1.787         1.873         1.928
=====================================  ============  ============  ============  ============

The check's rules are kept as they are, so both misses stay listed. Sign-off
times every register and SRAM path with these arrivals, and its clocks check
passes on both levels. Evening out the changed unit's branch would need the
start layout's clock buffers resized or new leaves hung from higher levels of
the tree, which the frozen placement does not allow without a new pass of
the ECO.

2 Utilization
-------------

``flow/cell_slack.tcl`` writes each cell's area and worst setup slack on
sign-off's slow-corner parasitics of the level, and ``scripts/eco_area.py``
sums the ECO's added cells by the stage that made them and by slack (``make
eco1-area``, ``make strip-eco1-area``). The following table gives the first
level (A01).

==========================  =======  ==========  ==========  ==========  ==========
Added cells                 Cells    Area (um2)  Slack over  Slack over  Slack over
                                                 0.1 ns      0.5 ns      1.0 ns
==========================  =======  ==========  ==========  ==========  ==========
Repair of the new cones     11,507   111,390     102,637     19,610      9,976
Patch gates                 9,157    91,743      87,777      23,861      8,949
Patch registers             510      32,601      32,471      31,371      25,959
Copied clock leaves         518      9,562       9,433       8,769       5,870
Useful-skew delay cells     126      1,466       1,466       1,161       581
Isolation and leaf delays   193      1,708       1,653       1,005       334
All added                   22,011   248,469     235,437     85,778      51,667
==========================  =======  ==========  ==========  ==========  ==========

The ECO removed 14,819 cells of 149,024 um2 (the old cones and their
repair), so the net growth is 99,445 um2. Release 1.1 left the first outline
at 59.1%, so 60.0% allows the ECO about 34,400 um2 and about 65,000 um2
would have to go. The patch and repair logic with more than 0.5 ns of slack
is 43,471 um2 in all, so no resizing of the ECO's own cells can reach the
target, and the logic that is near critical is the reconstruction's 5 ns of
new sums, which the repair rebuilt to close setup. On the second level
(A01s) the same logic with more than 0.5 ns of slack is 42,624 um2 of
254,704 um2 added. Both utilization misses stay listed
(``cci_eco1_utilization``, ``cci_strip_eco1_utilization``).

3 Whole DRC deck
----------------

The kit's whole DRC deck with its extra rules (``make check-drc-extra``,
without density) ran on both ECO GDS files of commit e0fa7d8, the two side
by side with six parts each (D05, D05s), and on release 1.1's GDS files
(D07, D07s). Every marker was then matched with those of the kit macros
alone, as placed in the same outline (D06, D06s, ``make check-drc-macros``),
by rule, cell and shape (``scripts/drc_compare.py``; ``make
eco1-drc-compare``, ``strip-eco1-drc-compare`` and ``drc-compare``). The ECO
kept every macro in place, so R16's and R16s's macro runs are the
references of the ECO levels. The comparison's bad case, a marker in the
block's wiring and one moved by 10 nm within a kit cell, fails
(``make drc-compare-bad``, in CI). The lines below are from the comparison
of D05s.

::

    rule                      layout  matched  reference
    M2.c1                          6        6          4
    metal1_pin_Offgrid           512      512        512
    matched  M2.c1                        6 in RM_IHPSG13_2P_ROWDEC6
    matched  metal1_pin_Offgrid         512 in RM_IHPSG13_1P_256x32_c2_bm_bist
    1 reports, 518 markers, 518 matched, 0 without a reference marker
    DRC COMPARE PASS

The deck reports the two Via1 cuts of the 2P macro's row decoder once for
each orientation of that cell that the layout holds, so the block shows 6
where the macros alone show 4, at the same two places of the cell. The
following table gives the runs.

=====  ==================  ===================================  ==========================
Run    GDS                 Markers                              Wall time, matched
=====  ==================  ===================================  ==========================
D05    cci_eco1            512 metal1_pin_Offgrid, 6 M2.c1      285.3 min, all 518
D05s   cci_strip_eco1      512 metal1_pin_Offgrid, 6 M2.c1      271.5 min, all 518
D07    R16 (release 1.1)   main deck: 512 metal1_pin_Offgrid    main deck matched; extra-
                                                                rule table still running
                                                                at landing
D07s   R16s (release 1.1)  main deck: 512 metal1_pin_Offgrid    stopped in the extra-rule
                                                                table after 75 min, to
                                                                keep memory for D05
=====  ==================  ===================================  ==========================

The extra-rule table is a single process and took most of each run (4.5
hours on the ECO GDS beside the other decks). D07s was stopped in it to
keep memory for D05: four extra-rule processes of about 8 GB each beside
D07s's main tables had left less than 8 GB of the machine's 47 GB free. The main deck's 512 markers
of D07 and D07s match the macros' as well (compared on the main deck's
reports). No marker lies in the block's own cells or wiring, so the
statement of D01 and D02 holds for
both ECO layouts marker by marker.

4 Interface cases, model and mutants
------------------------------------

The outcomes of design review case E7 were read from the patched RTL and are
stated in the interface specification, section 7. ``eco/interface_cases.sv``
checks them through the block's ports on the patched RTL (run I1, ``make
eco-interface``, about 3 s a top): 72 late descriptors of one lane and 144
of two lanes at one frame start are all counted, the last of them 4 and 12
cycles later than a lone count; a ``STATUS`` clear leaves the bit set for a
count in its own cycle or later; a step-size write in the cycle of the first
word at the sample port, or one cycle either side, applies to that burst.
The bad case, a register file whose clear wins over a count, fails with one
error (``make eco-interface-bad``). Both are in CI. The bench reads internal
signals to place events on exact cycles, so it runs on RTL only, and
``STATUS[1]`` and the counter's saturation were not exercised.

The burst that the patched model still loses (seed 6043) was traced (M06,
in the record of M05): no fault of the model, but a pull-in of 34.8 units a
symbol that the victim phase loop must make on data. Surviving mutant 102 of
the ECO level is equivalent (M07). Neither changed the design, the bench or
the vectors.

5 CI
----

CI now runs ``make -j3 --output-sync=target ci``. Parallel make found three
files that the stitch and final stages write beside their layouts without a
rule of their own (the chain report, the scan order and the final database);
they now have order-only rules, so that an older side file never remakes its
stage. The trial C09 on a clean checkout of f3446df passed in 53.0 minutes,
beside the two DRC runs D05 and D05s (load 20 to 40 on 15 cores), against
54.7 minutes for C08 with one job. Its ``cci_eco1`` ``final.def`` equals
the local one byte for byte (``cae3cfc0...``), and R16's as well
(``3a1ba962...``). The trial C10 on a clean checkout of 20a1a88, which adds the DRC
comparison's bad case, passed in 35.3 minutes beside D07's extra-rule
process alone, with the same ``cci_eco1`` ``final.def``. That is still over
the 30 minutes aimed at.

6 Not run or open
-----------------

* Utilization and the clock check on both ECO levels stay listed (sections
  1 and 2); fixing either needs a new pass of the ECO with a smaller patch
  or a re-hung clock branch, and new sign-off runs.
* The extra-rule table on release 1.1's GDS files: D07 still running when
  this record was written, D07s stopped. Their main decks were compared.
* The DRC comparison matches markers on the reports' own shapes. A marker
  whose shape the deck would report differently in another orientation
  variant would show as unmatched and fail, never pass.
* No CI trial ran alone (C10 ran beside one DRC process), so the time of ``make -j3 ci`` on an idle machine
  was not measured.
