.. ===========================================================================
.. r10_one_lane_route.rst : one lane, new bank and the first routed layout
.. ===========================================================================

R10 to R13: one lane, one-column bank and routing
=================================================

Two lanes synthesized to 294,647 cells (R09), about twice the 150,000 cells
that the statement of work says the sign-off command fits on this machine at
130 nm, and it allows the sizing parameter to go down in that case.
``LANES`` was set to 1 (commit bee4b9d): synthesis gives 147,123 cells and
14,862 registers, and throughput becomes 160 Msym/s against the locked goal
of 319, which is listed as pending.

R08g had left 2,326 congested gcell edges, 85% of them inside the two-column
banks, where one column's read data crossed the other column's channel. The
bank became one column of four facing pairs beside the keep-out, so every
channel opens west to the sample registers and east to the lane logic. The
channels got a 30% density cap for global placement, removed before
legalization because the legalizer took the partial blockage as a full one
and pushed the read registers out of their channels (R10a: 0.147 pF on an
SRAM output, -0.558 ns). Route and final stages were added (commit b8a882d).

The first full pass (R11) had routability-driven placement on and reached a
clean route, but 411 gcell edges were congested at global route, in a band
of reconstruction tap logic east of the bank, and the routed setup slack was
-0.150 ns. The worst paths all ran from the carrier field of ``meta_p5``
through the four-way select of the decision history into the X1 products of
the reconstruction. That select was moved one cycle ahead with a write-through
of the same carrier's decision (commit 850455d), which gives every bench run
the same sign-error counts as before. RTL freeze was declared on this commit.

=====  ===========================  =========  =========  ========  =========  =========
Run    Change                       Place WNS  GRT edges  Route     Final      Final hold
                                    (ns)                  WNS (ns)  WNS (ns)   fast (ns)
=====  ===========================  =========  =========  ========  =========  =========
R10a   one column, 2,832 x 1,770    -0.558     188        -         -          -
R10b   density cap removed before   +0.160     188        -         -          -
       legalization
R11    routability placement,       +0.174     411        -0.150    -0.026     +0.036
       2,840 x 1,775, route, final
R12    window one cycle ahead       +0.180     18         +0.042    +0.104     +0.050
       (850455d)
R13    outline from frozen RTL,     +0.178     19         +0.250    +0.250     +0.037
       2,824 x 1,765 (dc492d7)
=====  ===========================  =========  =========  ========  =========  =========

The final stage times the routed layout at the slow and fast corners on
nominal extraction. R13 ends with 0 router violations, 0 antenna violations,
0 wiring faults and both supply nets connected. Its clock report gives a
``clk_core`` register arrival spread of 0.243 ns (1.895 to 2.138 ns
insertion) and SRAM leads of 0.405 to 0.578 ns, inside the 0.4 to 0.6 ns
window. The whole flow from synthesis takes about four minutes with six
threads.
