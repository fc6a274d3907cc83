.. ===========================================================================
.. s01_whole_signoff.rst : first whole sign-off runs of the routed block
.. ===========================================================================

S01 to S06: whole sign-off runs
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

S03 repeated S02 with ``--record`` but ran beside S04 and was killed by the
system for lack of memory after 11 minutes, so whole runs are now made one at
a time. S04, the first run of the second outline (R13s), failed setup by
0.097 ns on a scheduler path through five long wires (135 to 171 fF each),
which the flow had read at +0.153 ns on nominal extraction. The final repair
now aims 0.3 ns high in both outlines (R14, R14s, commit 5e1590d).

S05 (R14) and S06 (R14s) were the recorded runs. Each passes every check but
mutants and the throughput goal, which are pending, and ``rtl``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2221 s
         fail registers: 1259 of 8975 registers' next states differ from the
         RTL: g_lane[0].u_lane.u_demod.tap_f1_i[0], ... and 1254 more
         fail macros: 46 of 2926 macro inputs differ from the RTL:
         u_sched.u_table.u_macro/A_ADDR[0], ... and 41 more
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF FAIL cci (not signed off): 26 passed; failed: rtl; open: mutants,
   goals

The check's points file lists these registers as unmatched, and 11,836
registers of the final netlist as paired with none, where S02 had 44. The
final netlists that the command wrote in S02 and S05 differ only in the drive
strength of 56 cells, which cannot change a next state, and on the same runs
the command's own comparison of the synthesized with the final netlist and
the gate-level bench pass. The project's two-step proof of the final netlist
(``make equiv``) passes on R14. The item is listed in ``signoff/pending`` as a
fault of the command, and that proof stands in for it. A repeat of the rtl
check alone on R14 with nothing else running (S07) gave the same 1,259
registers, so the result does not depend on the machine's load.

The figures of the recorded runs are compared in the following table.

=====================  ===================  ===================
Figure                 S05 (R14, cci)       S06 (R14s,
                                            cci_strip)
=====================  ===================  ===================
Setup, func, slow      +0.186 ns            +0.188 ns
Hold, func, fast       +0.032 ns            +0.069 ns
Setup, shift, slow     +1.648 ns            +1.276 ns
Hold, shift, fast      +0.032 ns            +0.069 ns
IR drop VDD / VSS      0.188% / 0.139%      0.178% / 0.187%
Power, workload        254.2 mW             256.9 mW
DRC, LVS, antenna      pass                 pass
Router violations      0                    0
=====================  ===================  ===================

