.. ===========================================================================
.. s01_whole_signoff.rst : first whole sign-off runs of the routed block
.. ===========================================================================

S01 to S04: whole sign-off runs
===============================

S01 was the first whole run of the sign-off command, on the routed and
repaired layout R12 (2,840 x 1,775 um trial die, commit b8a882d scripts on
the 850455d RTL), with the kit's extra DRC rules included. It took 68
minutes, the last 46 of them in DRC, and failed four checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
         scan_in[12], scan_in[15], scan_in[7]
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.047772 ns (at least 0),
         g_lane[0].u_lane.u_recon.window_p5[2]$_DFF_PP0_/Q to
         g_lane[0].u_lane.u_recon.estimate_x1_i[1][22]$_DFF_PP0_/D
   PASS  drc          3 of 3 items passed, 4084 s
   PASS  lvs          11 of 11 items passed

The stitch stage puts a buffer behind every ``scan_in`` port, and the clock
tree stage's repair removed five of them as redundant. They now carry
dont_touch. The flow had read +0.104 ns on the same path with nominal
extraction, while sign-off times the slow corner with the extraction rules'
capacitance raised by 12%. The last repair now aims 0.15 ns high
(``FINAL_SETUP_MARGIN``). The mutants check stopped with an error, because
its control run of ``mac`` failed: the bench vectors were being generated
again while S01 ran, so that item says nothing about the design.

S02 ran on R13 (commit 5cdb9f2, the frozen outline), with the extra DRC rules
left out as a release run over 10,000 cells does. It took 20 minutes. Every
check passed except mutants and the throughput goal, both on the pending
list, and ``record``, because no figures had been recorded yet.

The figures of the two runs are compared in the following table.

=====================  =========================  =========================
Figure                 S01 (R12)                  S02 (R13)
=====================  =========================  =========================
Setup, func, slow      -0.048 ns                  +0.144 ns
Hold, func, fast       +0.045 ns                  +0.032 ns
Setup, shift, slow     +1.835 ns                  +1.648 ns
Hold, shift, fast      +0.045 ns                  +0.032 ns
Port buffers           3 ports without            pass
IR drop VDD / VSS      0.283% / 0.156%            0.188% / 0.139%
Power, workload        253.8 mW                   254.2 mW
DRC                    pass, extra rules too      pass, main rules
LVS                    pass                       pass
=====================  =========================  =========================

S03 repeats S02 with ``--record``, which writes ``runs/signoff.csv``. S04 is
the whole run of the second outline ``cci_strip`` (R13s).
