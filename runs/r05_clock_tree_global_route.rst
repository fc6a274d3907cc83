.. ===========================================================================
.. r05_clock_tree_global_route.rst : stitching, clock tree, global route
.. ===========================================================================

R05 to R07: stitching, clock tree and global route
==================================================

The placed design of R04 was taken through scan stitching (R05), the clock
tree with setup and hold repair (R06) and global routing (R07), each a make
target with its own database.

=========  ==========  ==========  ========  ========  ================
Run        Stage       Cells       WNS (ns)  TNS (ns)  Hold WNS (ns)
=========  ==========  ==========  ========  ========  ================
R05        stitch      327,340     -0.373    -15.7     not reported
R06        cts         334,465     -0.237    -5.89     not reported
R07        grt         334,465     -1.995    -53.5     -0.895
=========  ==========  ==========  ========  ========  ================

Stitching cut 15 chains of 1,952 or 1,953 flops in clk_core and one of 73
in clk_reg. The floorplan check follows every chain from its scan_in to its
scan_out and finds all 29,365 flops (16 of 16 chains). On a copy with one SI
pin cut it reports 15 of 16 chains, as it must.

The clk_core register arrivals span 2.458 to 2.746 ns after the tree (0.288
ns), and clk_reg's 1.656 to 1.662 ns. The SRAM clock pins hang in seven
groups on taps chosen for the plan's 0.5 ns lead. The tap choice rests on a
wire estimate that missed by up to 0.35 ns, so the measured lead ranges from
0.15 ns (lane 1 victim 0 and 1) to 0.66 ns (lane 0 FIFO).

At global route setup fell by 1.76 ns. The worst path is a weak gate driving
a long detour in lane 1's acquisition:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_acquire.product_operation[3]
   Endpoint: g_lane[1].u_lane.u_acquire.pair_sum[9]
      2    0.196    2.922    2.720    6.477 ^ remap204840/Y (sg13g2_o21ai_1)
                                     -1.995   slack (VIOLATED)

A 0.196 pF load with a 2.9 ns slew on an o21ai_1 is an electrical miss
that placement's estimate did not see. The global-route stage has no
electrical or timing repair yet. It needs repair_design and repair_timing on
the global-route parasitics, followed by incremental routing. Hold of
-0.895 ns lies on lane 0's write address into a victim SRAM whose clock
lead came out at 0.29 ns. The router reported 630 congested gcell edges,
mostly below lane 1's buffer bank (x 510 to 640 um, y 1,780 to 1,820 um), where
read data, acquisition sums and clock leaves cross. Detailed routing was not
started.
