.. ===========================================================================
.. r08_tree_and_route_repair.rst : clock-tree leads and global-route repair
.. ===========================================================================

R08: clock-tree leads and repair at global route
================================================

R07 left an electrical miss at global route (an o21ai_1 driving 0.196 pF),
a hold miss of -0.895 ns into a victim SRAM, and SRAM clock leads from
-0.42 to 0.77 ns against the plan's 0.5 ns. Three changes followed. The
global-route stage now runs repair_design, setup and hold repair on the
routed parasitics inside one incremental routing session. Each SRAM has its
own clock leaf, because four macros on one leaf gave their clock pins a
1.1 ns slew and a 1.59 ns library hold time, which caused the R07 hold miss.
A trial route inside the clock-tree stage measures each lead and moves a
late SRAM to an earlier tap or puts delay cells ahead of an early one.

The table gives each trial at global route (slow corner). Runs a to f use
the netlist of dc65b2c, run g the netlist of 9293626.

=====  ==============================  ========  ========  ========  ===========  ============  =============
Run    Scripts                         WNS (ns)  TNS (ns)  Hold      Congested    Leads in      clk_core
                                                           (ns)      edges        0.4 to 0.6    spread (ns)
=====  ==============================  ========  ========  ========  ===========  ============  =============
R07    before                          -1.995    -53.5     -0.895    630          4 of 19       1.055
R08a   repair at global route          -0.381    -12.6     +0.114    607          4 of 19       1.055
R08b   taps moved onto trunk nets      -0.859    -8.3      +0.113    1,004        3 of 19       1.490
R08c   one leaf per SRAM, trial route  -1.304    -14.2     -0.026    738          15 of 19      1.031
R08e   distance penalty on taps        -0.685    -5.0      -0.316    1,009        10 of 19      1.177
R08g   as R08c, new netlist            -2.667    -68.0     +0.097    2,326        12 of 19      0.988
=====  ==============================  ========  ========  ========  ===========  ============  =============

repair_design alone cleared the electrical miss (R08a). Moving SRAM leaves
onto trunk nets slowed the register tree (R08b) and was dropped. R08c was
run twice with the same result, so the stages repeat exactly.

What remains is a floorplan matter. About 85% of the congested edges lie
inside the two SRAM banks: 143 on the 20 um column gap of lane 1's bank,
95 to 120 on lane 0's gap and 250 to 300 in lane 1's channels, where
acquisition, demodulator and input logic was placed on both sides of the
bank. A trunk buffer of lane 1's gated tree sits in a bank channel and
drives children on both sides, which alone costs 0.85 ns of clock skew. The
next floorplan run will widen the column gap from 20 to 60 um, put soft
blockages over the channels outside the read-register band, and keep each
lane's acquisition on one side of its bank. The new check-clock target
fails on R08g with 7 SRAM leads outside 0.4 to 0.6 ns and 0.99 ns of
register spread against its 0.35 ns bound. Detailed routing was not started.
