.. ===========================================================================
.. f03_register_reset.rst : resets in the perform cycle of a register access
.. ===========================================================================

F03: resets in the perform cycle of a register access
=====================================================

1 Cause
-------

The core side of the register handshake performs an access in the cycle in
which ``perform = req_core_side & !core_ack & core_ready`` is high. At
f8f5da4 the request synchronizer and ``core_ack`` were cleared asynchronously
by ``u_reg_core_reset`` and ``core_ready`` by ``u_core_reset``. ``perform``
enabled flops that those resets do not clear: the register file (core reset
only), ``read_hold`` (no reset) and ``core_ack`` (register reset only). A
register reset falling within the setup and hold window of the perform edge
reached the enables of the 12 ``mu_victim`` flops through the address decode
at different delays, so a write could take effect in part and a flop could go
metastable. A core reset in the perform cycle of a read cleared ``core_ready``
at once, so ``read_hold`` could load part of its bits while ``core_ack`` was
still set. This breaks interface specification, sections 6.2 and 7, and
design specification, section 11.1. Zero-delay simulation places every reset
outside every window, so no bench run could show it.

2 Fix
-----

Commit 11deaa4 makes the two resets reach the handshake only at
``clk_core`` edges. ``cci_reset_sync`` gained a parameter for synchronous
assertion. ``u_reg_core_reset`` now samples ``rst_reg_n`` as data, and a new
synchronizer ``u_core_ready_reset`` of the same kind clears ``core_ready``.
Both still release after two edges and are bypassed in ``test_mode``. The
request synchronizer, ``core_ack`` and ``core_ready`` are therefore cleared
just after an edge, ``perform`` changes only at edges, and the register file,
``core_ack`` and ``read_hold`` see a whole access or none.

The register file and the lanes keep their asynchronous core reset, so the
data input of ``read_hold`` can still change within the perform cycle. Three
flops (``performed``) remember each perform, and ``read_hold`` loads again at
the third edge after a perform where ``core_ready`` has fallen. A reset that
can reach ``read_hold`` in the perform cycle has cleared ``core_ready`` by
then, and the register side samples ``read_hold`` no earlier than 50 ns after
``core_ack`` rises. The RTL gains five flops (16,628 to 16,633 after
elaboration). Commit 3e08528 takes the second stage of the two new
synchronizers out of the reset crossing entries, because the raw reset now
reaches only their first stage. The scheme is stated in design
specification, section 11.1.

3 Reset paths
-------------

``make reset-paths`` elaborates the RTL with ``test_mode`` and ``scan_en``
held low, lists the flops that each asynchronous reset clears, and lists the
flops of another reset domain, or without reset, whose data or enable input
they reach through logic alone. Each path must end in a synchronizer first
stage or be listed with its reason in ``scripts/reset_paths.toml``. The SRAM
and clock gate inputs (21 paths, all from the core reset) are accepted and
are left out below.

Before, at f8f5da4:

.. code-block:: text

   reset rst_core_n via u_core_reset
     cleared asynchronously  1830 flops in 1323 registers
     FAULT        D     u_regs.core_ack                          rst_reg_n via u_reg_core_reset   from u_regs.core_ready
     FAULT        EN    u_regs.core_ack                          rst_reg_n via u_reg_core_reset   from u_regs.core_ready
     accepted     D     u_regs.read_hold                         no reset                         from active, frame_num, mu_aggr and 6 more
     FAULT        EN    u_regs.read_hold                         no reset                         from u_regs.core_ready
   reset rst_reg_n via u_reg_core_reset
     cleared asynchronously     3 flops in 3 registers
     FAULT        EN    mu_aggr                                  rst_core_n via u_core_reset      from u_regs.core_ack, u_regs.u_req_sync.q
     FAULT        EN    mu_recon                                 rst_core_n via u_core_reset      from u_regs.core_ack, u_regs.u_req_sync.q
     FAULT        EN    mu_victim                                rst_core_n via u_core_reset      from u_regs.core_ack, u_regs.u_req_sync.q
     FAULT        EN    u_regs.read_hold                         no reset                         from u_regs.core_ack, u_regs.u_req_sync.q
     synchronizer D     u_regs.u_ack_sync.stage1                 rst_reg_n via u_reg_reset        from u_regs.core_ack
     FAULT        EN    u_regs.u_file.scratch                    rst_core_n via u_core_reset      from u_regs.core_ack, u_regs.u_req_sync.q
     FAULT        D     u_regs.u_file.status                     rst_core_n via u_core_reset      from u_regs.core_ack, u_regs.u_req_sync.q
   cross-domain paths without a scheme: 9
   RESET PATHS FAIL

After, at 8528cdf (RTL of 11deaa4):

.. code-block:: text

   reset rst_core_n via u_core_reset
     cleared asynchronously  1829 flops in 1322 registers
     accepted     D     u_regs.read_hold                         no reset                         from active, frame_num, mu_aggr and 6 more
   reset rst_reg_n via u_reg_reset
     cleared asynchronously     9 flops in 9 registers
     accepted     EN    u_regs.hold_addr                         no reset                         from reg_ack, u_regs.req_port, u_regs.u_ack_sync.q and 1 more
     synchronizer D     u_regs.u_req_sync.stage1                 u_reg_core_reset, at clk edges   from u_regs.xfer_req
   reset u_core_ready_reset
     cleared at clk edges       1 flops in 1 registers
   reset u_reg_core_reset
     cleared at clk edges       4 flops in 4 registers
   pin rst_core_n: synchronizer D     u_core_ready_reset.stage1
   pin rst_reg_n: synchronizer D     u_reg_core_reset.stage1
   cross-domain paths without a scheme: 0
   RESET PATHS PASS

The held request (``hold_we``, ``hold_addr``, ``hold_wdata``) has the same
data and enable lines as ``hold_addr`` in both listings. The paths of each
listing are counted in the following table.

=======================================================  ==========  =========
Path                                                     f8f5da4     11deaa4
=======================================================  ==========  =========
Register reset into register file enables and data       5           0
Register reset into ``read_hold`` enable                 1           0
Core reset into ``core_ack`` data and enable             2           0
Core reset into ``read_hold`` enable                     1           0
Core reset into ``read_hold`` data (reloaded)            1           1
Register reset into the held request (clk_reg side)      6           6
Into synchronizer first stages                           2           3
SRAM and clock gate inputs                               21          21
=======================================================  ==========  =========

``make reset-paths-bad`` sets both clk_core synchronizers of the register
port back to asynchronous assertion and must find the enable paths into
``core_ack``, ``read_hold`` and ``mu_victim``. It finds 10 faults and fails as
it should.

4 Outcomes around the perform cycle
-----------------------------------

The review bench's ``reset_perform`` run asserts each reset mid-cycle, from
three cycles before the cycle that performs a SCRATCH access to one cycle
after it, and prints the outcome. The access is performed 9 ``clk_core``
edges after the request. Zero delay cannot place a reset inside a window, so
the run shows which row of interface specification, section 6.2 applies, not
the half access itself. Both RTL versions pass its checks, and the outcomes
are given in the following table.

======================  ======  ====================================  ====================================
Reset, placed           Access  f8f5da4                               11deaa4
======================  ======  ====================================  ====================================
core, 2 or 3 before     write   performed after the release           performed after the release
core, 1 before          write   performed after the release           performed, then undone by the reset
core, perform cycle     write   performed after the release           performed, then undone by the reset
core, 1 after           write   performed, then undone by the reset   performed, then undone by the reset
core, 3 before to       read    completes with the reset value        completes with the reset value
perform cycle
core, 1 after           read    completes with its result             completes with the reset value
register, 2 or 3        write   not performed                         not performed
before
register, 1 before      write   not performed                         has taken effect, no acknowledge
register, perform       write   not performed                         has taken effect, no acknowledge
cycle
register, 1 after       write   has taken effect, no acknowledge      has taken effect, no acknowledge
======================  ======  ====================================  ====================================

A read under a register reset is never acknowledged, in either version. Each
reset now reaches the handshake two edges after it is asserted, so the
border between the phases "passed to the core, not yet performed" and
"performed" of interface specification, section 6.2 moves one cycle earlier
for both resets. A core reset in the cycle after a read's perform returns the
reset value instead of the result, because ``read_hold`` loads again at the
third edge. Every outcome is still one row of that table, and no access is
applied in part.

5 Runs
------

The following table lists the runs on the RTL of 11deaa4.

=================================================  ======================================================
Run                                                Outcome
=================================================  ======================================================
``make reset-paths``                               RESET PATHS PASS, 0 paths without a scheme
``make reset-paths-bad``                           RESET PATHS FAIL as planted, 10 faults, target passes
Sign-off lock, design and bench                    16 of 16 bench items pass, reset_core, reset_reg,
                                                   reset_both and regs among them (28 s)
``make interface interface-bad``                   INTERFACE PASS (one and two lanes), planted file fails
``make review``                                    REVIEW PASS phase_drift, burst_change, reset_perform
``make xcheck xcheck-bad``                         XCHECK PASS, both planted cases fail
Sign-off coverage and mutants                      lines 99.79%, branches 99.50%; mutants 27 of 30 and 18
                                                   of 20 caught, none surviving in the register port
Sign-off crossings, synthesized and placed         7 of 7 items pass (111 s)
netlist of a build of its own
=================================================  ======================================================

The crossing check ran on the placement of a synthesis made for this record
(148,210 cells, 15,836 registers), with the first outline's settings and
that placement's DEF. It lists the new crossings as follows.

.. code-block:: text

   func  rst_core_n  asynchronous  u_core_ready_reset.stage1  clk_core  reset/rst_core_n
   func  rst_reg_n   asynchronous  u_reg_core_reset.stage1    clk_core  reset/rst_reg_n
   func  u_regs.xfer_req  clk_reg  u_regs.u_req_sync.stage1   clk_core  synchroniser/u_regs.xfer_req

6 What was not checked
----------------------

* No simulation places a reset inside a setup or hold window, so neither the
  half access at f8f5da4 nor its absence at 11deaa4 was seen. Both rest on
  the structure shown by the listings.
* The reload of ``read_hold`` cannot change a result at zero delay by
  itself, because ``read_hold`` never catches a value in transition there.
  Commit 62bf27e adds a case to the review run ``reset_perform`` that
  overwrites the capture with 0xDEAD just after the perform edge of a read
  whose core reset falls in the perform cycle, as a caught read would leave
  it. The read returns the reset value 0x0000, and ``make review-bad`` fails
  on a copy without the reload (read data 0xdead). The overwrite stands in
  for the caught value; the catch itself is still not simulated.
* The reload and the ordering argument for the held request rest on timing
  that no check bounds: the reset tree settling within a ``clk_core`` cycle,
  and the register reset clearing ``xfer_req`` before the held request can
  change at the same ``clk_reg`` edge.
* The listing works on the elaborated RTL, not on the synthesized netlist.
  Its elaboration merges equal flops, so in the planted case the two
  ``rst_core_n`` synchronizers appear as one.
* The layout, the scan chains, the equivalence proofs and the gate-level
  bench were not run on 11deaa4.
