.. ===========================================================================
.. r03_placement_repair.rst : setup at placement
.. ===========================================================================

R03, R04: setup at placement
============================

R03 placed the design in the new outline with electrical repair only. The
worst setup slack was -4.388 ns with 987 ns of total negative slack. The
worst paths were long unbuffered wires from weak gates and deep logic in
acquisition:

.. code-block:: text

   u_acquire.partial_high -> product            -4.39 ns
   u_demod F1  window -> u_ffe.partial_f1       -1.74 ns
   u_recon X1  meta_p5 -> estimate_x1           -1.25 to -1.65 ns
   u_core_reset.stage2 -> lane 1 port flops     -1.12 ns (recovery)

Two changes followed. Placement now runs setup repair after legalization,
and synthesis builds clk_core with 0.7 ns more setup uncertainty than the
specification's 0.2 ns, because its estimate read about 0.7 ns better than
placed timing with scan flops and derates. The RTL also changed between the
runs (the victim phase loop and the area rework of the DSP units).

R04 (RTL at dc65b2c) gave the figures below.

.. code-block:: text

   placed_cells               326487
   utilization_pct            59.04
   worst_setup_slack_ns       -0.022
   total_negative_setup_ns    -0.030

==================  ==========  ==========
Figure              R03         R04
==================  ==========  ==========
WNS (ns)            -4.388      -0.022
TNS (ns)            -986.5      -0.030
Placed cells        303,379     326,487
Utilization         56.4%       59.04%
==================  ==========  ==========

The remaining two endpoints lie in the reconstruction's X1 stage of lane 1,
fed from ``meta_p5``, whose fan-out spans several hundred micrometres. The
slack is within 5% of the period, the bar at placement. Hold, the clock
tree and routing were not run.

The worst R04 path, shortened from ``build/cci/place_paths.rpt``, is logic
depth (44 cells) with no long wire:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_recon.meta_p5[22]$_DFF_PP0_
   Endpoint: g_lane[1].u_lane.u_recon.estimate_x1_i[0][18]$_DFF_PP0_
      0.388    0.388 v meta_p5[22]/Q (sg13g2_sdfrbpq_1)
      ...
      0.154    5.724 ^ _531108_/Y (sg13g2_xnor2_1)
                5.724   data arrival time
     -0.200    6.050   clock uncertainty
     -0.347    5.703   library setup time
               -0.022   slack (VIOLATED)

The fix is in the RTL: the X1 products of the reconstruction take their
decision level and spacing from ``meta_p5`` through a wide select. Decoding
the level into shift controls one stage earlier would shorten it.

R09, the CI run on a clean checkout of 98f392d, placed the netlist of
9293626, in which acquisition's gain-component read and the preamble table
no longer index past their arrays. Synthesis gave 294,647 cells, placement
327,453 cells at 59.23% utilization, and the worst setup slack at placement
became +0.174 ns with no failing endpoint.
